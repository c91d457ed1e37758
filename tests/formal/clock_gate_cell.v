// ---------------------------------------------------------------------------
// clock_gate_cell.v    Behavioural clock gate cell for the proofs
// ---------------------------------------------------------------------------

// The enable latch is transparent while CLK is low, as the kit's
// latch_posedge_precontrol gate, so a register behind GCLK sees exactly the
// enable of the cycle before its edge.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latch;

    always @*
        if (!CLK)
            enable_latch = GATE | SCE;

    assign GCLK = CLK & enable_latch;

endmodule
