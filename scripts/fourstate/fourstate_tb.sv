// ----------------------------------------------------------------------------
// fourstate_tb.sv  Known control outputs of conv_top after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fourstate_tb;

    localparam int  CORE_RESET_CYCLES = 8;
    localparam int  AXIL_RESET_CYCLES = 4;
    localparam int  CONTROL           = 19;
    localparam int  WATCHED           = 27;
    localparam int  NEVER             = -1000;

    int cycles = 400;
    int settle = 4;

    // Set from +period_ns before the clocks start
    real half_period = 0.0;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic clk        = 1'b0;
    logic axil_clk   = 1'b0;
    logic rst_n      = 1'b0;
    logic axil_rst_n = 1'b0;

    // Both clocks change in one process, so every axil_clk rising edge falls
    // in the same time step as a clk rising edge.
    always begin
        wait (half_period > 0.0);
        #(half_period);
        clk = ~clk;
        if (clk) begin
            axil_clk = ~axil_clk;
        end
    end

    // ========================================================================
    // Design
    // ========================================================================

    wire [7:0]  scan_out;
    wire        s_axis_tready;
    wire [63:0] m_axis_tdata;
    wire [7:0]  m_axis_tkeep;
    wire        m_axis_tlast;
    wire        m_axis_tvalid;
    wire        s_axil_awready;
    wire        s_axil_wready;
    wire [1:0]  s_axil_bresp;
    wire        s_axil_bvalid;
    wire        s_axil_arready;
    wire [31:0] s_axil_rdata;
    wire [1:0]  s_axil_rresp;
    wire        s_axil_rvalid;
    wire        irq;

    conv_top dut (
        .clk            (clk),
        .axil_clk       (axil_clk),
        .rst_n          (rst_n),
        .axil_rst_n     (axil_rst_n),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'd0),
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
        .m_axis_tready  (1'b1),
        .s_axil_awaddr  (12'd0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b1),
        .s_axil_araddr  (12'd0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b1),
        .irq            (irq)
    );

    // ========================================================================
    // Watched outputs
    // ========================================================================

    // The first CONTROL entries must be known, the rest are only reported.
    // Each tile's cmp_below and scan_out steer the top, so they count as
    // control outputs here.
    string names [WATCHED] = '{
        "s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tkeep",
        "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready",
        "s_axil_rvalid", "irq", "scan_out",
        "u_tile0.cmp_below", "u_tile1.cmp_below", "u_tile2.cmp_below", "u_tile3.cmp_below",
        "u_tile0.scan_out", "u_tile1.scan_out", "u_tile2.scan_out", "u_tile3.scan_out",
        "m_axis_tdata", "s_axil_rdata", "s_axil_bresp", "s_axil_rresp",
        "u_tile0.psum_out", "u_tile1.psum_out", "u_tile2.psum_out", "u_tile3.psum_out"
    };

    bit unknown [WATCHED];

    function automatic void sample();
        unknown[0]  = $isunknown(s_axis_tready);
        unknown[1]  = $isunknown(m_axis_tvalid);
        unknown[2]  = $isunknown(m_axis_tlast);
        unknown[3]  = $isunknown(m_axis_tkeep);
        unknown[4]  = $isunknown(s_axil_awready);
        unknown[5]  = $isunknown(s_axil_wready);
        unknown[6]  = $isunknown(s_axil_bvalid);
        unknown[7]  = $isunknown(s_axil_arready);
        unknown[8]  = $isunknown(s_axil_rvalid);
        unknown[9]  = $isunknown(irq);
        unknown[10] = $isunknown(scan_out);
        unknown[11] = $isunknown(dut.u_tile0.cmp_below);
        unknown[12] = $isunknown(dut.u_tile1.cmp_below);
        unknown[13] = $isunknown(dut.u_tile2.cmp_below);
        unknown[14] = $isunknown(dut.u_tile3.cmp_below);
        unknown[15] = $isunknown(dut.u_tile0.scan_out);
        unknown[16] = $isunknown(dut.u_tile1.scan_out);
        unknown[17] = $isunknown(dut.u_tile2.scan_out);
        unknown[18] = $isunknown(dut.u_tile3.scan_out);
        unknown[19] = $isunknown(m_axis_tdata);
        unknown[20] = $isunknown(s_axil_rdata);
        unknown[21] = $isunknown(s_axil_bresp);
        unknown[22] = $isunknown(s_axil_rresp);
        unknown[23] = $isunknown(dut.u_tile0.psum_out);
        unknown[24] = $isunknown(dut.u_tile1.psum_out);
        unknown[25] = $isunknown(dut.u_tile2.psum_out);
        unknown[26] = $isunknown(dut.u_tile3.psum_out);
    endfunction

    // ========================================================================
    // Run
    // ========================================================================

    int last_unknown [WATCHED];
    bit reported [WATCHED];
    int failures;
    int unknown_at_start;

    initial begin
        real period_ns;

        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("settle=%d", settle));
        if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
            $fatal(1, "fourstate: no clk period, give +period_ns");
        end
        half_period = period_ns / 2.0;

        // Start state
        #(half_period / 2);
        sample();
        unknown_at_start = 0;
        foreach (unknown[index]) begin
            unknown_at_start += unknown[index];
            last_unknown[index] = unknown[index] ? -CORE_RESET_CYCLES : NEVER;
        end
        $display("fourstate: %0d of %0d watched outputs unknown before the first clock edge",
                 unknown_at_start, WATCHED);

        // Both minimum lengths come to eight clk periods, so the resets are
        // released together, mid-cycle after the last edge that either must
        // cover.
        fork
            repeat (CORE_RESET_CYCLES) @(posedge clk);
            repeat (AXIL_RESET_CYCLES) @(posedge axil_clk);
        join
        @(negedge clk);
        rst_n      = 1'b1;
        axil_rst_n = 1'b1;
        $display("fourstate: both resets released at %0.3f ns", $realtime);
    end

    // Sampled mid-cycle, clear of both clocks' rising edges. Cycle 0 is the
    // sample at the release, and cycle -8 the start before any edge.
    int cycle = -CORE_RESET_CYCLES;

    always @(negedge clk) begin
        cycle++;
        sample();
        foreach (unknown[index]) begin
            if (unknown[index]) begin
                last_unknown[index] = cycle;
                if (index < CONTROL && cycle >= settle) begin
                    failures++;
                    if (!reported[index]) begin
                        $display("fourstate: %s unknown at cycle %0d after release (%0.3f ns)",
                                 names[index], cycle, $realtime);
                    end
                    reported[index] = 1'b1;
                end
            end
        end
        if (cycle == cycles) begin
            report();
            $finish;
        end
    end

    function automatic string padded(string text, int width);
        while (text.len() < width) begin
            text = {text, " "};
        end
        return text;
    endfunction

    function automatic void report();
        $display("fourstate: %s  %s  %s", padded("output", 20), padded("kind", 7), "last unknown at cycle");
        foreach (names[index]) begin
            string kind = index < CONTROL ? "control" : "data";
            string last = last_unknown[index] == NEVER ? "never" : $sformatf("%0d", last_unknown[index]);
            $display("fourstate: %s  %s  %s", padded(names[index], 20), padded(kind, 7), last);
        end

        // A start with every output known means the flops were not started at X
        if (unknown_at_start == 0) begin
            $error("fourstate: no output was unknown at the start, so the run did not start from X");
        end else if (failures > 0) begin
            $error("fourstate: FAIL, %0d unknown control samples from cycle %0d to %0d", failures, settle,
                   cycles);
        end else begin
            $display("fourstate: PASS, every control output known from cycle %0d to %0d", settle, cycles);
        end
    endfunction

endmodule
