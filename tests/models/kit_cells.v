// ---------------------------------------------------------------------------
// kit_cells.v    Behavioural stand-ins for the two library cells that the
//                RTL instantiates, for the project's own bench builds only.
//                Sign-off takes these cells from the kit's Liberty instead.
// ---------------------------------------------------------------------------

// Latch-based clock gate: the enable is sampled while the clock is low
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);
    reg enable_latched;
    always_latch begin
        if (!CLK)
            enable_latched = GATE | SCE;
    end
    assign GCLK = CLK & enable_latched;
endmodule

// Two-input multiplexer
module sg13g2_mux2_2 (
    input  wire A0,
    input  wire A1,
    input  wire S,
    output wire X
);
    assign X = S ? A1 : A0;
endmodule
