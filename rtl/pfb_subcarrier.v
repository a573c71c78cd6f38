// Subcarrier rounding, SRAM and lane buffer

module pfb_subcarrier (
    input             clock,
    input             reset_n,
    input             scan_en,
    input      [35:0] dft_in,
    input      [3:0]  slot_load,
    input             sram_enable,
    input             sram_write,
    input      [7:0]  sram_address,
    input      [1:0]  buffer_load,
    input             lane_entry,
    input             lane_half,
    input             lane_load,
    input             lane_clear,
    output     [63:0] lane_data,
    output reg        saturation
);

    // Round half up and clamp, flag on top
    function [16:0] round_value;
        input [17:0] value;
        reg   [18:0] biased;
        reg   [17:0] halved;
        reg          fits;
        begin
            biased = {value[17], value} + 19'd1;
            halved = biased[18:1];
            fits = (halved[17:15] == 3'b000) | (halved[17:15] == 3'b111);
            if (fits)
                round_value = {1'b0, halved[15:0]};
            else
                round_value = {1'b1, halved[17], {15{~halved[17]}}};
        end
    endfunction

    wire [16:0] rounded_i;
    wire [16:0] rounded_q;
    wire [31:0] rounded_sample;
    wire        clamped;

    assign rounded_i = round_value(dft_in[17:0]);
    assign rounded_q = round_value(dft_in[35:18]);
    assign rounded_sample = {rounded_q[15:0], rounded_i[15:0]};
    assign clamped = rounded_i[16] | rounded_q[16];

    // Flag clamps with the slot load
    always @(posedge clock) begin
        saturation <= reset_n & (|slot_load) & clamped;
    end

    // Pack four samples a word
    wire [127:0] pack_word;

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : pack
            wire       slot_clock;
            reg [31:0] slot_value;

            clock_gate u_gate (
                .clock       (clock),
                .enable      (slot_load[slot] | ~reset_n),
                .test_enable (scan_en),
                .gated_clock (slot_clock)
            );

            always @(posedge slot_clock) begin
                slot_value <= rounded_sample & {32{reset_n}};
            end

            assign pack_word[32*slot+31:32*slot] = slot_value;
        end
    endgenerate

    // Store the words
    wire [127:0] read_data;

    sram_256x128 u_sram (
        .clock      (clock),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (pack_word),
        .read_data  (read_data)
    );

    // Capture read data in the buffer
    wire [255:0] buffer_words;

    genvar entry;
    generate
        for (entry = 0; entry < 2; entry = entry + 1) begin : buffer
            wire        entry_clock;
            reg [127:0] entry_value;

            clock_gate u_gate (
                .clock       (clock),
                .enable      (buffer_load[entry] | ~reset_n),
                .test_enable (scan_en),
                .gated_clock (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry_value <= read_data & {128{reset_n}};
            end

            assign buffer_words[128*entry+127:128*entry] = entry_value;
        end
    endgenerate

    // Load the lane pair or zero
    wire [127:0] lane_word;
    wire [63:0]  lane_pair;
    wire         lane_clock;
    reg  [63:0]  lane_value;

    assign lane_word = lane_entry ? buffer_words[255:128] : buffer_words[127:0];
    assign lane_pair = lane_half ? lane_word[127:64] : lane_word[63:0];

    clock_gate u_lane_gate (
        .clock       (clock),
        .enable      (lane_load | lane_clear | ~reset_n),
        .test_enable (scan_en),
        .gated_clock (lane_clock)
    );

    always @(posedge lane_clock) begin
        lane_value <= lane_pair & {64{lane_load & reset_n}};
    end

    assign lane_data = lane_value;

endmodule
