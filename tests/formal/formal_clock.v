// ---------------------------------------------------------------------------
// formal_clock.v    Core clock of the proofs, one edge a step
// ---------------------------------------------------------------------------

module formal_clock;

    reg clk = 1'b0;

    always @($global_clock)
        clk <= !clk;

    engine_harness u_harness (
        .clk (clk)
    );

endmodule
