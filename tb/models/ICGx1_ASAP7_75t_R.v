// Integrated clock gate model

module ICGx1_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_latched;

    // Open the latch while the clock is low. The gated clock follows CLK in
    // the same step, so a flop on GCLK samples what a flop on CLK sees.
    always_latch
        if (!CLK)
            enable_latched = ENA | SE;

    assign GCLK = CLK & enable_latched;

endmodule
