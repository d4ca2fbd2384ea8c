// ----------------------------------------------------------------------------
// act_feeder.v  Window memory, pooled-sum source and activation pipeline
// ----------------------------------------------------------------------------

module act_feeder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,

    // Configuration
    input  wire [6:0]  cfg_cin,
    input  wire [1:0]  cfg_pool_rd_bank,
    input  wire [4:0]  cfg_pool_shift,
    input  wire        cfg_gate_en,

    // Window writes from the stream input
    input  wire        win_valid,
    input  wire [8:0]  win_beat_addr,
    input  wire [63:0] win_data,
    input  wire [7:0]  win_keep,
    output wire        win_ready,

    // Pooled sums for the gate pre-pass
    input  wire        plan_start,
    output reg         pool_done,
    output reg         pool_pre_en,
    output reg  [7:0]  pool_pre_addr,
    input  wire [31:0] pool_rd_data,

    // Taps from the sequencer
    input  wire        fetch_valid,
    input  wire [9:0]  fetch_word,
    input  wire        issue_valid,
    input  wire        issue_first,
    input  wire        issue_last,
    input  wire [1:0]  issue_mode,
    input  wire [2:0]  issue_select,
    input  wire [3:0]  issue_tiles,
    input  wire [3:0]  issue_sched,

    // Tile pins, one copy per tile
    output wire [31:0] act_data,
    output reg  [3:0]  ctl_first,
    output reg  [3:0]  ctl_last,
    output reg  [7:0]  ctl_mode
);

    localparam [1:0] P_IDLE  = 2'd0;
    localparam [1:0] P_READ  = 2'd1;
    localparam [1:0] P_SCALE = 2'd2;
    localparam [1:0] P_WRITE = 2'd3;

    integer m;
    integer t;
    genvar s;

    // Stream beat, written as two words
    reg         beat_valid;
    reg         beat_half;
    reg  [8:0]  beat_addr;
    reg  [63:0] beat_data;
    reg  [7:0]  beat_keep;

    // Pooled-sum staging
    reg  [1:0]  pool_state;
    reg  [1:0]  pool_phase;
    reg  [5:0]  pool_channel;
    reg  [31:0] pool_word;
    reg  [7:0]  pool_byte;
    wire [31:0] pool_shifted;

    // Write port
    wire        write_any;
    wire        write_macro;
    wire [8:0]  write_word;
    wire [31:0] write_data;
    wire [3:0]  write_bytes;
    wire [31:0] write_mask;

    // Read tracking, one field per macro
    reg  [17:0] last_word;
    reg  [1:0]  last_ok;
    reg  [1:0]  read_d1;
    wire [63:0] word_capture;
    wire [63:0] read_data;
    wire [1:0]  read_go;
    wire [1:0]  write_go;
    wire        write_stall;

    // Activation pipeline
    reg         valid_d1;
    reg         first_d1;
    reg         last_d1;
    reg  [1:0]  mode_d1;
    reg  [3:0]  sched_d1;
    reg  [2:0]  select_d1;
    reg  [3:0]  tiles_d1;
    wire [31:0] selected_word;
    reg  [7:0]  selected_byte;

    // Gated clocks
    wire        beat_load;
    wire        pool_load;
    wire        pool_busy;
    wire        flag_change;
    wire [3:0]  act_load;
    wire        beat_clk;
    wire        pool_clk;
    wire        pool_state_clk;
    wire        flag_clk;
    wire        select_clk;
    wire        track_clk;
    wire [1:0]  capture_clk;
    wire [3:0]  act_clk;

    // ------------------------------------------------------------------------
    // Stream beats
    // ------------------------------------------------------------------------

    assign win_ready = ~beat_valid | (beat_half & ~write_stall);

    assign beat_load = win_valid & win_ready;

    always @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_addr <= 9'd0;
            beat_data <= 64'd0;
            beat_keep <= 8'd0;
        end else begin
            beat_addr <= win_beat_addr;
            beat_data <= win_data;
            beat_keep <= win_keep;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_half  <= 1'b0;
        end else if (beat_load) begin
            beat_valid <= 1'b1;
            beat_half  <= 1'b0;
        end else if (beat_valid && !write_stall) begin
            beat_valid <= ~beat_half;
            beat_half  <= ~beat_half;
        end
    end

    // ------------------------------------------------------------------------
    // Pooled sums staged into slot 0 for the pre-pass
    // ------------------------------------------------------------------------

    assign pool_shifted = pool_word >> cfg_pool_shift;
    assign pool_load    = ((pool_state == P_READ) & (pool_phase == 2'd2)) | (pool_state == P_SCALE);

    always @(posedge pool_clk or negedge rst_n) begin
        if (!rst_n) begin
            pool_word <= 32'd0;
            pool_byte <= 8'd0;
        end else if (pool_state == P_READ) begin
            pool_word <= pool_rd_data;
        end else begin
            pool_byte <= (pool_shifted[31:7] != 25'd0) ? 8'd127 : {1'b0, pool_shifted[6:0]};
        end
    end

    // The request is held for three cycles and the word taken in the third,
    // so it is valid whether the requantizer registers the request or not.
    assign pool_busy = plan_start | (pool_state != P_IDLE) | pool_done;

    clock_gate u_pool_state_gate (
        .clk         (clk),
        .enable      (pool_busy),
        .test_enable (scan_en),
        .gated_clk   (pool_state_clk)
    );

    always @(posedge pool_state_clk or negedge rst_n) begin
        if (!rst_n) begin
            pool_state    <= P_IDLE;
            pool_phase    <= 2'd0;
            pool_channel  <= 6'd0;
            pool_done     <= 1'b0;
            pool_pre_en   <= 1'b0;
            pool_pre_addr <= 8'd0;
        end else begin
            pool_done <= 1'b0;

            case (pool_state)
                P_IDLE: begin
                    if (plan_start && cfg_gate_en) begin
                        pool_state    <= P_READ;
                        pool_phase    <= 2'd0;
                        pool_channel  <= 6'd0;
                        pool_pre_en   <= 1'b1;
                        pool_pre_addr <= {cfg_pool_rd_bank, 6'd0};
                    end
                end

                P_READ: begin
                    pool_phase <= pool_phase + 2'd1;
                    if (pool_phase == 2'd2) begin
                        pool_state  <= P_SCALE;
                        pool_pre_en <= 1'b0;
                    end
                end

                P_SCALE: begin
                    pool_state <= P_WRITE;
                end

                P_WRITE: begin
                    if (write_stall) begin
                        pool_state <= P_WRITE;
                    end else if ({1'b0, pool_channel} == cfg_cin - 7'd1) begin
                        pool_state <= P_IDLE;
                        pool_done  <= 1'b1;
                    end else begin
                        pool_state    <= P_READ;
                        pool_phase    <= 2'd0;
                        pool_channel  <= pool_channel + 6'd1;
                        pool_pre_en   <= 1'b1;
                        pool_pre_addr <= {cfg_pool_rd_bank, pool_channel + 6'd1};
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Window memories
    // ------------------------------------------------------------------------

    assign write_bytes = beat_valid ? (beat_half ? beat_keep[7:4] : beat_keep[3:0]) : (4'b0001 << pool_channel[1:0]);
    assign write_any   = beat_valid ? (write_bytes != 4'd0) : (pool_state == P_WRITE);
    assign write_macro = beat_valid & beat_addr[8];
    assign write_word  = beat_valid ? {beat_addr[7:0], beat_half} : {5'd0, pool_channel[5:2]};
    assign write_data  = beat_valid ? (beat_half ? beat_data[63:32] : beat_data[31:0]) : {4{pool_byte}};
    assign write_mask  = {{8{write_bytes[3]}}, {8{write_bytes[2]}}, {8{write_bytes[1]}}, {8{write_bytes[0]}}};

    // A tap read wins the macro and the write waits, because the sequencer
    // may start a pass while the last beats of its window are still queued.
    assign write_stall = write_any & read_go[write_macro];

    generate
        for (s = 0; s < 2; s = s + 1) begin : g_macro
            wire        enable;
            wire [8:0]  address;
            reg  [31:0] capture;

            // A tap reads only when its word differs from the one last read
            assign read_go[s]  = fetch_valid & (fetch_word[9] == s) & (~last_ok[s] | (last_word[9*s +: 9] != fetch_word[8:0]));
            assign write_go[s] = write_any & ~write_stall & (write_macro == s);
            assign enable      = write_go[s] | read_go[s];
            assign address     = write_go[s] ? write_word : fetch_word[8:0];

            sram_512x32 u_sram (
                .clk        (clk),
                .test_mode  (test_mode),
                .enable     (enable),
                .write      (write_go[s]),
                .address    (address),
                .write_data (write_data),
                .bit_mask   (write_mask),
                .read_data  (read_data[32*s +: 32])
            );

            clock_gate u_capture_gate (
                .clk         (clk),
                .enable      (read_d1[s]),
                .test_enable (scan_en),
                .gated_clk   (capture_clk[s])
            );

            always @(posedge capture_clk[s] or negedge rst_n) begin
                if (!rst_n) begin
                    capture <= 32'd0;
                end else begin
                    capture <= read_data[32*s +: 32];
                end
            end

            assign word_capture[32*s +: 32] = capture;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_ok <= 2'b00;
            read_d1 <= 2'b00;
        end else begin
            last_ok <= (last_ok | read_go) & ~write_go;
            read_d1 <= read_go;
        end
    end

    always @(posedge track_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_word <= 18'd0;
        end else begin
            for (m = 0; m < 2; m = m + 1) begin
                if (read_go[m]) begin
                    last_word[9*m +: 9] <= fetch_word[8:0];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Activation and control pipeline
    // ------------------------------------------------------------------------

    assign selected_word = select_d1[2] ? word_capture[63:32] : word_capture[31:0];

    always @(*) begin
        case (select_d1[1:0])
            2'd0:    selected_byte = selected_word[7:0];
            2'd1:    selected_byte = selected_word[15:8];
            2'd2:    selected_byte = selected_word[23:16];
            default: selected_byte = selected_word[31:24];
        endcase
    end

    // Within a pass the flags and their tile copies change only around
    // first and last taps, so their gate opens only when a flag differs from
    // the stage before it. A tile without a scheduled lane gets no flags.
    assign flag_change = (issue_valid != valid_d1) | (issue_first != first_d1) | (issue_last != last_d1)
                       | (issue_mode != mode_d1) | (issue_tiles != tiles_d1) | (issue_sched != sched_d1)
                       | (ctl_first != ({4{first_d1}} & sched_d1)) | (ctl_last != ({4{last_d1}} & sched_d1))
                       | (ctl_mode != ({4{mode_d1}} & {{2{sched_d1[3]}}, {2{sched_d1[2]}}, {2{sched_d1[1]}}, {2{sched_d1[0]}}}));

    clock_gate u_flag_gate (
        .clk         (clk),
        .enable      (flag_change),
        .test_enable (scan_en),
        .gated_clk   (flag_clk)
    );

    clock_gate u_select_gate (
        .clk         (clk),
        .enable      (issue_valid),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    always @(posedge select_clk or negedge rst_n) begin
        if (!rst_n) begin
            select_d1 <= 3'd0;
        end else begin
            select_d1 <= issue_select;
        end
    end

    always @(posedge flag_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_d1  <= 1'b0;
            first_d1  <= 1'b0;
            last_d1   <= 1'b0;
            mode_d1   <= 2'b00;
            tiles_d1  <= 4'd0;
            sched_d1  <= 4'd0;
            ctl_first <= 4'd0;
            ctl_last  <= 4'd0;
            ctl_mode  <= 8'd0;
        end else begin
            valid_d1 <= issue_valid;
            first_d1 <= issue_first;
            last_d1  <= issue_last;
            mode_d1  <= issue_mode;
            tiles_d1 <= issue_tiles;
            sched_d1 <= issue_sched;

            for (t = 0; t < 4; t = t + 1) begin
                ctl_first[t]       <= first_d1 & sched_d1[t];
                ctl_last[t]        <= last_d1 & sched_d1[t];
                ctl_mode[2*t +: 2] <= mode_d1 & {2{sched_d1[t]}};
            end
        end
    end

    // A tile without an enabled lane in the tap keeps its old byte
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_tile
            reg [7:0] value;

            assign act_load[s] = valid_d1 & tiles_d1[s];

            clock_gate u_act_gate (
                .clk         (clk),
                .enable      (act_load[s]),
                .test_enable (scan_en),
                .gated_clk   (act_clk[s])
            );

            always @(posedge act_clk[s] or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 8'd0;
                end else begin
                    value <= selected_byte;
                end
            end

            assign act_data[8*s +: 8] = value;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (beat_load),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    clock_gate u_pool_gate (
        .clk         (clk),
        .enable      (pool_load),
        .test_enable (scan_en),
        .gated_clk   (pool_clk)
    );

    clock_gate u_track_gate (
        .clk         (clk),
        .enable      (|read_go),
        .test_enable (scan_en),
        .gated_clk   (track_clk)
    );

endmodule
