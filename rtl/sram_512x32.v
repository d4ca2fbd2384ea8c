// ----------------------------------------------------------------------------
// sram_512x32.v  512 x 32 single-port SRAM with bit mask
// ----------------------------------------------------------------------------

module sram_512x32 (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        enable,
    input  wire        write,
    input  wire [8:0]  address,
    input  wire [31:0] write_data,
    input  wire [31:0] bit_mask,
    output wire [31:0] read_data
);

    wire macro_enable;
    wire read_enable;

    // The read enable stays low on writes, because a write with it high
    // would pass the written word to read_data.
    assign macro_enable = enable & ~test_mode;
    assign read_enable  = ~write;

    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_enable),
        .A_WEN       (write),
        .A_REN       (read_enable),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (bit_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

endmodule
