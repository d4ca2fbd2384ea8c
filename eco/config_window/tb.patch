diff --git a/tb/conv_tb.sv b/tb/conv_tb.sv
index b116c88..370c8ce 100644
--- a/tb/conv_tb.sv
+++ b/tb/conv_tb.sv
@@ -27,6 +27,7 @@ module conv_tb;
   localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
   localparam logic [11:0] REG_LAYER      = 12'h010;
   localparam logic [11:0] REG_BANKS      = 12'h014;
+  localparam logic [11:0] REG_GATE_THR   = 12'h018;
   localparam logic [11:0] REG_OUT_SIZE   = 12'h01C;
   localparam logic [11:0] REG_ACTIVE     = 12'h020;
   localparam logic [11:0] REG_MASK_LO    = 12'h024;
@@ -36,6 +37,25 @@ module conv_tb;
   localparam int          SIGNED_OUT     = 26;
   localparam int          RUN_DEPTH      = 64;
 
+  // Configuration window
+  localparam logic [31:0] BANKS_FIELDS    = 32'h001F0333;
+  localparam logic [31:0] GATE_THR_FIELDS = 32'h00FFFFFF;
+  localparam logic [31:0] OUT_SIZE_FIELDS = 32'h00FF00FF;
+  localparam logic [3:0]  PACKET_WEIGHTS  = 4'h1;
+  localparam logic [3:0]  PACKET_PARAMS   = 4'h3;
+  localparam logic [1:0]  WINDOW_SLOT     = 2'd3;
+  localparam int          WINDOW_COUT     = 2;
+  localparam int          WRITE_LEAD      = 4;
+  localparam int          SYNC_EDGES      = 2;
+  localparam int          COMMIT_EDGES    = 2;
+  localparam int          TAKE_EDGES      = 3;
+
+  // A valid configuration in which every field differs from its complement
+  localparam logic [31:0] BASE_LAYER      = 32'h0104_0204;
+  localparam logic [31:0] BASE_BANKS      = 32'h0005_0213;
+  localparam logic [31:0] BASE_GATE_THR   = 32'h00A5_5A3C;
+  localparam logic [31:0] BASE_OUT_SIZE   = 32'h0008_0008;
+
   localparam logic [7:0] OP_END    = 8'h00;
   localparam logic [7:0] OP_WRITE  = 8'h01;
   localparam logic [7:0] OP_READ   = 8'h02;
@@ -165,6 +185,7 @@ module conv_tb;
   logic [71:0] expected [0:OUT_DEPTH-1];
   string       case_name;
   string       case_dir;
+  string       window_dir;
   int          op_count;
   int          op_now;
   int          out_count;
@@ -224,6 +245,19 @@ module conv_tb;
   int          mark_number;
   event        mark_passed;
 
+  // Configuration window: the host's view of the open packet and window,
+  // and the clk edges of the last handshakes, TLAST and reset assertion
+  bit          host_packet_open;
+  logic [3:0]  host_packet_kind;
+  bit          host_window;
+  bit          axil_rises;
+  longint      aw_cycle;
+  longint      w_cycle;
+  longint      last_cycle;
+  longint      reset_cycle;
+  int          write_latency;
+  string       window_part;
+
   int          probe_count;
   int          params_first;
   int          params_last;
@@ -310,6 +344,16 @@ module conv_tb;
       if (s_axis_tvalid && s_axis_tready) begin
         in_taken = in_taken + 1;
         last_progress = cyc;
+        if (s_axis_tlast)
+          last_cycle = cyc;
+      end
+
+      // AXI4-Lite handshakes by clk edge
+      if (axil_rises) begin
+        if (s_axil_awvalid && s_axil_awready)
+          aw_cycle = cyc;
+        if (s_axil_wvalid && s_axil_wready)
+          w_cycle = cyc;
       end
 
       // output beats
@@ -349,6 +393,11 @@ module conv_tb;
     prev_rst_n   = rst_n;
   end
 
