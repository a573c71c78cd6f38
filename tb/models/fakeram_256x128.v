// Single-port SRAM model, 256 words of 128 bits

module fakeram_256x128 (
    input              clk,
    input              ce_in,
    input              we_in,
    input      [7:0]   addr_in,
    input      [127:0] wd_in,
    output reg [127:0] rd_out
);

    reg [127:0] memory [0:255];
    integer word;

    // Unlike the kit's model, a write replaces the word. The read port returns
    // the word as it was before the edge, and goes unknown after an idle cycle.
    // An unknown control or write address spoils every word.
    always @(posedge clk)
        if (ce_in === 1'b0) begin
            rd_out <= {128{1'bx}};
        end else if (ce_in === 1'b1 && we_in === 1'b0) begin
            rd_out <= memory[addr_in];
        end else if (ce_in === 1'b1 && we_in === 1'b1 && (^addr_in) !== 1'bx) begin
            memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end else begin
            for (word = 0; word < 256; word = word + 1)
                memory[word] <= {128{1'bx}};
            rd_out <= {128{1'bx}};
        end

endmodule
