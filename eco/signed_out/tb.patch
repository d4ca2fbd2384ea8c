diff --git a/tb/conv_tb.sv b/tb/conv_tb.sv
index d5f5b9b..b116c88 100644
--- a/tb/conv_tb.sv
+++ b/tb/conv_tb.sv
@@ -32,6 +32,9 @@ module conv_tb;
   localparam logic [11:0] REG_MASK_LO    = 12'h024;
   localparam logic [11:0] REG_MASK_HI    = 12'h028;
   localparam logic [31:0] ID_VALUE       = 32'h434E5601;
+  localparam logic [31:0] LAYER_FIELDS   = 32'h073F7F7F;
+  localparam int          SIGNED_OUT     = 26;
+  localparam int          RUN_DEPTH      = 64;
 
   localparam logic [7:0] OP_END    = 8'h00;
   localparam logic [7:0] OP_WRITE  = 8'h01;
@@ -167,6 +170,14 @@ module conv_tb;
   int          out_count;
   int          info_tiles;
 
+  // Results of each RUN by class, for the signed_out checks
+  int          run_count;
+  int          run_of_beat  [0:OUT_DEPTH-1];
+  bit          run_signed   [0:RUN_DEPTH-1];
+  int          run_lowest   [0:RUN_DEPTH-1];
+  int          run_highest  [0:RUN_DEPTH-1];
+  int          run_negative [0:RUN_DEPTH-1];
+
   // Knobs
   string       test_name;
   int          gaps;
@@ -317,6 +328,7 @@ module conv_tb;
                            expected[exp_index][63:0], expected[exp_index][71]));
           if (exp_index % BEATS_PER_TILE == 0 && exp_index / BEATS_PER_TILE < 64)
             tile_cycle[exp_index / BEATS_PER_TILE] = cyc;
+          classify_beat(exp_index, m_axis_tdata);
           exp_index = exp_index + 1;
           last_progress = cyc;
         end
@@ -725,14 +737,63 @@ module conv_tb;
             cin >= 1 && cin <= 64 && cout >= 1 && cout <= 64 && group >= 1 && group <= 40 &&
             out_w >= 1 && out_h >= 1) begin
           host_busy = 1'b1;
