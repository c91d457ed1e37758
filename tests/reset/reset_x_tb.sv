// ---------------------------------------------------------------------------
// reset_x_tb.sv    Control outputs known after every reset order
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

// One reset order on its own copy of the block. The orders that reset both
// domains start from an all-X block. An order that resets one domain alone
// starts after both have been reset together, since the other domain must
// be running.
module reset_order #(
  parameter int ORDER = 0
) (
  input wire clk_core,
  input wire clk_ring,
  input wire test_clk
);

  // -------------------------------------------------------------------------
  // Orders and timing
  // -------------------------------------------------------------------------

  localparam int CORE_FIRST   = 0;
  localparam int RING_FIRST   = 1;
  localparam int TOGETHER     = 2;
  localparam int CORE_ALONE   = 3;
  localparam int RING_ALONE   = 4;
  localparam int CORE_IN_BIST = 5;

  // A reset is held for HOLD ring cycles, the slowest functional clock. The
  // outputs are judged from the last two ring cycles of the first hold to
  // the end of the order, which comes WATCH ring cycles after its last
  // check. A staggered release leaves GAP ring cycles between the domains.
  localparam int HOLD  = 10;
  localparam int GAP   = 3;
  localparam int WATCH = 20;

  // The core reset of the BIST order comes this many core cycles after the
  // start, in the March test of the second macro
  localparam int BIST_RUN = 4000;

  function automatic string order_name(int order);
    case (order)
      CORE_FIRST:   return "core released first";
      RING_FIRST:   return "ring released first";
      TOGETHER:     return "both released together";
      CORE_ALONE:   return "core reset alone";
      RING_ALONE:   return "ring reset alone";
      CORE_IN_BIST: return "core reset during BIST";
      default:      return "unknown";
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Ports
  // -------------------------------------------------------------------------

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

  // Phase 0 is the end of a reset and a staggered release, phase 1 the time
  // after release
  string phase_text[2] = '{"while a reset is asserted", "after release"};
  int    phase         = 0;
  bit    watching      = 0;
  int    samples[2]    = '{0, 0};
  int    x_samples[2][CONTROLS];
  int    checks        = 0;
  int    check_errors  = 0;
  bit    data_x        = 0;
  bit    finished      = 0;

  initial
    for (int index = 0; index < CONTROLS; index++) begin
      x_samples[0][index] = 0;
      x_samples[1][index] = 0;
    end

  task automatic sample(string clock);
    samples[phase]++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        x_samples[phase][index]++;
        if (x_samples[phase][index] == 1)
          $error("reset_x: %s: %s is %b %s, first seen at a falling edge of %s at %0.1f ns",
                 order_name(ORDER), control_name(index), controls[index], phase_text[phase], clock, $realtime);
      end
    end
  endtask

  // Sampled at falling edges, away from the rising edges that update them
  always @(negedge clk_core) if (watching) sample("clk_core");
  always @(negedge clk_ring) if (watching) sample("clk_ring");

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      check_errors++;
      $error("reset_x: %s: %s at %0.1f ns", order_name(ORDER), what, $realtime);
    end
  endfunction

  // The BIST enable of the macros changes only with every macro enable low
  // in the cycle before and the cycle after
  logic        bist_en_last  = 1'b0;
  logic [15:0] bist_men_last = '0;

  always @(negedge clk_core) begin
    if (watching && !$isunknown({dut.bist_en, bist_en_last}) && dut.bist_en !== bist_en_last)
      check(dut.bist_men === '0 && bist_men_last === '0,
            $sformatf("BIST enable changed to %b with macro enables %h before and %h after",
                      dut.bist_en, bist_men_last, dut.bist_men));
    bist_en_last  = dut.bist_en;
    bist_men_last = dut.bist_men;
  end

  // -------------------------------------------------------------------------
  // Ring master
  // -------------------------------------------------------------------------

  localparam int ADDR_T0        = 16'h0000;
  localparam int ADDR_CONTROL   = 16'h1000;
  localparam int ADDR_BIST_MASK = 16'h1001;
  localparam int ADDR_STATUS    = 16'h1010;
  localparam int ADDR_BIST_FAIL = 16'h1011;

  // Headers as they leave the node, for hop count 0 on entry
  localparam logic [7:0] WRITE_DONE  = 8'h0F;
  localparam logic [7:0] READ_DONE   = 8'h1F;
  localparam logic [7:0] READ_ERROR  = 8'h5F;

  logic [7:0] out_run[$];
  logic [7:0] out_packet[5];
  int         out_count = 0;

  always @(negedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      out_run.push_back(ring_out_data);
    end else if (out_run.size() > 0) begin
      if (out_run.size() == 5) begin
        foreach (out_packet[i])
          out_packet[i] = out_run[i];
        out_count++;
      end
      out_run.delete();
    end
  end

  // One packet for this node; a ring reset can be asserted at one of its
  // bytes. Returns once the packet has left, or 40 ring cycles without it.
  task automatic ring_packet(input bit read, input int addr, input int data, input int reset_at,
                             output bit left, output logic [7:0] header, output logic [15:0] value);
    int count_before;
    logic [7:0] bytes[5];
    bytes = '{{2'b00, 1'b0, read, 4'd0}, 8'(addr >> 8), 8'(addr), 8'(data >> 8), 8'(data)};
    count_before = out_count;
    @(negedge clk_ring);
    foreach (bytes[i]) begin
      if (i == reset_at) begin
        rst_ring_n = 1'b0;
        phase = 0;
      end
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
      @(negedge clk_ring);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    for (int cycle = 0; cycle < 40 && out_count == count_before; cycle++)
      @(negedge clk_ring);
    left = (out_count != count_before);
    header = out_packet[0];
    value = {out_packet[3], out_packet[4]};
  endtask

  task automatic ring_write(int addr, int data);
    bit left;
    logic [7:0] header;
    logic [15:0] value;
    ring_packet(0, addr, data, -1, left, header, value);
    check(left && header === WRITE_DONE,
          $sformatf("write %04h = %04h: header %h, expected %h%s", addr, data, header, WRITE_DONE, left ? "" : ", no packet out"));
  endtask

  task automatic ring_read(int addr, int expected, logic [7:0] expected_header = READ_DONE);
    bit left;
    logic [7:0] header;
    logic [15:0] value;
    ring_packet(1, addr, 0, -1, left, header, value);
    if (expected_header == READ_DONE)
      check(left && header === READ_DONE && value === 16'(expected),
            $sformatf("read %04h: header %h and %h, expected %h and %h%s", addr, header, value,
                      READ_DONE, 16'(expected), left ? "" : ", no packet out"));
    else
      check(left && header === expected_header,
            $sformatf("read %04h: header %h, expected %h%s", addr, header, expected_header, left ? "" : ", no packet out"));
  endtask

  // -------------------------------------------------------------------------
  // Reset sequences
  // -------------------------------------------------------------------------

  task automatic ring_cycles(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Asserted or released after a ring edge, and off the core's edges
  task automatic off_edges();
    @(posedge clk_ring);
    #3.1;
  endtask

  // Both resets from an all-X start, released in the given order
  task automatic reset_both(int order);
    ring_cycles(HOLD - 2);
    phase = 0;
    watching = 1;
    ring_cycles(2);
    off_edges();
    case (order)
      CORE_FIRST: begin
        rst_core_n = 1'b1;
        ring_cycles(GAP);
        #11.7 rst_ring_n = 1'b1;
      end
      RING_FIRST: begin
        rst_ring_n = 1'b1;
        ring_cycles(GAP);
        #11.7 rst_core_n = 1'b1;
      end
      default: begin
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
      end
    endcase
    phase = 1;
    ring_cycles(WATCH);
  endtask

  // Each reset alone is judged over its whole hold
  task automatic hold_core();
    off_edges();
    rst_core_n = 1'b0;
    phase = 0;
    ring_cycles(HOLD);
    off_edges();
    rst_core_n = 1'b1;
    phase = 1;
  endtask

  initial begin
    logic [7:0]  header;
    logic [15:0] value;
    bit          left;

    reset_both((ORDER <= TOGETHER) ? ORDER : TOGETHER);

    case (ORDER)
      // A read during the reset is answered with the error flag, and the
      // registers are back at their reset values after it
      CORE_ALONE: begin
        ring_write(ADDR_CONTROL, 1);
        off_edges();
        rst_core_n = 1'b0;
        phase = 0;
        ring_cycles(2);
        ring_read(ADDR_CONTROL, 0, READ_ERROR);
        off_edges();
        rst_core_n = 1'b1;
        phase = 1;
        ring_cycles(WATCH);
        ring_read(ADDR_CONTROL, 0);
        check(seed_ready === 1'b0 && hit_ready === 1'b0, "an input port is open with the configured bit clear");
      end

      // The packet in the node at the reset is dropped, and the core keeps
      // its configuration
      RING_ALONE: begin
        ring_write(ADDR_CONTROL, 1);
        ring_packet(0, ADDR_BIST_MASK, 16'h1234, 3, left, header, value);
        check(!left, "the packet cut by the ring reset came out");
        phase = 0;
        ring_cycles(HOLD);
        off_edges();
        rst_ring_n = 1'b1;
        phase = 1;
        ring_cycles(WATCH);
        ring_read(ADDR_BIST_MASK, 16'hFFFF);
        ring_read(ADDR_CONTROL, 1);
        check(seed_ready === 1'b1, "seed_ready is low with the configured bit set and no seed stored");
      end

      // The run stops without a result, the tables are accessible again and
      // the ports open once the configured bit is set
      CORE_IN_BIST: begin
        ring_write(ADDR_CONTROL, 2);
        ring_read(ADDR_STATUS, 16'h0002);
        core_cycles(BIST_RUN);
        check(dut.bist_en === 1'b1, "the BIST enable is low in the run");
        hold_core();
        ring_cycles(WATCH);
        check(dut.bist_en === 1'b0, "the BIST enable is still high after the reset");
        ring_read(ADDR_STATUS, 0);
        ring_read(ADDR_BIST_FAIL, 0);
        ring_read(ADDR_CONTROL, 0);
        ring_read(ADDR_BIST_MASK, 16'hFFFF);
        check(seed_ready === 1'b0 && hit_ready === 1'b0, "an input port is open with the configured bit clear");
        ring_write(ADDR_T0 + 5, 16'h1234);
        ring_read(ADDR_T0 + 5, 16'h1234);
        ring_write(ADDR_CONTROL, 1);
        ring_read(ADDR_STATUS, 16'h0001);
        check(seed_ready === 1'b1, "seed_ready is low with the configured bit set and no seed stored");
      end

      default: ring_read(ADDR_STATUS, 0);
    endcase

    ring_cycles(WATCH);
    watching = 0;
    data_x = $isunknown({seg_data, ring_out_data});
    finished = 1;
  end

  // -------------------------------------------------------------------------
  // Result line
  // -------------------------------------------------------------------------

  function automatic int outputs_with_x();
    int count;
    count = 0;
    for (int index = 0; index < CONTROLS; index++)
      if (x_samples[0][index] || x_samples[1][index])
        count++;
    return count;
  endfunction

  function automatic string result();
    string with_x;
    with_x = "";
    for (int index = 0; index < CONTROLS; index++)
      if (x_samples[0][index] || x_samples[1][index])
        with_x = {with_x, (with_x == "") ? "" : " ", control_name(index)};
    return $sformatf("%s, X on %s in %0d samples, %0d of %0d state checks failed",
                     (outputs_with_x() == 0 && check_errors == 0) ? "PASS" : "FAIL",
                     (with_x == "") ? "none" : with_x, samples[0] + samples[1], check_errors, checks);
  endfunction

endmodule

module reset_x_tb;

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  localparam real CORE_PERIOD = 7.142;
  localparam real RING_PERIOD = 50.0;
  localparam real TEST_PERIOD = 40.0;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic test_clk = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  // The ring clock is asynchronous to the core clock
  initial begin
    #1.3;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  initial forever #(TEST_PERIOD / 2.0) test_clk = ~test_clk;

  // -------------------------------------------------------------------------
  // Orders
  // -------------------------------------------------------------------------

  localparam int ORDERS   = 6;
  localparam int CONTROLS = 12;

  string order_lines[ORDERS];
  bit    order_passed[ORDERS];
  bit    order_done[ORDERS];
  int    samples[2] = '{0, 0};
  int    x_samples[2][CONTROLS];
  bit    data_x = 0;

  for (genvar order = 0; order < ORDERS; order++) begin : gen_order
    reset_order #(.ORDER(order)) u_order (
      .clk_core (clk_core),
      .clk_ring (clk_ring),
      .test_clk (test_clk)
    );

    initial begin
      order_done[order] = 0;
      wait (u_order.finished);
      order_lines[order] = {u_order.order_name(order), ": ", u_order.result()};
      order_passed[order] = (u_order.outputs_with_x() == 0 && u_order.check_errors == 0);
      for (int phase = 0; phase < 2; phase++) begin
        samples[phase] += u_order.samples[phase];
        for (int index = 0; index < CONTROLS; index++)
          x_samples[phase][index] += u_order.x_samples[phase][index];
      end
      data_x |= u_order.data_x;
      order_done[order] = 1;
    end
  end

  // -------------------------------------------------------------------------
  // Summary
  // -------------------------------------------------------------------------

  initial begin
    int errors;
    int passed;
    for (int phase = 0; phase < 2; phase++)
      for (int index = 0; index < CONTROLS; index++)
        x_samples[phase][index] = 0;
    #1;
    wait (order_done.and() == 1'b1);

    passed = 0;
    for (int order = 0; order < ORDERS; order++) begin
      $display("reset_x: order %0d, %s", order + 1, order_lines[order]);
      passed += order_passed[order];
    end

    errors = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      $display("reset_x: %s %s, X in %0d of %0d samples in reset, %0d of %0d after release",
               gen_order[0].u_order.control_name(index), (x_samples[0][index] || x_samples[1][index]) ? "FAIL" : "ok",
               x_samples[0][index], samples[0], x_samples[1][index], samples[1]);
      if (x_samples[0][index] || x_samples[1][index])
        errors++;
    end
    $display("reset_x: data outputs at the end: seg_data and ring_out_data %s", data_x ? "have X" : "known");
    $display("reset_x: %0d control outputs, %0d with X, %0d of %0d orders passed, %0d samples, finished at %0.1f ns",
             CONTROLS, errors, passed, ORDERS, samples[0] + samples[1], $realtime);
    $finish;
  end

  // A stalled clock or a hang ends the run as a failure
  initial begin
    #200us;
    $error("reset_x: watchdog expired at %0.1f ns", $realtime);
    $finish;
  end

endmodule
