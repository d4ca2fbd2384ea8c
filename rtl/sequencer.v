// ----------------------------------------------------------------------------
// sequencer.v  Command flow, pass and tap generation
// ----------------------------------------------------------------------------

module sequencer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Commands and configuration
    input  wire        cmd_plan,
    input  wire        cmd_run,
    output reg         cmd_done,
    input  wire        cfg_k3,
    input  wire [6:0]  cfg_cin,
    input  wire [5:0]  cfg_group,
    input  wire        cfg_gate_en,
    input  wire [7:0]  cfg_out_w,
    input  wire [7:0]  cfg_out_h,

    // Stream input
    input  wire        win_start,
    input  wire        win_wide,
    input  wire        win_end,
    input  wire        wt_packet_end,
    output wire        window_allowed_narrow,
    output wire        window_allowed_wide,
    output wire        window_base,
    output wire        weights_allowed,
    output wire        params_allowed,

    // Partial-sum path, requantizer and output stream
    input  wire        hold_first,
    input  wire        rq_busy,
    input  wire        out_empty,
    output reg         run_start,
    output reg         tap_valid,
    output reg         tap_first,
    output reg         tap_last,
    output reg         tap_drain,
    output reg  [5:0]  tap_pixel,
    output reg         tap_base,
    output reg         tap_last_pass,
    output reg  [63:0] tap_cont,

    // Channel scheduler
    output reg         plan_start,
    input  wire        thr_done,
    input  wire        plan_done,
    output reg         prepass_last,
    input  wire [63:0] sched_therm,
    output reg         cont_fetch,
    output reg  [5:0]  cont_fetch_pixel,
    input  wire [63:0] cont_word,
    input  wire        cont_ready,

    // Activation feeder
    input  wire        pool_done,
    output wire        fetch_valid,
    output wire [9:0]  fetch_word,
    output reg         issue_valid,
    output reg         issue_first,
    output reg         issue_last,
    output reg  [1:0]  issue_mode,
    output reg  [2:0]  issue_select,
    output reg  [3:0]  issue_tiles,
    output reg  [3:0]  issue_sched,

    // Weight feeder and tiles
    output reg  [8:0]  tap_row,
    output reg  [63:0] en_lane
);

    localparam [2:0] S_IDLE       = 3'd0;
    localparam [2:0] S_PLAN_SETUP = 3'd1;
    localparam [2:0] S_PLAN_TAPS  = 3'd2;
    localparam [2:0] S_PLAN_WAIT  = 3'd3;
    localparam [2:0] S_RUN_INIT   = 3'd4;
    localparam [2:0] S_RUN_LOAD   = 3'd5;
    localparam [2:0] S_RUN_PASS   = 3'd6;
    localparam [2:0] S_RUN_FINISH = 3'd7;

    // First taps at least 24 cycles apart
    localparam [4:0] PIXEL_GAP      = 5'd23;
    localparam [3:0] WEIGHTS_SETTLE = 4'd8;

    integer t;

    reg  [2:0]  state;
    reg  [1:0]  init_count;
    reg         threshold_seen;
    reg         pool_seen;

    // Layer constants
    reg         reload;
    reg  [8:0]  row_step;
    reg  [4:0]  tx_last;
    reg  [4:0]  ty_last;

    // Current pass
    reg  [6:0]  pass_rem;
    reg  [6:0]  pass_cg;
    reg  [7:0]  pass_step3;
    reg  [8:0]  pass_stride;
    reg  [6:0]  pass_run_max;
    reg  [1:0]  pass_ky_max;
    reg  [8:0]  pass_row_base;
    reg  [4:0]  pass_tx;
    reg  [4:0]  pass_ty;
    reg         pass_base;
    reg         pass_final;
    reg         pass_tile_last;
    reg         pass_plan;
    reg         pass_wide;
    reg         pass_slot1;

    // Following pass, in two register stages
    reg  [6:0]  source_rem;
    reg  [8:0]  source_row_base;
    reg  [4:0]  source_tx;
    reg  [4:0]  source_ty;
    reg         source_base;
    reg  [6:0]  follow_rem;
    reg  [8:0]  follow_row_base;
    reg  [4:0]  follow_tx;
    reg  [4:0]  follow_ty;
    reg         follow_base;
    reg         follow_fits;
    reg         follow_tile_last;
    reg         follow_plan;
    reg         follow_done;
    wire [6:0]  follow_cg;
    wire        follow_k3;
    reg  [6:0]  next_rem;
    reg  [6:0]  next_cg;
    reg  [7:0]  next_step3;
    reg  [8:0]  next_stride;
    reg  [6:0]  next_run_max;
    reg  [1:0]  next_ky_max;
    reg  [8:0]  next_row_base;
    reg  [4:0]  next_tx;
    reg  [4:0]  next_ty;
    reg         next_base;
    reg         next_final;
    reg         next_tile_last;
    reg         next_plan;
    reg         next_done;

    // Tap position of the fetch stage and the position after it
    reg         pass_live;
    reg  [5:0]  fetch_pixel;
    reg  [1:0]  fetch_ky_left;
    reg  [6:0]  fetch_run_left;
    reg  [11:2] fetch_word_index;
    reg  [1:0]  fetch_byte_lane;
    wire [11:0] fetch_byte;
    reg  [11:0] fetch_row_start;
    reg  [11:0] fetch_pixel_base;
    reg  [8:0]  fetch_row;
    reg         fetch_first;
    reg         fetch_run_end;
    reg         fetch_last;
    reg         fetch_pass_last;
    reg  [5:0]  step_pixel;
    reg  [1:0]  step_ky_left;
    reg  [6:0]  step_run_left;
    reg  [11:0] step_byte;
    reg  [11:0] step_row_start;
    reg  [11:0] step_pixel_base;
    reg  [8:0]  step_row;
    reg         step_first;
    reg         step_run_end;
    reg         step_last;
    reg         step_pass_last;

    // Window slots
    reg  [1:0]  slot_busy;
    reg  [1:0]  slot_full;
    reg  [1:0]  slot_wide;
    reg  [1:0]  slot_loading;
    reg         write_slot;
    reg         read_slot;
    reg         weights_loaded;
    reg  [3:0]  weights_wait;
    reg         passes_done;

    // Issue control
    reg         swap_pending;
    reg  [4:0]  gap_left;
    reg  [1:0]  refresh;

    // Gated clocks
    wire        command_accept;
    wire        command_enable;
    wire        position_enable;
    wire        word_enable;
    wire        pixel_enable;
    wire        stride_enable;
    wire        valid_enable;
    wire        first_enable;
    wire        lane_enable;
    wire        spacing_enable;
    wire        slot_enable;
    wire        command_clk;
    wire        layer_clk;
    wire        follow_clk;
    wire        next_clk;
    wire        pass_clk;
    wire        position_clk;
    wire        word_clk;
    wire        pixel_clk;
    wire        stride_clk;
    wire        valid_clk;
    wire        issue_clk;
    wire        first_clk;
    wire        lane_clk;
    wire        spacing_clk;
    wire        slot_clk;

    wire        plan_busy;
    wire        run_busy;
    wire        init_pass;
    wire        first_ok;
    wire        issue;
    wire        drain;
    wire        pass_end;
    wire        run_pass_end;
    wire        load_start;
    wire        load_plan_pass;
    wire        load_pass;
    wire        chain_ready;
    wire        wait_ready;
    wire        go_live;
    wire        word_needed;
    wire        run_finished;
    wire [17:0] issue_flags;
    wire [3:0]  flag_tiles;
    wire [63:0] cont_next;
    wire [11:0] stepped_pixel_base;
    wire [11:0] stepped_row_start;
    wire [1:0]  start_mask;
    wire [1:0]  loading_now;
    wire [1:0]  slot_free;
    wire        first_only;
    wire        current_last;
    wire        window_room;
    reg  [3:0]  tiles_next;

    assign plan_busy = (state == S_PLAN_SETUP) | (state == S_PLAN_TAPS) | (state == S_PLAN_WAIT);
    assign run_busy  = state[2];
    assign init_pass = (state != S_RUN_PASS);

    // ------------------------------------------------------------------------
    // Layer constants
    // ------------------------------------------------------------------------

    always @(posedge layer_clk or negedge rst_n) begin
        if (!rst_n) begin
            reload   <= 1'b0;
            row_step <= 9'd0;
            tx_last  <= 5'd0;
            ty_last  <= 5'd0;
        end else begin
            reload   <= cfg_k3 & (cfg_cin > 7'd56);
            row_step <= cfg_k3 ? ({cfg_group, 3'b000} + {3'b000, cfg_group}) : {3'b000, cfg_group};
            tx_last  <= cfg_out_w[7:3] - {4'd0, cfg_out_w[2:0] == 3'd0};
            ty_last  <= cfg_out_h[7:3] - {4'd0, cfg_out_h[2:0] == 3'd0};
        end
    end

    // ------------------------------------------------------------------------
    // Following pass
    // ------------------------------------------------------------------------

    always @(*) begin
        if (init_pass) begin
            source_rem      = cfg_cin;
            source_row_base = 9'd0;
            source_tx       = 5'd0;
            source_ty       = 5'd0;
            source_base     = 1'b1;
        end else if (pass_final) begin
            source_rem      = cfg_cin;
            source_row_base = 9'd0;
            source_tx       = (pass_tx == tx_last) ? 5'd0 : pass_tx + 5'd1;
            source_ty       = (pass_tx == tx_last) ? pass_ty + 5'd1 : pass_ty;
            source_base     = 1'b1;
        end else begin
            source_rem      = pass_rem - {1'b0, cfg_group};
            source_row_base = reload ? 9'd0 : pass_row_base + row_step;
            source_tx       = pass_tx;
            source_ty       = pass_ty;
            source_base     = 1'b0;
        end
    end

    // The pass after the current one is worked out in the two cycles after
    // the current one was loaded, far ahead of its use.
    always @(posedge follow_clk or negedge rst_n) begin
        if (!rst_n) begin
            follow_rem       <= 7'd0;
            follow_row_base  <= 9'd0;
            follow_tx        <= 5'd0;
            follow_ty        <= 5'd0;
            follow_base      <= 1'b0;
            follow_fits      <= 1'b0;
            follow_tile_last <= 1'b0;
            follow_plan      <= 1'b0;
            follow_done      <= 1'b0;
        end else begin
            follow_rem       <= source_rem;
            follow_row_base  <= source_row_base;
            follow_tx        <= source_tx;
            follow_ty        <= source_ty;
            follow_base      <= source_base;
            follow_fits      <= plan_busy | (source_rem <= {1'b0, cfg_group});
            follow_tile_last <= (source_tx == tx_last) & (source_ty == ty_last);
            follow_plan      <= plan_busy;
            follow_done      <= ~init_pass & pass_final & pass_tile_last;
        end
    end

    assign follow_cg = follow_fits ? follow_rem : {1'b0, cfg_group};
    assign follow_k3 = cfg_k3 & ~follow_plan;

    always @(posedge next_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_rem       <= 7'd0;
            next_cg        <= 7'd0;
            next_step3     <= 8'd0;
            next_stride    <= 9'd0;
            next_run_max   <= 7'd0;
            next_ky_max    <= 2'd0;
            next_row_base  <= 9'd0;
            next_tx        <= 5'd0;
            next_ty        <= 5'd0;
            next_base      <= 1'b0;
            next_final     <= 1'b0;
            next_tile_last <= 1'b0;
            next_plan      <= 1'b0;
            next_done      <= 1'b0;
        end else begin
            next_rem       <= follow_rem;
            next_cg        <= follow_cg;
            next_step3     <= {follow_cg, 1'b0} + {1'b0, follow_cg};
            next_stride    <= {follow_cg[5:0], 3'b000} + {1'b0, follow_cg, 1'b0};
            next_run_max   <= follow_k3 ? ({follow_cg[5:0], 1'b0} + follow_cg - 7'd1) : follow_cg - 7'd1;
            next_ky_max    <= follow_k3 ? 2'd2 : 2'd0;
            next_row_base  <= follow_row_base;
            next_tx        <= follow_tx;
            next_ty        <= follow_ty;
            next_base      <= follow_base;
            next_final     <= follow_fits;
            next_tile_last <= follow_tile_last;
            next_plan      <= follow_plan;
            next_done      <= follow_done;
        end
    end

    // ------------------------------------------------------------------------
    // Issue decision
    // ------------------------------------------------------------------------

    // A first tap held back waits in the fetch stage, whose window word is
    // already read, so holding it loses nothing.
    assign first_ok = (pass_plan | ~hold_first) & (gap_left == 5'd0) & (pass_base | pass_plan | cont_ready);
    assign issue    = pass_live & (~fetch_first | first_ok);

    // A drain marker goes out only while the next pass is not ready. A pixel
    // stretched to the minimum length is closed by its successor's first
    // tap instead, so the shadow traffic keeps one swap per 24 cycles.
    assign drain = run_busy & swap_pending & ~pass_live & ~hold_first;

    assign pass_end       = issue & fetch_pass_last;
    assign run_pass_end   = pass_end & ~pass_plan;
    assign chain_ready    = ~next_done & ~reload & ~pass_wide & slot_full[~read_slot];
    assign load_start     = (state == S_RUN_LOAD) | load_plan_pass;
    assign load_plan_pass = (state == S_PLAN_SETUP) & cfg_gate_en & threshold_seen & pool_seen;
    assign load_pass      = load_start | (run_pass_end & ~next_done);
    assign wait_ready     = slot_full[read_slot] & (~reload | (weights_loaded & (weights_wait == 4'd0)));
    assign go_live        = (state == S_RUN_PASS) & ~pass_live & wait_ready;

    // At its first tap a pixel fetches the continue word of the next pixel
    // when that pixel belongs to a later pass of the same tile.
    assign word_needed = pass_base ? ((fetch_pixel == 6'd63) & ~pass_final) : ((fetch_pixel != 6'd63) | ~pass_final);

    assign cont_next = ~fetch_first ? tap_cont :
                       pass_plan ? {64{1'b1}} :
                       pass_base ? sched_therm :
                       cont_word;

    always @(*) begin
        for (t = 0; t < 4; t = t + 1) begin
            tiles_next[t] = |cont_next[16*t +: 16];
        end
    end

    // ------------------------------------------------------------------------
    // Command state
    // ------------------------------------------------------------------------

    assign run_finished = (state == S_RUN_FINISH) & ~swap_pending & ~rq_busy & out_empty;

    always @(posedge command_clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= S_IDLE;
            init_count     <= 2'd0;
            threshold_seen <= 1'b0;
            pool_seen      <= 1'b0;
            cmd_done       <= 1'b0;
            run_start      <= 1'b0;
            plan_start     <= 1'b0;
            prepass_last   <= 1'b0;
            passes_done    <= 1'b0;
        end else begin
            cmd_done     <= 1'b0;
            run_start    <= 1'b0;
            plan_start   <= 1'b0;
            prepass_last <= pass_end & pass_plan;

            if (thr_done) begin
                threshold_seen <= 1'b1;
            end
            if (pool_done) begin
                pool_seen <= 1'b1;
            end

            case (state)
                S_IDLE: begin
                    if (cmd_plan) begin
                        state          <= S_PLAN_SETUP;
                        plan_start     <= 1'b1;
                        threshold_seen <= 1'b0;
                        pool_seen      <= 1'b0;
                    end else if (cmd_run) begin
                        state       <= S_RUN_INIT;
                        run_start   <= 1'b1;
                        init_count  <= 2'd0;
                        passes_done <= 1'b0;
                    end
                end

                S_PLAN_SETUP: begin
                    if (!cfg_gate_en) begin
                        state <= S_PLAN_WAIT;
                    end else if (load_plan_pass) begin
                        state <= S_PLAN_TAPS;
                    end
                end

                S_PLAN_TAPS: begin
                    if (pass_end) begin
                        state <= S_PLAN_WAIT;
                    end
                end

                S_PLAN_WAIT: begin
                    if (plan_done) begin
                        state    <= S_IDLE;
                        cmd_done <= 1'b1;
                    end
                end

                // Three cycles let the layer constants and the first pass
                // settle from the configuration copied at acceptance.
                S_RUN_INIT: begin
                    init_count <= init_count + 2'd1;
                    if (init_count == 2'd2) begin
                        state <= S_RUN_LOAD;
                    end
                end

                S_RUN_LOAD: begin
                    state <= S_RUN_PASS;
                end

                S_RUN_PASS: begin
                    if (run_pass_end && next_done) begin
                        state       <= S_RUN_FINISH;
                        passes_done <= 1'b1;
                    end
                end

                // rq_busy is high from run_start on, so it cannot fall
                // before the last tile reaches the requantizer.
                S_RUN_FINISH: begin
                    if (run_finished) begin
                        state    <= S_IDLE;
                        cmd_done <= 1'b1;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Current pass
    // ------------------------------------------------------------------------

    always @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_rem       <= 7'd0;
            pass_cg        <= 7'd0;
            pass_step3     <= 8'd0;
            pass_stride    <= 9'd0;
            pass_run_max   <= 7'd0;
            pass_ky_max    <= 2'd0;
            pass_row_base  <= 9'd0;
            pass_tx        <= 5'd0;
            pass_ty        <= 5'd0;
            pass_base      <= 1'b0;
            pass_final     <= 1'b0;
            pass_tile_last <= 1'b0;
            pass_plan      <= 1'b0;
        end else begin
            pass_rem       <= next_rem;
            pass_cg        <= next_cg;
            pass_step3     <= next_step3;
            pass_stride    <= next_stride;
            pass_run_max   <= next_run_max;
            pass_ky_max    <= next_ky_max;
            pass_row_base  <= next_row_base;
            pass_tx        <= next_tx;
            pass_ty        <= next_ty;
            pass_base      <= next_base;
            pass_final     <= next_final;
            pass_tile_last <= next_tile_last;
            pass_plan      <= next_plan;
        end
    end

    // ------------------------------------------------------------------------
    // Tap position
    // ------------------------------------------------------------------------

    assign stepped_pixel_base = fetch_pixel_base + ((fetch_pixel[2:0] == 3'd7) ? {4'd0, pass_step3} : {5'd0, pass_cg});
    assign stepped_row_start  = fetch_row_start + {3'd0, pass_stride};

    // Position after the fetch stage's tap, from registers only, so that the
    // issue decision is just a load enable.
    always @(*) begin
        if (fetch_pass_last) begin
            step_pixel      = 6'd0;
            step_ky_left    = next_ky_max;
            step_run_left   = next_run_max;
            step_byte       = 12'd0;
            step_row_start  = 12'd0;
            step_pixel_base = 12'd0;
            step_row        = next_row_base;
            step_first      = 1'b1;
            step_run_end    = (next_run_max == 7'd0);
            step_last       = step_run_end & (next_ky_max == 2'd0);
            step_pass_last  = step_last & next_plan;
        end else if (fetch_last) begin
            step_pixel      = fetch_pixel + 6'd1;
            step_ky_left    = pass_ky_max;
            step_run_left   = pass_run_max;
            step_byte       = stepped_pixel_base;
            step_row_start  = stepped_pixel_base;
            step_pixel_base = stepped_pixel_base;
            step_row        = pass_row_base;
            step_first      = 1'b1;
            step_run_end    = (pass_run_max == 7'd0);
            step_last       = step_run_end & (pass_ky_max == 2'd0);
            step_pass_last  = step_last & (fetch_pixel == 6'd62);
        end else if (fetch_run_end) begin
            step_pixel      = fetch_pixel;
            step_ky_left    = fetch_ky_left - 2'd1;
            step_run_left   = pass_run_max;
            step_byte       = stepped_row_start;
            step_row_start  = stepped_row_start;
            step_pixel_base = fetch_pixel_base;
            step_row        = fetch_row + 9'd1;
            step_first      = 1'b0;
            step_run_end    = (pass_run_max == 7'd0);
            step_last       = step_run_end & (fetch_ky_left == 2'd1);
            step_pass_last  = step_last & (fetch_pixel == 6'd63);
        end else begin
            step_pixel      = fetch_pixel;
            step_ky_left    = fetch_ky_left;
            step_run_left   = fetch_run_left - 7'd1;
            step_byte       = fetch_byte + 12'd1;
            step_row_start  = fetch_row_start;
            step_pixel_base = fetch_pixel_base;
            step_row        = fetch_row + 9'd1;
            step_first      = 1'b0;
            step_run_end    = (fetch_run_left == 7'd1);
            step_last       = step_run_end & (fetch_ky_left == 2'd0);
            step_pass_last  = step_last & (pass_plan | (fetch_pixel == 6'd63));
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_live <= 1'b0;
        end else if (load_start) begin
            pass_live <= load_plan_pass;
        end else if (pass_end) begin
            pass_live <= ~pass_plan & chain_ready;
        end else if (go_live) begin
            pass_live <= 1'b1;
        end
    end

    assign fetch_byte = {fetch_word_index, fetch_byte_lane};

    // Fields that step with every tap
    always @(posedge position_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_run_left  <= 7'd0;
            fetch_byte_lane <= 2'd0;
            fetch_row       <= 9'd0;
            fetch_first     <= 1'b0;
            fetch_run_end   <= 1'b0;
            fetch_last      <= 1'b0;
            fetch_pass_last <= 1'b0;
        end else if (load_start) begin
            fetch_run_left  <= next_run_max;
            fetch_byte_lane <= 2'd0;
            fetch_row       <= next_row_base;
            fetch_first     <= 1'b1;
            fetch_run_end   <= (next_run_max == 7'd0);
            fetch_last      <= (next_run_max == 7'd0) & (next_ky_max == 2'd0);
            fetch_pass_last <= (next_run_max == 7'd0) & (next_ky_max == 2'd0) & next_plan;
        end else begin
            fetch_run_left  <= step_run_left;
            fetch_byte_lane <= step_byte[1:0];
            fetch_row       <= step_row;
            fetch_first     <= step_first;
            fetch_run_end   <= step_run_end;
            fetch_last      <= step_last;
            fetch_pass_last <= step_pass_last;
        end
    end

    // Window word of the tap, which moves on every fourth tap of a run
    always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_word_index <= 10'd0;
        end else if (load_start) begin
            fetch_word_index <= 10'd0;
        end else begin
            fetch_word_index <= step_byte[11:2];
        end
    end

    // Fields that step at the end of a kernel row
    always @(posedge stride_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_ky_left   <= 2'd0;
            fetch_row_start <= 12'd0;
        end else if (load_start) begin
            fetch_ky_left   <= next_ky_max;
            fetch_row_start <= 12'd0;
        end else begin
            fetch_ky_left   <= step_ky_left;
            fetch_row_start <= step_row_start;
        end
    end

    // Fields that step at the end of a pixel
    always @(posedge pixel_clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_pixel      <= 6'd0;
            fetch_pixel_base <= 12'd0;
        end else if (load_start) begin
            fetch_pixel      <= 6'd0;
            fetch_pixel_base <= 12'd0;
        end else begin
            fetch_pixel      <= step_pixel;
            fetch_pixel_base <= step_pixel_base;
        end
    end

    assign fetch_valid = pass_live;
    assign fetch_word  = {fetch_byte[11] | pass_slot1, fetch_byte[10:2]};

    // ------------------------------------------------------------------------
    // Window slots and weight readiness
    // ------------------------------------------------------------------------

    assign start_mask  = win_wide ? 2'b11 : (write_slot ? 2'b10 : 2'b01);
    assign loading_now = win_start ? start_mask : slot_loading;
    assign slot_free   = run_pass_end ? (pass_wide ? 2'b11 : (read_slot ? 2'b10 : 2'b01)) : 2'b00;

    always @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_busy      <= 2'b00;
            slot_full      <= 2'b00;
            slot_wide      <= 2'b00;
            slot_loading   <= 2'b00;
            write_slot     <= 1'b0;
            read_slot      <= 1'b0;
            pass_wide      <= 1'b0;
            pass_slot1     <= 1'b0;
            weights_loaded <= 1'b0;
            weights_wait   <= 4'd0;
        end else if (cmd_run && state == S_IDLE) begin
            slot_busy      <= 2'b00;
            slot_full      <= 2'b00;
            slot_wide      <= 2'b00;
            slot_loading   <= 2'b00;
            write_slot     <= 1'b0;
            read_slot      <= 1'b0;
            pass_wide      <= 1'b0;
            pass_slot1     <= 1'b0;
            weights_loaded <= 1'b0;
            weights_wait   <= 4'd0;
        end else begin
            slot_loading <= loading_now;
            slot_busy    <= (slot_busy & ~slot_free) | (win_start ? start_mask : 2'b00);
            slot_full    <= (slot_full & ~slot_free) | (win_end ? loading_now : 2'b00);

            if (win_start) begin
                slot_wide  <= win_wide ? 2'b11 : (slot_wide & ~start_mask);
                write_slot <= ~win_wide & ~write_slot;
            end

            if (run_pass_end) begin
                read_slot <= ~pass_wide & ~read_slot;
            end

            if (load_plan_pass) begin
                pass_wide  <= 1'b0;
                pass_slot1 <= 1'b0;
            end else if (run_pass_end) begin
                pass_wide  <= 1'b0;
                pass_slot1 <= ~read_slot;
            end else if (go_live) begin
                pass_wide  <= slot_wide[read_slot];
                pass_slot1 <= read_slot & ~slot_wide[read_slot];
            end

            // A reload pass starts only some cycles after its packet ended,
            // so the last rows are written before the first taps read.
            if (go_live && reload) begin
                weights_loaded <= 1'b0;
            end else if (wt_packet_end && run_busy && reload) begin
                weights_loaded <= 1'b1;
                weights_wait   <= WEIGHTS_SETTLE;
            end else if (weights_wait != 4'd0) begin
                weights_wait <= weights_wait - 4'd1;
            end
        end
    end

    // A window is taken only for a pass of the running RUN that has none
    // yet: the current pass while its slot is empty, else the pass after it,
    // which exists unless the current pass is the RUN's last. Until the first
    // pass is loaded, the current pass is the first one. Any other window is
    // held at its header until the next RUN is accepted.
    assign first_only     = (tx_last == 5'd0) & (ty_last == 5'd0) & (cfg_cin <= {1'b0, cfg_group});
    assign current_last   = init_pass ? first_only : (pass_final & pass_tile_last);
    assign window_room    = run_busy & ~passes_done & (~slot_busy[read_slot] | ~current_last);

    assign window_allowed_narrow = window_room & ~slot_busy[write_slot];
    assign window_allowed_wide   = window_room & (slot_busy == 2'b00);
    assign window_base           = write_slot;
    assign params_allowed        = (state == S_IDLE);
    assign weights_allowed       = ~plan_busy & (~run_busy | (reload ? (~pass_live & ~weights_loaded) : passes_done));

    // ------------------------------------------------------------------------
    // Issue register (edge 0)
    // ------------------------------------------------------------------------

    // First, last and mode flags reach only the tiles that hold a scheduled
    // lane, so an unscheduled tile's clock stays shut for the whole RUN. The
    // pre-pass uses every lane.
    assign flag_tiles = {4{pass_plan}} | {|sched_therm[63:48], |sched_therm[47:32], |sched_therm[31:16], |sched_therm[15:0]};

    // Within a pass the flags of a tap repeat those of the tap before, except
    // around first and last taps, so their gate opens only when they differ.
    assign issue_flags = {issue,
                          (issue & fetch_first) | drain,
                          issue & fetch_last,
                          {2{issue & pass_base}},
                          issue ? tiles_next : 4'd0,
                          (issue | drain) ? flag_tiles : 4'd0,
                          issue & ~pass_plan,
                          issue & fetch_first & ~pass_plan,
                          issue & fetch_last & ~pass_plan,
                          drain,
                          issue & fetch_first & ~pass_plan & word_needed};

    always @(posedge valid_clk or negedge rst_n) begin
        if (!rst_n) begin
            {issue_valid, issue_first, issue_last, issue_mode, issue_tiles, issue_sched, tap_valid, tap_first, tap_last, tap_drain, cont_fetch} <= 18'd0;
        end else begin
            {issue_valid, issue_first, issue_last, issue_mode, issue_tiles, issue_sched, tap_valid, tap_first, tap_last, tap_drain, cont_fetch} <= issue_flags;
        end
    end

    always @(posedge issue_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_select <= 3'd0;
            tap_row      <= 9'd0;
        end else begin
            issue_select <= {fetch_byte[11] | pass_slot1, fetch_byte[1:0]};
            tap_row      <= fetch_row;
        end
    end

    // Pixel, pass and continue word hold from a first tap to the pixel's last
    always @(posedge first_clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_pixel        <= 6'd0;
            tap_base         <= 1'b0;
            tap_last_pass    <= 1'b0;
            cont_fetch_pixel <= 6'd0;
            tap_cont         <= 64'd0;
        end else begin
            tap_pixel        <= fetch_pixel;
            tap_base         <= pass_base;
            tap_last_pass    <= pass_final;
            cont_fetch_pixel <= fetch_pixel + 6'd1;
            tap_cont         <= cont_next;
        end
    end

    // After a tap that is not a first tap, en_lane already holds tap_cont,
    // so its gate opens only at a first tap and where taps start or stop.
    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            en_lane <= 64'd0;
        end else begin
            en_lane <= issue ? cont_next : 64'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Drain and pixel spacing
    // ------------------------------------------------------------------------

    always @(posedge spacing_clk or negedge rst_n) begin
        if (!rst_n) begin
            swap_pending <= 1'b0;
            gap_left     <= 5'd0;
            refresh      <= 2'b00;
        end else begin
            refresh <= {refresh[0], load_pass | command_accept};

            if (issue && fetch_last && !pass_plan) begin
                swap_pending <= 1'b1;
            end else if ((issue && fetch_first) || drain) begin
                swap_pending <= 1'b0;
            end

            if (issue && fetch_first) begin
                gap_left <= PIXEL_GAP;
            end else if (gap_left != 5'd0) begin
                gap_left <= gap_left - 5'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    assign command_accept  = (state == S_IDLE) & (cmd_plan | cmd_run);

    // During a pass and while the last tile drains, the command state waits
    // for a single event, so its gate opens only for that event.
    assign command_enable  = ((state != S_IDLE) & (state != S_RUN_PASS) & (state != S_RUN_FINISH)) | run_pass_end | run_finished
                           | cmd_plan | cmd_run | cmd_done | thr_done | pool_done;

    assign position_enable = issue | load_start;
    assign word_enable     = (issue & (fetch_run_end | (fetch_byte_lane == 2'b11))) | load_start;
    assign stride_enable   = (issue & fetch_run_end) | load_start;
    assign pixel_enable    = (issue & fetch_last) | load_start;
    assign valid_enable    = issue_flags != {issue_valid, issue_first, issue_last, issue_mode, issue_tiles, issue_sched, tap_valid, tap_first, tap_last, tap_drain, cont_fetch};
    assign first_enable    = issue & fetch_first;
    assign lane_enable     = (issue & fetch_first) | (issue ^ issue_valid);
    assign spacing_enable  = (issue & (fetch_first | fetch_last)) | drain | (gap_left != 5'd0) | load_pass | command_accept | (|refresh);
    assign slot_enable     = ((state == S_IDLE) & cmd_run) | win_start | win_end | run_pass_end | go_live | load_plan_pass
                           | (wt_packet_end & run_busy & reload) | (weights_wait != 4'd0);

    clock_gate u_command_gate (
        .clk         (clk),
        .enable      (command_enable),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    clock_gate u_layer_gate (
        .clk         (clk),
        .enable      (command_accept),
        .test_enable (scan_en),
        .gated_clk   (layer_clk)
    );

    clock_gate u_follow_gate (
        .clk         (clk),
        .enable      (refresh[0]),
        .test_enable (scan_en),
        .gated_clk   (follow_clk)
    );

    clock_gate u_next_gate (
        .clk         (clk),
        .enable      (refresh[1]),
        .test_enable (scan_en),
        .gated_clk   (next_clk)
    );

    clock_gate u_pass_gate (
        .clk         (clk),
        .enable      (load_pass),
        .test_enable (scan_en),
        .gated_clk   (pass_clk)
    );

    clock_gate u_position_gate (
        .clk         (clk),
        .enable      (position_enable),
        .test_enable (scan_en),
        .gated_clk   (position_clk)
    );

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_enable),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    clock_gate u_stride_gate (
        .clk         (clk),
        .enable      (stride_enable),
        .test_enable (scan_en),
        .gated_clk   (stride_clk)
    );

    clock_gate u_pixel_gate (
        .clk         (clk),
        .enable      (pixel_enable),
        .test_enable (scan_en),
        .gated_clk   (pixel_clk)
    );

    clock_gate u_valid_gate (
        .clk         (clk),
        .enable      (valid_enable),
        .test_enable (scan_en),
        .gated_clk   (valid_clk)
    );

    clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (first_enable),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    clock_gate u_spacing_gate (
        .clk         (clk),
        .enable      (spacing_enable),
        .test_enable (scan_en),
        .gated_clk   (spacing_clk)
    );

    clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_enable),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

endmodule
