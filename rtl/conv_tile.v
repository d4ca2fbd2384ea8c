// ----------------------------------------------------------------------------
// conv_tile.v  MAC tile of output-channel lanes
// ----------------------------------------------------------------------------
module conv_tile #(
    parameter LANES = 16
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire [1:0]         scan_in,
    output wire [1:0]         scan_out,
    input  wire [8*LANES-1:0] w_data,
    input  wire [7:0]         act_data,
    input  wire               ctl_first,
    input  wire               ctl_last,
    input  wire [1:0]         ctl_mode,
    input  wire [LANES-1:0]   en_lane,
    input  wire               psum_shift,
    input  wire               ctl_thr_load,
    input  wire [47:0]        psum_in,
    output wire [47:0]        psum_out,
    output wire [LANES-1:0]   cmp_below
);

    localparam CHAIN = LANES / 2;

    reg                  first_3;
    reg                  last_3;
    reg                  clear_3;
    reg                  compare_3;
    reg                  shift_q;
    reg                  load_q;
    reg                  first_4;
    reg                  clear_4;
    reg                  compare_4;
    reg                  pixel_compare;
    reg                  first_5;
    reg                  compare_5;
    wire                 compare_now;

    wire                 flag_enable;
    wire                 flag_clk;
    reg                  act_enable;
    reg                  shadow_enable;
    reg                  threshold_enable;
    reg                  compare_enable;
    wire                 capture_enable;
    wire                 act_clk;
    wire                 capture_clk;
    wire                 shadow_clk;
    wire                 threshold_clk;
    wire                 compare_clk;

    reg  [7:0]           activation;
    reg  [47:0]          psum_capture;
    wire [3:0]           negate;
    wire [3:0]           times_one;
    wire [3:0]           times_two;

    wire [LANES-1:0]     lane_ahead;
    wire [24*LANES-1:0]  shadow_all;
    wire [24*LANES-1:0]  shadow_next;
    wire [24*LANES-1:0]  threshold_all;
    wire [24*LANES-1:0]  threshold_next;
    wire [1:0]           unused_inputs;
    wire [23:0]          unused_threshold;

    // Scan is stitched after synthesis
    assign scan_out = 2'b00;

    assign unused_inputs = scan_in;

    // ------------------------------------------------------------------------
    // Control port registers
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_3   <= 1'b0;
            last_3    <= 1'b0;
            clear_3   <= 1'b0;
            compare_3 <= 1'b0;
            shift_q   <= 1'b0;
            load_q    <= 1'b0;
        end else begin
            first_3   <= ctl_first;
            last_3    <= ctl_last;
            clear_3   <= ctl_mode[0];
            compare_3 <= ctl_mode[1];
            shift_q   <= psum_shift;
            load_q    <= ctl_thr_load;
        end
    end

    // ------------------------------------------------------------------------
    // Flag pipeline and gate enables
    // ------------------------------------------------------------------------

    // Compare bit of the pixel, taken with its first tap
    assign compare_now = first_3 ? compare_3 : pixel_compare;

    // clear_3 stays out of the enable because the top sets it on every
    // base-pass tap. clear_4 is read only together with first_4, which always
    // opens this gate, so clear_4 may hold an older value.
    assign flag_enable = first_3 | last_3 | shift_q | load_q | first_4 | compare_4 | first_5 | compare_5
                       | shadow_enable | threshold_enable | compare_enable;

    clock_gate u_flag_gate (
        .clk         (clk),
        .enable      (flag_enable),
        .test_enable (scan_en),
        .gated_clk   (flag_clk)
    );

    always @(posedge flag_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_4          <= 1'b0;
            clear_4          <= 1'b0;
            compare_4        <= 1'b0;
            pixel_compare    <= 1'b0;
            first_5          <= 1'b0;
            compare_5        <= 1'b0;
            shadow_enable    <= 1'b0;
            threshold_enable <= 1'b0;
            compare_enable   <= 1'b0;
        end else begin
            first_4          <= first_3;
            clear_4          <= clear_3;
            compare_4        <= last_3 & compare_now;
            pixel_compare    <= compare_now;
            first_5          <= first_4;
            compare_5        <= compare_4;
            shadow_enable    <= shift_q | first_4;
            threshold_enable <= load_q;
            compare_enable   <= compare_5;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            act_enable <= 1'b0;
        end else begin
            act_enable <= |lane_ahead;
        end
    end

    // ------------------------------------------------------------------------
    // Tile clock gates
    // ------------------------------------------------------------------------

    // The shift and load requests lead the chain data by one cycle only, so
    // this one gate takes its enable from the two port flops through an OR.
    assign capture_enable = shift_q | load_q;

    clock_gate u_act_gate (
        .clk         (clk),
        .enable      (act_enable),
        .test_enable (scan_en),
        .gated_clk   (act_clk)
    );

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_enable),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (shadow_enable),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    clock_gate u_threshold_gate (
        .clk         (clk),
        .enable      (threshold_enable),
        .test_enable (scan_en),
        .gated_clk   (threshold_clk)
    );

    clock_gate u_compare_gate (
        .clk         (clk),
        .enable      (compare_enable),
        .test_enable (scan_en),
        .gated_clk   (compare_clk)
    );

    // ------------------------------------------------------------------------
    // Shared activation and chain input registers
    // ------------------------------------------------------------------------

    always @(posedge act_clk or negedge rst_n) begin
        if (!rst_n) begin
            activation <= 8'd0;
        end else begin
            activation <= act_data;
        end
    end

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            psum_capture <= 48'd0;
        end else begin
            psum_capture <= psum_in;
        end
    end

    booth_encoder u_booth (
        .activation (activation),
        .negate     (negate),
        .times_one  (times_one),
        .times_two  (times_two)
    );

    // ------------------------------------------------------------------------
    // Lane array and chains
    // ------------------------------------------------------------------------

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_lane
            if (k % CHAIN == CHAIN - 1) begin : g_shadow_end
                assign shadow_next[24*k+23:24*k] = psum_capture[24*(k/CHAIN)+23:24*(k/CHAIN)];
            end else begin : g_shadow_link
                assign shadow_next[24*k+23:24*k] = shadow_all[24*k+47:24*k+24];
            end

            if (k == LANES - 1) begin : g_threshold_end
                assign threshold_next[24*k+23:24*k] = psum_capture[23:0];
            end else begin : g_threshold_link
                assign threshold_next[24*k+23:24*k] = threshold_all[24*k+47:24*k+24];
            end

            lane u_lane (
                .clk           (clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .shadow_clk    (shadow_clk),
                .threshold_clk (threshold_clk),
                .compare_clk   (compare_clk),
                .en_lane       (en_lane[k]),
                .w_data        (w_data[8*k+7:8*k]),
                .negate        (negate),
                .times_one     (times_one),
                .times_two     (times_two),
                .first         (first_4),
                .clear         (clear_4),
                .swap          (first_5),
                .shadow_in     (shadow_next[24*k+23:24*k]),
                .threshold_in  (threshold_next[24*k+23:24*k]),
                .ce_a          (lane_ahead[k]),
                .shadow        (shadow_all[24*k+23:24*k]),
                .threshold     (threshold_all[24*k+23:24*k]),
                .below         (cmp_below[k])
            );
        end
    endgenerate

    // Lane 0 ends the threshold chain
    assign unused_threshold = threshold_all[23:0];

    assign psum_out[23:0]  = shadow_all[23:0];
    assign psum_out[47:24] = shadow_all[24*CHAIN+23:24*CHAIN];

endmodule
