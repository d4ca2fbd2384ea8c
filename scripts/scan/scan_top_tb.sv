// ----------------------------------------------------------------------------
// scan_top_tb.sv  Shift test of the top's eight scan chains
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_top_tb;

    localparam int  CHAINS = 8;

    // Set from +period_ns before the clocks start
    real period_ns = 0.0;

    logic          clk = 1'b0;
    logic          axil_clk = 1'b0;
    logic          rst_n = 1'b1;
    logic          axil_rst_n = 1'b1;
    logic          scan_en = 1'b1;
    logic          test_mode = 1'b1;
    logic [7:0]    scan_in = 8'd0;
    wire  [7:0]    scan_out;

    wire           irq;
    wire           s_axis_tready;
    wire           m_axis_tvalid;
    wire           m_axis_tlast;
    wire  [63:0]   m_axis_tdata;
    wire  [7:0]    m_axis_tkeep;
    wire           s_axil_awready;
    wire           s_axil_wready;
    wire           s_axil_bvalid;
    wire  [1:0]    s_axil_bresp;
    wire           s_axil_arready;
    wire           s_axil_rvalid;
    wire  [31:0]   s_axil_rdata;
    wire  [1:0]    s_axil_rresp;

    conv_top dut (
        .clk            (clk),
        .axil_clk       (axil_clk),
        .rst_n          (rst_n),
        .axil_rst_n     (axil_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .s_axis_tdata   (64'd0),
        .s_axis_tkeep   (8'd0),
        .s_axis_tlast   (1'b0),
        .s_axis_tvalid  (1'b0),
        .s_axis_tready  (s_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tkeep   (m_axis_tkeep),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (1'b0),
        .s_axil_awaddr  (12'd0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b0),
        .s_axil_araddr  (12'd0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b0),
        .irq            (irq)
    );

    // Both clocks shift at the same rate with aligned edges, because the
    // clock unit bypasses its divider in shift.
    always begin
        wait (period_ns > 0.0);
        #(period_ns / 2);
        clk = ~clk;
        axil_clk = ~axil_clk;
    end

    // ========================================================================
    // Shift
    // ========================================================================

    // Bit k of a chain is driven a quarter period after edge k, and
    // scan_out is sampled at the same point. A chain of length L must show
    // bit k - L after edge k and nothing known before edge L.
    int unsigned length   [CHAINS];
    bit          inverted [CHAINS];
    int unsigned lfsr     [CHAINS];
    bit          sent     [CHAINS][$];
    logic        seen     [CHAINS][$];
    int unsigned extra;
    int unsigned window;
    int unsigned edges;

    function automatic bit next_bit(input int chain);
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        return lfsr[chain][0];
    endfunction

    function automatic bit agrees(input int chain, input int unsigned sample, input int unsigned lag);
        return seen[chain][sample] === (sent[chain][sample - lag] ^ inverted[chain]);
    endfunction

    initial begin
        int unsigned longest;
        int unsigned mask;

        if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
            $fatal(1, "scan: +period_ns= must give the shift clock period");
        end
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            name = $sformatf("length%0d=%%d", chain);
            if (!$value$plusargs(name, length[chain]) || length[chain] == 0) begin
                $fatal(1, "scan: +length%0d= must give the chain's length in shift cycles", chain);
            end
            longest = length[chain] > longest ? length[chain] : longest;
            lfsr[chain] = 32'h1ace_b00c ^ (32'h9e37_79b9 * (chain + 1));
        end
        if (!$value$plusargs("inverted=%d", mask)) begin
            mask = 0;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            inverted[chain] = mask[chain];
        end
        // By default a whole chain load comes out behind the first one
        if (!$value$plusargs("extra=%d", extra)) begin
            extra = longest > 256 ? longest : 256;
        end
        window = extra / 2 < 256 ? extra / 2 : 256;
        edges = longest + extra;

        #(period_ns / 4);
        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = next_bit(chain);
            sent[chain].push_back(scan_in[chain]);
            seen[chain].push_back(1'bx);
        end
        for (int unsigned edge_count = 1; edge_count <= edges; edge_count++) begin
            @(posedge clk);
            #(period_ns / 4);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain].push_back(scan_out[chain]);
                scan_in[chain] = next_bit(chain);
                sent[chain].push_back(scan_in[chain]);
            end
        end

        // ====================================================================
        // Verdict
        // ====================================================================

        // The observed length is the one lag at which the last samples all
        // match what went in. The expected length must then hold for every
        // sample from edge L on, and nothing may come out before it.
        begin
            int unsigned passed;
            passed = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                int unsigned observed;
                int unsigned candidates;
                int unsigned mismatches;
                int unsigned early;
                int unsigned checked;
                string       verdict;

                observed = 0;
                candidates = 0;
                for (int unsigned lag = 1; lag + window <= edges; lag++) begin
                    bit all_match;
                    all_match = 1'b1;
                    for (int unsigned sample = edges - window + 1; sample <= edges && all_match; sample++) begin
                        all_match = agrees(chain, sample, lag);
                    end
                    if (all_match) begin
                        observed = lag;
                        candidates++;
                    end
                end

                mismatches = 0;
                checked = 0;
                for (int unsigned sample = length[chain]; sample <= edges; sample++) begin
                    if (!agrees(chain, sample, length[chain])) begin
                        if (mismatches < 3) begin
                            $display("scan: chain %0d after edge %0d reads %b, expected %b", chain, sample,
                                     seen[chain][sample], sent[chain][sample - length[chain]] ^ inverted[chain]);
                        end
                        mismatches++;
                    end
                    checked++;
                end
                early = 0;
                for (int unsigned sample = 1; sample < length[chain]; sample++) begin
                    if (!$isunknown(seen[chain][sample])) begin
                        early++;
                    end
                end

                if (candidates > 1) begin
                    verdict = $sformatf("FAIL, %0d lags match", candidates);
                end else if (candidates == 0) begin
                    verdict = "FAIL, the input sequence does not come out";
                end else if (observed != length[chain]) begin
                    verdict = "FAIL, wrong length";
                end else if (mismatches != 0) begin
                    verdict = $sformatf("FAIL, %0d of %0d bits wrong", mismatches, checked);
                end else if (early != 0) begin
                    verdict = $sformatf("FAIL, %0d known bits before edge %0d", early, length[chain]);
                end else begin
                    verdict = "pass";
                    passed++;
                end
                $display("scan: chain %0d expected %0d observed %0d checked %0d %s", chain, length[chain],
                         observed, checked, verdict);
            end

            if (passed == CHAINS) begin
                $display("scan: PASS, %0d of %0d chains", passed, CHAINS);
            end else begin
                $error("scan: FAIL, %0d of %0d chains", passed, CHAINS);
            end
        end
        $finish;
    end

endmodule
