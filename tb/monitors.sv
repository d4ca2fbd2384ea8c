// ----------------------------------------------------------------------------
// monitors.sv  Internal checks bound into the design and bench
// ----------------------------------------------------------------------------

// ============================================================================
// Shared state
// ============================================================================

package monitor_state;

  localparam int MESSAGES = 5;

  // Bound instances, counted at elaboration
  int          tile_monitors     = 0;
  int          memory_ports      = 0;
  int          weight_ports      = 0;
  int          schedule_monitors = 0;
  int          enable_monitors   = 0;

  // Posted by the tile and schedule monitors at every clk edge
  longint      cycle                 = 0;
  logic [15:0] tile_en_seen       [4] = '{default: '0};
  longint      tile_clock_edges   [4] = '{default: 0};
  longint      tile_clock_stopped [4] = '{default: 0};
  longint      tile_sums_seen     [4] = '{default: 0};
  longint      tile_stopped_seen  [4] = '{default: 0};
  longint      tile_reset_seen    [4] = '{default: 0};
  longint      tile_quiet_cycles  [4] = '{default: 0};

  // Counted by the read enable monitor
  longint      enable_cycles          = 0;
  longint      enable_changes     [8] = '{default: 0};
  longint      enable_pulses      [8] = '{default: 0};

  int          errors [string];
  int          error_total = 0;

  // A failed check prints its first few messages and counts the rest, so
  // that one run shows every monitor that a fault reaches.
  function automatic void error(input string check, input string message);
    if (!errors.exists(check))
      errors[check] = 0;
    errors[check] = errors[check] + 1;
    error_total   = error_total + 1;
    if (errors[check] <= MESSAGES)
      $display("MONITOR ERROR: cycle %0d %s: %s", cycle, check, message);
  endfunction

  // The digit after key in path, or -1
  function automatic int digit_after(input string path, input string key);
    for (int index = 0; index + key.len() < path.len(); index++)
      if (path.substr(index, index + key.len() - 1) == key)
        return path.getc(index + key.len()) - "0";
    return -1;
  endfunction

  // The path below the design, without its last name
  function automatic string design_path(input string path);
    int first;
    int last;
    first = 0;
    last  = path.len() - 1;
    for (int index = 0; index + 4 <= path.len(); index++)
      if (path.substr(index, index + 3) == "dut.")
        first = index + 4;
    for (int index = first; index < path.len(); index++)
      if (path.getc(index) == ".")
        last = index - 1;
    return path.substr(first, last);
  endfunction

endpackage

// ============================================================================
// Gated clock check
// ============================================================================

