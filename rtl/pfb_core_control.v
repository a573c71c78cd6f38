// Core settings, requests and status

module pfb_core_control (
    input             clock,
    input             reset_n,
    input             scan_en,
    input             cfg_reset_n,
    input             apply_request,
    input             clear_request,
    input      [16:0] clear_mask,
    input             staged_ingest_enable,
    input      [2:0]  staged_phase,
    input      [7:0]  staged_lane_enable,
    input      [7:0]  branch_saturation,
    input      [7:0]  subcarrier_saturation,
    input             realign,
    input             block_start,
    input             locked,
    output reg [2:0]  phase,
    output reg        ingest_enable,
    output reg [7:0]  lane_enable,
    output reg        coef_load,
    output reg        unlock,
    output reg [16:0] status,
    output reg [15:0] realign_count,
    output reg [31:0] block_count,
    output            locked_status
);

    reg         cfg_released;
    reg         cfg_running;
    reg         apply_delayed;
    reg         clear_delayed;
    reg         block_low_full;
    wire        apply_take;
    wire        clear_take;
    wire [16:0] status_events;
    wire [16:0] status_clear;
    wire        settings_clock;
    wire        realign_clock;
    wire        block_clock;

    // Take requests only once the cfg domain has run a full cfg cycle out of
    // reset. A request flop that came up at random, or was frozen by a cfg
    // reset, is cleared by then. The take also reads cfg_reset_n directly,
    // because it falls at once when cfg_rst_n is asserted.
    always @(posedge clock)
        if (!reset_n) begin
            cfg_released <= 1'b0;
            cfg_running <= 1'b0;
        end else begin
            cfg_released <= cfg_reset_n;
            cfg_running <= cfg_released & cfg_reset_n;
        end

    // Detect the first core cycle of each request. The delayed copies reset to
    // one, so a request already high when the core leaves reset is not taken.
    always @(posedge clock)
        if (!reset_n) begin
            apply_delayed <= 1'b1;
            clear_delayed <= 1'b1;
        end else begin
            apply_delayed <= apply_request;
            clear_delayed <= clear_request;
        end

    assign apply_take = apply_request & ~apply_delayed & cfg_running & cfg_reset_n;
    assign clear_take = clear_request & ~clear_delayed & cfg_running & cfg_reset_n;

    // applied settings
    clock_gate u_settings_gate (
        .clock       (clock),
        .enable      (apply_take | ~reset_n),
        .test_enable (scan_en),
        .gated_clock (settings_clock)
    );

    always @(posedge settings_clock)
        if (!reset_n) begin
            phase <= 3'd0;
            ingest_enable <= 1'b0;
            lane_enable <= 8'd0;
        end else begin
            phase <= staged_phase;
            ingest_enable <= staged_ingest_enable;
            lane_enable <= staged_lane_enable;
        end

    // Pulse coef_load one edge after the settings load, so the branch copies
    // change as the first frame with the new phase enters E1.
    always @(posedge clock)
        if (!reset_n) begin
            coef_load <= 1'b0;
            unlock <= 1'b0;
        end else begin
            coef_load <= apply_take;
            unlock <= apply_take & (staged_ingest_enable ^ ingest_enable);
        end

    // sticky status
    assign status_events = {realign, subcarrier_saturation, branch_saturation};
    assign status_clear = clear_take ? clear_mask : 17'd0;

    always @(posedge clock)
        if (!reset_n)
            status <= 17'd0;
        else
            status <= (status & ~status_clear) | status_events;

    // event counters
    clock_gate u_realign_gate (
        .clock       (clock),
        .enable      (realign | ~reset_n),
        .test_enable (scan_en),
        .gated_clock (realign_clock)
    );

    always @(posedge realign_clock)
        if (!reset_n)
            realign_count <= 16'd0;
        else
            realign_count <= realign_count + 16'd1;

    clock_gate u_block_gate (
        .clock       (clock),
        .enable      (block_start | ~reset_n),
        .test_enable (scan_en),
        .gated_clock (block_clock)
    );

    // The upper half steps on a flag that marks the lower half full, so no
    // carry runs through all 32 bits in one cycle.
    always @(posedge block_clock)
        if (!reset_n) begin
            block_count <= 32'd0;
            block_low_full <= 1'b0;
        end else begin
            block_count[15:0] <= block_count[15:0] + 16'd1;
            if (block_low_full)
                block_count[31:16] <= block_count[31:16] + 16'd1;
            block_low_full <= block_count[15:0] == 16'hFFFE;
        end

    assign locked_status = locked;

endmodule
