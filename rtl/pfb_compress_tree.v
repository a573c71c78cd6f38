// Carry-save reduction tree

module pfb_compress_tree #(
    parameter ROWS = 21,
    parameter WIDTH = 19,
    parameter OUTPUT_ROWS = 2
) (
    input  [ROWS*WIDTH-1:0]        rows_in,
    output [OUTPUT_ROWS*WIDTH-1:0] rows_out
);

    // Count the rows after one level. A level takes groups of four rows to two,
    // counts a remainder of three down to two and passes one or two rows on.
    function integer rows_after;
        input integer count;
        begin
            if (count <= 2)
                rows_after = count;
            else if (count % 4 == 3)
                rows_after = (count / 4) * 2 + 2;
            else
                rows_after = (count / 4) * 2 + count % 4;
        end
    endfunction

    function integer rows_at;
        input integer level;
        integer step;
        begin
            rows_at = ROWS;
            for (step = 0; step < level; step = step + 1)
                rows_at = rows_after(rows_at);
        end
    endfunction

    function integer level_count;
        input integer count;
        integer step;
        integer rows;
        begin
            level_count = 0;
            rows = count;
            for (step = 0; step < 32; step = step + 1)
                if (rows > OUTPUT_ROWS) begin
                    rows = rows_after(rows);
                    level_count = level_count + 1;
                end
        end
    endfunction

    localparam LEVELS = level_count(ROWS);
    localparam LAST_ROWS = rows_at(LEVELS);

    wire [(LEVELS+1)*ROWS*WIDTH-1:0] stage;

    assign stage[ROWS*WIDTH-1:0] = rows_in;

    genvar level;
    genvar group;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : reduce
            localparam IN_ROWS = rows_at(level);
            localparam OUT_ROWS = rows_after(IN_ROWS);
            localparam GROUPS = IN_ROWS / 4;
            localparam REST = IN_ROWS % 4;
            localparam IN_BASE = level * ROWS * WIDTH;
            localparam OUT_BASE = (level + 1) * ROWS * WIDTH;

            // Compress groups of four rows
            for (group = 0; group < GROUPS; group = group + 1) begin : quad
                pfb_compressor42 #(
                    .WIDTH(WIDTH)
                ) u_compressor (
                    .in0(stage[IN_BASE + (4*group)*WIDTH +: WIDTH]),
                    .in1(stage[IN_BASE + (4*group+1)*WIDTH +: WIDTH]),
                    .in2(stage[IN_BASE + (4*group+2)*WIDTH +: WIDTH]),
                    .in3(stage[IN_BASE + (4*group+3)*WIDTH +: WIDTH]),
                    .sum(stage[OUT_BASE + (2*group)*WIDTH +: WIDTH]),
                    .carry(stage[OUT_BASE + (2*group+1)*WIDTH +: WIDTH])
                );
            end

            // Count three left-over rows, pass one or two
            if (REST == 3) begin : triple
                pfb_compressor32 #(
                    .WIDTH(WIDTH)
                ) u_counter (
                    .in0(stage[IN_BASE + (4*GROUPS)*WIDTH +: WIDTH]),
                    .in1(stage[IN_BASE + (4*GROUPS+1)*WIDTH +: WIDTH]),
                    .in2(stage[IN_BASE + (4*GROUPS+2)*WIDTH +: WIDTH]),
                    .sum(stage[OUT_BASE + (2*GROUPS)*WIDTH +: WIDTH]),
                    .carry(stage[OUT_BASE + (2*GROUPS+1)*WIDTH +: WIDTH])
                );
            end else if (REST > 0) begin : pass
                assign stage[OUT_BASE + (2*GROUPS)*WIDTH +: REST*WIDTH] = stage[IN_BASE + (4*GROUPS)*WIDTH +: REST*WIDTH];
            end

            if (OUT_ROWS < ROWS) begin : unused
                assign stage[OUT_BASE + OUT_ROWS*WIDTH +: (ROWS-OUT_ROWS)*WIDTH] = {(ROWS-OUT_ROWS)*WIDTH{1'b0}};
            end
        end
    endgenerate

    assign rows_out[LAST_ROWS*WIDTH-1:0] = stage[LEVELS*ROWS*WIDTH +: LAST_ROWS*WIDTH];

    generate
        if (LAST_ROWS < OUTPUT_ROWS) begin : padding
            assign rows_out[OUTPUT_ROWS*WIDTH-1:LAST_ROWS*WIDTH] = {(OUTPUT_ROWS-LAST_ROWS)*WIDTH{1'b0}};
        end
    endgenerate

endmodule
