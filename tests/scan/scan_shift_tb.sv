// ---------------------------------------------------------------------------
// scan_shift_tb.sv    Shift through every scan chain of the netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, LENGTH and INVERTED come from the chain trace of the same netlist
  `include "scan_chains.svh"

  // -------------------------------------------------------------------------
  // Pattern
  // -------------------------------------------------------------------------

  // Each chain gets 0110 repeated, a marker 111110 that the repeat never
  // holds, zeros for a whole chain length, a run of ones and then bits of its
  // own pseudo-random sequence. The zeros let a clock gate close where its
  // enable comes from chain flops, so that a gate that misses its test enable
  // shows as a wrong shift instead of hiding behind a busy pattern.
  localparam int FLUSH  = 64;
  localparam int MARKER = 6;
  localparam int ONES   = 64;
  localparam int TAIL   = 96;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > result)
        result = LENGTH[chain];
    return result;
  endfunction

  localparam int ZEROS  = longest();
  localparam int CYCLES = longest() + FLUSH + MARKER + ZEROS + ONES + TAIL;

  // -------------------------------------------------------------------------
  // Clocks and ports
  // -------------------------------------------------------------------------

  localparam real CORE_PERIOD = 7.142;
  localparam real RING_PERIOD = 50.0;
  localparam real TEST_PERIOD = 40.0;

  logic        clk_core   = 1'b0;
  logic        clk_ring   = 1'b0;
  logic        test_clk   = 1'b0;
  logic        test_mode  = 1'b1;
  logic        scan_en    = 1'b1;
  logic [7:0]  scan_in    = 8'h0;
  wire  [7:0]  scan_out;
  wire         hit_ready;
  wire         seed_ready;
  wire         seg_valid;
  wire  [63:0] seg_data;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;

  segment_fitter dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .test_clk       (test_clk),
    .rst_core_n     (1'b1),
    .rst_ring_n     (1'b1),
    .hit_valid      (1'b0),
    .hit_data       (32'h0),
    .hit_ready      (hit_ready),
    .seed_valid     (1'b0),
    .seed_data      (48'h0),
    .seed_ready     (seed_ready),
    .seg_valid      (seg_valid),
    .seg_data       (seg_data),
    .seg_ready      (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // The functional clocks keep running, so that a clock mux that fails to
  // select test_clk shows as a wrong shift
  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #1.3;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  initial forever #(TEST_PERIOD / 2.0) test_clk = ~test_clk;

  // -------------------------------------------------------------------------
  // Stimulus and response
  // -------------------------------------------------------------------------

  logic stimulus [CHAINS][CYCLES];
  logic response [CHAINS][CYCLES];

  initial begin
    logic [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'hACE1 ^ (16'h1357 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < FLUSH)
          stimulus[chain][cycle] = (cycle % 4 == 1) || (cycle % 4 == 2);
        else if (cycle < FLUSH + MARKER)
          stimulus[chain][cycle] = (cycle != FLUSH + MARKER - 1);
        else if (cycle < FLUSH + MARKER + ZEROS)
          stimulus[chain][cycle] = 1'b0;
        else if (cycle < FLUSH + MARKER + ZEROS + ONES)
          stimulus[chain][cycle] = 1'b1;
        else begin
          stimulus[chain][cycle] = state[0];
          state = {1'b0, state[15:1]} ^ (state[0] ? 16'hB400 : 16'h0000);
        end
      end
    end
  end

  // Each falling edge of test_clk samples scan_out and then drives the next
  // scan_in bit, which the following rising edge shifts in
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
    end
    @(negedge test_clk);
    judge();
    $finish;
  end

  // -------------------------------------------------------------------------
  // Judgement
  // -------------------------------------------------------------------------

  task automatic judge();
    int failing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length     = LENGTH[chain];
      int mismatches = 0;
      int first      = -1;
      int marker     = -1;
      int checked    = 0;

      // Output bit n is the input bit n - LENGTH, inverted where the chain is
      if (length > 0) begin
        for (int cycle = length; cycle < CYCLES; cycle++) begin
          logic expected = stimulus[chain][cycle - length] ^ INVERTED[chain];
          checked++;
          if (response[chain][cycle] !== expected) begin
            mismatches++;
            if (first < 0)
              first = cycle;
          end
        end
      end

      // The marker's arrival gives the length that the chain really has
      for (int cycle = MARKER - 1; cycle < CYCLES && marker < 0; cycle++) begin
        bit found = 1;
        for (int offset = 0; offset < MARKER; offset++)
          if (response[chain][cycle - MARKER + 1 + offset] !== ((offset != MARKER - 1) ^ INVERTED[chain]))
            found = 0;
        if (found)
          marker = cycle - MARKER + 1 - FLUSH;
      end

      if (length <= 0 || mismatches > 0 || checked == 0) begin
        failing++;
        $error("scan_shift: chain %0d FAIL, traced length %0d, marker after %s cycles, %0d of %0d bits wrong, first at cycle %0d",
               chain, length, marker < 0 ? "no" : $sformatf("%0d", marker), mismatches, checked, first);
      end else
        $display("scan_shift: chain %0d ok, %0d flops, marker after %0d cycles, %0d bits compared",
                 chain, length, marker, checked);
    end
    $display("scan_shift: %0d chains shifted for %0d test_clk cycles, %0d failing, finished at %0.1f ns",
             CHAINS, CYCLES, failing, $realtime);
  endtask

  // A stalled clock or a hang ends the run as a failure
  initial begin
    #((CYCLES + 20) * TEST_PERIOD);
    $error("scan_shift: watchdog expired at %0.1f ns", $realtime);
    $finish;
  end

endmodule
