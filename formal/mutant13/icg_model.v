// ==========================================================================
// icg_model.v -- behavioural clock gate for the formal checks
// ==========================================================================

// Latch transparent while CLK is low, as the Liberty statetable of
// ICGx1_ASAP7_75t_R gives it, so GCLK = CLK & IQ.
module ICGx1_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg state;

    always @*
        if (!CLK)
            state = ENA | SE;

    assign GCLK = CLK & state;

endmodule

// Same gate with the latch left out, for the bad-input check only
module icg_without_latch (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    assign GCLK = CLK & (ENA | SE);

endmodule
