// ----------------------------------------------------------------------------
// reset_sync.v  Reset synchronizer of one clock domain
// ----------------------------------------------------------------------------
module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire sync_rst_n,
    output wire rst_n_out
);

    reg sample;
    reg stable;
    reg release_pins;

    // Assertion passes through the flops as well as release, so sync_rst_n
    // only moves on clock edges and every path from it is timed. The flops
    // therefore take no reset of their own.
    always @(posedge clk) begin
        sample       <= rst_n_in;
        stable       <= sample;
        release_pins <= stable;
    end

    // Scan controls the resets directly
    assign sync_rst_n = test_mode ? rst_n_in : stable;
    assign rst_n_out  = test_mode ? rst_n_in : release_pins;

endmodule
