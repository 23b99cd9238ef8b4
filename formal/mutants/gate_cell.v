// ----------------------------------------------------------------
// gate_cell.v
// Clock gate cell model for the mutant proofs
// ----------------------------------------------------------------

// Open while CLK is low, as the kit's latch-based gate.
module sg13g2_slgcp_1 (
    output GCLK,
    input  CLK,
    input  GATE,
    input  SCE
);

    reg state;

    always @*
        if (!CLK)
            state = GATE | SCE;

    assign GCLK = CLK & state;

endmodule
