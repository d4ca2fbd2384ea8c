// ----------------------------------------------------------------------------
// weight_feeder.v  Weight memories, packed writes and capture registers
// ----------------------------------------------------------------------------

module weight_feeder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,

    // Writes from the stream input
    input  wire         wt_valid,
    input  wire [8:0]   wt_row,
    input  wire [2:0]   wt_beat,
    input  wire [63:0]  wt_data,
    input  wire         wt_identity,
    output wire         wt_ready,

    // Schedule from the channel scheduler
    input  wire [63:0]  sched_mask,
    input  wire [47:0]  sched_prefix,

    // Taps from the sequencer's issue register
    input  wire [8:0]   tap_row,
    input  wire [63:0]  en_lane,

    // Weight bus, 128 bits per tile
    output wire [511:0] w_data
);

    integer i;
    integer j;
    genvar m;
    genvar b;

    // Beat register
    reg         beat_valid;
    reg  [8:0]  beat_row;
    reg  [63:0] beat_data;
    reg  [7:0]  beat_keep;
    reg  [5:0]  beat_lane;

    // Compacted beat
    reg         pack_valid;
    reg  [8:0]  pack_row;
    reg  [63:0] pack_data;
    reg  [3:0]  pack_count;
    reg  [5:0]  pack_lane;
    reg  [23:0] pack_shift;
    reg  [63:0] compact;
    reg  [63:0] rank_hot;
    reg  [3:0]  rank;

    // Rotated beat at the macro pins
    reg         put_valid;
    reg  [8:0]  put_row;
    reg  [63:0] put_data;
    reg  [2:0]  put_macro;
    reg  [7:0]  put_low;
    reg  [7:0]  put_high;
    wire [63:0] rotated;
    wire [15:0] lane_span;

    // Read side
    reg  [63:0] en_d1;
    wire [7:0]  en_change;
    wire [511:0] read_data;

    // Gated clocks
    wire        beat_clk;
    wire        pack_clk;
    wire        put_clk;
    wire [7:0]  enable_clk;

    // weights_allowed keeps writes away from running passes, and the write
    // path takes a beat every cycle, so a beat never waits.
    assign wt_ready = 1'b1;

    // ------------------------------------------------------------------------
    // Beat register
    // ------------------------------------------------------------------------

    // An identity beat is a packed beat with all eight channels active at lane 8b
    always @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_row  <= 9'd0;
            beat_data <= 64'd0;
            beat_keep <= 8'd0;
            beat_lane <= 6'd0;
        end else begin
            beat_row  <= wt_row;
            beat_data <= wt_data;
            beat_keep <= wt_identity ? 8'hFF : sched_mask[8*wt_beat +: 8];
            beat_lane <= wt_identity ? {wt_beat, 3'b000} : sched_prefix[6*wt_beat +: 6];
        end
    end

    // ------------------------------------------------------------------------
    // Byte compaction
    // ------------------------------------------------------------------------

    // Rank of each active byte among the active bytes of the beat, one-hot.
    // Every index below is a loop constant, so no byte is written at a
    // computed offset.
    always @(*) begin
        rank     = 4'd0;
        rank_hot = 64'd0;
        for (i = 0; i < 8; i = i + 1) begin
            rank_hot[8*i +: 8] = beat_keep[i] ? (8'd1 << rank[2:0]) : 8'd0;
            rank               = rank + {3'd0, beat_keep[i]};
        end
    end

    // Output byte j takes the active byte of rank j
    always @(*) begin
        compact = 64'd0;
        for (j = 0; j < 8; j = j + 1) begin
            for (i = 0; i < 8; i = i + 1) begin
                compact[8*j +: 8] = compact[8*j +: 8] | ({8{rank_hot[8*i + j]}} & beat_data[8*i +: 8]);
            end
        end
    end

    always @(posedge pack_clk or negedge rst_n) begin
        if (!rst_n) begin
            pack_row   <= 9'd0;
            pack_data  <= 64'd0;
            pack_count <= 4'd0;
            pack_lane  <= 6'd0;
            pack_shift <= 24'd0;
        end else begin
            pack_row   <= beat_row;
            pack_data  <= compact;
            pack_count <= rank;
            pack_lane  <= beat_lane;
            pack_shift <= {8{beat_lane[2:0]}};
        end
    end

    // ------------------------------------------------------------------------
    // Rotation and byte masks
    // ------------------------------------------------------------------------

    // Output byte b takes byte b - r of the compacted beat for a rotation r.
    // Each output byte has its own copy of r, which keeps the fanout of the
    // select lines at one byte.
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_rotate
            reg [7:0] value;

            always @(*) begin
                case (pack_shift[3*b +: 3])
                    3'd0:    value = pack_data[8*((b + 8) % 8) +: 8];
                    3'd1:    value = pack_data[8*((b + 7) % 8) +: 8];
                    3'd2:    value = pack_data[8*((b + 6) % 8) +: 8];
                    3'd3:    value = pack_data[8*((b + 5) % 8) +: 8];
                    3'd4:    value = pack_data[8*((b + 4) % 8) +: 8];
                    3'd5:    value = pack_data[8*((b + 3) % 8) +: 8];
                    3'd6:    value = pack_data[8*((b + 2) % 8) +: 8];
                    default: value = pack_data[8*((b + 1) % 8) +: 8];
                endcase
            end

            assign rotated[8*b +: 8] = value;
        end
    endgenerate

    assign lane_span = {8'd0, ~(8'hFF << pack_count)} << pack_lane[2:0];

    always @(posedge put_clk or negedge rst_n) begin
        if (!rst_n) begin
            put_row   <= 9'd0;
            put_data  <= 64'd0;
            put_macro <= 3'd0;
            put_low   <= 8'd0;
            put_high  <= 8'd0;
        end else begin
            put_row   <= pack_row;
            put_data  <= rotated;
            put_macro <= pack_lane[5:3];
            put_low   <= lane_span[7:0];
            put_high  <= lane_span[15:8];
        end
    end

    // Stage valids, a beat without active channels writes nothing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            pack_valid <= 1'b0;
            put_valid  <= 1'b0;
        end else begin
            beat_valid <= wt_valid;
            pack_valid <= beat_valid;
            put_valid  <= pack_valid & (pack_count != 4'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Read enables, one edge behind the issue register
    // ------------------------------------------------------------------------

    // Each macro's eight bits are clocked only when one of them changes, so
    // the registers hold en_lane of the previous cycle without a clock in
    // the long runs where the continue bits stay put.
    generate
        for (m = 0; m < 8; m = m + 1) begin : g_enable
            assign en_change[m] = |(en_lane[8*m +: 8] ^ en_d1[8*m +: 8]);

            clock_gate u_gate (
                .clk         (clk),
                .enable      (en_change[m]),
                .test_enable (scan_en),
                .gated_clk   (enable_clk[m])
            );

            always @(posedge enable_clk[m] or negedge rst_n) begin
                if (!rst_n) begin
                    en_d1[8*m +: 8] <= 8'd0;
                end else begin
                    en_d1[8*m +: 8] <= en_lane[8*m +: 8];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Macros and capture registers
    // ------------------------------------------------------------------------

    generate
        for (m = 0; m < 8; m = m + 1) begin : g_macro
            wire        write_low;
            wire        write_high;
            wire        write;
            wire        enable;
            wire [8:0]  address;
            wire [7:0]  byte_mask;
            wire [63:0] bit_mask;

            assign write_low  = put_valid & (put_macro == m) & (put_low != 8'd0);
            assign write_high = put_valid & ({1'b0, put_macro} + 4'd1 == m) & (put_high != 8'd0);
            assign write      = write_low | write_high;
            assign byte_mask  = write_low ? put_low : put_high;
            assign enable     = write | (en_lane[8*m +: 8] != 8'd0);
            assign address    = write ? put_row : tap_row;

            for (b = 0; b < 8; b = b + 1) begin : g_byte
                wire       byte_clk;
                reg  [7:0] capture;

                assign bit_mask[8*b +: 8] = {8{byte_mask[b]}};

                clock_gate u_gate (
                    .clk         (clk),
                    .enable      (en_d1[8*m + b]),
                    .test_enable (scan_en),
                    .gated_clk   (byte_clk)
                );

                always @(posedge byte_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        capture <= 8'd0;
                    end else begin
                        capture <= read_data[64*m + 8*b +: 8];
                    end
                end

                assign w_data[64*m + 8*b +: 8] = capture;
            end

            sram_512x64 u_sram (
                .clk        (clk),
                .test_mode  (test_mode),
                .enable     (enable),
                .write      (write),
                .address    (address),
                .write_data (put_data),
                .bit_mask   (bit_mask),
                .read_data  (read_data[64*m +: 64])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Clock gates of the write path
    // ------------------------------------------------------------------------

    clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (wt_valid),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    clock_gate u_pack_gate (
        .clk         (clk),
        .enable      (beat_valid),
        .test_enable (scan_en),
        .gated_clk   (pack_clk)
    );

    clock_gate u_put_gate (
        .clk         (clk),
        .enable      (pack_valid),
        .test_enable (scan_en),
        .gated_clk   (put_clk)
    );

endmodule
