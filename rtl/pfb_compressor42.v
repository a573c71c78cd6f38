// Row of 4:2 compressors

module pfb_compressor42 #(
    parameter WIDTH = 19
) (
    input  [WIDTH-1:0] in0,
    input  [WIDTH-1:0] in1,
    input  [WIDTH-1:0] in2,
    input  [WIDTH-1:0] in3,
    output [WIDTH-1:0] sum,
    output [WIDTH-1:0] carry
);

    wire [WIDTH-1:0] pair_low;
    wire [WIDTH-1:0] pair_high;
    wire [WIDTH-1:0] parity;
    wire [WIDTH-1:0] carry_out;
    wire [WIDTH-1:0] carry_in;
    wire [WIDTH-1:0] majority;

    // Form the carry to the next column. It does not depend on this column's
    // carry in, so carries never ripple along the row.
    assign pair_low = in0 ^ in1;
    assign carry_out = (pair_low & in2) | (~pair_low & in0);
    assign carry_in = {carry_out[WIDTH-2:0], 1'b0};

    // Add up the column
    assign pair_high = in2 ^ in3;
    assign parity = pair_low ^ pair_high;
    assign sum = parity ^ carry_in;
    assign majority = (parity & carry_in) | (~parity & in3);
    assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
