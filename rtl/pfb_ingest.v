// Input port register

module pfb_ingest (
    input              clock,
    input      [127:0] in_data,
    input              in_valid,
    input              in_mark,
    output reg [127:0] frame_data,
    output reg         frame_valid,
    output reg         frame_mark
);

    // Register the pins without reset or logic
    always @(posedge clock) begin
        frame_data <= in_data;
        frame_valid <= in_valid;
        frame_mark <= in_mark;
    end

endmodule
