--- a/rtl/axil_regs.v
+++ b/rtl/axil_regs.v
@@ -111,6 +111,9 @@
     wire        write_gate_thr;
     wire        write_out_size;
     wire        write_irq_enable;
+    wire        config_write;
+    wire        config_window;
+    wire        config_refused;
 
     // Status and commands
     reg         flag_done;
@@ -269,11 +272,23 @@
     // Configuration registers
     // ------------------------------------------------------------------------
 
+    // A command accepted at its CONTROL write and not yet taken by the core
+    // holds the configuration window: LAYER, BANKS, GATE_THR and OUT_SIZE
+    // refuse writes, so that the core's copy takes the configuration that
+    // was checked. The window is qualified by the core's synchronized reset,
+    // because after a core reset cmd_seen clears one clk edge before
+    // cmd_toggle and cmd_pending alone would still read 1.
+    assign config_window    = cmd_pending & sync_rst_n;
+    assign config_write     = write_commit & ~config_window;
+    assign config_refused   = write_commit & config_window
+                            & ((write_addr == ADDR_LAYER) | (write_addr == ADDR_BANKS)
+                             | (write_addr == ADDR_GATE_THR) | (write_addr == ADDR_OUT_SIZE));
+
     assign write_irq_enable = write_commit & (write_addr == ADDR_IRQ_ENABLE);
-    assign write_layer      = write_commit & (write_addr == ADDR_LAYER);
-    assign write_banks      = write_commit & (write_addr == ADDR_BANKS);
-    assign write_gate_thr   = write_commit & (write_addr == ADDR_GATE_THR);
-    assign write_out_size   = write_commit & (write_addr == ADDR_OUT_SIZE);
+    assign write_layer      = config_write & (write_addr == ADDR_LAYER);
+    assign write_banks      = config_write & (write_addr == ADDR_BANKS);
+    assign write_gate_thr   = config_write & (write_addr == ADDR_GATE_THR);
+    assign write_out_size   = config_write & (write_addr == ADDR_OUT_SIZE);
     assign config_enable    = write_commit | ~axil_sync_rst_n;
 
     clock_gate u_config_gate (
@@ -401,7 +416,7 @@
             end else if (status_write & write_data[1]) begin
                 flag_done <= 1'b0;
             end
-            if (command_refused | (sync_rst_n & error_pending)) begin
+            if (command_refused | config_refused | (sync_rst_n & error_pending)) begin
                 flag_error <= 1'b1;
             end else if (status_write & write_data[2]) begin
                 flag_error <= 1'b0;
