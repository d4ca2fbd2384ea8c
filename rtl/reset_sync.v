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

    // Scan controls the resets directly. Each select is one kit mux cell, so
    // that synthesis cannot merge it into the logic that reads the reset:
    // merged, the raw reset input reaches those registers' data pins.
    sg13g2_mux2_1 u_sync_select (
        .A0 (stable),
        .A1 (rst_n_in),
        .S  (test_mode),
        .X  (sync_rst_n)
    );

    sg13g2_mux2_1 u_pins_select (
        .A0 (release_pins),
        .A1 (rst_n_in),
        .S  (test_mode),
        .X  (rst_n_out)
    );

endmodule
