// Flop with asynchronous set and reset, inverted output

module DFFASRHQNx1_ASAP7_75t_R (
    input  CLK,
    input  D,
    input  RESETN,
    input  SETN,
    output QN
);

    reg state_n;
    reg start;

    // Give the flop one event at time zero. A reset that is already low when
    // simulation starts has no edge of its own, and is seen here instead.
    // With both controls high the event loads D, which stands for an
    // unknown start value.
    initial begin
        start = 1'b0;
        #0 start = 1'b1;
    end

    // SETN wins when both are low, as in the Liberty view
    always @(posedge CLK or negedge RESETN or negedge SETN or posedge start)
        if (SETN === 1'b0)
            state_n <= 1'b0;
        else if (RESETN === 1'b0)
            state_n <= 1'b1;
        else if (SETN !== 1'b1 || RESETN !== 1'b1)
            state_n <= 1'bx;
        else
            state_n <= ~D;

    assign QN = state_n;

endmodule
