// Block sequence and buffer control

module pfb_block_control (
    input            clock,
    input            reset_n,
    input            scan_en,
    input            valid_e7,
    input            mark_e7,
    input            unlock,
    input      [7:0] lane_enable,
    output     [3:0] slot_load,
    output reg       sram_enable,
    output reg       sram_write,
    output reg [7:0] sram_address,
    output reg [1:0] buffer_load,
    output reg       lane_entry,
    output reg       lane_half,
    output reg [7:0] lane_load,
    output reg       lane_clear,
    output reg [7:0] lane_valid,
    output reg [7:0] lane_sob,
    output reg       realign,
    output reg       block_start,
    output           locked
);

    // Delay unlock by the seven pipeline edges, so that it meets the first E7
    // sample taken under the new ingest enable.
    reg [6:0] unlock_delay;
    wire      unlock_e7;

    always @(posedge clock) begin
        unlock_delay <= {unlock_delay[5:0], unlock} & {7{reset_n}};
    end

    assign unlock_e7 = unlock_delay[6];

    // Classify each E7 sample
    reg       locked_state;
    reg [3:0] next_slot;
    reg [5:0] word_index;
    reg       past_first_hop;
    reg       hop_aligned;
    wire      running;
    wire      start;
    wire      advance;
    wire      word_end;
    wire      hop_end;
    wire      block_ready;

    assign running = locked_state & ~unlock_e7;
    assign start = valid_e7 & mark_e7 & (~running | ~hop_aligned);
    assign advance = valid_e7 & running & ~start;

    assign slot_load[0] = valid_e7 & (mark_e7 | (running & next_slot[0]));
    assign slot_load[3:1] = next_slot[3:1] & {3{valid_e7 & running & ~mark_e7}};

    assign word_end = slot_load[3];
    assign hop_end = word_index == 6'd47;
    assign block_ready = word_end & past_first_hop & (word_index == 6'd15);
    assign locked = locked_state;

    // Track the sample position
    wire sequence_clock;

    clock_gate u_sequence_gate (
        .clock       (clock),
        .enable      (valid_e7 | unlock_e7 | ~reset_n),
        .test_enable (scan_en),
        .gated_clock (sequence_clock)
    );

    always @(posedge sequence_clock) begin
        if (!reset_n) begin
            locked_state <= 1'b0;
            next_slot <= 4'b0001;
            word_index <= 6'd0;
            past_first_hop <= 1'b0;
            hop_aligned <= 1'b0;
        end else begin
            locked_state <= running | (valid_e7 & mark_e7);
            if (start) begin
                next_slot <= 4'b0010;
                word_index <= 6'd0;
                past_first_hop <= 1'b0;
                hop_aligned <= 1'b0;
            end else if (advance) begin
                next_slot <= {next_slot[2:0], next_slot[3]};
                hop_aligned <= word_end & hop_end;
                if (word_end & hop_end) begin
                    word_index <= 6'd0;
                    past_first_hop <= 1'b1;
                end else if (word_end) begin
                    word_index <= word_index + 6'd1;
                end
            end
        end
    end

    always @(posedge clock) begin
        realign <= reset_n & valid_e7 & mark_e7 & running & ~hop_aligned;
    end

    // Advance the write address
    reg  [7:0] write_address;
    wire       write_clock;

    clock_gate u_write_gate (
        .clock       (clock),
        .enable      (word_end | ~reset_n),
        .test_enable (scan_en),
        .gated_clock (write_clock)
    );

    always @(posedge write_clock) begin
        write_address <= (write_address + 8'd1) & {8{reset_n}};
    end

    // Block cycle 0 follows the edge before the last write of a block. The lane
    // registers take the first pair six edges after that write, so the first
    // lane load is set up in block cycle 5 and the block ends in cycle 134.
    reg  [7:0] block_cycle;
    reg        block_active;
    reg  [7:0] read_address;
    reg  [6:0] read_count;
    wire       read_permit;
    wire       read_request;
    wire       block_clock;

    // A read may refill a buffer entry once the lane has taken the second half
    // of its previous word, which frees one entry every two cycles.
    assign read_permit = (read_count[6:1] == 6'd0) | ({read_count, 1'b0} < block_cycle);
    assign read_request = block_active & ~word_end & ~read_count[6] & read_permit;

    clock_gate u_block_gate (
        .clock       (clock),
        .enable      (block_active | block_ready | ~reset_n),
        .test_enable (scan_en),
        .gated_clock (block_clock)
    );

    always @(posedge block_clock) begin
        if (!reset_n) begin
            block_active <= 1'b0;
            block_cycle <= 8'd0;
            read_address <= 8'd0;
            read_count <= 7'd0;
        end else if (block_ready) begin
            block_active <= 1'b1;
            block_cycle <= 8'd0;
            read_address <= write_address - 8'd63;
            read_count <= 7'd0;
        end else begin
            block_active <= block_cycle != 8'd134;
            block_cycle <= block_cycle + 8'd1;
            if (read_request) begin
                read_address <= read_address + 8'd1;
                read_count <= read_count + 7'd1;
            end
        end
    end

    // Drive the SRAM port, writes first
    reg [1:0] read_pending;

    always @(posedge clock) begin
        sram_write <= reset_n & word_end;
        sram_enable <= reset_n & (word_end | read_request);
        sram_address <= (word_end ? write_address : read_address) & {8{reset_n}};
        read_pending <= {read_count[0], ~read_count[0]} & {2{reset_n & read_request}};
        buffer_load <= read_pending & {2{reset_n}};
    end

    // Sequence the lanes
    wire [1:0] lane_cycle;
    wire       lane_begin;
    wire       lane_continue;
    reg        lane_first;

    // The next lane cycle is block_cycle - 5, of which two bits are needed
    assign lane_cycle = block_cycle[1:0] - 2'd1;
    assign lane_begin = block_active & (block_cycle == 8'd5);
    assign lane_continue = block_active & (block_cycle > 8'd5) & (block_cycle < 8'd133);

    always @(posedge clock) begin
        if (!reset_n) begin
            lane_load <= 8'd0;
            lane_clear <= 1'b0;
            lane_first <= 1'b0;
            lane_entry <= 1'b0;
            lane_half <= 1'b0;
            lane_valid <= 8'd0;
            lane_sob <= 8'd0;
            block_start <= 1'b0;
        end else begin
            lane_load <= lane_begin ? lane_enable : lane_load & {8{lane_continue}};
            lane_clear <= block_active & (block_cycle == 8'd133);
            lane_first <= lane_begin;
            lane_entry <= lane_cycle[1];
            lane_half <= lane_cycle[0];
            lane_valid <= lane_load;
            lane_sob <= lane_load & {8{lane_first}};
            block_start <= lane_first;
        end
    end

endmodule
