--- a/rtl/axil_regs.v
+++ b/rtl/axil_regs.v
@@ -49,6 +49,7 @@
     output reg  [4:0]  cfg_pool_shift,
     output reg  [7:0]  cfg_out_w,
     output reg  [7:0]  cfg_out_h,
+    output reg         cfg_signed_out,
 
     output reg         irq
 );
@@ -70,7 +71,7 @@
     reg         aw_full;
     reg         w_full;
     reg  [11:0] write_addr;
-    reg  [25:0] write_data;
+    reg  [26:0] write_data;
     reg  [3:0]  write_strb;
     wire        aw_take;
     wire        w_take;
@@ -80,7 +81,7 @@
     wire        bvalid_next;
     wire        capture_clk;
     wire        capture_enable;
-    wire [5:0]  unused_wdata;
+    wire [4:0]  unused_wdata;
 
     // Read channel
     wire        ar_take;
@@ -95,6 +96,7 @@
     reg  [5:0]  layer_group;
     reg         layer_k3;
     reg         layer_gate_en;
+    reg         layer_signed_out;
     reg  [1:0]  param_slot;
     reg  [1:0]  pool_rd_bank;
     reg  [1:0]  pool_wr_bank;
@@ -193,21 +195,21 @@
     always @(posedge capture_clk or negedge axil_rst_n) begin
         if (!axil_rst_n) begin
             write_addr <= 12'd0;
-            write_data <= 26'd0;
+            write_data <= 27'd0;
             write_strb <= 4'd0;
         end else begin
             if (aw_take) begin
                 write_addr <= s_axil_awaddr;
             end
             if (w_take) begin
-                write_data <= s_axil_wdata[25:0];
+                write_data <= s_axil_wdata[26:0];
                 write_strb <= s_axil_wstrb;
             end
         end
     end
 
-    // No register has bits above 25
-    assign unused_wdata = s_axil_wdata[31:26];
+    // No register has bits above 26
+    assign unused_wdata = s_axil_wdata[31:27];
 
     // ------------------------------------------------------------------------
     // Read channel
