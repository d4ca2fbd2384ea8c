// ----------------------------------------------------------------------------
// lane.v  One output-channel lane of the MAC array
// ----------------------------------------------------------------------------
module lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        shadow_clk,
    input  wire        threshold_clk,
    input  wire        compare_clk,
    input  wire        en_lane,
    input  wire [7:0]  w_data,
    input  wire [3:0]  negate,
    input  wire [3:0]  times_one,
    input  wire [3:0]  times_two,
    input  wire        first,
    input  wire        clear,
    input  wire        swap,
    input  wire [23:0] shadow_in,
    input  wire [23:0] threshold_in,
    output reg         ce_a,
    output reg  [23:0] shadow,
    output reg  [23:0] threshold,
    output reg         below
);

    reg         ce_b;
    reg         lane_enable;
    wire        pipe_enable;
    wire        pipe_clk;
    wire        lane_clk;

    reg  [7:0]  weight;
    reg         c3;
    reg  [14:0] row_sum;
    reg  [14:2] row_carry;
    reg         c4;
    reg  [15:0] product;
    reg         c5;
    reg         base_acc;
    reg         base_shadow;
    reg  [23:0] acc;

    wire [3:0]  lane_negate;
    wire [3:0]  lane_one;
    wire [3:0]  lane_two;
    wire [8:0]  weight_x1;
    wire [8:0]  weight_x2;
    wire [35:0] partial;
    wire [5:0]  top_low;
    wire [14:0] row0;
    wire [14:0] row1;
    wire [14:0] row2;
    wire [14:0] row3;
    wire [14:0] first_sum;
    wire [13:0] first_carry;
    wire [14:0] chain_in;
    wire [14:0] sum_next;
    wire [13:1] carry_next;
    wire [23:0] base;
    wire [24:0] total;
    wire [23:0] saturated;

    // ------------------------------------------------------------------------
    // Lane clock gate
    // ------------------------------------------------------------------------

    // ce_a samples the pin on every edge, because no other pin announces a
    // change of en_lane early enough to open a gate for it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ce_a <= 1'b0;
        end else begin
            ce_a <= en_lane;
        end
    end

    // ce_b and the enable flop can only change while one of these bits is
    // set, so their own gate stays shut while the lane is stopped.
    assign pipe_enable = ce_a | ce_b | c3 | c4 | lane_enable;

    clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (pipe_enable),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    // The enable flop opens the gate for the following edge. That edge moves
    // the tap entering stage 3 (ce_a) and the taps entering stages 4 to 6
    // (ce_b, c3, c4), so a pixel that stops or restarts keeps every product.
    always @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
            ce_b        <= 1'b0;
            lane_enable <= 1'b0;
        end else begin
            ce_b        <= ce_a;
            lane_enable <= ce_a | ce_b | c3 | c4;
        end
    end

    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // ------------------------------------------------------------------------
    // Stage 3: weight register and operand isolation
    // ------------------------------------------------------------------------

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            weight <= 8'd0;
            c3     <= 1'b0;
        end else begin
            weight <= w_data;
            c3     <= ce_b;
        end
    end

    assign lane_negate = negate & {4{c3}};
    assign lane_one    = times_one & {4{c3}};
    assign lane_two    = times_two & {4{c3}};

    // ------------------------------------------------------------------------
    // Booth partial products
    // ------------------------------------------------------------------------

    // Rows and compressors after "A Programming Language for Rapid Design of
    // High Performance Signed Multiplier Circuits", sections 2.1.2 and 2.2.2

    assign weight_x1 = {weight[7], weight};
    assign weight_x2 = {weight, 1'b0};

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_partial
            assign partial[9*i+8:9*i] = (({9{lane_one[i]}} & weight_x1) | ({9{lane_two[i]}} & weight_x2)) ^ {9{lane_negate[i]}};
        end
    endgenerate

    // The negate bit of digit 3 has no free place in column 6. It is added
    // into the low five bits of row 3, and the carry of that add goes to
    // column 11, where row 0 is empty.
    assign top_low = {1'b0, partial[31:27]} + {5'd0, lane_negate[3]};

    // Rows with sign extension by inverted sign bits and constant ones. Bit
    // 15 holds only the constant one of row 3, and columns 14 and 15 never
    // carry, so the rows stop at bit 14 and that one is added to the product.
    assign row0 = {3'b000, top_low[5], ~partial[8], partial[8], partial[8], partial[7:0]};
    assign row1 = {3'b000, 1'b1, ~partial[17], partial[16:9], 1'b0, lane_negate[0]};
    assign row2 = {1'b0, 1'b1, ~partial[26], partial[25:18], 4'b0000};
    assign row3 = {~partial[35], partial[34:32], top_low[4:0], 1'b0, lane_negate[2], 1'b0, lane_negate[1], 2'b00};

    // ------------------------------------------------------------------------
    // Stage 4: 4-2 compressor row
    // ------------------------------------------------------------------------

    assign first_sum   = row0 ^ row1 ^ row2;
    assign first_carry = (row0[13:0] & row1[13:0]) | (row0[13:0] & row2[13:0]) | (row1[13:0] & row2[13:0]);
    assign chain_in    = {first_carry, 1'b0};
    assign sum_next    = first_sum ^ row3 ^ chain_in;

    // Column 0 holds two bits and has no chain input, so it never carries
    // and the carry row starts at bit 2.
    assign carry_next  = (first_sum[13:1] & row3[13:1]) | (first_sum[13:1] & chain_in[13:1]) | (row3[13:1] & chain_in[13:1]);

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            row_sum   <= 15'd0;
            row_carry <= 13'd0;
            c4        <= 1'b0;
        end else begin
            row_sum   <= sum_next;
            row_carry <= carry_next;
            c4        <= c3;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: product
    // ------------------------------------------------------------------------

    // The accumulator base is selected by two flops registered here beside
    // the product, so the accumulator loop starts from local flops and not
    // from the tile-wide first flag.
    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            product     <= 16'd0;
            c5          <= 1'b0;
            base_acc    <= 1'b0;
            base_shadow <= 1'b0;
        end else begin
            product     <= 16'h8000 + row_sum + {row_carry, 2'b00};
            c5          <= c4;
            base_acc    <= ~first;
            base_shadow <= first & ~clear;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 6: saturating accumulator
    // ------------------------------------------------------------------------

    assign base      = ({24{base_acc}} & acc) | ({24{base_shadow}} & shadow);
    assign total     = {base[23], base} + {{9{product[15]}}, product};
    assign saturated = (total[24] == total[23]) ? total[23:0] : {total[24], {23{~total[24]}}};

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc <= 24'd0;
        end else if (c5) begin
            acc <= saturated;
        end
    end

    // ------------------------------------------------------------------------
    // Shadow register
    // ------------------------------------------------------------------------

    always @(posedge shadow_clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow <= 24'd0;
        end else if (swap) begin
            shadow <= acc;
        end else begin
            shadow <= shadow_in;
        end
    end

    // ------------------------------------------------------------------------
    // Threshold and compare
    // ------------------------------------------------------------------------

    always @(posedge threshold_clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold <= 24'd0;
        end else begin
            threshold <= threshold_in;
        end
    end

    // Signed compare with both sign bits inverted
    always @(posedge compare_clk or negedge rst_n) begin
        if (!rst_n) begin
            below <= 1'b0;
        end else begin
            below <= {~acc[23], acc[22:0]} < {~threshold[23], threshold[22:0]};
        end
    end

endmodule
