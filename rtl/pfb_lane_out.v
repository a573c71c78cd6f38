// Lane output port registers

module pfb_lane_out (
    input              clock,
    input              reset_n,
    input      [511:0] lane_data,
    input      [7:0]   lane_valid,
    input      [7:0]   lane_sob,
    output reg [511:0] out_data,
    output reg [7:0]   out_valid,
    output reg [7:0]   out_sob
);

    always @(posedge clock) begin
        out_data <= lane_data & {512{reset_n}};
        out_valid <= lane_valid & {8{reset_n}};
        out_sob <= lane_sob & {8{reset_n}};
    end

endmodule
