// Eight-point DFT

module pfb_dft8 (
    input              clock,
    input              reset_n,
    input              scan_en,
    input      [223:0] branch_in,
    input              valid_e3,
    input              mark_e3,
    output     [287:0] dft_out,
    output reg         valid_e7,
    output reg         mark_e7
);

    genvar index;

    // Carry the valid and marker to E7
    reg valid_e4;
    reg valid_e5;
    reg valid_e6;
    reg mark_e4;
    reg mark_e5;
    reg mark_e6;

    always @(posedge clock) begin
        if (!reset_n) begin
            valid_e4 <= 1'b0;
            valid_e5 <= 1'b0;
            valid_e6 <= 1'b0;
            valid_e7 <= 1'b0;
            mark_e4 <= 1'b0;
            mark_e5 <= 1'b0;
            mark_e6 <= 1'b0;
            mark_e7 <= 1'b0;
        end else begin
            valid_e4 <= valid_e3;
            valid_e5 <= valid_e4;
            valid_e6 <= valid_e5;
            valid_e7 <= valid_e6;
            mark_e4 <= valid_e3 & mark_e3;
            mark_e5 <= mark_e4;
            mark_e6 <= mark_e5;
            mark_e7 <= mark_e6;
        end
    end

    // Gate the stage clocks
    wire e4_clock;
    wire e5_clock;
    wire e6_clock;
    wire e7_clock;

    clock_gate u_e4_gate (
        .clock(clock),
        .enable(valid_e3 | ~reset_n),
        .test_enable(scan_en),
        .gated_clock(e4_clock)
    );

    clock_gate u_e5_gate (
        .clock(clock),
        .enable(valid_e4 | ~reset_n),
        .test_enable(scan_en),
        .gated_clock(e5_clock)
    );

    clock_gate u_e6_gate (
        .clock(clock),
        .enable(valid_e5 | ~reset_n),
        .test_enable(scan_en),
        .gated_clock(e6_clock)
    );

    clock_gate u_e7_gate (
        .clock(clock),
        .enable(valid_e6 | ~reset_n),
        .test_enable(scan_en),
        .gated_clock(e7_clock)
    );

    // Compute stage 1, a[q] = y[q] + y[q+4] and b[q] = y[q] - y[q+4]
    wire [59:0] a_real_next;
    wire [59:0] a_imag_next;
    wire [59:0] b_real_next;
    wire [59:0] b_imag_next;

    generate
        for (index = 0; index < 4; index = index + 1) begin : stage1
            wire [14:0] low_real;
            wire [14:0] low_imag;
            wire [14:0] high_real;
            wire [14:0] high_imag;

            assign low_real = {branch_in[28*index+13], branch_in[28*index +: 14]};
            assign low_imag = {branch_in[28*index+27], branch_in[28*index+14 +: 14]};
            assign high_real = {branch_in[28*(index+4)+13], branch_in[28*(index+4) +: 14]};
            assign high_imag = {branch_in[28*(index+4)+27], branch_in[28*(index+4)+14 +: 14]};

            assign a_real_next[15*index +: 15] = low_real + high_real;
            assign a_imag_next[15*index +: 15] = low_imag + high_imag;
            assign b_real_next[15*index +: 15] = low_real - high_real;
            assign b_imag_next[15*index +: 15] = low_imag - high_imag;
        end
    endgenerate

    // Register E4. A sum and a difference of the same two words have the same
    // lowest bit, so b is stored without it, here and in the later stages.
    reg [59:0] a_real;
    reg [59:0] a_imag;
    reg [55:0] b_real_upper;
    reg [55:0] b_imag_upper;

    always @(posedge e4_clock) begin
        if (!reset_n) begin
            a_real <= 60'd0;
            a_imag <= 60'd0;
            b_real_upper <= 56'd0;
            b_imag_upper <= 56'd0;
        end else begin
            a_real <= a_real_next;
            a_imag <= a_imag_next;
            b_real_upper <= {b_real_next[59:46], b_real_next[44:31], b_real_next[29:16], b_real_next[14:1]};
            b_imag_upper <= {b_imag_next[59:46], b_imag_next[44:31], b_imag_next[29:16], b_imag_next[14:1]};
        end
    end

    // Compute stage 2, E from q = 0, 2 and O from q = 1, 3
    wire [63:0] even_real_next;
    wire [63:0] even_imag_next;
    wire [63:0] odd_real_next;
    wire [63:0] odd_imag_next;

    generate
        for (index = 0; index < 2; index = index + 1) begin : stage2
            wire [15:0] a_low_real;
            wire [15:0] a_low_imag;
            wire [15:0] a_high_real;
            wire [15:0] a_high_imag;
            wire [15:0] b_low_real;
            wire [15:0] b_low_imag;
            wire [15:0] b_high_real;
            wire [15:0] b_high_imag;
            wire [63:0] half_real;
            wire [63:0] half_imag;

            assign a_low_real = {a_real[15*index+14], a_real[15*index +: 15]};
            assign a_low_imag = {a_imag[15*index+14], a_imag[15*index +: 15]};
            assign a_high_real = {a_real[15*(index+2)+14], a_real[15*(index+2) +: 15]};
            assign a_high_imag = {a_imag[15*(index+2)+14], a_imag[15*(index+2) +: 15]};
            assign b_low_real = {b_real_upper[14*index+13], b_real_upper[14*index +: 14], a_real[15*index]};
            assign b_low_imag = {b_imag_upper[14*index+13], b_imag_upper[14*index +: 14], a_imag[15*index]};
            assign b_high_real = {b_real_upper[14*(index+2)+13], b_real_upper[14*(index+2) +: 14], a_real[15*(index+2)]};
            assign b_high_imag = {b_imag_upper[14*(index+2)+13], b_imag_upper[14*(index+2) +: 14], a_imag[15*(index+2)]};

            // Half m = 1 takes b - j b' and m = 3 takes b + j b', with -j b' = Im b' - j Re b'
            assign half_real[15:0] = a_low_real + a_high_real;
            assign half_imag[15:0] = a_low_imag + a_high_imag;
            assign half_real[31:16] = b_low_real + b_high_imag;
            assign half_imag[31:16] = b_low_imag - b_high_real;
            assign half_real[47:32] = a_low_real - a_high_real;
            assign half_imag[47:32] = a_low_imag - a_high_imag;
            assign half_real[63:48] = b_low_real - b_high_imag;
            assign half_imag[63:48] = b_low_imag + b_high_real;

            if (index == 0) begin : even
                assign even_real_next = half_real;
                assign even_imag_next = half_imag;
            end else begin : odd
                assign odd_real_next = half_real;
                assign odd_imag_next = half_imag;
            end
        end
    endgenerate

    // Register E5, m = 2 and 3 without the lowest bit
    reg [31:0] even_real;
    reg [31:0] even_imag;
    reg [31:0] odd_real;
    reg [31:0] odd_imag;
    reg [29:0] even_real_upper;
    reg [29:0] even_imag_upper;
    reg [29:0] odd_real_upper;
    reg [29:0] odd_imag_upper;

    always @(posedge e5_clock) begin
        if (!reset_n) begin
            even_real <= 32'd0;
            even_imag <= 32'd0;
            odd_real <= 32'd0;
            odd_imag <= 32'd0;
            even_real_upper <= 30'd0;
            even_imag_upper <= 30'd0;
            odd_real_upper <= 30'd0;
            odd_imag_upper <= 30'd0;
        end else begin
            even_real <= even_real_next[31:0];
            even_imag <= even_imag_next[31:0];
            odd_real <= odd_real_next[31:0];
            odd_imag <= odd_imag_next[31:0];
            even_real_upper <= {even_real_next[63:49], even_real_next[47:33]};
            even_imag_upper <= {even_imag_next[63:49], even_imag_next[47:33]};
            odd_real_upper <= {odd_real_next[63:49], odd_real_next[47:33]};
            odd_imag_upper <= {odd_imag_next[63:49], odd_imag_next[47:33]};
        end
    end

    // Multiply O[1] and O[3] by 2896/4096, c(v) = (v * 2896 + 2048) >> 12 = (v * 181 + 128) >> 8
    wire [15:0] odd3_real;
    wire [15:0] odd3_imag;
    wire [63:0] twiddle_in;
    wire [63:0] twiddle_out;

    assign odd3_real = {odd_real_upper[29:15], odd_real[16]};
    assign odd3_imag = {odd_imag_upper[29:15], odd_imag[16]};
    assign twiddle_in = {odd3_imag, odd_imag[31:16], odd3_real, odd_real[31:16]};

    generate
        for (index = 0; index < 4; index = index + 1) begin : twiddle
            wire [15:0] value;
            wire [23:0] extended;
            wire [23:0] product;

            assign value = twiddle_in[16*index +: 16];
            assign extended = {{8{value[15]}}, value};
            assign product = (extended << 7) + (extended << 5) + (extended << 4) + (extended << 2) + extended + 24'd128;
            assign twiddle_out[16*index +: 16] = product[23:8];
        end
    endgenerate

    // Register E6 with E, O[0], O[2] and the four products
    reg [31:0] even_real_e6;
    reg [31:0] even_imag_e6;
    reg [29:0] even_real_upper_e6;
    reg [29:0] even_imag_upper_e6;
    reg [15:0] odd0_real_e6;
    reg [15:0] odd0_imag_e6;
    reg [14:0] odd2_real_upper_e6;
    reg [14:0] odd2_imag_upper_e6;
    reg [63:0] twiddle_e6;

    always @(posedge e6_clock) begin
        if (!reset_n) begin
            even_real_e6 <= 32'd0;
            even_imag_e6 <= 32'd0;
            even_real_upper_e6 <= 30'd0;
            even_imag_upper_e6 <= 30'd0;
            odd0_real_e6 <= 16'd0;
            odd0_imag_e6 <= 16'd0;
            odd2_real_upper_e6 <= 15'd0;
            odd2_imag_upper_e6 <= 15'd0;
            twiddle_e6 <= 64'd0;
        end else begin
            even_real_e6 <= even_real;
            even_imag_e6 <= even_imag;
            even_real_upper_e6 <= even_real_upper;
            even_imag_upper_e6 <= even_imag_upper;
            odd0_real_e6 <= odd_real[15:0];
            odd0_imag_e6 <= odd_imag[15:0];
            odd2_real_upper_e6 <= odd_real_upper[14:0];
            odd2_imag_upper_e6 <= odd_imag_upper[14:0];
            twiddle_e6 <= twiddle_out;
        end
    end

    // Extend the stage 3 operands to 18 bits
    wire [17:0] e0_real;
    wire [17:0] e0_imag;
    wire [17:0] e1_real;
    wire [17:0] e1_imag;
    wire [17:0] e2_real;
    wire [17:0] e2_imag;
    wire [17:0] e3_real;
    wire [17:0] e3_imag;
    wire [17:0] o0_real;
    wire [17:0] o0_imag;
    wire [17:0] o2_real;
    wire [17:0] o2_imag;
    wire [17:0] cr1;
    wire [17:0] ci1;
    wire [17:0] cr3;
    wire [17:0] ci3;

    assign e0_real = {{2{even_real_e6[15]}}, even_real_e6[15:0]};
    assign e0_imag = {{2{even_imag_e6[15]}}, even_imag_e6[15:0]};
    assign e1_real = {{2{even_real_e6[31]}}, even_real_e6[31:16]};
    assign e1_imag = {{2{even_imag_e6[31]}}, even_imag_e6[31:16]};
    assign e2_real = {{2{even_real_upper_e6[14]}}, even_real_upper_e6[14:0], even_real_e6[0]};
    assign e2_imag = {{2{even_imag_upper_e6[14]}}, even_imag_upper_e6[14:0], even_imag_e6[0]};
    assign e3_real = {{2{even_real_upper_e6[29]}}, even_real_upper_e6[29:15], even_real_e6[16]};
    assign e3_imag = {{2{even_imag_upper_e6[29]}}, even_imag_upper_e6[29:15], even_imag_e6[16]};
    assign o0_real = {{2{odd0_real_e6[15]}}, odd0_real_e6};
    assign o0_imag = {{2{odd0_imag_e6[15]}}, odd0_imag_e6};
    assign o2_real = {{2{odd2_real_upper_e6[14]}}, odd2_real_upper_e6, odd0_real_e6[0]};
    assign o2_imag = {{2{odd2_imag_upper_e6[14]}}, odd2_imag_upper_e6, odd0_imag_e6[0]};
    assign cr1 = {{2{twiddle_e6[15]}}, twiddle_e6[15:0]};
    assign ci1 = {{2{twiddle_e6[47]}}, twiddle_e6[47:32]};
    assign cr3 = {{2{twiddle_e6[31]}}, twiddle_e6[31:16]};
    assign ci3 = {{2{twiddle_e6[63]}}, twiddle_e6[63:48]};

    // Compute stage 3, X[m] = E[m] + T[m] and X[m+4] = E[m] - T[m], X[m] in bits 18m+17:18m
    wire [143:0] x_real;
    wire [143:0] x_imag;

    assign x_real[0 +: 18] = e0_real + o0_real;
    assign x_imag[0 +: 18] = e0_imag + o0_imag;
    assign x_real[72 +: 18] = e0_real - o0_real;
    assign x_imag[72 +: 18] = e0_imag - o0_imag;

    assign x_real[18 +: 18] = e1_real + cr1 + ci1;
    assign x_imag[18 +: 18] = e1_imag + ci1 - cr1;
    assign x_real[90 +: 18] = e1_real - cr1 - ci1;
    assign x_imag[90 +: 18] = e1_imag - ci1 + cr1;

    assign x_real[36 +: 18] = e2_real + o2_imag;
    assign x_imag[36 +: 18] = e2_imag - o2_real;
    assign x_real[108 +: 18] = e2_real - o2_imag;
    assign x_imag[108 +: 18] = e2_imag + o2_real;

    assign x_real[54 +: 18] = e3_real + ci3 - cr3;
    assign x_imag[54 +: 18] = e3_imag - cr3 - ci3;
    assign x_real[126 +: 18] = e3_real - ci3 + cr3;
    assign x_imag[126 +: 18] = e3_imag + cr3 + ci3;

    // Register E7 without repeated bits. X[m+4] has the lowest bit of X[m], and
    // X[0], X[2], X[4] and X[6] fit in 17 bits.
    reg [33:0] x0_e7;
    reg [35:0] x1_e7;
    reg [33:0] x2_e7;
    reg [35:0] x3_e7;
    reg [31:0] x4_e7;
    reg [33:0] x5_e7;
    reg [31:0] x6_e7;
    reg [33:0] x7_e7;

    always @(posedge e7_clock) begin
        if (!reset_n) begin
            x0_e7 <= 34'd0;
            x1_e7 <= 36'd0;
            x2_e7 <= 34'd0;
            x3_e7 <= 36'd0;
            x4_e7 <= 32'd0;
            x5_e7 <= 34'd0;
            x6_e7 <= 32'd0;
            x7_e7 <= 34'd0;
        end else begin
            x0_e7 <= {x_imag[0 +: 17], x_real[0 +: 17]};
            x1_e7 <= {x_imag[18 +: 18], x_real[18 +: 18]};
            x2_e7 <= {x_imag[36 +: 17], x_real[36 +: 17]};
            x3_e7 <= {x_imag[54 +: 18], x_real[54 +: 18]};
            x4_e7 <= {x_imag[73 +: 16], x_real[73 +: 16]};
            x5_e7 <= {x_imag[91 +: 17], x_real[91 +: 17]};
            x6_e7 <= {x_imag[109 +: 16], x_real[109 +: 16]};
            x7_e7 <= {x_imag[127 +: 17], x_real[127 +: 17]};
        end
    end

    // Rebuild the 18-bit words, X[m] in bits 36m+35:36m
    wire [287:0] x_e7;

    assign x_e7[35:0] = {x0_e7[33], x0_e7[33:17], x0_e7[16], x0_e7[16:0]};
    assign x_e7[71:36] = x1_e7;
    assign x_e7[107:72] = {x2_e7[33], x2_e7[33:17], x2_e7[16], x2_e7[16:0]};
    assign x_e7[143:108] = x3_e7;
    assign x_e7[179:144] = {x4_e7[31], x4_e7[31:16], x0_e7[17], x4_e7[15], x4_e7[15:0], x0_e7[0]};
    assign x_e7[215:180] = {x5_e7[33:17], x1_e7[18], x5_e7[16:0], x1_e7[0]};
    assign x_e7[251:216] = {x6_e7[31], x6_e7[31:16], x2_e7[17], x6_e7[15], x6_e7[15:0], x2_e7[0]};
    assign x_e7[287:252] = {x7_e7[33:17], x3_e7[18], x7_e7[16:0], x3_e7[0]};

    // Put out subcarrier k = X[(8 - k) mod 8]
    generate
        for (index = 0; index < 8; index = index + 1) begin : subcarrier
            localparam SOURCE = (8 - index) % 8;

            assign dft_out[36*index +: 36] = x_e7[36*SOURCE +: 36];
        end
    endgenerate

endmodule