@@ -237,7 +239,7 @@
             ADDR_ID:         read_value = ID_VALUE;
             ADDR_STATUS:     read_value = {28'd0, flag_reset, flag_error, flag_done, busy};
             ADDR_IRQ_ENABLE: read_value = {30'd0, irq_enable};
-            ADDR_LAYER:      read_value = {6'd0, layer_gate_en, layer_k3, 2'd0, layer_group, 1'b0, layer_cout, 1'b0, layer_cin};
+            ADDR_LAYER:      read_value = {5'd0, layer_signed_out, layer_gate_en, layer_k3, 2'd0, layer_group, 1'b0, layer_cout, 1'b0, layer_cin};
             ADDR_BANKS:      read_value = {11'd0, pool_shift, 6'd0, pool_wr_bank, 2'd0, pool_rd_bank, 2'd0, param_slot};
             ADDR_GATE_THR:   read_value = {8'd0, gate_thr};
             ADDR_OUT_SIZE:   read_value = {8'd0, out_h, 8'd0, out_w};
@@ -291,6 +293,7 @@
             layer_group   <= 6'd0;
             layer_k3      <= 1'b0;
             layer_gate_en <= 1'b0;
+            layer_signed_out <= 1'b0;
             param_slot    <= 2'd0;
             pool_rd_bank  <= 2'd0;
             pool_wr_bank  <= 2'd0;
@@ -314,6 +317,7 @@
             if (write_layer & write_strb[3]) begin
                 layer_k3      <= write_data[24];
                 layer_gate_en <= write_data[25];
+                layer_signed_out <= write_data[26];
             end
             if (write_banks & write_strb[0]) begin
                 param_slot   <= write_data[1:0];
@@ -484,6 +488,7 @@
             cfg_pool_shift   <= 5'd0;
             cfg_out_w        <= 8'd0;
             cfg_out_h        <= 8'd0;
+            cfg_signed_out   <= 1'b0;
         end else begin
             cfg_k3           <= layer_k3;
             cfg_cin          <= layer_cin;
@@ -497,6 +502,7 @@
             cfg_pool_shift   <= pool_shift;
             cfg_out_w        <= out_w;
             cfg_out_h        <= out_h;
+            cfg_signed_out   <= layer_signed_out;
         end
     end
 
--- a/rtl/conv_top.v
+++ b/rtl/conv_top.v
@@ -67,6 +67,7 @@
     wire [4:0]   cfg_pool_shift;
     wire [7:0]   cfg_out_w;
     wire [7:0]   cfg_out_h;
+    wire         cfg_signed_out;
 
     // Stream input
     wire         wt_valid;
@@ -250,6 +251,7 @@
         .cfg_pool_shift   (cfg_pool_shift),
         .cfg_out_w        (cfg_out_w),
         .cfg_out_h        (cfg_out_h),
+        .cfg_signed_out   (cfg_signed_out),
         .irq              (irq)
     );
 
@@ -511,6 +513,7 @@
         .cfg_pool_wr_bank (cfg_pool_wr_bank),
         .cfg_out_w        (cfg_out_w),
         .cfg_out_h        (cfg_out_h),
+        .cfg_signed_out   (cfg_signed_out),
         .sched_mask       (sched_mask),
         .prm_valid        (prm_valid),
         .prm_addr         (prm_addr),
--- a/rtl/requantizer.v
+++ b/rtl/requantizer.v
@@ -13,6 +13,7 @@
     input  wire [1:0]   cfg_pool_wr_bank,
     input  wire [7:0]   cfg_out_w,
     input  wire [7:0]   cfg_out_h,
+    input  wire         cfg_signed_out,
     input  wire [63:0]  sched_mask,
 
     input  wire         prm_valid,
@@ -88,6 +89,8 @@
     reg  [40:0] total;
     reg  [4:0]  total_shift;
     reg  [6:0]  result;
+    reg         negative;
+    reg  [6:0]  negative_value;
 
     reg  [7:0]  byte_enable;
     wire [63:0] assembly;
@@ -129,6 +132,8 @@
     wire [40:0] low_term;
     wire [39:0] shifted;
     wire [6:0]  saturated;
+    wire [39:0] inverted;
+    wire [6:0]  negative_saturated;
 
     wire        walk_enable;
     wire        walk_clk;
@@ -508,6 +513,26 @@
         end
     end
 
+    // Signed results below zero
+    // The sum's complement, shifted right, is the complement of the
+    // arithmetic shift of the sum. It saturates at -128, whose low seven
+    // bits are zero, so that the byte is the OR of both result registers.
+    assign inverted           = (~total[39:0]) >> total_shift;
+    assign negative_saturated = (|inverted[39:7]) ? 7'd0 : ~inverted[6:0];
+
+    always @(posedge result_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            negative       <= 1'b0;
+            negative_value <= 7'd0;
+        end else if (token6[ACTIVE] & total[40] & cfg_signed_out) begin
+            negative       <= 1'b1;
+            negative_value <= negative_saturated;
+        end else begin
+            negative       <= 1'b0;
+            negative_value <= 7'd0;
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Result beats
     // ------------------------------------------------------------------------
@@ -540,7 +565,7 @@
     generate
         for (b = 0; b < 8; b = b + 1) begin : g_byte
             wire       byte_clk;
-            reg  [6:0] value;
+            reg  [7:0] value;
 
             clock_gate u_byte_gate (
                 .clk         (clk),
@@ -551,13 +576,13 @@
 
             always @(posedge byte_clk or negedge rst_n) begin
                 if (!rst_n) begin
-                    value <= 7'd0;
+                    value <= 8'd0;
                 end else begin
-                    value <= result;
+                    value <= {negative, result | negative_value};
                 end
             end
 
-            assign assembly[8*b+7:8*b] = {1'b0, value};
+            assign assembly[8*b+7:8*b] = value;
         end
     endgenerate
 
