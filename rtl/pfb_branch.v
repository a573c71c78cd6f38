// Polyphase branch filter

module pfb_branch #(
    parameter TAPS = 5
) (
    input                   clock,
    input                   reset_n,
    input                   scan_en,
    input      [15:0]       sample_in,
    input                   load,
    input                   valid_e1,
    input                   valid_e2,
    input                   coef_load,
    input      [9*TAPS-1:0] coef_in,
    output reg [27:0]       branch_out,
    output reg              saturation
);

    function integer bit_width;
        input integer value;
        integer remaining;
        begin
            bit_width = 0;
            for (remaining = value; remaining > 0; remaining = remaining / 2)
                bit_width = bit_width + 1;
        end
    endfunction

    // The exact sum plus the rounding half needs 19 bits, 18 at three taps
    localparam DIGITS = 5;
    localparam WIDTH = (TAPS > 3) ? 19 : 18;
    localparam ROWS = DIGITS * TAPS + 1;

    // Up to TAPS top digits can be negative
    localparam COUNT_WIDTH = bit_width(TAPS);

    // The inverted sign bits add 256 * 341 per tap. The offset takes that away
    // and adds the rounding half, modulo 2^WIDTH.
    localparam [31:0] OFFSET_WORD = 8 - 256 * 341 * TAPS;
    localparam [WIDTH-1:0] OFFSET = OFFSET_WORD[WIDTH-1:0];

    genvar tap;
    genvar digit;

    // Gate the stage clocks
    wire e1_clock;
    wire shift_clock;
    wire coefficient_clock;
    wire e3_clock;

    clock_gate u_e1_gate (
        .clock(clock),
        .enable(load | ~reset_n),
        .test_enable(scan_en),
        .gated_clock(e1_clock)
    );

    clock_gate u_shift_gate (
        .clock(clock),
        .enable(valid_e1 | ~reset_n),
        .test_enable(scan_en),
        .gated_clock(shift_clock)
    );

    clock_gate u_coefficient_gate (
        .clock(clock),
        .enable(coef_load | ~reset_n),
        .test_enable(scan_en),
        .gated_clock(coefficient_clock)
    );

    clock_gate u_e3_gate (
        .clock(clock),
        .enable(valid_e2 | ~reset_n),
        .test_enable(scan_en),
        .gated_clock(e3_clock)
    );

    // Capture the E1 sample
    reg [15:0] e1_sample;

    always @(posedge e1_clock) begin
        if (!reset_n)
            e1_sample <= 16'd0;
        else
            e1_sample <= sample_in;
    end

    // Shift the delay line, u(t-1) in the low word
    reg  [16*(TAPS-1)-1:0] delay_line;
    wire [16*TAPS-1:0]     tap_sample;

    assign tap_sample = {delay_line, e1_sample};

    always @(posedge shift_clock) begin
        if (!reset_n)
            delay_line <= {16*(TAPS-1){1'b0}};
        else
            delay_line <= tap_sample[16*(TAPS-1)-1:0];
    end

    // Recode the staged coefficients
    wire [DIGITS*TAPS-1:0]          next_one;
    wire [DIGITS*TAPS-1:0]          next_two;
    wire [DIGITS*TAPS-1:0]          next_negate;
    wire [(TAPS+1)*COUNT_WIDTH-1:0] top_count;

    assign top_count[COUNT_WIDTH-1:0] = {COUNT_WIDTH{1'b0}};

    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : recode
            wire [9:0] coefficient;

            assign coefficient = {coef_in[9*tap+8], coef_in[9*tap +: 9]};

            for (digit = 0; digit < DIGITS; digit = digit + 1) begin : booth
                wire high;
                wire middle;
                wire low;

                assign high = coefficient[2*digit+1];
                assign middle = coefficient[2*digit];

                if (digit == 0) begin : first
                    assign low = 1'b0;
                end else begin : later
                    assign low = coefficient[2*digit-1];
                end

                assign next_one[DIGITS*tap+digit] = middle ^ low;
                assign next_two[DIGITS*tap+digit] = (high & ~middle & ~low) | (~high & middle & low);
                assign next_negate[DIGITS*tap+digit] = high & ~(middle & low);
            end

            // Count the negative top digits
            assign top_count[(tap+1)*COUNT_WIDTH +: COUNT_WIDTH] = top_count[tap*COUNT_WIDTH +: COUNT_WIDTH] + next_negate[DIGITS*tap+DIGITS-1];
        end
    endgenerate

    // Load the core copies
    reg  [DIGITS*TAPS-1:0] digit_one;
    reg  [DIGITS*TAPS-1:0] digit_negate;
    reg  [COUNT_WIDTH-1:0] negative_tops;
    wire [DIGITS*TAPS-1:0] digit_two;

    always @(posedge coefficient_clock) begin
        if (!reset_n) begin
            digit_one <= {DIGITS*TAPS{1'b0}};
            digit_negate <= {DIGITS*TAPS{1'b0}};
            negative_tops <= {COUNT_WIDTH{1'b0}};
        end else begin
            digit_one <= next_one;
            digit_negate <= next_negate;
            negative_tops <= top_count[TAPS*COUNT_WIDTH +: COUNT_WIDTH];
        end
    end

    // The top digit is never two, so it has no register for it
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : double_select
            reg [DIGITS-2:0] two;

            always @(posedge coefficient_clock) begin
                if (!reset_n)
                    two <= {(DIGITS-1){1'b0}};
                else
                    two <= next_two[DIGITS*tap +: DIGITS-1];
            end

            assign digit_two[DIGITS*tap +: DIGITS] = {1'b0, two};
        end
    endgenerate

    // Form the partial product rows. The +1 of a negative digit goes into the
    // free low bits of the next row, that of a top digit into row 0.
    wire [ROWS*WIDTH-1:0] rows_i;
    wire [ROWS*WIDTH-1:0] rows_q;

    assign rows_i[0 +: WIDTH] = {{(WIDTH-8-COUNT_WIDTH){1'b0}}, negative_tops, 8'd0};
    assign rows_q[0 +: WIDTH] = {{(WIDTH-8-COUNT_WIDTH){1'b0}}, negative_tops, 8'd0};

    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : product
            for (digit = 0; digit < DIGITS; digit = digit + 1) begin : row
                localparam INDEX = DIGITS * tap + digit;
                localparam BASE = (INDEX + 1) * WIDTH;
                localparam HIGH_ZEROS = WIDTH - 9 - 2 * digit;

                wire [8:0] partial_i;
                wire [8:0] partial_q;

                pfb_booth_row u_row_i (
                    .multiplicand(tap_sample[16*tap +: 8]),
                    .one(digit_one[INDEX]),
                    .two(digit_two[INDEX]),
                    .negate(digit_negate[INDEX]),
                    .partial(partial_i)
                );

                pfb_booth_row u_row_q (
                    .multiplicand(tap_sample[16*tap+8 +: 8]),
                    .one(digit_one[INDEX]),
                    .two(digit_two[INDEX]),
                    .negate(digit_negate[INDEX]),
                    .partial(partial_q)
                );

                if (digit == 0) begin : aligned
                    assign rows_i[BASE +: WIDTH] = {{HIGH_ZEROS{1'b0}}, partial_i};
                    assign rows_q[BASE +: WIDTH] = {{HIGH_ZEROS{1'b0}}, partial_q};
                end else if (digit == 1) begin : second
                    assign rows_i[BASE +: WIDTH] = {{HIGH_ZEROS{1'b0}}, partial_i, 1'b0, digit_negate[INDEX-1]};
                    assign rows_q[BASE +: WIDTH] = {{HIGH_ZEROS{1'b0}}, partial_q, 1'b0, digit_negate[INDEX-1]};
                end else begin : shifted
                    assign rows_i[BASE +: WIDTH] = {{HIGH_ZEROS{1'b0}}, partial_i, 1'b0, digit_negate[INDEX-1], {(2*digit-2){1'b0}}};
                    assign rows_q[BASE +: WIDTH] = {{HIGH_ZEROS{1'b0}}, partial_q, 1'b0, digit_negate[INDEX-1], {(2*digit-2){1'b0}}};
                end
            end
        end
    endgenerate

    // Reduce to carry-save form
    wire [2*WIDTH-1:0] tree_i;
    wire [2*WIDTH-1:0] tree_q;

    pfb_compress_tree #(
        .ROWS(ROWS),
        .WIDTH(WIDTH),
        .OUTPUT_ROWS(2)
    ) u_tree_i (
        .rows_in(rows_i),
        .rows_out(tree_i)
    );

    pfb_compress_tree #(
        .ROWS(ROWS),
        .WIDTH(WIDTH),
        .OUTPUT_ROWS(2)
    ) u_tree_q (
        .rows_in(rows_q),
        .rows_out(tree_q)
    );

    // Resolve the four lowest columns here. Only their carry reaches the output,
    // so E2 keeps one bit for them.
    wire [4:0] low_i;
    wire [4:0] low_q;

    assign low_i = {1'b0, tree_i[3:0]} + {1'b0, tree_i[WIDTH+3:WIDTH]} + {1'b0, OFFSET[3:0]};
    assign low_q = {1'b0, tree_q[3:0]} + {1'b0, tree_q[WIDTH+3:WIDTH]} + {1'b0, OFFSET[3:0]};

    // Register E2 in carry-save form
    reg [WIDTH-1:4] sum_i;
    reg [WIDTH-1:4] carry_i;
    reg             low_carry_i;
    reg [WIDTH-1:4] sum_q;
    reg [WIDTH-1:4] carry_q;
    reg             low_carry_q;

    always @(posedge shift_clock) begin
        if (!reset_n) begin
            sum_i <= {(WIDTH-4){1'b0}};
            carry_i <= {(WIDTH-4){1'b0}};
            low_carry_i <= 1'b0;
            sum_q <= {(WIDTH-4){1'b0}};
            carry_q <= {(WIDTH-4){1'b0}};
            low_carry_q <= 1'b0;
        end else begin
            sum_i <= tree_i[WIDTH-1:4];
            carry_i <= tree_i[2*WIDTH-1:WIDTH+4];
            low_carry_i <= low_i[4];
            sum_q <= tree_q[WIDTH-1:4];
            carry_q <= tree_q[2*WIDTH-1:WIDTH+4];
            low_carry_q <= low_q[4];
        end
    end

    // Add up with the offset, giving (sum + 8) >> 4
    wire [WIDTH-1:4] total_i;
    wire [WIDTH-1:4] total_q;

    assign total_i = sum_i + carry_i + OFFSET[WIDTH-1:4] + {{(WIDTH-5){1'b0}}, low_carry_i};
    assign total_q = sum_q + carry_q + OFFSET[WIDTH-1:4] + {{(WIDTH-5){1'b0}}, low_carry_q};

    // Saturate to 14 bits, which three taps never reach
    wire        clamp_i;
    wire        clamp_q;
    wire [13:0] output_i;
    wire [13:0] output_q;

    generate
        if (WIDTH > 18) begin : clamp
            assign clamp_i = total_i[18] ^ total_i[17];
            assign clamp_q = total_q[18] ^ total_q[17];
            assign output_i = clamp_i ? {total_i[18], {13{~total_i[18]}}} : total_i[17:4];
            assign output_q = clamp_q ? {total_q[18], {13{~total_q[18]}}} : total_q[17:4];
        end else begin : exact
            assign clamp_i = 1'b0;
            assign clamp_q = 1'b0;
            assign output_i = total_i[17:4];
            assign output_q = total_q[17:4];
        end
    endgenerate

    // Register E3 and the flag
    always @(posedge e3_clock) begin
        if (!reset_n)
            branch_out <= 28'd0;
        else
            branch_out <= {output_q, output_i};
    end

    always @(posedge clock) begin
        if (!reset_n)
            saturation <= 1'b0;
        else
            saturation <= valid_e2 & (clamp_i | clamp_q);
    end

endmodule