-          if (value[1:0] == 2'd2)
+          if (value[1:0] == 2'd2) begin
+            track_run(((out_w + 7) / 8) * ((out_h + 7) / 8) * BEATS_PER_TILE);
             beats_listed = beats_listed + ((out_w + 7) / 8) * ((out_h + 7) / 8) * BEATS_PER_TILE;
+          end
         end
       end
       default: ;
     endcase
   endfunction
 
+  // A RUN takes signed_out from LAYER as the host last wrote it
+  function automatic void track_run(input int beats);
+    if (run_count < RUN_DEPTH) begin
+      run_signed[run_count]   = host_layer[SIGNED_OUT];
+      run_lowest[run_count]   = 0;
+      run_highest[run_count]  = 0;
+      run_negative[run_count] = 0;
+      for (int index = beats_listed; index < beats_listed + beats && index < OUT_DEPTH; index++)
+        run_of_beat[index] = run_count;
+    end
+    run_count = run_count + 1;
+  endfunction
+
+  // Result classes of each RUN, and 0 to 127 only from an unsigned RUN
+  function automatic void classify_beat(input int index, input logic [63:0] data);
+    int         run;
+    logic [7:0] result;
+
+    run = run_of_beat[index];
+    if (run < 0)
+      return;
+    for (int i = 0; i < 8; i++) begin
+      result = data[8*i +: 8];
+      if (!run_signed[run] && result[7])
+        fail($sformatf("output beat %0d byte %0d is %h in unsigned RUN %0d", index, i, result, run));
+      if (result == 8'h80)
+        run_lowest[run] = run_lowest[run] + 1;
+      else if (result == 8'h7F)
+        run_highest[run] = run_highest[run] + 1;
+      else if (result[7])
+        run_negative[run] = run_negative[run] + 1;
+    end
+  endfunction
+
+  // Every signed RUN of a case is written to reach both limits and other negatives,
+  // so that a model and RTL that both ignore signed_out cannot agree unnoticed
+  function automatic void check_signed_runs();
+    for (int run = 0; run < run_count && run < RUN_DEPTH; run++) begin
+      if (run_signed[run]) begin
+        note($sformatf("signed RUN %0d: %0d results -128, %0d from -127 to -1, %0d at 127",
+                       run, run_lowest[run], run_negative[run], run_highest[run]));
+        if (run_lowest[run] == 0 || run_negative[run] == 0 || run_highest[run] == 0)
+          fail($sformatf("signed RUN %0d lacks -128, 127 or another negative result", run));
+      end
+    end
+  endfunction
+
   task automatic host_reset(input bit core, input bit axil);
     if (axil) begin
       host_layer    = 32'h0;
@@ -790,6 +851,8 @@ module conv_tb;
         reg_read(data[43:32], value);
         if (value !== data[31:0])
           fail($sformatf("operation %0d: read of %h gave %h, expected %h", index, data[43:32], value, data[31:0]));
+        if (data[43:32] == REG_LAYER && value !== (host_layer & LAYER_FIELDS))
+          fail($sformatf("operation %0d: LAYER reads %h after %h was written", index, value, host_layer));
         if (data[43:32] == REG_STATUS)
           check_irq(value);
       end
@@ -825,8 +888,11 @@ module conv_tb;
     exp_ignore   = 1'b0;
     beats_listed = 0;
     host_busy    = 1'b0;
+    run_count    = 0;
     foreach (tile_cycle[i])
       tile_cycle[i] = -1;
+    foreach (run_of_beat[i])
+      run_of_beat[i] = -1;
   endtask
 
   // All beats arrived, nothing more comes, the engine is idle
@@ -843,6 +909,7 @@ module conv_tb;
     if (status[ST_BUSY])
       fail($sformatf("STATUS %h busy at the end of the case", status));
     check_irq(status);
+    check_signed_runs();
     note($sformatf("case %s complete, %0d beats exact", case_name, exp_index));
   endtask
 
@@ -1468,6 +1535,17 @@ module conv_tb;
     end
   endtask
 
+  // axil_rst_n clears LAYER while the case's first RUN, a signed one, sends its
+  // results. The RUN must still finish signed, from its own copy.
+  task automatic signed_reset_suite();
+    int run_index;
+
+    load_case("signed_edges");
+    run_index = find_write(REG_CONTROL, 32'h2);
+    power_on();
+    scenario_axil_in_run(run_index, find_op(run_index, OP_OUTPUT));
+  endtask
+
   // ==========================================================================
   // Test mode
   // ==========================================================================
@@ -1587,8 +1665,11 @@ module conv_tb;
     prev_r_data     = 32'h0;
     prev_r_resp     = 2'b00;
     prev_axil_rst_n = 1'b0;
+    run_count       = 0;
     foreach (tile_cycle[i])
       tile_cycle[i] = -1;
+    foreach (run_of_beat[i])
+      run_of_beat[i] = -1;
 
     rst_n          = 1'b0;
     axil_rst_n     = 1'b0;
@@ -1612,7 +1693,7 @@ module conv_tb;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if (!$value$plusargs("cases=%s", case_dir))
-      case_dir = "tests/cases";
+      case_dir = "tests/cases/signed_out";
     if (!$value$plusargs("gaps=%d", gaps))
       gaps = 0;
     if (!$value$plusargs("seed=%d", seed))
@@ -1626,7 +1707,8 @@ module conv_tb;
     // Random output back-pressure in the runs that test the interlock and the edges
     if (!$value$plusargs("ready=%d", random_ready))
       random_ready = (test_name == "short" || test_name == "edges" ||
-                      test_name == "gatechain" || test_name == "resets") ? 1 : 0;
+                      test_name == "gatechain" || test_name == "resets" ||
+                      test_name == "signed_edges") ? 1 : 0;
 
     note($sformatf("test %s, clk %0.3f ns, gaps %0d, random ready %0d, seed %0d",
                    test_name, period_ns, gaps, random_ready, seed));
@@ -1657,6 +1739,10 @@ module conv_tb;
       end
       "resets":
         reset_suite();
+      "signed":
+        run_case("signed");
+      "signed_edges":
+        signed_reset_suite();
       default:
         fail($sformatf("unknown test %s", test_name));
     endcase
