// ---------------------------------------------------------------------------
// core_reset.svh    Ring reads and table words across a core reset
// ---------------------------------------------------------------------------

// Included in segment_fitter_tb, whose state, tasks and model it uses

  int answer_performed = 0;
  int answer_reset     = 0;
  int answer_error     = 0;
  int answer_wrong     = 0;

  // A read whose command meets a core reset may return the register as it
  // stood before the reset, its value after the reset, or the error flag
  task automatic answer_trial(int addr, int old_value, int new_value, int offset, int width);
    ring_packet p;
    p = new($sformatf("read %04h, core reset %0d cycles after the decision for %0d cycles", addr, offset, width),
            0, 1, 0, addr, 0, EXPECT_ANSWER);
    p.expect_data = old_value;
    p.also_data = new_value;
    ring_send(p);
    while (p.entry < 0 || ring_cycle < p.entry + DECISION_CYCLES)
      @(posedge clk_ring);
    repeat (offset) @(negedge clk_core);
    rst_core_n <= 1'b0;
    repeat (width) @(negedge clk_core);
    rst_core_n <= 1'b1;
    ring_wait(p);
    if (p.result.size() == 5 && p.result[0][7:6] == 2'b01)
      answer_error++;
    else if (p.read_data() == old_value)
      answer_performed++;
    else if (p.read_data() == new_value)
      answer_reset++;
    else
      answer_wrong++;
    repeat (12) @(posedge clk_core);
  endtask

  // Every clk_core cycle from the node's decision to its answer
  task automatic answer_sweep();
    int last;
    last = (ANSWER_CYCLES - DECISION_CYCLES + 2) * 7;
    ring_write(ADDR_GEOM + 16'h0050, 16'h1357);
    ring_write(ADDR_GEOM + 16'h0051, 16'h2468);
    ring_drain();
    for (int offset = 0; offset <= last; offset++) begin
      ring_write(ADDR_RESIDUAL_CUT, 16'h0123);
      ring_drain();
      answer_trial(ADDR_RESIDUAL_CUT, 16'h0123, 16'h0140, offset, 4 + offset % 5);
      answer_trial(ADDR_GEOM + 16'h0050, 16'h1357, 16'h1357, offset, 4 + (offset + 2) % 5);
    end
    $display("core reset answers: %0d reads, %0d performed with the value before the reset, %0d with the value after it, %0d with the error flag, %0d wrong",
             answer_performed + answer_reset + answer_error + answer_wrong, answer_performed, answer_reset, answer_error,
             answer_wrong);
  endtask

  // Even half written before a core reset, odd half after it
  task automatic staging_across_reset();
    ring_write(ADDR_GEOM + 16'h009A, 16'h1234);
    ring_drain();
    core_reset(8);
    repeat (20) @(posedge clk_core);
    ring_write(ADDR_GEOM + 16'h009B, 16'h5678);
    ring_drain();
    ring_read_model(ADDR_GEOM + 16'h009A);
    ring_read_model(ADDR_GEOM + 16'h009B);
    ring_drain();
  endtask

  // Odd half refused in reset and repeated after the release
  task automatic staging_repeated_write();
    ring_packet p;
    ring_write(ADDR_RT + 16'h0042, 16'h0ABC);
    ring_drain();
    @(negedge clk_core);
    rst_core_n <= 1'b0;
    repeat (6) @(negedge clk_core);
    p = new("write 0243 = 0def in core reset", 0, 0, 0, ADDR_RT + 16'h0043, 16'h0DEF, EXPECT_ERROR);
    ring_send(p);
    ring_wait(p);
    rst_core_n <= 1'b1;
    repeat (20) @(posedge clk_core);
    ring_write(ADDR_RT + 16'h0043, 16'h0DEF);
    ring_drain();
    ring_read_model(ADDR_RT + 16'h0042);
    ring_read_model(ADDR_RT + 16'h0043);
    ring_drain();
  endtask

  task automatic core_reset_case();
    int failed;
    failed = errors;
    staging_across_reset();
    staging_repeated_write();
    answer_sweep();
    $display("core reset case: %s, %0d errors", (errors == failed) ? "PASS" : "FAIL", errors - failed);
  endtask

  task automatic run_core_reset();
    core_reset_case();
  endtask