// The gated clock may rise at a clk edge only when its request was set in
// that cycle or in one of the HOLD cycles before it, counted since the last
// clear. With MUST_OPEN it must also rise at every such edge.
module gated_clock_check #(
  parameter string CHECK     = "gated-clock",
  parameter int    HOLD      = 0,
  parameter bit    MUST_OPEN = 1'b1
) (
  input var string name,
  input logic      clk,
  input logic      gated_clk,
  input logic      request,
  input logic      clear,
  input logic      checking
);

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  longint quiet        = NEVER;
  bit     request_seen = 1'b0;
  bit     clear_seen   = 1'b0;
  bit     rose         = 1'b0;
  longint edges        = 0;
  longint stopped      = 0;

  // Inputs as they stood before the edge
  always @(posedge clk) begin
    request_seen = (request === 1'b1);
    clear_seen   = (clear === 1'b1);
  end

  always @(posedge gated_clk)
    rose = 1'b1;

  // Judged half a cycle later, so that the order of the two edge events in
  // one time step does not matter
  always @(negedge clk) begin
    if (clear_seen)
      quiet = NEVER;
    if (request_seen)
      quiet = 0;
    else if (quiet != NEVER)
      quiet = quiet + 1;

    if (rose)
      edges = edges + 1;
    if (quiet > HOLD)
      stopped = stopped + 1;

    if (checking) begin
      if (rose && quiet > HOLD) begin
        if (quiet == NEVER)
          monitor_state::error(CHECK, $sformatf("%s rose with no request since the last reset", name));
        else
          monitor_state::error(CHECK, $sformatf("%s rose %0d cycles after its last request, past the %0d allowed",
                                                       name, quiet, HOLD));
      end
      if (MUST_OPEN && !rose && quiet <= HOLD)
        monitor_state::error(CHECK, $sformatf("%s did not rise %0d cycles after its last request, within the %0d required",
                                                     name, quiet, HOLD));
    end
    rose = 1'b0;
  end

endmodule

// ============================================================================
// Memory port check
// ============================================================================

// An enabled macro port reads or writes, never both, and never in test mode.
// A weight macro reads only for a tap that one of its eight lanes takes: the
// tap's en_lane bits are on the tile pins in the cycle that the macro latches
// its address.
module sram_port_check (
  input logic clk,
  input logic enable,
  input logic write,
  input logic read
);

  string where;
  int    weight_macro;
  logic  enable_seen = 1'b0;
  logic  write_seen;
  logic  read_seen;

  initial begin
    where        = monitor_state::design_path($sformatf("%m"));
    weight_macro = monitor_state::digit_after($sformatf("%m"), "weight_feeder.g_macro[");
    monitor_state::memory_ports = monitor_state::memory_ports + 1;
    if (weight_macro >= 0)
      monitor_state::weight_ports = monitor_state::weight_ports + 1;
  end

  // Pins as the macro takes them, judged half a cycle later beside the
  // en_lane bits that the tile monitors posted at the same edge
  always @(posedge clk) begin
    enable_seen = enable;
    write_seen  = write;
    read_seen   = read;
  end

  always @(negedge clk) begin
    if (conv_tb.checks_on && enable_seen !== 1'b0) begin
      if (enable_seen !== 1'b1 || $isunknown({write_seen, read_seen}))
        monitor_state::error("memory-port", $sformatf("%s: unknown enable, write or read enable (%b %b %b)",
                                                      where, enable_seen, write_seen, read_seen));
      if (conv_tb.test_mode)
        monitor_state::error("memory-port", $sformatf("%s enabled in test mode", where));
      if (write_seen && read_seen)
        monitor_state::error("memory-port", $sformatf("%s reads in a write cycle", where));
      if (!write_seen && !read_seen)
        monitor_state::error("memory-port", $sformatf("%s enabled with neither a read nor a write", where));
      if (read_seen && !write_seen && weight_macro >= 0
          && monitor_state::tile_en_seen[weight_macro / 2][8 * (weight_macro % 2) +: 8] == 8'h00)
        monitor_state::error("memory-port", $sformatf("%s read for a tap that none of lanes %0d to %0d takes",
                                                      where, 8 * weight_macro, 8 * weight_macro + 7));
    end
    enable_seen = 1'b0;
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_port_check u_port_check (.clk(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN));
bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_port_check u_port_check (.clk(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN));
bind RM_IHPSG13_1P_64x64_c2_bm_bist  sram_port_check u_port_check (.clk(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN));
bind RM_IHPSG13_1P_256x48_c2_bm_bist sram_port_check u_port_check (.clk(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_port_check u_read_check (.clk(A_CLK), .enable(A_MEN), .write(A_WEN), .read(A_REN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_port_check u_write_check (.clk(B_CLK), .enable(B_MEN), .write(B_WEN), .read(B_REN));

// ============================================================================
// Read enable monitor
// ============================================================================

// Bound into the weight feeder. The registers that give the byte gates
// en_lane one edge late hold the previous cycle's en_lane bits, and zero
// from a reset until the first edge after it. Each macro's gate in front of
// its eight registers may open only at an edge where one of that macro's
// en_lane bits differs from the previous cycle's. A gate that opens in
// every cycle costs power and leaves the registers right, so the gate's
// output is judged on its own. The expected bits are built from en_lane
// alone, never from the registers under test.
module enable_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic [63:0] en_lane,
  input logic [63:0] registers,
  input logic [7:0]  gated_clk
);

  logic [63:0] expected;
  logic [63:0] en_seen;
  bit          reset_seen    = 1'b0;
  bit          reset_at_edge = 1'b0;
  bit [7:0]    rose          = '0;

  function automatic string bits(input logic [63:0] value, input int macro);
    return $sformatf("%h", value[8*macro +: 8]);
  endfunction

  initial
    monitor_state::enable_monitors = monitor_state::enable_monitors + 1;

  always @(negedge rst_n)
    reset_seen = 1'b1;

  for (genvar macro = 0; macro < 8; macro++) begin : g_macro
    always @(posedge gated_clk[macro])
      rose[macro] = 1'b1;
  end

  // en_lane as it stood before the edge
  always @(posedge clk) begin
    en_seen       = en_lane;
    reset_at_edge = (rst_n !== 1'b1);
  end

  // Judged half a cycle later, once the registers have taken the edge
  always @(negedge clk) begin
    bit judging;
    judging = conv_tb.checks_on;

    // gate pulses, against the edge's own request
    for (int macro = 0; macro < 8; macro++) begin
      bit changed;
      changed = !reset_at_edge && (en_seen[8*macro +: 8] !== expected[8*macro +: 8]);
      if (judging && !reset_at_edge) begin
        if (changed)
          monitor_state::enable_changes[macro] = monitor_state::enable_changes[macro] + 1;
        if (rose[macro])
          monitor_state::enable_pulses[macro] = monitor_state::enable_pulses[macro] + 1;
        if (rose[macro] && !changed)
          monitor_state::error("enable-clock", $sformatf("macro %0d enable clock rose with its en_lane bits unchanged at %s",
                                                         macro, bits(en_seen, macro)));
      end
    end

    // registers after the edge
    if (reset_at_edge || reset_seen || rst_n !== 1'b1)
      expected = 64'd0;
    else
      expected = en_seen;
    reset_seen = 1'b0;

    if (judging) begin
      monitor_state::enable_cycles = monitor_state::enable_cycles + 1;
      for (int macro = 0; macro < 8; macro++)
        if (registers[8*macro +: 8] !== expected[8*macro +: 8])
          monitor_state::error("enable-register", $sformatf("macro %0d read enable registers hold %s, expected %s, %s",
                                                            macro, bits(registers, macro), bits(expected, macro),
                                                            reset_at_edge || rst_n !== 1'b1 ? "the reset value"
                                                                                           : "en_lane of the cycle before"));
    end
    rose = '0;
  end

endmodule

bind weight_feeder enable_monitor u_enable_monitor (
  .clk       (clk),
  .rst_n     (rst_n),
  .en_lane   (en_lane),
  .registers (en_d1),
  .gated_clk (enable_clk)
);

// ============================================================================
// Tile monitor
// ============================================================================

// Bound into every tile. It checks the tile's clock pin against its control
// pins, and compares psum_out and cmp_below in every cycle with a model of
// the tile from its pins: accumulators, shadow and threshold chains and
// compare flags, with the pin timing of the interface document. A lane whose
// en_lane bit is clear for a tap is not clocked, so its accumulator keeps its
// value and a swap moves that value into the shadow chain. A drain marker is
// a first flag whose tap has no enabled lane, so it swaps and adds nothing.
// A reset sets the model to the tile's reset values of the specification,
// section 6.4: accumulators, shadow registers and compare flags zero, and
// thresholds unknown until loaded. The first swap after a reset therefore
// moves zero into every shadow register, and so does every later swap of a
// lane that has taken no tap since the reset.
module tile_monitor #(
  parameter int DRAIN = 12
) (
  input logic         tile_clk,
  input logic         rst_n,
  input logic [127:0] w_data,
  input logic [7:0]   act_data,
  input logic         ctl_first,
  input logic         ctl_last,
  input logic [1:0]   ctl_mode,
  input logic [15:0]  en_lane,
  input logic         psum_shift,
  input logic         ctl_thr_load,
  input logic [47:0]  psum_in,
  input logic [47:0]  psum_out,
  input logic [15:0]  cmp_below
);

  localparam int LANES = 16;
  localparam int CHAIN = 8;
  localparam int DEPTH = 6;

  typedef struct packed {
    logic [127:0] weights;
    logic [7:0]   activation;
    logic         first;
    logic         last;
    logic         clear;
    logic         compare;
    logic [15:0]  enable;
    logic         shift;
    logic         load;
    logic [47:0]  chain_in;
  } pin_sample;

  // Pins of the last DEPTH cycles, entry 0 the newest
  pin_sample   history [DEPTH];

  logic [23:0] acc             [LANES];
  bit          acc_known       [LANES];
  bit          acc_took        [LANES];
  bit          acc_reset       [LANES];
  logic [23:0] shadow          [LANES];
  bit          shadow_known    [LANES];
  int          shadow_lane     [LANES];
  longint      shadow_cycle    [LANES];
  bit          shadow_stopped  [LANES];
  bit          shadow_reset    [LANES];
  bit          shadow_seen     [LANES];
  logic [23:0] threshold       [LANES];
  bit          threshold_known [LANES];
  bit          below           [LANES];
  bit          below_known     [LANES];

  int          tile;
  string       clock_name;
  longint      cycle;

  // ==========================================================================
  // Tile clock
  // ==========================================================================

  wire pins_active = (|en_lane) | ctl_first | ctl_last | (|ctl_mode) | psum_shift | ctl_thr_load;

  gated_clock_check #(
    .CHECK     ("tile-clock"),
    .HOLD      (DRAIN),
    .MUST_OPEN (1'b1)
  ) u_clock (
    .name      (clock_name),
    .clk       (conv_tb.clk),
    .gated_clk (tile_clk),
    .request   (pins_active),
    .clear     (!rst_n),
    .checking  (conv_tb.checks_on)
  );

  // ==========================================================================
  // Model
  // ==========================================================================

  function automatic logic [23:0] saturate(input logic signed [24:0] total);
    if (total > 25'sd8388607)
      return 24'h7FFFFF;
    if (total < -25'sd8388608)
      return 24'h800000;
    return total[23:0];
  endfunction

  // Reset values of the specification, section 6.4
  function automatic void reset_model();
    for (int k = 0; k < LANES; k++) begin
      acc[k]             = 24'd0;
      acc_known[k]       = 1'b1;
      acc_took[k]        = 1'b0;
      acc_reset[k]       = 1'b1;
      shadow[k]          = 24'd0;
      shadow_known[k]    = 1'b1;
      shadow_lane[k]     = -1;
      shadow_cycle[k]    = cycle;
      shadow_stopped[k]  = 1'b0;
      shadow_reset[k]    = 1'b1;
      shadow_seen[k]     = 1'b1;
      threshold_known[k] = 1'b0;
      below[k]           = 1'b0;
      below_known[k]     = 1'b1;
    end
    for (int index = 0; index < DEPTH; index++)
      history[index] = '0;
  endfunction

  function automatic string origin(input int slot);
    if (shadow_reset[slot] && shadow_lane[slot] < 0)
      return $sformatf("the shadow register's reset value, from the reset that ended at cycle %0d",
                       shadow_cycle[slot]);
    if (shadow_reset[slot])
      return $sformatf("the reset value of lane %0d's accumulator, which took no tap before its swap at cycle %0d",
                       shadow_lane[slot], shadow_cycle[slot]);
    if (shadow_lane[slot] < 0)
      return $sformatf("shifted in at cycle %0d", shadow_cycle[slot]);
    return $sformatf("the sum of lane %0d swapped at cycle %0d%s", shadow_lane[slot], shadow_cycle[slot],
                     shadow_stopped[slot] ? ", a lane stopped in that pixel" : "");
  endfunction

  // Outputs after the previous edge
  function automatic void check_outputs();
    for (int chain = 0; chain < 2; chain++) begin
      int slot;
      slot = CHAIN * chain;
      if (shadow_known[slot]) begin
        if (psum_out[24*chain +: 24] !== shadow[slot])
          monitor_state::error("shadow-chain", $sformatf("tile %0d psum_out chain %0d reads %h, expected %h, %s",
                                                         tile, chain, psum_out[24*chain +: 24], shadow[slot],
                                                         origin(slot)));
        if (!shadow_seen[slot] && shadow_lane[slot] >= 0) begin
          if (shadow_reset[slot]) begin
            monitor_state::tile_reset_seen[tile] = monitor_state::tile_reset_seen[tile] + 1;
          end else begin
            monitor_state::tile_sums_seen[tile] = monitor_state::tile_sums_seen[tile] + 1;
            if (shadow_stopped[slot])
              monitor_state::tile_stopped_seen[tile] = monitor_state::tile_stopped_seen[tile] + 1;
          end
        end
        shadow_seen[slot] = 1'b1;
      end
    end
    for (int k = 0; k < LANES; k++)
      if (below_known[k] && cmp_below[k] !== below[k])
        monitor_state::error("compare", $sformatf("tile %0d cmp_below[%0d] is %b, expected %b",
                                                  tile, k, cmp_below[k], below[k]));
  endfunction

  function automatic void sample();
    pin_sample now;
    now.weights    = w_data;
    now.activation = act_data;
    now.first      = ctl_first;
    now.last       = ctl_last;
    now.clear      = ctl_first ? ctl_mode[0] : history[0].clear;
    now.compare    = ctl_first ? ctl_mode[1] : history[0].compare;
    now.enable     = en_lane;
    now.shift      = psum_shift;
    now.load       = ctl_thr_load;
    now.chain_in   = psum_in;
    for (int index = DEPTH - 1; index > 0; index--)
      history[index] = history[index - 1];
    history[0] = now;
  endfunction

  // Edge E(n): the tap of cycle n-3 reaches the accumulators with the
  // en_lane bits of cycle n-5, a shift requested in cycle n-2 takes psum_in
  // of cycle n-1, and a last tap of cycle n-4 updates the compare flags.
  // Each step reads only values that the steps before it left unchanged.
  function automatic void advance();
    pin_sample   tap;
    logic [15:0] taking;

    tap    = history[3];
    taking = history[5].enable;

    // compare flags
    if (history[4].last && history[4].compare)
      for (int k = 0; k < LANES; k++) begin
        below[k]       = $signed(acc[k]) < $signed(threshold[k]);
        below_known[k] = acc_known[k] && threshold_known[k];
      end

    // swap, and the accumulators of the lanes that take the tap
    if (tap.first || taking != 16'h0)
      for (int k = 0; k < LANES; k++) begin
        logic [23:0]        base;
        bit                 base_known;
        logic signed [15:0] product;
        bit                 product_known;

        if (tap.first) begin
          base       = tap.clear ? 24'd0 : shadow[k];
          base_known = tap.clear ? 1'b1 : shadow_known[k];
        end else begin
          base       = acc[k];
          base_known = acc_known[k];
        end

        if (tap.first) begin
          shadow[k]         = acc[k];
          shadow_known[k]   = acc_known[k];
          shadow_lane[k]    = LANES * tile + k;
          shadow_cycle[k]   = cycle;
          shadow_stopped[k] = !acc_took[k] && !acc_reset[k];
          shadow_reset[k]   = acc_reset[k];
          shadow_seen[k]    = 1'b0;
          acc_took[k]       = 1'b0;
        end

        if (taking[k] === 1'b1) begin
          product       = $signed(tap.weights[8*k +: 8]) * $signed(tap.activation);
          product_known = !$isunknown({tap.weights[8*k +: 8], tap.activation});
          acc[k]        = saturate($signed({base[23], base}) + 25'($signed(product)));
          acc_known[k]  = base_known && product_known;
          acc_took[k]   = 1'b1;
          acc_reset[k]  = 1'b0;
        end
      end

    // shadow chain shift, from the chain's output end
    if (history[2].shift) begin
      if (tap.first)
        monitor_state::error("shadow-chain", $sformatf("tile %0d: shadow shift on a swap edge", tile));
      for (int k = 0; k < LANES; k++) begin
        if (k % CHAIN == CHAIN - 1) begin
          shadow[k]       = history[1].chain_in[24*(k/CHAIN) +: 24];
          shadow_known[k] = !$isunknown(history[1].chain_in[24*(k/CHAIN) +: 24]);
          shadow_lane[k]  = -1;
          shadow_cycle[k] = cycle;
          shadow_reset[k] = 1'b0;
          shadow_seen[k]  = 1'b1;
        end else begin
          shadow[k]         = shadow[k + 1];
          shadow_known[k]   = shadow_known[k + 1];
          shadow_lane[k]    = shadow_lane[k + 1];
          shadow_cycle[k]   = shadow_cycle[k + 1];
          shadow_stopped[k] = shadow_stopped[k + 1];
          shadow_reset[k]   = shadow_reset[k + 1];
          shadow_seen[k]    = shadow_seen[k + 1];
        end
      end
    end

    // threshold chain shift
    if (history[2].load) begin
      for (int k = 0; k < LANES - 1; k++) begin
        threshold[k]       = threshold[k + 1];
        threshold_known[k] = threshold_known[k + 1];
      end
      threshold[LANES - 1]       = history[1].chain_in[23:0];
      threshold_known[LANES - 1] = !$isunknown(history[1].chain_in[23:0]);
    end
  endfunction

  initial begin
    tile       = monitor_state::digit_after($sformatf("%m"), "u_tile");
    clock_name = $sformatf("tile %0d clock", tile);
    cycle      = 0;
    reset_model();
    monitor_state::tile_monitors = monitor_state::tile_monitors + 1;
    if (tile < 0 || tile > 3) begin
      monitor_state::error("binding", $sformatf("tile monitor at %m finds no tile number in its path"));
      tile = 0;
    end
  end

  // The tile's reset pin changes just after a clk edge, so a low value here
  // means the tile's registers were cleared during the cycle.
  always @(posedge conv_tb.clk) begin
    cycle = cycle + 1;
    if (conv_tb.checks_on && rst_n === 1'b1)
      check_outputs();
    sample();
    monitor_state::tile_en_seen[tile]       = en_lane;
    monitor_state::tile_clock_edges[tile]   = u_clock.edges;
    monitor_state::tile_clock_stopped[tile] = u_clock.stopped;
    if (rst_n !== 1'b1)
      reset_model();
    else
      advance();
  end

endmodule

bind conv_tile tile_monitor u_tile_monitor (
  .tile_clk     (clk),
  .rst_n        (rst_n),
  .w_data       (w_data),
  .act_data     (act_data),
  .ctl_first    (ctl_first),
  .ctl_last     (ctl_last),
  .ctl_mode     (ctl_mode),
  .en_lane      (en_lane),
  .psum_shift   (psum_shift),
  .ctl_thr_load (ctl_thr_load),
  .psum_in      (psum_in),
  .psum_out     (psum_out),
  .cmp_below    (cmp_below)
);

// ============================================================================
// Schedule monitor
// ============================================================================

// Bound into the top. From the edge that starts a RUN to the edge that
// completes it, lanes at or above the scheduled count (the value that
// ACTIVE reads) are never enabled, and a tile with no scheduled lane sees
// no active control pin. A core reset ends the RUN.
module schedule_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        run_start,
  input logic        cmd_done,
  input logic [6:0]  n_active,
  input logic [63:0] en_lane,
  input logic [3:0]  ctl_first,
  input logic [3:0]  ctl_last,
  input logic [7:0]  ctl_mode,
  input logic [3:0]  psum_shift,
  input logic [3:0]  ctl_thr_load
);

  bit running = 1'b0;

  function automatic string active_pins(input int tile);
    string pins;
    pins = "";
    if (en_lane[16*tile +: 16] != 16'h0)
      pins = {pins, $sformatf(" en_lane=%h", en_lane[16*tile +: 16])};
    if (ctl_first[tile])
      pins = {pins, " ctl_first"};
    if (ctl_last[tile])
      pins = {pins, " ctl_last"};
    if (ctl_mode[2*tile +: 2] != 2'b00)
      pins = {pins, $sformatf(" ctl_mode=%b", ctl_mode[2*tile +: 2])};
    if (psum_shift[tile])
      pins = {pins, " psum_shift"};
    if (ctl_thr_load[tile])
      pins = {pins, " ctl_thr_load"};
    return pins;
  endfunction

  initial
    monitor_state::schedule_monitors = monitor_state::schedule_monitors + 1;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      running = 1'b0;
    end else begin
      if (running && conv_tb.checks_on) begin
        if ($isunknown(n_active))
          monitor_state::error("quiet-tile", "scheduled lane count unknown during a RUN");
        for (int k = 0; k < 64; k++)
          if (k >= int'(n_active) && en_lane[k] !== 1'b0)
            monitor_state::error("quiet-tile", $sformatf("en_lane of lane %0d is %b during a RUN that schedules %0d lanes",
                                                         k, en_lane[k], n_active));
        for (int tile = 0; tile < 4; tile++)
          if (int'(n_active) <= 16 * tile) begin
            monitor_state::tile_quiet_cycles[tile] = monitor_state::tile_quiet_cycles[tile] + 1;
            if (active_pins(tile) != "")
              monitor_state::error("quiet-tile", $sformatf("tile %0d holds none of the %0d scheduled lanes, yet its pins show%s",
                                                           tile, n_active, active_pins(tile)));
          end
      end
      if (cmd_done === 1'b1)
        running = 1'b0;
      if (run_start === 1'b1)
        running = 1'b1;
    end
  end

endmodule

bind conv_top schedule_monitor u_schedule_monitor (
  .clk          (clk),
  .rst_n        (core_rst_n),
  .run_start    (run_start),
  .cmd_done     (cmd_done),
  .n_active     (sched_n_active),
  .en_lane      (en_lane),
  .ctl_first    (ctl_first),
  .ctl_last     (ctl_last),
  .ctl_mode     (ctl_mode),
  .psum_shift   (tile_psum_shift),
  .ctl_thr_load (ctl_thr_load)
);

// ============================================================================
// Bench monitor
// ============================================================================

// Bound into the testbench. It checks that every monitor is bound, judges
// the tile clocks between the case file's marks 1 and 2, and gives the
// verdict of the monitors when the run ends.
module bench_monitor;

  longint mark_cycle [8];
  longint mark_edges [8][4];
  longint mark_stopped [8][4];
  longint mark_quiet [8][4];
  bit     marks_judged = 1'b0;
  longint cycle        = 0;

  function automatic void check_bindings();
    if (monitor_state::memory_ports != 17 || monitor_state::weight_ports != 8)
      monitor_state::error("binding", $sformatf("memory checks bound to %0d macro ports and %0d weight macros, expected 17 and 8",
                                                monitor_state::memory_ports, monitor_state::weight_ports));
    if (monitor_state::tile_monitors != 4)
      monitor_state::error("binding", $sformatf("tile monitors bound to %0d tiles, expected 4",
                                                monitor_state::tile_monitors));
    if (monitor_state::schedule_monitors != 1)
      monitor_state::error("binding", $sformatf("schedule monitor bound %0d times, expected once",
                                                monitor_state::schedule_monitors));
    if (monitor_state::enable_monitors != 1)
      monitor_state::error("binding", $sformatf("read enable monitor bound %0d times, expected once",
                                                monitor_state::enable_monitors));
  endfunction

  // The idle case waits between marks 1 and 2 with no command and no packet.
  // The engine acts only on commands and packets, so no control pin of a
  // tile is active there and every tile clock must stay stopped.
  function automatic void check_idle();
    for (int tile = 0; tile < 4; tile++)
      if (mark_edges[2][tile] != mark_edges[1][tile])
        monitor_state::error("idle-clocks", $sformatf("tile %0d clock rose %0d times in the %0d idle cycles between marks 1 and 2",
                                                      tile, mark_edges[2][tile] - mark_edges[1][tile],
                                                      mark_cycle[2] - mark_cycle[1]));
  endfunction

  // Layer 2 of the partial case schedules 40 channels, so tile 3 has no
  // scheduled lane between marks 1 and 2 and its clock must not rise at all.
  // The quiet-pin check must have judged it there, and the stopped lanes of
  // the other tiles must have reached the shadow-chain check.
  function automatic void check_partial();
    longint edges;
    longint stopped;
    longint quiet;

    edges   = mark_edges[2][3] - mark_edges[1][3];
    stopped = mark_stopped[2][3] - mark_stopped[1][3];
    quiet   = mark_quiet[2][3] - mark_quiet[1][3];
    $display("[%0d] monitors: tile 3 clock in the %0d cycles of the layer 2 RUN: %0d edges, %0d cycles past the drain, %0d judged quiet",
             cycle, mark_cycle[2] - mark_cycle[1], edges, stopped, quiet);
    if (edges != 0)
      monitor_state::error("partial-clocks", $sformatf("tile 3 clock rose %0d times during the layer 2 RUN, which schedules none of its lanes",
                                                       edges));
    if (mark_edges[2][2] == mark_edges[1][2])
      monitor_state::error("partial-clocks", "tile 2 clock never rose during the layer 2 RUN, which schedules 8 of its lanes");
    if (quiet == 0)
      monitor_state::error("partial-clocks", "the quiet-pin check never judged tile 3 during the layer 2 RUN");
    if (monitor_state::tile_stopped_seen[0] + monitor_state::tile_stopped_seen[1]
        + monitor_state::tile_stopped_seen[2] == 0)
      monitor_state::error("partial-clocks", "no sum of a stopped lane reached the psum_out check");
  endfunction

  initial begin
    foreach (mark_cycle[i])
      mark_cycle[i] = -1;
    foreach (mark_edges[i, j]) begin
      mark_edges[i][j]   = 0;
      mark_stopped[i][j] = 0;
      mark_quiet[i][j]   = 0;
    end
  end

  always @(posedge conv_tb.clk) begin
    cycle = cycle + 1;
    monitor_state::cycle = cycle;
    if (cycle == 1)
      check_bindings();
  end

  always @(conv_tb.mark_passed) begin
    int number;
    number = conv_tb.mark_number;
    if (number >= 0 && number < 8) begin
      mark_cycle[number] = cycle;
      for (int tile = 0; tile < 4; tile++) begin
        mark_edges[number][tile]   = monitor_state::tile_clock_edges[tile];
        mark_stopped[number][tile] = monitor_state::tile_clock_stopped[tile];
        mark_quiet[number][tile]   = monitor_state::tile_quiet_cycles[tile];
      end
    end
    if (number == 2 && mark_cycle[1] >= 0) begin
      case (conv_tb.test_name)
        "idle": begin
          check_idle();
          marks_judged = 1'b1;
        end
        "partial": begin
          check_partial();
          marks_judged = 1'b1;
        end
        default: ;
      endcase
    end
  end

  // Every swapped sum follows a first swap after a reset, whose zeros must
  // have reached the shadow-chain check at psum_out.
  function automatic void check_first_swaps();
    for (int tile = 0; tile < 4; tile++)
      if (monitor_state::tile_sums_seen[tile] > 0 && monitor_state::tile_reset_seen[tile] == 0)
        monitor_state::error("first-swap", $sformatf("tile %0d: %0d swapped sums reached psum_out, but no accumulator reset value did",
                                                     tile, monitor_state::tile_sums_seen[tile]));
  endfunction

  // Every case but idle runs layers over all eight weight macros, so each
  // macro's en_lane bits must have changed and its gate must have opened,
  // or the read enable checks judged nothing. The idle case has no RUN and
  // en_lane stays zero, so there only the stopped gates and the zero
  // registers are judged.
  function automatic void check_enable_activity();
    if (monitor_state::enable_cycles == 0)
      monitor_state::error("enable-register", "no cycle of the read enable registers was judged");
    if (conv_tb.test_name == "idle")
      return;
    for (int macro = 0; macro < 8; macro++) begin
      if (monitor_state::enable_changes[macro] == 0)
        monitor_state::error("enable-register", $sformatf("macro %0d: no change of its en_lane bits was judged", macro));
      if (monitor_state::enable_pulses[macro] == 0)
        monitor_state::error("enable-clock", $sformatf("macro %0d: its enable clock never rose while judged", macro));
    end
  endfunction

  final begin
    string counts;

    if ((conv_tb.test_name == "idle" || conv_tb.test_name == "partial") && !marks_judged)
      monitor_state::error("marks", "marks 1 and 2 of the case were not seen in order, so the tile clocks were not judged");
    check_first_swaps();
    check_enable_activity();

    $display("monitors: tile clock edges %0d %0d %0d %0d, cycles past the drain %0d %0d %0d %0d",
             monitor_state::tile_clock_edges[0], monitor_state::tile_clock_edges[1],
             monitor_state::tile_clock_edges[2], monitor_state::tile_clock_edges[3],
             monitor_state::tile_clock_stopped[0], monitor_state::tile_clock_stopped[1],
             monitor_state::tile_clock_stopped[2], monitor_state::tile_clock_stopped[3]);
    $display("monitors: swapped sums seen on psum_out %0d %0d %0d %0d, of stopped lanes %0d %0d %0d %0d",
             monitor_state::tile_sums_seen[0], monitor_state::tile_sums_seen[1],
             monitor_state::tile_sums_seen[2], monitor_state::tile_sums_seen[3],
             monitor_state::tile_stopped_seen[0], monitor_state::tile_stopped_seen[1],
             monitor_state::tile_stopped_seen[2], monitor_state::tile_stopped_seen[3]);
    $display("monitors: accumulator reset values seen on psum_out %0d %0d %0d %0d",
             monitor_state::tile_reset_seen[0], monitor_state::tile_reset_seen[1],
             monitor_state::tile_reset_seen[2], monitor_state::tile_reset_seen[3]);
    $display("monitors: RUN cycles judged quiet per tile %0d %0d %0d %0d",
             monitor_state::tile_quiet_cycles[0], monitor_state::tile_quiet_cycles[1],
             monitor_state::tile_quiet_cycles[2], monitor_state::tile_quiet_cycles[3]);

    $display("monitors: read enable cycles judged %0d, changes per macro %0d %0d %0d %0d %0d %0d %0d %0d",
             monitor_state::enable_cycles,
             monitor_state::enable_changes[0], monitor_state::enable_changes[1],
             monitor_state::enable_changes[2], monitor_state::enable_changes[3],
             monitor_state::enable_changes[4], monitor_state::enable_changes[5],
             monitor_state::enable_changes[6], monitor_state::enable_changes[7]);
    $display("monitors: read enable clock pulses per macro %0d %0d %0d %0d %0d %0d %0d %0d",
             monitor_state::enable_pulses[0], monitor_state::enable_pulses[1],
             monitor_state::enable_pulses[2], monitor_state::enable_pulses[3],
             monitor_state::enable_pulses[4], monitor_state::enable_pulses[5],
             monitor_state::enable_pulses[6], monitor_state::enable_pulses[7]);

    if (monitor_state::error_total == 0) begin
      $display("MONITORS PASS: test=%s, %0d tiles, %0d memory ports", conv_tb.test_name,
               monitor_state::tile_monitors, monitor_state::memory_ports);
    end else begin
      counts = "";
      foreach (monitor_state::errors[check])
        counts = {counts, $sformatf(" %s %0d,", check, monitor_state::errors[check])};
      $display("MONITORS FAIL: test=%s, %0d errors:%s", conv_tb.test_name, monitor_state::error_total,
               counts.substr(0, counts.len() - 2));
    end
  end

endmodule

bind conv_tb bench_monitor u_bench_monitor ();
