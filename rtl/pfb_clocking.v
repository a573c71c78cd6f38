// Clock divider and reset synchronizers

module pfb_clocking (
    input  core_clk,
    input  core_rst_n,
    input  cfg_rst_n,
    input  scan_mode,
    output cfg_clk,
    output cfg_clk_out,
    output core_reset_n,
    output cfg_reset_n,
    output core_ready
);

    wire divider_reset_n;
    wire divider_enable;
    wire divided_clock;
    reg  divider_toggle;

    // core reset on core_clk
    reset_sync u_core_reset_sync (
        .clock       (core_clk),
        .reset_in_n  (core_rst_n),
        .scan_mode   (scan_mode),
        .reset_out_n (core_reset_n)
    );

    // The divider has its own synchronizer on core_clk, because cfg_clk does
    // not run while cfg_rst_n holds the divider.
    reset_sync u_divider_reset_sync (
        .clock       (core_clk),
        .reset_in_n  (cfg_rst_n),
        .scan_mode   (scan_mode),
        .reset_out_n (divider_reset_n)
    );

    // toggle on every core edge
    always @(posedge core_clk)
        if (!divider_reset_n)
            divider_toggle <= 1'b0;
        else
            divider_toggle <= ~divider_toggle;

    // Stop the divided clocks as soon as cfg_rst_n falls. The toggle itself
    // only clears at the next core edge, which would pass one more pulse.
    assign divider_enable = divider_toggle & divider_reset_n;

    clock_gate u_cfg_clock_gate (
        .clock       (core_clk),
        .enable      (divider_enable),
        .test_enable (scan_mode),
        .gated_clock (divided_clock)
    );

    assign cfg_clk = divided_clock;

    clock_gate u_cfg_port_gate (
        .clock       (core_clk),
        .enable      (divider_enable),
        .test_enable (scan_mode),
        .gated_clock (cfg_clk_out)
    );

    // cfg reset on cfg_clk
    reset_sync u_cfg_reset_sync (
        .clock       (divided_clock),
        .reset_in_n  (cfg_rst_n),
        .scan_mode   (scan_mode),
        .reset_out_n (cfg_reset_n)
    );

    // core reset seen from cfg_clk, to hold the AXI readies
    reset_sync u_core_ready_sync (
        .clock       (divided_clock),
        .reset_in_n  (core_rst_n),
        .scan_mode   (scan_mode),
        .reset_out_n (core_ready)
    );

endmodule
