// Booth partial product row

module pfb_booth_row (
    input  [7:0] multiplicand,
    input        one,
    input        two,
    input        negate,
    output [8:0] partial
);

    wire [8:0] single;
    wire [8:0] double;
    wire [8:0] selected;
    wire [8:0] signed_row;

    assign single = {multiplicand[7], multiplicand};
    assign double = {multiplicand, 1'b0};

    // Select the multiple, then complement for a negative digit
    assign selected = ({9{one}} & single) | ({9{two}} & double);
    assign signed_row = selected ^ {9{negate}};

    // Invert the sign bit, which saves the sign extension. The branch removes
    // the offset of 256 that this adds to every row.
    assign partial = {~signed_row[8], signed_row[7:0]};

endmodule
