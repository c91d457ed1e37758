// ---------------------------------------------------------------------------
// lockstep_tb.sv    Release 1.4 and 1.5 RTL in lockstep
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module lockstep_tb;

  import fit_model_pkg::*;
  import fit_stimulus_pkg::*;

  // -------------------------------------------------------------------------
  // Clocks, resets and inputs
  // -------------------------------------------------------------------------

  real         period_ns     = 7.142;
  logic        clk_core      = 1'b0;
  logic        clk_ring      = 1'b0;
  logic        test_clk      = 1'b0;
  logic        rst_core_n    = 1'b0;
  logic        rst_ring_n    = 1'b0;
  logic        hit_valid     = 1'b0;
  logic [31:0] hit_data      = 32'h0;
  logic        seed_valid    = 1'b0;
  logic [47:0] seed_data     = 48'h0;
  logic        seg_ready     = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data  = 8'h0;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = 8'h0;

  // -------------------------------------------------------------------------
  // Both releases
  // -------------------------------------------------------------------------

  wire         base_hit_ready;
  wire         base_seed_ready;
  wire         base_seg_valid;
  wire  [63:0] base_seg_data;
  wire         base_ring_out_valid;
  wire  [7:0]  base_ring_out_data;
  wire  [7:0]  base_scan_out;

  wire         lp_hit_ready;
  wire         lp_seed_ready;
  wire         lp_seg_valid;
  wire  [63:0] lp_seg_data;
  wire         lp_ring_out_valid;
  wire  [7:0]  lp_ring_out_data;
  wire  [7:0]  lp_scan_out;

  segment_fitter u_base (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .test_clk       (test_clk),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .hit_valid      (hit_valid),
    .hit_data       (hit_data),
    .hit_ready      (base_hit_ready),
    .seed_valid     (seed_valid),
    .seed_data      (seed_data),
    .seed_ready     (base_seed_ready),
    .seg_valid      (base_seg_valid),
    .seg_data       (base_seg_data),
    .seg_ready      (seg_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (base_ring_out_valid),
    .ring_out_data  (base_ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (base_scan_out)
  );

  segment_fitter_lp u_low_power (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .test_clk       (test_clk),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .hit_valid      (hit_valid),
    .hit_data       (hit_data),
    .hit_ready      (lp_hit_ready),
    .seed_valid     (seed_valid),
    .seed_data      (seed_data),
    .seed_ready     (lp_seed_ready),
    .seg_valid      (lp_seg_valid),
    .seg_data       (lp_seg_data),
    .seg_ready      (seg_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (lp_ring_out_valid),
    .ring_out_data  (lp_ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (lp_scan_out)
  );

  // -------------------------------------------------------------------------
  // Clock generation
  // -------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // The ring clock runs free of the core clock and wanders about 50 ns in a
  // triangle, so that its edges sweep every phase of clk_core. Edge times
  // are kept in femtoseconds, as in the block's testbench.
  localparam longint RING_PERIOD_FS = 64'd50_000_000;
  localparam longint RING_WANDER_FS = 64'd25_000;
  localparam int     RING_RAMP      = 2000;

  initial begin
    longint edge_fs;
    longint period_fs;
    longint now_ps;
    longint next_ps;
    longint edges;
    int     position;

    #26.3;
    edge_fs = 64'd26_300_000;
    now_ps = 26300;
    edges = 0;
    forever begin
      clk_ring = 1'b1;
      position = edges % (2 * RING_RAMP);
      if (position >= RING_RAMP)
        position = 2 * RING_RAMP - position;
      period_fs = RING_PERIOD_FS - RING_WANDER_FS + 2 * RING_WANDER_FS * position / RING_RAMP;
      edges++;

      next_ps = (edge_fs + period_fs / 2 + 500) / 1000;
      #(real'(next_ps - now_ps) / 1000.0);
      now_ps = next_ps;
      clk_ring = 1'b0;

      edge_fs += period_fs;
      next_ps = (edge_fs + 500) / 1000;
      #(real'(next_ps - now_ps) / 1000.0);
      now_ps = next_ps;
    end
  end

  initial forever #20.0 test_clk = ~test_clk;

  // -------------------------------------------------------------------------
  // Run settings and counts
  // -------------------------------------------------------------------------

  int      run_seed        = 1;
  longint  run_cycles      = 200000;
  int      bist_mask       = 16'hFFFF;
  prng     rng;
  prng     port_rng;
  chamber  ch;

  longint  core_cycle      = 0;
  longint  ring_cycle      = 0;
  bit      armed           = 0;
  longint  compared_core   = 0;
  longint  compared_ring   = 0;

  longint  seeds_accepted  = 0;
  longint  hits_accepted   = 0;
  longint  segments_sent   = 0;
  int      core_resets     = 0;
  int      ring_resets     = 0;
  int      bists           = 0;
  int      ring_answered   = 0;
  int      ring_refused    = 0;
  int      ring_vanished   = 0;
  longint  last_transfer   = 0;
  longint  unknown_edges   = 0;

  // -------------------------------------------------------------------------
  // Comparison
  // -------------------------------------------------------------------------

  function automatic string port_text(logic [63:0] value, int width);
    string text;
    if (width == 1)
      return $sformatf("%b", value[0]);
    text = $sformatf("%h", value);
    return text.substr(16 - (width + 3) / 4, 15);
  endfunction

  function automatic bit differs(string port, logic [63:0] base, logic [63:0] lp, int width);
    if (base !== lp) begin
      $display("lockstep: FAIL at cycle %0d, port %s: 1.4 %s, 1.5 %s", core_cycle, port,
               port_text(base, width), port_text(lp, width));
      $display("lockstep: clk_ring cycle %0d, time %0.3f ns, %0d clk_core cycles and %0d clk_ring edges compared before",
               ring_cycle, $realtime, compared_core, compared_ring);
      return 1;
    end
    return 0;
  endfunction

  // Every output port at both edges of clk_core and the rising edge of
  // clk_ring, in port order, so that the first differing port of an edge is
  // the one reported
  function automatic void compare_ports();
    if (differs("hit_ready", base_hit_ready, lp_hit_ready, 1)
        || differs("seed_ready", base_seed_ready, lp_seed_ready, 1)
        || differs("seg_valid", base_seg_valid, lp_seg_valid, 1)
        || differs("seg_data", base_seg_data, lp_seg_data, 64)
        || differs("ring_out_valid", base_ring_out_valid, lp_ring_out_valid, 1)
        || differs("ring_out_data", base_ring_out_data, lp_ring_out_data, 8)
        || differs("scan_out", base_scan_out, lp_scan_out, 8)) begin
      $error("lockstep: the releases differ");
      $finish;
    end
  endfunction

  // -------------------------------------------------------------------------
  // Core ports
  // -------------------------------------------------------------------------

  typedef struct {
    logic [47:0] word;
    int          gap;
  } seed_item_t;

  typedef struct {
    logic [31:0] word;
    int          gap;
    int          batch;
  } hit_item_t;

  seed_item_t  seed_queue[$];
  hit_item_t   hit_queue[$];
  bit          seed_shown        = 0;
  bit          hit_shown         = 0;
  int          seed_wait         = -1;
  int          hit_wait          = -1;
  int          loaded_batch      = -1;
  int          core_reset_edges  = 0;

  int          seg_ready_percent = 100;
  int          seg_stall_permil  = 0;
  int          seg_stall_left    = 0;
  bit          seg_block         = 0;

  bit          seed_valid_next   = 0;
  logic [47:0] seed_data_next    = 48'h0;
  bit          hit_valid_next    = 0;
  logic [31:0] hit_data_next     = 32'h0;
  bit          seg_ready_next    = 0;

  always @(posedge clk_core) begin : core_ports
    core_cycle = core_cycle + 1;
    if (!rst_core_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;

    // Comparison starts once the first reset has passed the synchronizer
    if (!armed && core_reset_edges >= 4)
      armed = 1;
    if (armed) begin
      compare_ports();
      compared_core++;
      if ($isunknown({base_hit_ready, base_seed_ready, base_seg_valid, base_ring_out_valid, base_scan_out})
          || (base_seg_valid && $isunknown(base_seg_data))
          || (base_ring_out_valid && $isunknown(base_ring_out_data)))
        unknown_edges++;
    end

    // Transfers, judged on the ports of 1.4
    if (seed_valid && base_seed_ready) begin
      if (seed_queue.size() > 0)
        void'(seed_queue.pop_front());
      seed_shown = 0;
      seed_wait = -1;
      seeds_accepted++;
      last_transfer = core_cycle;
    end
    if (hit_valid && base_hit_ready) begin
      if (hit_queue.size() > 0)
        void'(hit_queue.pop_front());
      hit_shown = 0;
      hit_wait = -1;
      hits_accepted++;
      last_transfer = core_cycle;
    end
    if (base_seg_valid && seg_ready)
      segments_sent++;

    // Next words
    if (!seed_shown && seed_queue.size() > 0) begin
      if (seed_wait < 0)
        seed_wait = seed_queue[0].gap;
      if (seed_wait == 0)
        seed_shown = 1;
      else
        seed_wait--;
    end
    seed_valid_next = seed_shown;
    if (seed_shown)
      seed_data_next = seed_queue[0].word;

    // A group's hits wait until the table entries of its batch are loaded
    if (!hit_shown && hit_queue.size() > 0 && hit_queue[0].batch <= loaded_batch) begin
      if (hit_wait < 0)
        hit_wait = hit_queue[0].gap;
      if (hit_wait == 0)
        hit_shown = 1;
      else
        hit_wait--;
    end
    hit_valid_next = hit_shown;
    if (hit_shown)
      hit_data_next = hit_queue[0].word;

    // Back-pressure on the segment port
    if (seg_block) begin
      seg_ready_next = 1'b0;
    end else if (seg_stall_left > 0) begin
      seg_stall_left--;
      seg_ready_next = 1'b0;
    end else if (seg_stall_permil > 0 && port_rng.range(0, 999) < seg_stall_permil) begin
      seg_stall_left = port_rng.range(20, 400);
      seg_ready_next = 1'b0;
    end else begin
      seg_ready_next = (seg_ready_percent >= 100) || port_rng.chance(seg_ready_percent);
    end

    if (core_cycle >= run_cycles)
      finish_run();
  end

  // Inputs change at the falling edge, away from the sampling edge, since
  // the block's clocks pass a clock mux
  always @(negedge clk_core) begin
    if (armed)
      compare_ports();
    seed_valid <= seed_valid_next;
    seed_data  <= seed_data_next;
    hit_valid  <= hit_valid_next;
    hit_data   <= hit_data_next;
    seg_ready  <= seg_ready_next;
  end

  // -------------------------------------------------------------------------
  // Ring master
  // -------------------------------------------------------------------------

  localparam int RING_SPACING = 16;
  localparam int RING_TRIES   = 20;

  ring_packet ring_tx[$];
  ring_packet ring_sent[$];
  logic [7:0] out_bytes[$];
  longint     ring_last_header = -100;
  int         ring_reset_hold  = 4;

  always @(posedge clk_ring) begin : ring_ports
    ring_cycle = ring_cycle + 1;
    if (armed) begin
      compare_ports();
      compared_ring++;
    end

    // Answers of 1.4 in the order the packets were sent. A ring reset
    // loses every packet in the node and every partial answer.
    if (!rst_ring_n) begin
      out_bytes.delete();
      while (ring_sent.size() > 0) begin
        ring_packet p;
        p = ring_sent.pop_front();
        p.vanished = 1;
        p.done = 1;
        ring_vanished++;
      end
    end else if (base_ring_out_valid) begin
      out_bytes.push_back(base_ring_out_data);
    end else if (out_bytes.size() > 0) begin
      if (out_bytes.size() == 5 && ring_sent.size() > 0) begin
        ring_packet p;
        p = ring_sent.pop_front();
        p.result = out_bytes;
        p.done = 1;
        ring_answered++;
        if (out_bytes[0][7:6] != 2'b00)
          ring_refused++;
      end
      out_bytes.delete();
    end
  end

  initial begin : ring_driver
    forever begin
      @(negedge clk_ring);
      if (ring_tx.size() > 0 && rst_ring_n && ring_cycle + 1 - ring_last_header >= ring_tx[0].spacing) begin
        ring_packet p;
        p = ring_tx.pop_front();
        ring_sent.push_back(p);
        ring_last_header = ring_cycle + 1;
        foreach (p.bytes[i]) begin
          if (i == p.ring_reset_at)
            rst_ring_n <= 1'b0;
          ring_in_valid <= 1'b1;
          ring_in_data <= p.bytes[i];
          @(negedge clk_ring);
        end
        ring_in_valid <= 1'b0;
        ring_in_data <= 8'h00;
        if (p.ring_reset_at >= 0) begin
          repeat (ring_reset_hold) @(negedge clk_ring);
          rst_ring_n <= 1'b1;
          repeat (4) @(negedge clk_ring);
          ring_resets++;
        end
      end
    end
  end

  function automatic ring_packet ring_post(int addr, int data, bit read, int spacing = RING_SPACING);
    ring_packet p;
    p = new($sformatf("%s %04h", read ? "read" : "write", addr), 0, read, 0, addr, data, EXPECT_PERFORMED);
    p.spacing = spacing;
    ring_tx.push_back(p);
    return p;
  endfunction

  function automatic bit performed(ring_packet p);
    return !p.vanished && p.result.size() == 5 && p.result[0][7:6] == 2'b00;
  endfunction

  // Writes that the run relies on go out together and are sent again until
  // the node performs them
  task automatic ring_writes(int addr[$], int data[$]);
    ring_packet sent[$];
    int         tries;
    int         left[$];
    foreach (addr[i])
      left.push_back(i);
    tries = 0;
    while (left.size() > 0) begin
      int again[$];
      if (tries++ == RING_TRIES) begin
        $display("lockstep: FAIL, ring write %04h not performed after %0d tries", addr[left[0]], RING_TRIES);
        $error("lockstep: stimulus stopped");
        $finish;
      end
      sent.delete();
      foreach (left[i])
        sent.push_back(ring_post(addr[left[i]], data[left[i]], 0));
      foreach (sent[i]) begin
        while (!sent[i].done)
          @(posedge clk_ring);
        if (!performed(sent[i]))
          again.push_back(left[i]);
      end
      left = again;
    end
  endtask

  task automatic ring_write(int addr, int data);
    int addr_list[$];
    int data_list[$];
    addr_list.push_back(addr);
    data_list.push_back(data);
    ring_writes(addr_list, data_list);
  endtask

  // A read's value, or -1 where the node did not perform it
  task automatic ring_read(int addr, output int value);
    ring_packet p;
    p = ring_post(addr, 16'hA5C3, 1);
    while (!p.done)
      @(posedge clk_ring);
    value = performed(p) ? p.read_data() : -1;
  endtask

  // -------------------------------------------------------------------------
  // Tables and registers
  // -------------------------------------------------------------------------

  int loaded[int];
  int residual_cut = 16'h0140;
  int settle_tol   = 16'h0040;
  int chi_ceiling  = 16'hFFFF;

  // Entries that a queued hit reads, where they do not hold their value yet
  task automatic load_tables();
    int addr[$];
    int data[$];
    int write_addr[$];
    int write_data[$];
    ch.load_list(addr, data);
    foreach (addr[i])
      if (!loaded.exists(addr[i]) || loaded[addr[i]] != data[i]) begin
        write_addr.push_back(addr[i]);
        write_data.push_back(data[i]);
      end
    ring_writes(write_addr, write_data);
    foreach (write_addr[i])
      loaded[write_addr[i]] = write_data[i];
  endtask

  // Table macros in BIST order: t0, r(t) and geometry, each of both
  // multilayers
  function automatic void forget_macro(int macro);
    int first;
    int size;
    case (macro / 2)
      0: begin first = ADDR_T0 + 256 * (macro % 2); size = 256; end
      1: begin first = ADDR_RT + 512 * (macro % 2); size = 512; end
      default: begin first = ADDR_GEOM + 512 * (macro % 2); size = 512; end
    endcase
    for (int addr = first; addr < first + size; addr++)
      loaded.delete(addr);
  endfunction

  task automatic configure();
    int addr[$];
    int data[$];
    addr = '{ADDR_RESIDUAL_CUT, ADDR_SETTLE_TOL, ADDR_WEIGHT, ADDR_WEIGHT + 1, ADDR_WEIGHT + 2,
             ADDR_WEIGHT + 3, ADDR_CHI_CEILING, ADDR_CONTROL};
    data = '{residual_cut, settle_tol, ch.weight_reg[0], ch.weight_reg[1], ch.weight_reg[2],
             ch.weight_reg[3], chi_ceiling, 1};
    ring_writes(addr, data);
  endtask

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  int next_id        = 0;
  int next_batch     = 0;
  int last_group_id  = -1;
  int seed_gap       = 0;
  int hit_gap        = 0;

  function automatic int draw_gap(int percent);
    if (percent == 0 || !rng.chance(percent))
      return 0;
    if (rng.chance(10))
      return rng.range(20, 120);
    return rng.range(1, 8);
  endfunction

  function automatic void push_group(raw_hit_t hits[$], int id, int batch);
    foreach (hits[i]) begin
      hit_item_t h;
      h.word = hit_word(hits[i], id, i == hits.size() - 1);
      h.gap = draw_gap(hit_gap);
      h.batch = batch;
      hit_queue.push_back(h);
      ch.mark(hits[i]);
    end
  endfunction

  // One seed and its hit group on a random track, with an older group
  // before it where 'stale' is set
  function automatic void candidate(int count, int noise_percent, bit stale, int batch);
    raw_hit_t   hits[$];
    seed_item_t s;
    int         intercept;
    int         slope;
    int         id;
    intercept = rng.range(-1000, 800);
    slope = rng.range(-600, 600);
    id = next_id;
    next_id = (next_id + 1) & 12'hFFF;
    track_hits(ch, rng, intercept, slope, count, noise_percent, hits);
    if (stale) begin
      raw_hit_t old[$];
      int       old_id;
      int       old_slope;
      int       old_intercept;
      old_id = (last_group_id >= 0) ? ((last_group_id - rng.range(0, 3)) & 12'hFFF)
                                    : ((id - 1 - rng.range(0, 3)) & 12'hFFF);
      old_slope = rng.range(-600, 600);
      old_intercept = rng.range(-1000, 800);
      track_hits(ch, rng, old_intercept, old_slope, rng.range(1, 8), 0, old);
      push_group(old, old_id, batch);
    end
    intercept += rng.range(-40, 40);
    slope += rng.range(-150, 150);
    s.word = seed_word(slope, intercept, id);
    s.gap = draw_gap(seed_gap);
    seed_queue.push_back(s);
    if (hits.size() > 0) begin
      push_group(hits, id, batch);
      last_group_id = id;
    end
  endfunction

  function automatic int random_count();
    int pick;
    pick = rng.range(0, 99);
    if (pick < 3)
      return 0;
    if (pick < 6)
      return rng.range(1, 2);
    if (pick < 9)
      return 9;
    if (pick < 30)
      return rng.range(3, 7);
    return 8;
  endfunction

  // Candidates of one batch, whose hits enter once its entries are loaded
  task automatic add_batch(int count, int noise_percent, int stale_percent, bit full);
    int batch;
    batch = next_batch++;
    for (int k = 0; k < count; k++)
      candidate(full ? 8 : random_count(), noise_percent, rng.chance(stale_percent), batch);
    load_tables();
    loaded_batch = batch;
  endtask

  task automatic back_pressure();
    case (rng.range(0, 3))
      0: begin seg_ready_percent = 100; seg_stall_permil = 0; end
      1: begin seg_ready_percent = rng.range(30, 90); seg_stall_permil = 0; end
      2: begin seg_ready_percent = 100; seg_stall_permil = rng.range(1, 8); end
      3: begin seg_ready_percent = rng.range(50, 95); seg_stall_permil = rng.range(1, 4); end
    endcase
  endtask

  // Register writes and reads in mid-traffic, some of them to other nodes
  // or with the flags already set, which the node passes on
  task automatic register_traffic();
    int value;
    for (int k = rng.range(2, 6); k > 0; k--) begin
      case (rng.range(0, 7))
        0: begin
          residual_cut = rng.range(16'h0080, 16'h0400);
          void'(ring_post(ADDR_RESIDUAL_CUT, residual_cut, 0, rng.range(16, 40)));
        end
        1: begin
          settle_tol = rng.range(16'h0010, 16'h0100);
          void'(ring_post(ADDR_SETTLE_TOL, settle_tol, 0));
        end
        2: begin
          chi_ceiling = rng.chance(50) ? 16'hFFFF : rng.range(16'h0010, 16'h2000);
          void'(ring_post(ADDR_CHI_CEILING, chi_ceiling, 0));
        end
        3: begin
          int index;
          index = rng.range(0, 3);
          ch.weight_reg[index] = rng.range(0, 16'hFFFF);
          void'(ring_post(ADDR_WEIGHT + index, ch.weight_reg[index], 0));
        end
        4: begin
          ring_packet p;
          p = new("passed on", rng.range(1, 15), rng.range(0, 3), rng.range(0, 3),
                  rng.range(0, 16'hFFFF), rng.range(0, 16'hFFFF), EXPECT_PASSED);
          p.spacing = rng.range(6, 16);
          ring_tx.push_back(p);
        end
        default: begin
          int counters[$];
          counters = '{ADDR_STATUS, ADDR_STALE_GROUPS, ADDR_DROPPED_HITS, ADDR_SEGMENTS, ADDR_SUPPRESSED,
                       ADDR_CHI_CEILING, ADDR_RESIDUAL_CUT, ADDR_BIST_FAIL};
          void'(ring_post(counters[rng.range(0, counters.size() - 1)], 16'hA5C3, 1));
        end
      endcase
    end
    ring_read(ADDR_SEGMENTS, value);
  endtask

  // A loaded entry is written while hits may read it. Geometry takes a new
  // value. A t0 or r(t) entry is written with its own value, because a new
  // t0 would move queued hits into r(t) bins that were never loaded.
  task automatic table_rewrite();
    int addr[$];
    int data[$];
    int pick;
    int m;
    int index;
    ch.load_list(addr, data);
    pick = rng.range(0, addr.size() - 1);
    if (addr[pick] >= ADDR_GEOM && addr[pick] < 16'h0A00) begin
      m = (addr[pick] - ADDR_GEOM) >> 9;
      index = ((addr[pick] - ADDR_GEOM) & 16'h1FF) >> 1;
      if (addr[pick] % 2) begin
        ch.z[m][index] += rng.range(-4, 4);
        data[pick] = ch.z[m][index] & 16'hFFFF;
      end else begin
        ch.y[m][index] += rng.range(-6, 6);
        data[pick] = ch.y[m][index] & 16'hFFFF;
      end
    end
    void'(ring_post(addr[pick], data[pick], 0));
    loaded[addr[pick]] = data[pick];
  endtask

  task automatic settle(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // -------------------------------------------------------------------------
  // Resets and BIST
  // -------------------------------------------------------------------------

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (6) @(posedge clk_ring);
    @(negedge clk_core);
    rst_core_n <= 1'b1;
    @(negedge clk_ring);
    rst_ring_n <= 1'b1;
    repeat (4) @(posedge clk_ring);
  endtask

  // Words stay offered through the reset, and the configuration is written
  // again after it
  task automatic core_reset();
    int cycles;
    cycles = rng.range(2, 24);
    @(negedge clk_core);
    rst_core_n <= 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n <= 1'b1;
    core_resets++;
    $display("lockstep: core reset of %0d cycles at cycle %0d", cycles, core_cycle);
    settle(rng.range(0, 40));
    configure();
  endtask

  // The ring reset falls inside a packet, while others may be in the node
  task automatic ring_reset();
    ring_packet p;
    void'(ring_post(ADDR_BIST_FAIL, 16'hA5C3, 1, RING_SPACING));
    p = new("cut by a ring reset", 0, 0, 0, ADDR_SETTLE_TOL, settle_tol, EXPECT_PERFORMED);
    p.spacing = rng.range(6, 16);
    p.ring_reset_at = rng.range(1, 4);
    ring_reset_hold = rng.range(1, 6);
    ring_tx.push_back(p);
    while (!p.done)
      @(posedge clk_ring);
    $display("lockstep: ring reset at byte %0d, held %0d clk_ring cycles, near cycle %0d",
             p.ring_reset_at, ring_reset_hold, core_cycle);
    ring_write(ADDR_SETTLE_TOL, settle_tol);
  endtask

  // March C- takes ten accesses a word, 2560 core cycles a macro
  localparam int MACROS       = 12;
  localparam int MARCH_CYCLES = 10 * 256;
  localparam int BIST_SLACK   = 3000;

  // The BIST start empties the datapath while words are offered, and the
  // tested macros hold the March's last pattern afterwards, so every
  // table entry is written again before the ports open
  task automatic bist();
    int     status;
    int     fail_bits;
    int     macros;
    longint started;
    macros = $countones(bist_mask & ((1 << MACROS) - 1));
    ring_write(ADDR_BIST_MASK, bist_mask);
    started = core_cycle;
    ring_write(ADDR_CONTROL, 16'h0002);
    status = 0;
    while (status < 0 || !status[2]) begin
      if (core_cycle - started > longint'(MARCH_CYCLES) * macros + BIST_SLACK) begin
        $display("lockstep: FAIL, the BIST of mask %04h not done after %0d clk_core cycles", bist_mask,
                 core_cycle - started);
        $error("lockstep: stimulus stopped");
        $finish;
      end
      settle(400);
      ring_read(ADDR_STATUS, status);
    end
    ring_read(ADDR_BIST_FAIL, fail_bits);
    bists++;
    $display("lockstep: BIST of mask %04h done after %0d clk_core cycles, STATUS %04h, BIST_FAIL %04h on 1.4",
             bist_mask, core_cycle - started, status, fail_bits);
    for (int k = 0; k < 6; k++)
      if (bist_mask[k])
        forget_macro(k);
    load_tables();
    configure();
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  // One step of traffic, picked at random
  task automatic episode();
    longint waited;
    waited = core_cycle;
    while (hit_queue.size() > 96 && core_cycle - waited < 4000)
      @(posedge clk_core);
    case (rng.range(0, 13))
      0, 1, 2, 3, 4, 5: begin
        seed_gap = rng.chance(50) ? 0 : rng.range(5, 40);
        hit_gap = rng.chance(50) ? 0 : rng.range(5, 40);
        back_pressure();
        add_batch(rng.range(2, 16), rng.range(0, 30), rng.range(0, 15), 0);
      end
      6, 7: begin
        seed_gap = 0;
        hit_gap = 0;
        seg_ready_percent = 100;
        seg_stall_permil = 0;
        add_batch(rng.range(6, 16), 0, 0, 1);
      end
      8: begin
        seg_block = 1;
        add_batch(rng.range(4, 10), rng.range(0, 10), 0, 1);
        settle(rng.range(200, 2000));
        seg_block = 0;
      end
      9, 10:
        register_traffic();
      11:
        table_rewrite();
      default:
        back_pressure();
    endcase
    settle(rng.range(10, 200));
  endtask

  // Chambers of few tubes in a short run, whose loading would otherwise
  // take most of the ring's time
  task automatic start_chamber();
    int codes[16];
    if (run_cycles < 100000) begin
      ch.standard(rng, 32, 32);
      ch.rt_bins = 6;
      for (int m = 0; m < 2; m++)
        for (int n = 0; n < 6; n++) begin
          ch.rt_value[m][n] = 160 * n + m;
          ch.rt_slope[m][n] = 160;
        end
    end else begin
      ch.standard(rng, 29, 34);
    end
    codes = '{1, 0, 0, 0, 2, 4, 9, 15, 15, 15, 15, 15, 15, 15, 15, 15};
    ch.set_weights(codes);
  endtask

  // Resets and the BIST fall at fixed shares of the run after the first
  // tables are loaded
  task automatic stimulus();
    real    core_reset_at[$];
    real    ring_reset_at[$];
    real    bist_at;
    longint start;
    longint span;
    core_reset_at = '{0.20, 0.88};
    ring_reset_at = '{0.30, 0.78};
    bist_at = 0.45;

    power_up();
    start_chamber();
    add_batch(3, 0, 0, 1);
    configure();
    start = core_cycle;
    span = run_cycles - start;
    $display("lockstep: first tables loaded and ports open at cycle %0d", start);
    forever begin
      if (core_reset_at.size() > 0 && core_cycle >= start + core_reset_at[0] * span) begin
        void'(core_reset_at.pop_front());
        core_reset();
      end else if (ring_reset_at.size() > 0 && core_cycle >= start + ring_reset_at[0] * span) begin
        void'(ring_reset_at.pop_front());
        ring_reset();
      end else if (bist_at > 0 && core_cycle >= start + bist_at * span) begin
        bist_at = 0;
        bist();
      end else begin
        episode();
      end
    end
  endtask

  task automatic finish_run();
    $display("lockstep: %0d seeds and %0d hits accepted, %0d segments sent, %0d seeds and %0d hits still offered",
             seeds_accepted, hits_accepted, segments_sent, seed_queue.size(), hit_queue.size());
    $display("lockstep: %0d ring answers (%0d refused or in error, %0d lost to ring resets), %0d core resets, %0d ring resets, %0d BIST",
             ring_answered, ring_refused, ring_vanished, core_resets, ring_resets, bists);
    $display("lockstep: %0d clk_core cycles at both edges and %0d clk_ring edges compared, %0d clk_core edges with an unknown valid, ready or valid data on 1.4, last transfer at cycle %0d",
             compared_core, compared_ring, unknown_edges, last_transfer);
    $display("lockstep: PASS, %0d clk_core cycles, 0 differences", core_cycle);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("bist_mask=%h", bist_mask));
    $display("lockstep: seed %0d, %0d clk_core cycles, BIST mask %04h", run_seed, run_cycles, bist_mask);
    rng = new(run_seed);
    port_rng = new(run_seed + 1000);
    ch = new();
    stimulus();
  end

endmodule
