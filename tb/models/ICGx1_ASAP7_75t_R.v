// Behavioural model of the kit's integrated clock gate for simulation
module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    // The latch is a continuous assignment so that four-state simulators
    // evaluate it at time zero; a process would leave it unknown until the
    // first enable change and give an unknown clock edge.
    /* verilator lint_off UNOPTFLAT */
    wire enable_latched;
    /* verilator lint_on UNOPTFLAT */

    assign enable_latched = CLK ? enable_latched : (ENA | SE);
    assign GCLK = CLK & enable_latched;

endmodule
