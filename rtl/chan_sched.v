// ----------------------------------------------------------------------------
// chan_sched.v  Channel mask, lane schedule and continue words
// ----------------------------------------------------------------------------

module chan_sched (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,

    // Configuration
    input  wire        cfg_gate_en,
    input  wire [23:0] cfg_gate_thr,
    input  wire [6:0]  cfg_cout,
    input  wire [1:0]  cfg_param_slot,

    // Sequencer
    input  wire        plan_start,
    output reg         thr_done,
    output reg         plan_done,
    input  wire        prepass_last,
    input  wire        run_start,
    input  wire        tap_valid,
    input  wire        tap_last,
    input  wire        tap_base,
    input  wire        tap_last_pass,
    input  wire [5:0]  tap_pixel,
    input  wire        cont_fetch,
    input  wire [5:0]  cont_fetch_pixel,
    output reg  [63:0] cont_word,
    output reg         cont_ready,

    // Tiles and partial-sum path
    input  wire [63:0] cmp_below,
    output reg  [3:0]  ctl_thr_load,
    output reg  [23:0] thr_value,
    output reg         thr_mode,

    // Parameter memory reads through the requantizer
    output reg         prm_sched_en,
    output reg  [7:0]  prm_sched_addr,
    input  wire [23:0] prm_threshold,

    // Schedule
    output reg  [63:0] sched_mask,
    output reg  [6:0]  sched_n_active,
    output reg  [63:0] sched_therm,
    output reg  [47:0] sched_prefix
);

    localparam [2:0] C_IDLE  = 3'd0;
    localparam [2:0] C_GATE  = 3'd1;
    localparam [2:0] C_SCORE = 3'd2;
    localparam [2:0] C_WALK  = 3'd3;
    localparam [2:0] C_READ  = 3'd4;
    localparam [2:0] C_PAD   = 3'd5;

    // cmp_below is valid on the tile pins eight cycles after the last tap
    // leaves the issue register. It is sampled one edge later than that,
    // because it then holds for the rest of the pixel.
    localparam [2:0] COMPARE_WAIT = 3'd7;

    integer k;
    integer t;
    integer b;

    reg  [2:0]  state;
    reg  [3:0]  gate_count;
    reg  [6:0]  channel;
    reg  [6:0]  lane;
    reg  [1:0]  phase;
    reg  [23:0] param_threshold;
    reg  [4:0]  load_count [0:3];
    reg  [3:0]  pad_load;
    wire [3:0]  load_tile;
    wire [7:0]  prefix_byte;
    reg         pad_more;
    reg  [63:0] below_cout;
    reg  [63:0] below_lane;

    reg         compare_pending;
    reg         compare_prepass;
    reg  [2:0]  compare_timer;
    reg  [5:0]  compare_pixel;

    reg         word_write;
    reg  [5:0]  word_pixel;
    reg  [63:0] word_data;
    reg         read_pending;
    reg  [5:0]  read_pixel;
    reg         read_done;

    wire        compare_start;
    wire        compare_capture;
    wire        mask_load;
    wire        schedule_load;
    wire        prefix_load;
    wire        threshold_load;
    wire        word_load;
    wire        mask_clk;
    wire        schedule_clk;
    wire        prefix_clk;
    wire        threshold_clk;
    wire        word_clk;
    wire        cont_clk;
    wire        plan_enable;
    wire        compare_enable;
    wire        read_enable;
    wire        plan_clk;
    wire        compare_clk;
    wire        read_clk;
    wire        gate_enable;
    wire        gate_write;
    wire [5:0]  gate_address;
    wire [63:0] gate_read_data;

    // ------------------------------------------------------------------------
    // Thermometers
    // ------------------------------------------------------------------------

    always @(*) begin
        for (k = 0; k < 64; k = k + 1) begin
            below_cout[k] = (k < cfg_cout);
            below_lane[k] = (k < lane);
        end
    end

    always @(*) begin
        pad_more = 1'b0;
        for (k = 0; k < 4; k = k + 1) begin
            pad_load[k] = (load_count[k] != 5'd16);
            pad_more    = pad_more | pad_load[k];
        end
    end

    // ------------------------------------------------------------------------
    // Score capture
    // ------------------------------------------------------------------------

    assign compare_start   = prepass_last | (tap_valid & tap_last & tap_base & ~tap_last_pass);
    assign compare_capture = compare_pending & (compare_timer == 3'd0);

    always @(posedge compare_clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_pending <= 1'b0;
            compare_prepass <= 1'b0;
            compare_timer   <= 3'd0;
            compare_pixel   <= 6'd0;
            word_write      <= 1'b0;
        end else begin
            if (compare_start) begin
                compare_pending <= 1'b1;
                compare_prepass <= prepass_last;
                compare_timer   <= COMPARE_WAIT - 3'd1;
                compare_pixel   <= tap_pixel;
            end else if (compare_capture) begin
                compare_pending <= 1'b0;
            end else if (compare_timer != 3'd0) begin
                compare_timer <= compare_timer - 3'd1;
            end

            word_write <= word_load;
        end
    end

    assign word_load = compare_capture & ~compare_prepass;

    always @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_pixel <= 6'd0;
            word_data  <= 64'd0;
        end else begin
            word_pixel <= compare_pixel;
            word_data  <= ~cmp_below & sched_therm;
        end
    end

    // ------------------------------------------------------------------------
    // Plan: gate thresholds, mask, schedule walk and threshold loading
    // ------------------------------------------------------------------------

    always @(posedge plan_clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= C_IDLE;
            gate_count     <= 4'd0;
            channel        <= 7'd0;
            lane           <= 7'd0;
            phase          <= 2'd0;
            load_count[0]  <= 5'd0;
            load_count[1]  <= 5'd0;
            load_count[2]  <= 5'd0;
            load_count[3]  <= 5'd0;
            thr_done       <= 1'b0;
            plan_done      <= 1'b0;
            ctl_thr_load   <= 4'd0;
            thr_mode       <= 1'b0;
            prm_sched_en   <= 1'b0;
            prm_sched_addr <= 8'd0;
        end else begin
            thr_done     <= 1'b0;
            plan_done    <= 1'b0;
            ctl_thr_load <= 4'd0;

            case (state)
                C_IDLE: begin
                    thr_mode <= 1'b0;
                    if (plan_start) begin
                        state         <= cfg_gate_en ? C_GATE : C_WALK;
                        gate_count    <= 4'd0;
                        channel       <= 7'd0;
                        lane          <= 7'd0;
                        load_count[0] <= 5'd0;
                        load_count[1] <= 5'd0;
                        load_count[2] <= 5'd0;
                        load_count[3] <= 5'd0;
                        thr_mode      <= 1'b1;
                    end
                end

                // Every lane takes the gate threshold
                C_GATE: begin
                    ctl_thr_load <= 4'b1111;
                    gate_count   <= gate_count + 4'd1;
                    if (gate_count == 4'd15) begin
                        state    <= C_SCORE;
                        thr_done <= 1'b1;
                    end
                end

                C_SCORE: begin
                    thr_mode <= 1'b0;
                    if (compare_capture && compare_prepass) begin
                        state    <= C_WALK;
                        thr_mode <= 1'b1;
                    end
                end

                // Channels in ascending order, an inactive one in a single cycle
                C_WALK: begin
                    if (channel[6]) begin
                        state <= C_PAD;
                    end else if (sched_mask[channel[5:0]]) begin
                        state          <= C_READ;
                        phase          <= 2'd0;
                        prm_sched_en   <= 1'b1;
                        prm_sched_addr <= {cfg_param_slot, channel[5:0]};
                    end else begin
                        channel <= channel + 7'd1;
                    end
                end

                // The request is held for three cycles and the threshold
                // taken in the third, so it is valid whether the requantizer
                // passes the request straight to the macro or registers it.
                C_READ: begin
                    phase <= phase + 2'd1;
                    if (phase == 2'd2) begin
                        prm_sched_en <= 1'b0;
                    end
                    if (phase == 2'd3) begin
                        state        <= C_WALK;
                        channel      <= channel + 7'd1;
                        lane         <= lane + 7'd1;
                        ctl_thr_load <= load_tile;
                        for (t = 0; t < 4; t = t + 1) begin
                            load_count[t] <= load_count[t] + {4'd0, load_tile[t]};
                        end
                    end
                end

                // Dummy loads push every tile's loads to exactly sixteen
                C_PAD: begin
                    if (pad_more) begin
                        ctl_thr_load <= pad_load;
                        for (t = 0; t < 4; t = t + 1) begin
                            load_count[t] <= load_count[t] + {4'd0, pad_load[t]};
                        end
                    end else begin
                        state     <= C_IDLE;
                        plan_done <= 1'b1;
                    end
                end

                default: begin
                    state <= C_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Schedule and threshold registers
    // ------------------------------------------------------------------------

    assign mask_load      = ((state == C_IDLE) & plan_start & ~cfg_gate_en) | ((state == C_SCORE) & compare_capture & compare_prepass);
    assign schedule_load  = (state == C_PAD) & ~pad_more;
    assign prefix_load    = (state == C_WALK) & ~channel[6] & (channel[2:0] == 3'd0);
    assign threshold_load = (state == C_GATE) | ((state == C_READ) & phase[1]);
    assign load_tile      = 4'b0001 << lane[5:4];
    assign prefix_byte    = 8'b00000001 << channel[5:3];

    always @(posedge mask_clk or negedge rst_n) begin
        if (!rst_n) begin
            sched_mask <= 64'd0;
        end else begin
            sched_mask <= (state == C_SCORE) ? (~cmp_below & below_cout) : below_cout;
        end
    end

    always @(posedge schedule_clk or negedge rst_n) begin
        if (!rst_n) begin
            sched_n_active <= 7'd0;
            sched_therm    <= 64'd0;
        end else begin
            sched_n_active <= lane;
            sched_therm    <= below_lane;
        end
    end

    always @(posedge prefix_clk or negedge rst_n) begin
        if (!rst_n) begin
            sched_prefix <= 48'd0;
        end else begin
            for (b = 0; b < 8; b = b + 1) begin
                if (prefix_byte[b]) begin
                    sched_prefix[6*b +: 6] <= lane[5:0];
                end
            end
        end
    end

    // The gate threshold goes out directly. A channel threshold is taken
    // from the memory in phase 2 and goes out in phase 3.
    always @(posedge threshold_clk or negedge rst_n) begin
        if (!rst_n) begin
            param_threshold <= 24'd0;
            thr_value       <= 24'd0;
        end else if (state == C_GATE) begin
            thr_value <= cfg_gate_thr;
        end else if (!phase[0]) begin
            param_threshold <= prm_threshold;
        end else begin
            thr_value <= param_threshold;
        end
    end

    // ------------------------------------------------------------------------
    // Gate-bit memory
    // ------------------------------------------------------------------------

    // A base-pass write takes the port and a pending read waits a cycle
    assign gate_enable  = word_write | read_pending;
    assign gate_write   = word_write;
    assign gate_address = word_write ? word_pixel : read_pixel;

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_pixel   <= 6'd0;
            read_done    <= 1'b0;
            cont_ready   <= 1'b0;
        end else begin
            read_done <= read_pending & ~word_write;

            if (read_done) begin
                cont_ready <= 1'b1;
            end

            if (run_start) begin
                read_pending <= 1'b0;
                cont_ready   <= 1'b0;
            end else if (cont_fetch) begin
                read_pending <= 1'b1;
                read_pixel   <= cont_fetch_pixel;
                cont_ready   <= 1'b0;
            end else if (read_pending && !word_write) begin
                read_pending <= 1'b0;
            end
        end
    end

    always @(posedge cont_clk or negedge rst_n) begin
        if (!rst_n) begin
            cont_word <= 64'd0;
        end else begin
            cont_word <= gate_read_data;
        end
    end

    sram_64x64 u_sram (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (gate_enable),
        .write      (gate_write),
        .address    (gate_address),
        .write_data (word_data),
        .bit_mask   ({64{1'b1}}),
        .read_data  (gate_read_data)
    );

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    // The plan registers run from plan_start until the cycle after plan_done,
    // which clears the done pulse and thr_mode.
    assign plan_enable    = plan_start | (state != C_IDLE) | plan_done;
    assign compare_enable = compare_start | compare_pending | word_write;
    assign read_enable    = run_start | cont_fetch | read_pending | read_done;

    clock_gate u_plan_gate (
        .clk         (clk),
        .enable      (plan_enable),
        .test_enable (scan_en),
        .gated_clk   (plan_clk)
    );

    clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (compare_enable),
        .test_enable (scan_en),
        .gated_clk   (compare_clk)
    );

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    clock_gate u_mask_gate (
        .clk         (clk),
        .enable      (mask_load),
        .test_enable (scan_en),
        .gated_clk   (mask_clk)
    );

    clock_gate u_schedule_gate (
        .clk         (clk),
        .enable      (schedule_load),
        .test_enable (scan_en),
        .gated_clk   (schedule_clk)
    );

    clock_gate u_prefix_gate (
        .clk         (clk),
        .enable      (prefix_load),
        .test_enable (scan_en),
        .gated_clk   (prefix_clk)
    );

    clock_gate u_threshold_gate (
        .clk         (clk),
        .enable      (threshold_load),
        .test_enable (scan_en),
        .gated_clk   (threshold_clk)
    );

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_load),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    clock_gate u_cont_gate (
        .clk         (clk),
        .enable      (read_done),
        .test_enable (scan_en),
        .gated_clk   (cont_clk)
    );

endmodule
