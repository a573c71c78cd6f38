// Reset synchronizer

module reset_sync (
    input  clock,
    input  reset_in_n,
    input  scan_mode,
    output reset_out_n
);

    wire first_released;
    wire reset_held;

    // Both stages use the inverted output directly. The first is cleared by
    // SETN, so its QN is low in reset and high one edge after release. The
    // second is preset by RESETN, so its QN is high in reset and falls on the
    // second edge.
    DFFASRHQNx1_ASAP7_75t_R u_first_stage (
        .CLK    (clock),
        .D      (1'b0),
        .RESETN (1'b1),
        .SETN   (reset_in_n),
        .QN     (first_released)
    );

    DFFASRHQNx1_ASAP7_75t_R u_second_stage (
        .CLK    (clock),
        .D      (first_released),
        .RESETN (reset_in_n),
        .SETN   (1'b1),
        .QN     (reset_held)
    );

    // release in scan mode
    assign reset_out_n = ~reset_held | scan_mode;

endmodule
