// Row of 3:2 counters

module pfb_compressor32 #(
    parameter WIDTH = 19
) (
    input  [WIDTH-1:0] in0,
    input  [WIDTH-1:0] in1,
    input  [WIDTH-1:0] in2,
    output [WIDTH-1:0] sum,
    output [WIDTH-1:0] carry
);

    wire [WIDTH-1:0] majority;

    assign sum = in0 ^ in1 ^ in2;
    assign majority = (in0 & in1) | (in0 & in2) | (in1 & in2);
    assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