+  // Sampled in the low phase of clk, so that no rising edge of either clock
+  // can race with it
+  always @(negedge clk)
+    axil_rises = (axil_clk === 1'b0);
+
   // ==========================================================================
   // Monitors, axil_clk domain
   // ==========================================================================
@@ -390,6 +439,14 @@ module conv_tb;
       if (s_axil_rvalid)
         assert (ar_open > 0) else fail("R response without AR taken");
 
+      // one write and one read in flight
+      if (s_axil_awvalid && s_axil_awready && aw_open > int'(s_axil_bvalid && s_axil_bready))
+        fail("AW taken while a write waits for its B response");
+      if (s_axil_wvalid && s_axil_wready && w_open > int'(s_axil_bvalid && s_axil_bready))
+        fail("W taken while a write waits for its B response");
+      if (s_axil_arvalid && s_axil_arready && ar_open > int'(s_axil_rvalid && s_axil_rready))
+        fail("AR taken while a read waits for its R response");
+
       // handshakes
       if (s_axil_awvalid && s_axil_awready) begin
         aw_edge  = axil_edges;
@@ -512,9 +569,16 @@ module conv_tb;
     if (address == REG_IRQ_ENABLE)
       ien_writing = 1'b1;
 
+    // A channel's payload changes once it has been taken, as AXI allows
     forever begin
       aw_done = (aw_taken != aw_start);
       w_done  = (w_taken != w_start);
+      if (aw_done)
+        s_axil_awaddr = ~address;
+      if (w_done) begin
+        s_axil_wdata = ~value;
+        s_axil_wstrb = ~strobe;
+      end
       if (b_taken != b_start)
         break;
       if (!axil_rst_n && axil_low_edges >= 3) begin
@@ -557,6 +621,8 @@ module conv_tb;
     value         = 32'h0;
 
     forever begin
+      if (ar_taken != ar_start)
+        s_axil_araddr = ~address;
       if (r_taken != r_start) begin
         value = last_rdata;
         break;
@@ -578,8 +644,13 @@ module conv_tb;
   endtask
 
   task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
+    reg_write_lanes(address, value, 4'hF);
+  endtask
+
+  task automatic reg_write_lanes(input logic [11:0] address, input logic [31:0] value,
+                                 input logic [3:0] strobe);
     bit aborted;
-    axil_write(address, value, 4'hF, -1, aborted);
+    axil_write(address, value, strobe, -1, aborted);
     if (aborted)
       fail($sformatf("write to %h aborted by axil_rst_n", address));
   endtask
@@ -715,18 +786,39 @@ module conv_tb;
   // Host model: beats listed so far
   // ==========================================================================
 
+  function automatic logic [31:0] config_fields(input logic [11:0] address);
+    case (address)
+      REG_LAYER:    return LAYER_FIELDS;
+      REG_BANKS:    return BANKS_FIELDS;
+      REG_GATE_THR: return GATE_THR_FIELDS;
+      REG_OUT_SIZE: return OUT_SIZE_FIELDS;
+      default:      return 32'h0;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] lane_mask(input logic [3:0] strobe);
+    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
+  endfunction
+
   // Counts the beats that the commands written so far produce, so that a
   // wait-for-output operation knows how far the expected list reaches.
-  function automatic void host_track_write(input logic [11:0] address, input logic [31:0] value);
-    int cin;
-    int cout;
-    int group;
-    int out_w;
-    int out_h;
+  function automatic void host_track_write(input logic [11:0] address, input logic [31:0] value,
+                                          input logic [3:0] strobe);
+    int          cin;
+    int          cout;
+    int          group;
+    int          out_w;
+    int          out_h;
+    logic [31:0] lanes;
+
+    // refused in the configuration window
+    if (host_window && config_fields(address) != 32'h0)
+      return;
 
+    lanes = lane_mask(strobe);
     case (address)
-      REG_LAYER:    host_layer    = value;
-      REG_OUT_SIZE: host_out_size = value;
+      REG_LAYER:    host_layer    = (host_layer & ~lanes) | (value & lanes);
+      REG_OUT_SIZE: host_out_size = (host_out_size & ~lanes) | (value & lanes);
       REG_CONTROL: begin
         cin   = int'(host_layer[6:0]);
         cout  = int'(host_layer[14:8]);
@@ -735,8 +827,10 @@ module conv_tb;
         out_h = int'(host_out_size[23:16]);
         if ((value[1:0] == 2'd1 || value[1:0] == 2'd2) && !host_busy &&
             cin >= 1 && cin <= 64 && cout >= 1 && cout <= 64 && group >= 1 && group <= 40 &&
-            out_w >= 1 && out_h >= 1) begin
-          host_busy = 1'b1;
+            out_w >= 1 && out_h >= 1 && strobe[0]) begin
+          host_busy   = 1'b1;
+          host_window = host_packet_open &&
+                        (host_packet_kind == PACKET_WEIGHTS || host_packet_kind == PACKET_PARAMS);
           if (value[1:0] == 2'd2) begin
             track_run(((out_w + 7) / 8) * ((out_h + 7) / 8) * BEATS_PER_TILE);
             beats_listed = beats_listed + ((out_w + 7) / 8) * ((out_h + 7) / 8) * BEATS_PER_TILE;
@@ -794,6 +888,14 @@ module conv_tb;
     end
   endfunction
 
+  function automatic void host_track_beat(input logic [63:0] data, input bit last);
+    if (!host_packet_open)
+      host_packet_kind = data[63:60];
+    host_packet_open = !last;
+    if (last)
+      host_window = 1'b0;
+  endfunction
+
   task automatic host_reset(input bit core, input bit axil);
     if (axil) begin
       host_layer    = 32'h0;
@@ -801,7 +903,11 @@ module conv_tb;
       ien           = 2'b00;
       ien_cycle     = cyc;
     end
-    host_busy = 1'b0;
+    // only the core loses the packet in progress
+    if (core)
+      host_packet_open = 1'b0;
+    host_busy   = 1'b0;
+    host_window = 1'b0;
   endtask
 
   // ==========================================================================
@@ -836,6 +942,7 @@ module conv_tb;
     logic [7:0]  aux;
     logic [63:0] data;
     logic [31:0] value;
+    logic [3:0]  strobe;
 
     op_now = index;
     code = ops[index][79:72];
@@ -844,8 +951,9 @@ module conv_tb;
 
     case (code)
       OP_WRITE: begin
-        reg_write(data[43:32], data[31:0]);
-        host_track_write(data[43:32], data[31:0]);
+        strobe = aux[4] ? aux[3:0] : 4'hF;
+        reg_write_lanes(data[43:32], data[31:0], strobe);
+        host_track_write(data[43:32], data[31:0], strobe);
       end
       OP_READ: begin
         reg_read(data[43:32], value);
@@ -856,8 +964,10 @@ module conv_tb;
         if (data[43:32] == REG_STATUS)
           check_irq(value);
       end
-      OP_BEAT, OP_LAST:
+      OP_BEAT, OP_LAST: begin
         stream_send(data, aux, code == OP_LAST);
+        host_track_beat(data, code == OP_LAST);
+      end
       OP_DONE:
         wait_done();
       OP_OUTPUT:
@@ -1546,6 +1656,521 @@ module conv_tb;
     scenario_axil_in_run(run_index, find_op(run_index, OP_OUTPUT));
   endtask
 
+  // ==========================================================================
+  // Configuration window
+  // ==========================================================================
+
+  function automatic logic [11:0] config_address(input int index);
+    return REG_LAYER + 12'(4 * index);
+  endfunction
+
+  function automatic logic [31:0] base_value(input logic [11:0] address);
+    case (address)
+      REG_LAYER:    return BASE_LAYER;
+      REG_BANKS:    return BASE_BANKS;
+      REG_GATE_THR: return BASE_GATE_THR;
+      default:      return BASE_OUT_SIZE;
+    endcase
+  endfunction
+
+  function automatic logic [3:0] window_strobe(input int index);
+    case (index % 7)
+      0:       return 4'hF;
+      1:       return 4'h1;
+      2:       return 4'h2;
+      3:       return 4'h4;
+      4:       return 4'h8;
+      5:       return 4'h5;
+      default: return 4'hA;
+    endcase
+  endfunction
+
+  function automatic bit window_runs(input string part);
+    return window_part == "" || window_part == part;
+  endfunction
+
+  // One beat, offered from this falling edge until it is taken
+  task automatic stream_beat(input logic [63:0] data, input bit last);
+    int start;
+
+    start         = in_taken;
+    s_axis_tdata  = data;
+    s_axis_tkeep  = 8'hFF;
+    s_axis_tlast  = last;
+    s_axis_tvalid = 1'b1;
+    do
+      @(negedge clk);
+    while (in_taken == start);
+    s_axis_tvalid = 1'b0;
+    s_axis_tlast  = 1'b0;
+  endtask
+
+  // The interface document gives neither the edge at which a write commits nor
+  // the one at which the core takes a waiting command. The bench takes the
+  // commit at the axil_clk edge after the one that takes the later of AW and W,
+  // which puts the end of the window in a core reset where the document puts
+  // it, and the taking three clk edges after the edge that takes TLAST, as the
+  // patched RTL does.
+  function automatic longint write_commit(input longint aw_edge_cycle, input longint w_edge_cycle);
+    return ((aw_edge_cycle > w_edge_cycle) ? aw_edge_cycle : w_edge_cycle) + COMMIT_EDGES;
+  endfunction
+
+  // AW and W together, and the clk edge at which the write commits
+  task automatic timed_write(input logic [11:0] address, input logic [31:0] value,
+                             input logic [3:0] strobe, output longint commit);
+    bit aborted;
+
+    axil_write(address, value, strobe, 0, aborted);
+    if (aborted)
+      fail($sformatf("write to %h aborted by axil_rst_n", address));
+    commit = write_commit(aw_cycle, w_cycle);
+  endtask
+
+  // The second write is offered on each channel as soon as the first has been
+  // taken there, so that it commits at the first edge that the slave allows.
+  // BREADY stays low for hold axil_clk cycles after the first write is taken.
+  task automatic write_pair(input logic [11:0] first_address, input logic [31:0] first_value,
+                            input logic [11:0] second_address, input logic [31:0] second_value,
+                            input logic [3:0] second_strobe, input int hold,
+                            output longint first_commit, output longint second_commit);
+    int     aw_start;
+    int     w_start;
+    int     b_start;
+    int     aw_count;
+    int     w_count;
+    int     ticks;
+    int     held;
+    longint aw_first;
+    longint w_first;
+
+    axil_align();
+    aw_start = aw_taken;
+    w_start  = w_taken;
+    b_start  = b_taken;
+    aw_count = 0;
+    w_count  = 0;
+    aw_first = 0;
+    w_first  = 0;
+    ticks    = 0;
+    held     = 0;
+
+    while (aw_count < 2 || w_count < 2 || b_taken - b_start < 2) begin
+      s_axil_bready  = (held >= hold) || (b_taken != b_start);
+      s_axil_awvalid = (aw_count < 2);
+      s_axil_awaddr  = (aw_count == 0) ? first_address : (aw_count == 1) ? second_address : ~second_address;
+      s_axil_wvalid  = (w_count < 2);
+      s_axil_wdata   = (w_count == 0) ? first_value : (w_count == 1) ? second_value : ~second_value;
+      s_axil_wstrb   = (w_count == 0) ? 4'hF : (w_count == 1) ? second_strobe : ~second_strobe;
+      axil_tick();
+      if (aw_taken - aw_start > aw_count) begin
+        aw_count = aw_taken - aw_start;
+        if (aw_count == 1)
+          aw_first = aw_cycle;
+      end
+      if (w_taken - w_start > w_count) begin
+        w_count = w_taken - w_start;
+        if (w_count == 1)
+          w_first = w_cycle;
+      end
+      if (aw_count > 0 && w_count > 0)
+        held = held + 1;
+      ticks = ticks + 1;
+      if (ticks > 64)
+        fail($sformatf("AXI4-Lite writes to %h and %h not answered", first_address, second_address));
+    end
+
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid  = 1'b0;
+    s_axil_bready  = 1'b0;
+    last_progress  = cyc;
+    first_commit   = write_commit(aw_first, w_first);
+    second_commit  = write_commit(aw_cycle, w_cycle);
+  endtask
+
+  // The second read is offered as soon as the first AR has been taken, with
+  // RREADY low for hold axil_clk cycles
+  task automatic read_pair(input logic [11:0] first_address, input logic [11:0] second_address,
+                           input int hold, output logic [31:0] first_value,
+                           output logic [31:0] second_value);
+    int ar_start;
+    int r_start;
+    int ar_count;
+    int r_count;
+    int ticks;
+    int held;
+
+    axil_align();
+    ar_start     = ar_taken;
+    r_start      = r_taken;
+    ar_count     = 0;
+    r_count      = 0;
+    ticks        = 0;
+    held         = 0;
+    first_value  = 32'h0;
+    second_value = 32'h0;
+
+    while (ar_count < 2 || r_count < 2) begin
+      s_axil_rready  = (held >= hold) || (r_count > 0);
+      s_axil_arvalid = (ar_count < 2);
+      s_axil_araddr  = (ar_count == 0) ? first_address : (ar_count == 1) ? second_address : ~second_address;
+      axil_tick();
+      ar_count = ar_taken - ar_start;
+      if (r_taken - r_start > r_count) begin
+        r_count = r_taken - r_start;
+        if (r_count == 1)
+          first_value = last_rdata;
+        else
+          second_value = last_rdata;
+      end
+      if (ar_count > 0)
+        held = held + 1;
+      ticks = ticks + 1;
+      if (ticks > 64)
+        fail($sformatf("AXI4-Lite reads of %h and %h not answered", first_address, second_address));
+    end
+
+    s_axil_arvalid = 1'b0;
+    s_axil_rready  = 1'b0;
+  endtask
+
+  // Clk edges from a falling edge before an axil_clk edge to the commit of a
+  // write offered there. The trials place their writes by it.
+  task automatic measure_write_latency();
+    longint start;
+    longint commit;
+
+    axil_align();
+    start = cyc;
+    timed_write(REG_OUT_SIZE, BASE_OUT_SIZE, 4'hF, commit);
+    write_latency = int'(commit - start);
+    note($sformatf("a write offered before an axil_clk edge commits at the clk edge %0d after", write_latency));
+  endtask
+
+  // Each register in two writes of two lanes, AW first and then W first, with
+  // the complement in the lanes that each write leaves
+  task automatic window_base();
+    logic [11:0] address;
+    logic [31:0] value;
+    bit          aborted;
+
+    for (int index = 0; index < 4; index++) begin
+      address = config_address(index);
+      value   = base_value(address);
+      axil_write(address, {~value[31:16], value[15:0]}, 4'h3, 1, aborted);
+      axil_write(address, {value[31:16], ~value[15:0]}, 4'hC, 2, aborted);
+      if (aborted)
+        fail($sformatf("write to %h aborted by axil_rst_n", address));
+    end
+  endtask
+
+  // A PARAMS packet to the window's slot, left open after its first payload beat
+  task automatic window_packet();
+    stream_beat({PACKET_PARAMS, 50'h0, WINDOW_SLOT, 8'h00}, 1'b0);
+    stream_beat(64'h1, 1'b0);
+  endtask
+
+  task automatic window_open();
+    window_packet();
+    reg_write(REG_CONTROL, 32'h1);
+  endtask
+
+  // All four registers: the base configuration, with the one written changed
+  // in its lanes unless the write was refused
+  task automatic window_registers(input logic [11:0] address, input logic [31:0] value,
+                                  input logic [3:0] strobe, input bit refused, input string what);
+    logic [11:0] register;
+    logic [31:0] expected;
+    logic [31:0] lanes;
+    logic [31:0] after;
+
+    lanes = lane_mask(strobe);
+    for (int index = 0; index < 4; index++) begin
+      register = config_address(index);
+      expected = base_value(register);
+      if (register == address && !refused)
+        expected = ((expected & ~lanes) | (value & lanes)) & config_fields(register);
+      reg_read(register, after);
+      if (after !== expected)
+        fail($sformatf("%s: register %h reads %h, expected %h after %h with WSTRB %h was %s",
+                       what, register, after, expected, value, strobe, refused ? "refused" : "taken"));
+    end
+  endtask
+
+  // The PLAN's schedule comes from the configuration checked at its CONTROL write
+  task automatic window_plan(input string what);
+    logic [31:0] value;
+
+    wait_done();
+    reg_read(REG_ACTIVE, value);
+    if (value !== WINDOW_COUT)
+      fail($sformatf("%s: ACTIVE %h after the PLAN, expected %h", what, value, WINDOW_COUT));
+    reg_read(REG_MASK_LO, value);
+    if (value !== (32'h1 << WINDOW_COUT) - 1)
+      fail($sformatf("%s: MASK_LO %h after the PLAN", what, value));
+    clear_flags();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Edges of the window
+  // --------------------------------------------------------------------------
+
+  // A write right behind the accepted CONTROL write, then the rules of
+  // STATUS, IRQ_ENABLE and CONTROL inside the window
+  task automatic window_first_trial(input logic [11:0] address, input logic [3:0] strobe,
+                                    input logic [31:0] enable);
+    logic [31:0] value;
+    logic [31:0] readback;
+    longint      opened;
+    longint      commit;
+    string       what;
+
+    what = $sformatf("write to %h right behind the CONTROL write", address);
+    window_base();
+    window_packet();
+    value = base_value(address) ^ config_fields(address);
+    write_pair(REG_CONTROL, 32'h1, address, value, strobe, 0, opened, commit);
+    note($sformatf("%s: committed %0d clk edges after it", what, commit - opened));
+    window_registers(address, value, strobe, 1'b1, what);
+    expect_status(32'h7, 32'h5, what);
+
+    reg_write(REG_STATUS, 32'h4);
+    expect_status(32'h7, 32'h1, {what, ", error cleared in the window"});
+    reg_write(REG_IRQ_ENABLE, enable);
+    reg_read(REG_IRQ_ENABLE, readback);
+    if (readback !== enable)
+      fail($sformatf("%s: IRQ_ENABLE written %h in the window reads %h", what, enable, readback));
+    reg_write(REG_CONTROL, 32'h2);
+    expect_status(32'h7, 32'h5, {what, ", CONTROL in the window"});
+
+    stream_beat(64'h1, 1'b1);
+    window_plan(what);
+  endtask
+
+  // A write that commits offset clk edges after the edge at which the core
+  // takes the command. Writes commit on axil_clk edges, so the core takes it
+  // on one exactly when the offset is even.
+  task automatic window_edge_trial(input logic [11:0] address, input logic [3:0] strobe,
+                                   input int offset);
+    logic [31:0] value;
+    longint      commit;
+    int          lead;
+    string       what;
+
+    what = $sformatf("write to %h at clk edge %0d from the command's taking", address, offset);
+    window_base();
+    window_open();
+    value = base_value(address) ^ config_fields(address);
+
+    lead = WRITE_LEAD + write_latency - 1 - TAKE_EDGES - offset;
+    axil_align();
+    fork
+      begin
+        clk_cycles(WRITE_LEAD);
+        timed_write(address, value, strobe, commit);
+      end
+      begin
+        clk_cycles(lead);
+        stream_beat(64'h1, 1'b1);
+      end
+    join
+    if (commit - last_cycle - TAKE_EDGES != offset)
+      fail($sformatf("%s: committed at clk edge %0d from it", what, commit - last_cycle - TAKE_EDGES));
+
+    window_registers(address, value, strobe, offset <= 0, what);
+    expect_status(32'h4, {29'h0, offset <= 0, 2'b00}, what);
+    window_plan(what);
+  endtask
+
+  task automatic window_edges();
+    longint      first;
+    longint      second;
+    logic [31:0] id;
+    logic [31:0] value;
+
+    note("scenario: configuration writes at the edges of the window");
+    reg_write(REG_IRQ_ENABLE, 32'h3);
+    measure_write_latency();
+
+    // the slave takes no second write while B waits
+    write_pair(REG_GATE_THR, 32'h0, REG_GATE_THR, BASE_GATE_THR, 4'hF, 6, first, second);
+    note($sformatf("a second write behind a B held for 6 axil_clk cycles commits %0d clk edges after the first",
+                   second - first));
+    read_pair(REG_ID, REG_GATE_THR, 6, id, value);
+    if (id !== ID_VALUE || value !== BASE_GATE_THR)
+      fail($sformatf("reads behind a held R response gave ID %h and GATE_THR %h", id, value));
+    for (int index = 0; index < 4; index++)
+      window_first_trial(config_address(index), window_strobe(index + 1), 32'(index % 3 + 1));
+    for (int index = 0; index < 4; index++)
+      for (int offset = -3; offset <= 3; offset++)
+        window_edge_trial(config_address(index), window_strobe(index + offset + 3), offset);
+    note("configuration window edges complete");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Resets in the window
+  // --------------------------------------------------------------------------
+
+  // rst_n asserted so that the synchronized reset asserts offset clk edges
+  // before the write commits. The window ends at that edge.
+  task automatic window_core_trial(input logic [11:0] address, input logic [3:0] strobe,
+                                   input int offset);
+    logic [31:0] value;
+    logic [31:0] active;
+    longint      commit;
+    int          lead;
+    string       what;
+
+    what = $sformatf("write to %h at clk edge %0d from the core's reset", address, offset);
+    window_base();
+    window_open();
+    value = base_value(address) ^ config_fields(address);
+
+    lead = WRITE_LEAD + write_latency - SYNC_EDGES - offset;
+    axil_align();
+    fork
+      begin
+        clk_cycles(WRITE_LEAD);
+        timed_write(address, value, strobe, commit);
+      end
+      begin
+        clk_cycles(lead);
+        reset_cycle = cyc;
+        pulse_reset(1'b1, 1'b0);
+      end
+    join
+    if (commit - reset_cycle - SYNC_EDGES != offset)
+      fail($sformatf("%s: committed at clk edge %0d from it", what, commit - reset_cycle - SYNC_EDGES));
+
+    clk_cycles(16);
+    window_registers(address, value, strobe, offset <= 0, what);
+    expect_status(32'hF, {28'h0, 1'b1, offset <= 0, 2'b00}, what);
+    reg_read(REG_ACTIVE, active);
+    if (active !== 32'h0)
+      fail($sformatf("%s: ACTIVE %h after rst_n", what, active));
+
+    // each flag clears alone
+    reg_write(REG_STATUS, 32'h4);
+    expect_status(32'hF, 32'h8, {what, ", error cleared"});
+    clear_flags();
+  endtask
+
+  // axil_rst_n alone drops the waiting PLAN. The core still has the packet
+  // open, and its TLAST must start nothing.
+  task automatic window_axil_trial(input logic [11:0] address);
+    logic [31:0] value;
+    logic [31:0] readback;
+    bit          aborted;
+    string       what;
+
+    what = $sformatf("axil_rst_n in the window, then a write to %h", address);
+    window_base();
+    reg_write(REG_CONTROL, 32'h1);
+    window_plan(what);
+    reg_write(REG_LAYER, BASE_LAYER + 32'h100);
+    window_open();
+    value = base_value(address) ^ config_fields(address);
+    reg_write(address, value);
+    expect_status(32'h7, 32'h5, what);
+
+    pulse_reset(1'b0, 1'b1);
+    axil_write(address, value, 4'hF, 0, aborted);
+    if (aborted)
+      fail($sformatf("%s: write aborted", what));
+    for (int index = 0; index < 4; index++) begin
+      reg_read(config_address(index), readback);
+      if (config_address(index) == address && readback !== (value & config_fields(address)))
+        fail($sformatf("%s: the first write after the reset was not taken, register reads %h", what, readback));
+      if (config_address(index) != address && readback !== 32'h0)
+        fail($sformatf("%s: register %h reads %h after the reset", what, config_address(index), readback));
+    end
+    expect_status(32'hF, 32'h0, what);
+
+    stream_beat(64'h1, 1'b1);
+    clk_cycles(100);
+    expect_status(32'hF, 32'h0, {what, ", after the packet's TLAST"});
+    reg_read(REG_ACTIVE, readback);
+    if (readback !== WINDOW_COUT)
+      fail($sformatf("%s: ACTIVE %h, the dropped PLAN ran", what, readback));
+  endtask
+
+  task automatic window_resets();
+    note("scenario: resets in the configuration window");
+    clear_flags();
+    reg_write(REG_IRQ_ENABLE, 32'h2);
+    measure_write_latency();
+    for (int index = 0; index < 4; index++)
+      for (int offset = -1; offset <= 2; offset++)
+        window_core_trial(config_address(index), window_strobe(4 * index + offset + 1), offset);
+    window_axil_trial(REG_LAYER);
+    window_axil_trial(REG_GATE_THR);
+    note("resets in the configuration window complete");
+  endtask
+
+  // The command handshake restarts at zero in a reset. A core reset after an
+  // odd or even number of accepted commands, with a LAYER write at the first
+  // or second clk edge after the synchronized reset asserts, opens no window.
+  task automatic window_parity_trial(input int commands, input int offset);
+    logic [31:0] value;
+    longint      commit;
+    int          lead;
+    string       what;
+
+    what = $sformatf("LAYER write at clk edge %0d from the core's reset after %0d commands", offset, commands);
+    pulse_reset(1'b1, 1'b0);
+    clk_cycles(16);
+    clear_flags();
+    window_base();
+    repeat (commands) begin
+      reg_write(REG_CONTROL, 32'h1);
+      wait_done();
+    end
+    value = BASE_LAYER ^ LAYER_FIELDS;
+
+    lead = WRITE_LEAD + write_latency - SYNC_EDGES - offset;
+    axil_align();
+    fork
+      begin
+        clk_cycles(WRITE_LEAD);
+        timed_write(REG_LAYER, value, 4'hF, commit);
+      end
+      begin
+        clk_cycles(lead);
+        reset_cycle = cyc;
+        pulse_reset(1'b1, 1'b0);
+      end
+    join
+    if (commit - reset_cycle - SYNC_EDGES != offset)
+      fail($sformatf("%s: committed at clk edge %0d from it", what, commit - reset_cycle - SYNC_EDGES));
+
+    clk_cycles(16);
+    window_registers(REG_LAYER, value, 4'hF, 1'b0, what);
+    expect_status(32'hF, 32'h8, what);
+    clear_flags();
+  endtask
+
+  task automatic window_parity();
+    note("scenario: core resets after odd and even command counts");
+    reg_write(REG_IRQ_ENABLE, 32'h3);
+    measure_write_latency();
+    for (int commands = 1; commands <= 2; commands++)
+      for (int offset = 1; offset <= 2; offset++)
+        window_parity_trial(commands, offset);
+    note("core resets after odd and even command counts complete");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Window case
+  // --------------------------------------------------------------------------
+
+  task automatic window_case();
+    string folder;
+
+    folder   = case_dir;
+    case_dir = window_dir;
+    run_case("window");
+    case_dir = folder;
+  endtask
+
   // ==========================================================================
   // Test mode
   // ==========================================================================
@@ -1666,6 +2291,15 @@ module conv_tb;
     prev_r_resp     = 2'b00;
     prev_axil_rst_n = 1'b0;
     run_count       = 0;
+    host_packet_open = 1'b0;
+    host_packet_kind = 4'h0;
+    host_window     = 1'b0;
+    axil_rises      = 1'b0;
+    aw_cycle        = 0;
+    w_cycle         = 0;
+    last_cycle      = 0;
+    reset_cycle     = 0;
+    write_latency   = 1;
     foreach (tile_cycle[i])
       tile_cycle[i] = -1;
     foreach (run_of_beat[i])
@@ -1694,6 +2328,12 @@ module conv_tb;
       test_name = "workload";
     if (!$value$plusargs("cases=%s", case_dir))
       case_dir = "tests/cases/signed_out";
+    if (!$value$plusargs("window_cases=%s", window_dir))
+      window_dir = "tests/cases/config_window";
+
+    // One part of the configuration window alone, without the rest of its run
+    if (!$value$plusargs("window=%s", window_part))
+      window_part = "";
     if (!$value$plusargs("gaps=%d", gaps))
       gaps = 0;
     if (!$value$plusargs("seed=%d", seed))
@@ -1712,14 +2352,24 @@ module conv_tb;
 
     note($sformatf("test %s, clk %0.3f ns, gaps %0d, random ready %0d, seed %0d",
                    test_name, period_ns, gaps, random_ready, seed));
+    if (!(window_part == "" || (window_part == "case" && test_name == "edges") ||
+          (window_part == "edge" && test_name == "signed_edges") ||
+          ((window_part == "reset" || window_part == "parity") && test_name == "resets")))
+      fail($sformatf("+window=%s is not a part of test %s", window_part, test_name));
 
     case (test_name)
       "workload": begin
         run_case("full");
         report_figure();
       end
-      "partial", "short", "groups", "reload", "edges":
+      "partial", "short", "groups", "reload":
         run_case(test_name);
+      "edges": begin
+        if (window_part == "")
+          run_case("edges");
+        if (window_runs("case"))
+          window_case();
+      end
       "gatechain": begin
         run_case("gatechain");
         scenario_test_mode();
@@ -1737,12 +2387,26 @@ module conv_tb;
         if (!hold_done)
           fail("back-pressure hold never started");
       end
-      "resets":
-        reset_suite();
+      "resets": begin
+        if (window_part == "")
+          reset_suite();
+        else
+          power_on();
+        if (window_runs("reset"))
+          window_resets();
+        if (window_runs("parity"))
+          window_parity();
+      end
       "signed":
         run_case("signed");
-      "signed_edges":
-        signed_reset_suite();
+      "signed_edges": begin
+        if (window_part == "")
+          signed_reset_suite();
+        else
+          power_on();
+        if (window_runs("edge"))
+          window_edges();
+      end
       default:
         fail($sformatf("unknown test %s", test_name));
     endcase
