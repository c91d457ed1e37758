// ---------------------------------------------------------------------------
// engine_count.sv    Engine count of a testbench run
// ---------------------------------------------------------------------------

// A second top beside the testbench. ENGINES sets the design, and
// BENCH_ENGINES, which defaults to it, sets what the testbench expects.

`ifndef BENCH_ENGINES
`define BENCH_ENGINES `ENGINES
`endif

module engine_count;

  defparam segment_fitter_tb.dut.ENGINES = `ENGINES;
  defparam segment_fitter_tb.ENGINES     = `BENCH_ENGINES;

  initial $display("engine_count: design %0d, testbench %0d", segment_fitter_tb.dut.ENGINES, segment_fitter_tb.ENGINES);

endmodule
