// ----------------------------------------------------------------------------
// scan_tb.sv  Shift test of the tile's scan chains
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_tb;

    localparam int  CHAINS = 2;

    // Set from +period_ns before the clock starts
    real period_ns = 0.0;

    logic          clk = 1'b0;
    logic          rst_n = 1'b1;
    logic          scan_en = 1'b1;
    logic [1:0]    scan_in = 2'b00;
    wire  [1:0]    scan_out;
    wire  [47:0]   psum_out;
    wire  [15:0]   cmp_below;

    conv_tile dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .w_data       (128'd0),
        .act_data     (8'd0),
        .ctl_first    (1'b0),
        .ctl_last     (1'b0),
        .ctl_mode     (2'd0),
        .en_lane      (16'd0),
        .psum_shift   (1'b0),
        .ctl_thr_load (1'b0),
        .psum_in      (48'd0),
        .psum_out     (psum_out),
        .cmp_below    (cmp_below)
    );

    always begin
        wait (period_ns > 0.0);
        #(period_ns / 2);
        clk = ~clk;
    end

    // ========================================================================
    // Shift
    // ========================================================================

    // Each chain gets its own pseudo-random stream. The bit driven ahead of
    // edge k must leave the chain after edge k + length - 1.
    int unsigned length [CHAINS];
    int unsigned lfsr   [CHAINS];
    bit          sent   [CHAINS][$];
    int unsigned checked    [CHAINS];
    int unsigned mismatches [CHAINS];
    int unsigned extra;

    function automatic bit next_bit(input int chain);
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        return lfsr[chain][0];
    endfunction

    initial begin
        int unsigned longest;
        int unsigned edges;

        if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
            $fatal(1, "scan: +period_ns= must give the shift clock period");
        end
        if (!$value$plusargs("length0=%d", length[0]) || !$value$plusargs("length1=%d", length[1])) begin
            $fatal(1, "scan: +length0= and +length1= must give the chain lengths");
        end
        if (!$value$plusargs("extra=%d", extra)) begin
            extra = 200;
        end
        lfsr[0] = 32'h1ace_b00c;
        lfsr[1] = 32'h5eed_0f1e;
        longest = length[0] > length[1] ? length[0] : length[1];
        edges = longest + extra;

        for (int unsigned edge_count = 1; edge_count <= edges; edge_count++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                // Output after edge k - 1 is compared before the next bit goes in
                if (edge_count > length[chain]) begin
                    if (scan_out[chain] !== sent[chain][edge_count - length[chain] - 1]) begin
                        if (mismatches[chain] < 5) begin
                            $display("scan: chain %0d after edge %0d reads %b, expected %b", chain,
                                     edge_count - 1, scan_out[chain], sent[chain][edge_count - length[chain] - 1]);
                        end
                        mismatches[chain]++;
                    end
                    checked[chain]++;
                end
                scan_in[chain] = next_bit(chain);
                sent[chain].push_back(scan_in[chain]);
            end
        end

        // ====================================================================
        // Verdict
        // ====================================================================

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (checked[chain] < extra / 2) begin
                $error("scan: chain %0d was checked on %0d bits only", chain, checked[chain]);
            end else if (mismatches[chain] != 0) begin
                $error("scan: chain %0d of %0d flops lost %0d of %0d bits", chain, length[chain],
                       mismatches[chain], checked[chain]);
            end else begin
                $display("scan: chain %0d of %0d flops passed %0d bits intact", chain, length[chain],
                         checked[chain]);
            end
        end
        $finish;
    end

endmodule
