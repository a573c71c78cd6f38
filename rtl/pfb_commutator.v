// Commutator

module pfb_commutator (
    input              clock,
    input              reset_n,
    input              scan_en,
    input      [2:0]   phase,
    input              ingest_enable,
    input      [127:0] frame_data,
    input              frame_valid,
    input              frame_mark,
    output     [127:0] branch_sample,
    output             branch_load,
    output reg [3:1]   stage_valid,
    output reg [3:1]   stage_mark
);

    assign branch_load = frame_valid & ingest_enable;

    // Hold the previous stream frame. Its sample 0 is never selected, so it is
    // not kept.
    wire        previous_clock;
    reg [111:0] previous_frame;

    clock_gate u_previous_gate (
        .clock(clock),
        .enable(branch_load | ~reset_n),
        .test_enable(scan_en),
        .gated_clock(previous_clock)
    );

    always @(posedge previous_clock) begin
        if (!reset_n)
            previous_frame <= 112'd0;
        else
            previous_frame <= frame_data[127:16];
    end

    // Rotate by the phase, r[j] = window[7 + j - phase]. The offset
    // 16 * (7 - phase) is written as {~phase, 4'b0000}.
    wire [239:0] window;
    wire [127:0] rotated;

    assign window = {frame_data, previous_frame};
    assign rotated = window[{1'b0, ~phase, 4'b0000} +: 128];

    // Give branch p sample 7 - p
    genvar branch;
    generate
        for (branch = 0; branch < 8; branch = branch + 1) begin : order
            assign branch_sample[16*branch +: 16] = rotated[16*(7-branch) +: 16];
        end
    endgenerate

    // Carry the valid and marker to E3
    always @(posedge clock) begin
        if (!reset_n) begin
            stage_valid <= 3'd0;
            stage_mark <= 3'd0;
        end else begin
            stage_valid <= {stage_valid[2:1], branch_load};
            stage_mark <= {stage_mark[2:1], branch_load & frame_mark};
        end
    end

endmodule
