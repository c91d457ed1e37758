// ---------------------------------------------------------------------------
// reset_x_tb.sv    Control outputs known after reset from X
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  // -------------------------------------------------------------------------
  // Clocks and ports
  // -------------------------------------------------------------------------

  localparam real CORE_PERIOD = 7.142;
  localparam real RING_PERIOD = 50.0;
  localparam real TEST_PERIOD = 40.0;

  // Reset is held for this many ring cycles, the slowest functional clock,
  // and the outputs are judged from SETTLE ring cycles after release for
  // WATCH ring cycles
  localparam int HOLD   = 10;
  localparam int SETTLE = 4;
  localparam int WATCH  = 20;

  logic        clk_core      = 1'b0;
  logic        clk_ring      = 1'b0;
  logic        test_clk      = 1'b0;
  logic        rst_core_n    = 1'b0;
  logic        rst_ring_n    = 1'b0;
  logic        hit_valid     = 1'b0;
  logic [31:0] hit_data      = 32'h0;
  wire         hit_ready;
  logic        seed_valid    = 1'b0;
  logic [47:0] seed_data     = 48'h0;
  wire         seed_ready;
  wire         seg_valid;
  wire  [63:0] seg_data;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data  = 8'h0;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = 8'h0;
  wire  [7:0]  scan_out;

  // seg_ready stays low, so an output register without reset keeps its X
  // instead of being cleared by a handshake
  logic        seg_ready     = 1'b0;

  segment_fitter dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .test_clk       (test_clk),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .hit_valid      (hit_valid),
    .hit_data       (hit_data),
    .hit_ready      (hit_ready),
    .seed_valid     (seed_valid),
    .seed_data      (seed_data),
    .seed_ready     (seed_ready),
    .seg_valid      (seg_valid),
    .seg_data       (seg_data),
    .seg_ready      (seg_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  // The ring clock is asynchronous to the core clock
  initial begin
    #1.3;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  initial forever #(TEST_PERIOD / 2.0) test_clk = ~test_clk;

  // -------------------------------------------------------------------------
  // Control outputs
  // -------------------------------------------------------------------------

  localparam int CONTROLS = 12;

  wire [CONTROLS-1:0] controls = {scan_out, ring_out_valid, seg_valid, seed_ready, hit_ready};

  function automatic string control_name(int index);
    case (index)
      0:       return "hit_ready";
      1:       return "seed_ready";
      2:       return "seg_valid";
      3:       return "ring_out_valid";
      default: return $sformatf("scan_out[%0d]", index - 4);
    endcase
  endfunction

  // Phase 0 is the end of the reset, phase 1 the time after release
  string  phase_text[2];
  int     phase    = 0;
  bit     watching = 0;
  int     errors   = 0;
  int     samples  [2] = '{0, 0};
  int     x_samples[2][CONTROLS];

  task automatic sample(string clock);
    samples[phase]++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        x_samples[phase][index]++;
        if (x_samples[phase][index] == 1)
          $error("reset_x: %s is %b %s, first seen at a falling edge of %s at %0.1f ns",
                 control_name(index), controls[index], phase_text[phase], clock, $realtime);
      end
    end
  endtask

  // Sampled at falling edges, away from the rising edges that update them
  always @(negedge clk_core) if (watching) sample("clk_core");
  always @(negedge clk_ring) if (watching) sample("clk_ring");

  // -------------------------------------------------------------------------
  // Reset sequence
  // -------------------------------------------------------------------------

  task automatic ring_cycles(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  initial begin
    phase_text[0] = "while reset is asserted";
    phase_text[1] = $sformatf("%0d ring cycles and more after release", SETTLE);
    for (int index = 0; index < CONTROLS; index++) begin
      x_samples[0][index] = 0;
      x_samples[1][index] = 0;
    end

    // Reset from an all-X start
    ring_cycles(HOLD);
    watching = 1;
    ring_cycles(2);
    watching = 0;

    // Release off both clocks' edges, the ring reset later
    #3.1 rst_core_n = 1'b1;
    #11.7 rst_ring_n = 1'b1;

    ring_cycles(SETTLE);
    phase = 1;
    watching = 1;
    ring_cycles(WATCH);
    watching = 0;

    for (int index = 0; index < CONTROLS; index++) begin
      $display("reset_x: %s %s, X in %0d of %0d samples in reset, %0d of %0d after release",
               control_name(index), (x_samples[0][index] || x_samples[1][index]) ? "FAIL" : "ok",
               x_samples[0][index], samples[0], x_samples[1][index], samples[1]);
      if (x_samples[0][index] || x_samples[1][index])
        errors++;
    end
    $display("reset_x: data outputs at the end: seg_data %s, ring_out_data %s",
             $isunknown(seg_data) ? "has X" : "known", $isunknown(ring_out_data) ? "has X" : "known");
    $display("reset_x: %0d control outputs, %0d with X, %0d samples, finished at %0.1f ns",
             CONTROLS, errors, samples[0] + samples[1], $realtime);
    $finish;
  end

  // A stalled clock or a hang ends the run as a failure
  initial begin
    #((HOLD + SETTLE + WATCH + 10) * RING_PERIOD);
    $error("reset_x: watchdog expired at %0.1f ns", $realtime);
    $finish;
  end

endmodule
