// ----------------------------------------------------------------------------
// booth_encoder.v  Radix-4 Booth digits of the activation
// ----------------------------------------------------------------------------
module booth_encoder (
    input  wire [7:0] activation,
    output wire [3:0] negate,
    output wire [3:0] times_one,
    output wire [3:0] times_two
);

    wire [8:0] bits;

    assign bits = {activation, 1'b0};

    // Digit i from bits 2i+1, 2i and 2i-1
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_digit
            wire upper;
            wire middle;
            wire lower;

            assign upper  = bits[2*i+2];
            assign middle = bits[2*i+1];
            assign lower  = bits[2*i];

            assign times_one[i] = middle ^ lower;
            assign times_two[i] = (upper & ~middle & ~lower) | (~upper & middle & lower);

            // The pattern 111 is minus zero. It is encoded without negate so
            // that its partial product row stays at zero instead of all ones.
            assign negate[i] = upper & ~(middle & lower);
        end
    endgenerate

endmodule
