// ----------------------------------------------------------------------------
// sram_dp_256x32.v  256 x 32 two-port SRAM, read A, write B
// ----------------------------------------------------------------------------

module sram_dp_256x32 (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        read_enable,
    input  wire [7:0]  read_address,
    output wire [31:0] read_data,
    input  wire        write_enable,
    input  wire [7:0]  write_address,
    input  wire [31:0] write_data
);

    wire        port_a_enable;
    wire        port_b_enable;
    wire [31:0] unused_port_b_data;

    assign port_a_enable = read_enable & ~test_mode;
    assign port_b_enable = write_enable & ~test_mode;

    // Port A only reads and port B only writes
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (port_a_enable),
        .A_WEN       (1'b0),
        .A_REN       (1'b1),
        .A_ADDR      (read_address),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (32'd0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (port_b_enable),
        .B_WEN       (1'b1),
        .B_REN       (1'b0),
        .B_ADDR      (write_address),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (unused_port_b_data),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
