// ---------------------------------------------------------------------------
// segment_fitter_tb.sv    Self-checking testbench of the segment fitter
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

// The engine count of the design is its own default. A run at another count
// sets ENGINES here and in the design together, from outside the bench.
module segment_fitter_tb #(
  parameter int ENGINES = 2
);

  import fit_model_pkg::*;
  import fit_stimulus_pkg::*;

  // -------------------------------------------------------------------------
  // Clocks, resets and ports
  // -------------------------------------------------------------------------

  real         period_ns     = 7.142;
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
  logic        seg_ready     = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data  = 8'h0;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = 8'h0;
  wire  [7:0]  scan_out;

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

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // The ring clock runs free of the core clock, as on the chip, and rises
  // first at 26.3 ns, off the core's edges. Its period wanders about 50 ns
  // in a triangle of two ramps of RING_RAMP cycles, so that its rising edges
  // sweep every phase of the core clock in each run, whatever the core
  // period. Edge times are kept in femtoseconds, so that every simulator
  // places them on the same picosecond.
  localparam longint RING_PERIOD_FS = 64'd50_000_000;
  localparam longint RING_WANDER_FS = 64'd25_000;
  localparam int     RING_RAMP      = 2000;
  localparam int     PHASE_BINS     = 32;

  longint ring_edges       = 0;
  longint ring_period_min  = 0;
  longint ring_period_max  = 0;
  bit     ring_phase_seen[PHASE_BINS];

  initial begin
    longint edge_fs;
    longint period_fs;
    longint now_ps;
    longint next_ps;
    longint core_half_ps;
    int     position;

    #26.3;
    edge_fs = 64'd26_300_000;
    now_ps = 26300;
    forever begin
      clk_ring = 1'b1;

      // Phase to the core clock, whose rising edges fall at odd multiples
      // of its half period
      core_half_ps = longint'(period_ns * 500.0);
      ring_phase_seen[((now_ps + core_half_ps) % (2 * core_half_ps)) * PHASE_BINS / (2 * core_half_ps)] = 1;

      position = ring_edges % (2 * RING_RAMP);
      if (position >= RING_RAMP)
        position = 2 * RING_RAMP - position;
      period_fs = RING_PERIOD_FS - RING_WANDER_FS + 2 * RING_WANDER_FS * position / RING_RAMP;
      if (ring_edges == 0 || period_fs < ring_period_min)
        ring_period_min = period_fs;
      if (ring_edges == 0 || period_fs > ring_period_max)
        ring_period_max = period_fs;
      ring_edges++;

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

  function automatic int ring_phase_bins();
    int count;
    count = 0;
    foreach (ring_phase_seen[i])
      count += ring_phase_seen[i];
    return count;
  endfunction

  initial forever #20.0 test_clk = ~test_clk;

  // The bench samples the ports at the rising edges and drives them at the
  // falling edges. The block's clocks pass a clock mux, so an input changed
  // at the rising edge could reach a flip-flop in the same time step.
  longint core_cycle = 0;
  longint ring_cycle = 0;

  // -------------------------------------------------------------------------
  // Run state
  // -------------------------------------------------------------------------

  typedef enum int { PORTS_CLOSED, PORTS_OPENING, PORTS_OPEN, PORTS_CLOSING } ports_t;

  typedef struct {
    logic [47:0] word;
    int          gap;
  } seed_item_t;

  typedef struct {
    logic [31:0] word;
    int          gap;
    bit          pause_after;
  } hit_item_t;

  string         test_name         = "smoke";
  int            run_seed          = 1;
  longint        watchdog_cycles   = 400000;
  int            errors            = 0;
  bit            core_armed        = 0;
  bit            ring_armed        = 0;
  prng           rng;
  prng           port_rng;
  register_model regs;
  pairing_model  pairing;
  chamber        ch;
  ports_t        ports             = PORTS_CLOSED;

  seed_item_t    seed_queue[$];
  hit_item_t     hit_queue[$];
  bit            seed_shown        = 0;
  bit            hit_shown         = 0;
  int            seed_wait         = -1;
  int            hit_wait          = -1;
  bit            seed_pause        = 0;
  bit            hit_pause         = 0;
  bit            ml_block[2]       = '{0, 0};
  int            seg_ready_percent = 100;
  int            seg_stall_percent = 0;
  int            seg_stall_left    = 0;
  int            next_id           = 0;
  int            last_group_id     = -1;

  int            core_reset_edges  = 0;
  bit            drop_window       = 0;
  bit            seg_hold          = 0;
  logic [63:0]   seg_held          = 64'h0;

  longint        seeds_accepted    = 0;
  longint        hits_accepted     = 0;
  longint        segments_checked  = 0;
  longint        seg_times[$];
  realtime       seg_stamps[$];
  bit            latency_on        = 0;
  longint        latency_bound     = 0;
  longint        accept_times[$];
  longint        latencies[$];
  longint        sum_passes        = 0;
  longint        sum_fitted        = 0;
  longint        sum_flips         = 0;
  longint        sum_flip_chances  = 0;
  longint        sum_singular      = 0;
  longint        pass_count[4]     = '{0, 0, 0, 0};

  int            entry_hits[2][256];
  bit            bist_running      = 0;
  bit            bist_done         = 0;

  // Table writes on the ring, oldest first, and the switch points that each
  // may have: the count of hits accepted before a possible access slot
  typedef struct {
    candidate_t  cand;
    logic [63:0] word;
    longint      number;
  } held_segment_t;

  ring_packet    table_packets[$];
  longint        switch_points[int][$];
  bit            write_placed[int];
  held_segment_t held_segments[$];
  int            straddled         = 0;
  int            split_seen        = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("BENCH FAIL %s: core cycle %0d, ring cycle %0d: %s", test_name, core_cycle, ring_cycle, message);
  endfunction

  function automatic string seg_fields(logic [63:0] w);
    return $sformatf("id %02h mask %02h chi %04h intercept %04h slope %04h", w[63:56], w[55:48], w[47:32], w[31:16], w[15:0]);
  endfunction

  // -------------------------------------------------------------------------
  // Queueing latency
  // -------------------------------------------------------------------------

  // Bound of Specification, section 5.3, which holds while seg_ready is high
  // and every hit group is offered without gaps. Only the runs that keep
  // both conditions measure.
  localparam int SEED_QUEUE       = 256;
  localparam int ENTRY_CYCLES     = 80;
  localparam int GROUP_CYCLES     = 22;
  localparam int CANDIDATE_CYCLES = 160;
  localparam int FIT_CYCLES       = 128;
  localparam int OUTPUT_CYCLES    = 8;
  localparam int SEGMENT_CYCLES   = 6;

  function automatic longint latency_limit();
    longint per_engine;
    per_engine = (SEED_QUEUE + ENGINES - 1) / ENGINES;
    return ENTRY_CYCLES + (GROUP_CYCLES + SEGMENT_CYCLES) * (ENGINES - 1)
           + CANDIDATE_CYCLES * (per_engine - 1) + FIT_CYCLES + OUTPUT_CYCLES;
  endfunction

  // Cycles from the seed's acceptance to the transfer of its segment
  function automatic void take_latency(int id);
    longint latency;
    if (accept_times.size() == 0) begin
      fail($sformatf("segment of candidate %03h with no seed acceptance on record", id));
      return;
    end
    latency = core_cycle - accept_times.pop_front();
    latencies.push_back(latency);
    if (latency > latency_bound)
      fail($sformatf("candidate %03h: %0d cycles from seed acceptance to segment, above the bound of %0d",
                     id, latency, latency_bound));
  endfunction

  function automatic void report_latency(string prefix, int count);
    longint worst;
    longint sum;
    if (latencies.size() != count) begin
      fail($sformatf("%0d latencies measured for %0d candidates", latencies.size(), count));
      return;
    end
    worst = 0;
    sum = 0;
    foreach (latencies[i]) begin
      sum += latencies[i];
      if (latencies[i] > worst)
        worst = latencies[i];
    end
    $display("FIGURE %slatency_worst_cycles %0d", prefix, worst);
    $display("FIGURE %slatency_mean_cycles %0.1f", prefix, real'(sum) / count);
    $display("latency bound %0d cycles at ENGINES = %0d", latency_bound, ENGINES);
  endfunction

  // -------------------------------------------------------------------------
  // Core ports
  // -------------------------------------------------------------------------

  task automatic model_core_reset();
    pairing.clear();
    regs.core_reset();
    ports = PORTS_CLOSED;
    seg_hold = 0;
    if (bist_running)
      regs.forget_tables();
    bist_running = 0;
    bist_done = 0;
  endtask

  // Fields that a directed case requires of its segment, by candidate ID,
  // checked on top of the model. A word that equals 'avoid' is a failure.
  typedef struct {
    string       what;
    logic [63:0] value;
    logic [63:0] care;
    logic [63:0] avoid;
  } directed_t;

  directed_t directed[int];
  int        directed_seen = 0;

  function automatic void expect_fields(int id, string what, logic [63:0] value, logic [63:0] care,
                                        logic [63:0] avoid = 64'hFFFF_FFFF_FFFF_FFFF);
    directed_t d;
    d.what = what;
    d.value = value;
    d.care = care;
    d.avoid = avoid;
    directed[id] = d;
  endfunction

  function automatic void check_directed(int id, logic [63:0] word);
    directed_t d;
    if (!directed.exists(id))
      return;
    d = directed[id];
    directed.delete(id);
    directed_seen++;
    if ((word & d.care) !== (d.value & d.care))
      fail($sformatf("%s: got %s, required %s in the fields %016h", d.what, seg_fields(word), seg_fields(d.value), d.care));
    if ((word & 64'h00FF_FFFF_FFFF_FFFF) === (d.avoid & 64'h00FF_FFFF_FFFF_FFFF))
      fail($sformatf("%s: got %s, the word of the line that entered the last pass", d.what, seg_fields(word)));
  endfunction

  // The switch point of each write that some hit of the candidate straddles
  // is one of its possible slots, and every segment must agree on it
  function automatic void judge_segment(candidate_t cand, logic [63:0] word, longint number);
    fit_result_t r;
    fit_result_t first;
    int          writes[$];
    longint      orders[$][$];
    int          splits[$][$];
    bit          allowed[$][int];
    int          combos;
    int          matched;
    logic [63:0] words[$];
    string       expected;

    foreach (cand.hits[i])
      if (cand.hits[i].write != 0) begin
        int found[$];
        found = writes.find_first_index(x) with (x == cand.hits[i].write);
        if (found.size() == 0) begin
          longint none[$];
          int     none_split[$];
          bit     none_allowed[int];
          writes.push_back(cand.hits[i].write);
          orders.push_back(none);
          splits.push_back(none_split);
          allowed.push_back(none_allowed);
          found.push_back(writes.size() - 1);
        end
        orders[found[0]].push_back(cand.hits[i].order);
      end
    combos = 1;
    foreach (writes[w]) begin
      longint slots[$];
      slots = switch_points[writes[w]];
      orders[w].sort();
      foreach (slots[j]) begin
        int split;
        split = 0;
        foreach (orders[w][o])
          if (orders[w][o] < slots[j])
            split++;
        if (!(split inside {splits[w]}))
          splits[w].push_back(split);
      end
      combos *= splits[w].size();
    end

    matched = 0;
    for (int c = 0; c < combos; c++) begin
      conv_hit_t hits[$];
      int        rest;
      int        pick[$];
      rest = c;
      foreach (writes[w]) begin
        pick.push_back(splits[w][rest % splits[w].size()]);
        rest /= splits[w].size();
      end
      hits = cand.hits;
      foreach (hits[i])
        foreach (writes[w])
          if (hits[i].write == writes[w]) begin
            int earlier;
            earlier = 0;
            foreach (orders[w][o])
              if (orders[w][o] < hits[i].order)
                earlier++;
            if (earlier >= pick[w]) begin
              hits[i].y = hits[i].new_y;
              hits[i].z = hits[i].new_z;
              hits[i].radius = hits[i].new_radius;
              hits[i].k = hits[i].new_k;
            end
          end
      r = fit_candidate(cand.seed, hits, cand.cut, cand.tol);
      if (!(r.word inside {words}))
        words.push_back(r.word);
      if (c == 0 || (r.word === word && matched == 0))
        first = r;
      if (r.word === word) begin
        matched++;
        foreach (writes[w])
          allowed[w][pick[w]] = 1;
      end
    end
    r = first;

    // A segment that differs with the write before and after all its hits
    // in the window tells the sides of the slot apart
    if (writes.size() > 0) begin
      conv_hit_t hits[$];
      fit_result_t r_new;
      straddled++;
      hits = cand.hits;
      foreach (hits[i])
        if (hits[i].write != 0) begin
          hits[i].y = hits[i].new_y;
          hits[i].z = hits[i].new_z;
          hits[i].radius = hits[i].new_radius;
          hits[i].k = hits[i].new_k;
        end
      r_new = fit_candidate(cand.seed, hits, cand.cut, cand.tol);
      if (r_new.word !== fit_candidate(cand.seed, cand.hits, cand.cut, cand.tol).word)
        split_seen++;
    end

    if (r.singular)
      sum_singular++;
    if (r.fitted)
      pass_count[r.passes - 1]++;
    if (r.fitted) begin
      sum_fitted++;
      sum_passes += r.passes;
      sum_flips += r.flips;
      sum_flip_chances += r.flip_chances;
    end
    if (matched == 0) begin
      string passes;
      passes = "";
      for (int p = 0; p < r.passes; p++)
        passes = {passes, $sformatf(" [pass %0d chi %0d mask %02h above cut %0d]", p + 1, r.chi_pass[p], r.mask_pass[p], r.above_cut[p])};
      expected = seg_fields(r.word);
      for (int i = 1; i < words.size() && i < 4; i++)
        expected = {expected, " or ", seg_fields(words[i])};
      fail($sformatf("segment %0d (candidate %03h, %0d hits%s): got %s, expected %s; model: %0d passes%s%s",
                     number, cand.seed.id, cand.hits.size(),
                     (writes.size() > 0) ? $sformatf(", across %0d table writes", writes.size()) : "",
                     seg_fields(word), expected, r.passes, r.singular ? " singular" : "", passes));
      return;
    end

    // Keep the slots that give this segment
    foreach (writes[w]) begin
      longint slots[$];
      longint kept[$];
      slots = switch_points[writes[w]];
      foreach (slots[j]) begin
        int split;
        split = 0;
        foreach (orders[w][o])
          if (orders[w][o] < slots[j])
            split++;
        if (allowed[w].exists(split))
          kept.push_back(slots[j]);
      end
      switch_points[writes[w]] = kept;
    end
  endfunction

  task automatic check_segment(logic [63:0] word);
    candidate_t cand;
    bit         held;
    if (!pairing.front_ready()) begin
      fail($sformatf("segment with no candidate complete in the model: %s (model: %0d candidates%s, %0d unpaired seeds, group %03h state %0d with %0d hits waiting)",
                     seg_fields(word), pairing.candidates.size(),
                     (pairing.candidates.size() > 0) ? $sformatf(", oldest %03h with %0d hits", pairing.candidates[0].seed.id, pairing.candidates[0].hits.size()) : "",
                     pairing.seeds.size(), pairing.group_id, pairing.group_state, pairing.pending.size()));
      return;
    end
    cand = pairing.candidates.pop_front();
    check_directed(cand.seed.id, word);
    if (latency_on)
      take_latency(cand.seed.id);
    segments_checked++;
    regs.segments = (regs.segments + 1) & 16'hFFFF;
    seg_times.push_back(core_cycle);
    seg_stamps.push_back($realtime);

    // A segment waits until every write its hits straddle has been placed
    held = 0;
    foreach (cand.hits[i])
      if (cand.hits[i].write != 0 && !write_placed.exists(cand.hits[i].write))
        held = 1;
    if (held) begin
      held_segment_t h;
      h.cand = cand;
      h.word = word;
      h.number = segments_checked;
      held_segments.push_back(h);
    end else begin
      judge_segment(cand, word, segments_checked);
    end
  endtask

  logic        seed_valid_next = 1'b0;
  logic [47:0] seed_data_next  = 48'h0;
  logic        hit_valid_next  = 1'b0;
  logic [31:0] hit_data_next   = 32'h0;
  logic        seg_ready_next  = 1'b0;

  always @(negedge clk_core) begin
    seed_valid <= seed_valid_next;
    seed_data <= seed_data_next;
    hit_valid <= hit_valid_next;
    hit_data <= hit_data_next;
    seg_ready <= seg_ready_next;
  end

  function automatic bit hit_blocked(logic [31:0] word);
    return ml_block[word[18]];
  endfunction

  always @(posedge clk_core) begin : core_ports
    bit seed_fire;
    bit hit_fire;
    bit seg_fire;
    bit in_reset;
    int open_write;
    conv_hit_t conv;

    core_cycle = core_cycle + 1;
    seed_fire = seed_valid && seed_ready;
    hit_fire = hit_valid && hit_ready;
    seg_fire = seg_valid && seg_ready;
    if (!rst_core_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;
    in_reset = !rst_core_n && core_reset_edges >= 4;

    // Port rules
    if (core_armed) begin
      if ($isunknown({hit_ready, seed_ready, seg_valid}))
        fail("control output of a core port is unknown");
      if (seg_valid && $isunknown(seg_data))
        fail("seg_data unknown while seg_valid");
      if (in_reset && (seed_fire || hit_fire))
        fail("an input port accepted during core reset");
      if (in_reset && seg_valid)
        fail("seg_valid high during core reset");
      if (ports == PORTS_CLOSED && rst_core_n && seed_fire)
        fail("seed accepted while the configured bit is clear");
      if (ports == PORTS_CLOSED && rst_core_n && hit_fire)
        fail("hit accepted while the configured bit is clear");
      if (seg_hold && rst_core_n && !drop_window) begin
        if (!seg_valid)
          fail($sformatf("seg_valid fell before the transfer of %s", seg_fields(seg_held)));
        else if (seg_data !== seg_held)
          fail($sformatf("seg_data changed from %s to %s before the transfer", seg_fields(seg_held), seg_fields(seg_data)));
      end
    end
    seg_hold = seg_valid && !seg_ready && rst_core_n;
    seg_held = seg_data;

    // Access slots of table writes
    close_writes();
    open_write = write_window();
    if (open_write != 0 && rst_core_n && !hit_ready
        && (switch_points[open_write].size() == 0 || switch_points[open_write][$] != hits_accepted))
      switch_points[open_write].push_back(hits_accepted);

    // Transfers
    if (seed_fire) begin
      if (rst_core_n) begin
        pairing.push_seed(seed_data);
        seeds_accepted++;
        if (latency_on)
          accept_times.push_back(core_cycle);
      end
      if (seed_queue.size() > 0)
        void'(seed_queue.pop_front());
      seed_shown = 0;
      seed_wait = -1;
    end
    if (hit_fire) begin
      if (rst_core_n) begin
        conv = regs.convert(hit_data);
        conv.order = int'(hits_accepted);
        if (open_write != 0) begin
          conv_hit_t after;
          after = regs.convert(hit_data, 1);
          if (after.y != conv.y || after.z != conv.z || after.radius != conv.radius || after.k != conv.k) begin
            conv.write = open_write;
            conv.new_y = after.y;
            conv.new_z = after.z;
            conv.new_radius = after.radius;
            conv.new_k = after.k;
          end
        end
        if (regs.unloaded_use != "") begin
          fail({"a hit uses a table entry that the bench did not load: ", regs.unloaded_use});
          regs.unloaded_use = "";
        end
        pairing.push_hit(hit_data, conv);
        hits_accepted++;
        entry_hits[hit_data[18]][hit_data[17:10]]++;
      end
      if (hit_queue.size() > 0) begin
        if (hit_queue[0].pause_after)
          hit_pause = 1;
        void'(hit_queue.pop_front());
      end
      hit_shown = 0;
      hit_wait = -1;
    end
    if (seg_fire && !in_reset && core_armed)
      check_segment(seg_data);
    if (!rst_core_n && core_reset_edges == 3)
      model_core_reset();

    // Next words
    if (!seed_shown && seed_queue.size() > 0 && !seed_pause) begin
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

    if (!hit_shown && hit_queue.size() > 0 && !hit_pause && !hit_blocked(hit_queue[0].word)) begin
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

    if (seg_stall_left > 0) begin
      seg_stall_left--;
      seg_ready_next = 1'b0;
    end else if (seg_stall_percent > 0 && port_rng.range(0, 999) < seg_stall_percent) begin
      seg_stall_left = port_rng.range(20, 400);
      seg_ready_next = 1'b0;
    end else begin
      seg_ready_next = (seg_ready_percent >= 100) || port_rng.chance(seg_ready_percent);
    end

    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: no end after %0d core cycles (%0d seeds and %0d hits waiting, %0d candidates in the model)",
                     watchdog_cycles, seed_queue.size(), hit_queue.size(), pairing.candidates.size()));
      finish_run();
    end
  end

  // -------------------------------------------------------------------------
  // Ring master and checker
  // -------------------------------------------------------------------------

  localparam int RING_LATENCY = 16;
  localparam int RING_SPACING = 16;

  ring_packet ring_sent[$];
  ring_packet ring_flight[$];
  longint     ring_killed_entry[$];
  longint     ring_killed_at[$];
  bit         in_run            = 0;
  bit         out_run           = 0;
  longint     out_start         = 0;
  logic [7:0] out_bytes[$];
  int         ring_reset_edges  = 0;
  longint     ring_last_header  = -100;

  function automatic void ring_check(ring_packet p, longint start);
    logic [7:0] h;
    logic [7:0] g;
    logic [3:0] hop;
    string      text;
    h = p.bytes[0];
    g = out_bytes[0];
    hop = h[3:0] - 4'd1;
    text = $sformatf("ring packet '%s' (in %02h %02h %02h %02h %02h, out", p.what,
                     p.bytes[0], p.bytes[1], p.bytes[2], p.bytes[3], p.bytes[4]);
    foreach (out_bytes[i])
      text = {text, $sformatf(" %02h", out_bytes[i])};
    text = {text, ")"};
    p.result = out_bytes;
    p.done = 1;
    if (out_bytes.size() != p.bytes.size()) begin
      fail($sformatf("%s: left as a run of %0d bytes", text, out_bytes.size()));
      return;
    end
    if (p.outcome == EXPECT_UNCHANGED) begin
      foreach (p.bytes[i])
        if (out_bytes[i] !== p.bytes[i])
          fail({text, ": a run of other length must pass unchanged"});
      return;
    end
    for (int i = 1; i < 3; i++)
      if (out_bytes[i] !== p.bytes[i])
        fail({text, ": address bytes changed"});
    case (p.outcome)
      EXPECT_PASSED: begin
        if (g !== {h[7:4], hop} || out_bytes[3] !== p.bytes[3] || out_bytes[4] !== p.bytes[4])
          fail({text, ": expected unchanged but for the hop count"});
      end
      EXPECT_PERFORMED: begin
        if (g !== {2'b00, h[5:4], hop})
          fail({text, ": expected performed, flags clear, hop count decremented"});
        else if (h[5:4] == 2'd1 && p.expect_data >= 0 && {out_bytes[3], out_bytes[4]} !== 16'(p.expect_data))
          fail($sformatf("%s: read of %04h returned %04h, expected %04h", text, p.address(),
                         {out_bytes[3], out_bytes[4]}, p.expect_data));
      end
      EXPECT_NOT_ACCEPTED: begin
        if (g !== {2'b10, h[5:4], hop})
          fail({text, ": expected the not-accepted flag"});
      end
      EXPECT_ERROR: begin
        if (g !== {2'b01, h[5:4], hop})
          fail({text, ": expected the error flag"});
      end
      default: ;
    endcase
  endfunction

  always @(posedge clk_ring) begin : ring_monitor
    int found;
    ring_cycle = ring_cycle + 1;
    if (!rst_ring_n)
      ring_reset_edges++;
    else
      ring_reset_edges = 0;

    // A packet inside the node at a ring reset must not come out once the
    // reset has reached it, two synchronizer stages later
    if (ring_reset_edges == 1)
      foreach (ring_flight[i]) begin
        ring_flight[i].may_vanish = 1;
        ring_killed_entry.push_back(ring_flight[i].entry);
        ring_killed_at.push_back(ring_cycle);
      end

    // Input runs as the node samples them
    if (ring_in_valid) begin
      if (!in_run) begin
        if (ring_sent.size() == 0) begin
          fail("the bench drove a ring run it did not list");
        end else begin
          ring_packet p;
          p = ring_sent.pop_front();
          p.entry = ring_cycle;
          if (!rst_ring_n)
            p.may_vanish = 1;
          ring_flight.push_back(p);
        end
      end
      in_run = 1;
    end else begin
      in_run = 0;
    end

    // Output runs
    if (ring_armed) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid unknown");
      if (!rst_ring_n && ring_reset_edges >= 4 && ring_out_valid)
        fail("ring_out_valid high during ring reset");
      if (ring_out_valid) begin
        if (!out_run) begin
          out_start = ring_cycle;
          out_bytes.delete();
        end
        out_run = 1;
        out_bytes.push_back(ring_out_data);
      end else if (out_run) begin
        out_run = 0;
        found = -1;
        foreach (ring_flight[i])
          if (ring_flight[i].entry + RING_LATENCY == out_start)
            found = i;
        if (found < 0) begin
          if (!(ring_reset_edges > 0 && ring_reset_edges < 4))
            fail($sformatf("ring output run of %0d bytes at ring cycle %0d matches no packet that entered %0d cycles before",
                           out_bytes.size(), out_start, RING_LATENCY));
        end else begin
          ring_packet p;
          bit killed;
          p = ring_flight[found];
          ring_flight.delete(found);
          killed = 0;
          foreach (ring_killed_entry[i])
            if (ring_killed_entry[i] == p.entry && out_start > ring_killed_at[i] + 2)
              killed = 1;
          if (killed)
            fail($sformatf("ring packet '%s' was inside the node at a ring reset but came out", p.what));
          ring_check(p, out_start);
        end
      end
      for (int i = ring_flight.size() - 1; i >= 0; i--)
        if (ring_cycle > ring_flight[i].entry + RING_LATENCY + ring_flight[i].bytes.size() + 1) begin
          ring_packet p;
          p = ring_flight[i];
          ring_flight.delete(i);
          p.done = 1;
          if (p.may_vanish)
            p.vanished = 1;
          else
            fail($sformatf("ring packet '%s' did not leave ring_out %0d cycles after it entered", p.what, RING_LATENCY));
        end
    end
  end

  // One process drives ring_in from a queue, so that the writes and reads
  // below are plain functions
  ring_packet ring_tx[$];
  bit         ring_busy         = 0;

  initial begin : ring_driver
    forever begin
      @(negedge clk_ring);
      if (ring_tx.size() > 0 && !ring_in_valid) begin
        ring_packet p;
        p = ring_tx[0];
        if (ring_cycle + 1 - ring_last_header >= p.spacing) begin
          void'(ring_tx.pop_front());
          ring_busy = 1;
          ring_sent.push_back(p);
          ring_last_header = ring_cycle + 1;
          if (p.release_ring_reset)
            rst_ring_n <= 1'b1;
          if (p.release_core_reset)
            rst_core_n <= 1'b1;
          foreach (p.bytes[i]) begin
            if (i == p.ring_reset_at)
              rst_ring_n <= 1'b0;
            ring_in_valid <= 1'b1;
            ring_in_data <= p.bytes[i];
            @(negedge clk_ring);
          end
          ring_in_valid <= 1'b0;
          ring_in_data <= 8'h00;
          if (p.release_core_after >= 0) begin
            repeat (p.release_core_after) @(negedge clk_ring);
            rst_core_n <= 1'b1;
          end
          ring_busy = 0;
        end
      end
    end
  end

  function automatic void ring_send(ring_packet p, int spacing = RING_SPACING);
    p.spacing = spacing;
    ring_tx.push_back(p);
  endfunction

  task automatic ring_wait(ring_packet p);
    while (!p.done)
      @(posedge clk_ring);
  endtask

  function automatic void ring_write(int addr, int data, int spacing = RING_SPACING);
    ring_packet p;
    int         sent;
    p = new($sformatf("write %04h = %04h", addr, data & 16'hFFFF), 0, 0, 0, addr, data, EXPECT_PERFORMED);
    sent = regs.in_flight.size();
    regs.write(addr, data);
    if (regs.in_flight.size() > sent) begin
      p.table_write = regs.in_flight[$].serial;
      table_packets.push_back(p);
    end
    ring_send(p, spacing);
  endfunction

  // A table access enters the conversion pipeline in a slot of its own, with
  // hit_ready low, after the node's decision on its packet and before the
  // answer is due nine ring cycles later. Every clk_core edge in that window
  // with hit_ready low may be the slot of the oldest write.
  localparam int DECISION_CYCLES = 5;
  localparam int ANSWER_CYCLES   = DECISION_CYCLES + 9;

  function automatic int write_window();
    if (table_packets.size() == 0 || table_packets[0].entry < 0
        || ring_cycle < table_packets[0].entry + DECISION_CYCLES)
      return 0;
    return table_packets[0].table_write;
  endfunction

  function automatic void judge_held();
    for (int i = 0; i < held_segments.size(); i++) begin
      bit ready;
      ready = 1;
      foreach (held_segments[i].cand.hits[j])
        if (held_segments[i].cand.hits[j].write != 0 && !write_placed.exists(held_segments[i].cand.hits[j].write))
          ready = 0;
      if (ready) begin
        judge_segment(held_segments[i].cand, held_segments[i].word, held_segments[i].number);
        held_segments.delete(i);
        i--;
      end
    end
  endfunction

  function automatic void close_writes();
    while (table_packets.size() > 0 && table_packets[0].entry >= 0
           && ring_cycle >= table_packets[0].entry + ANSWER_CYCLES) begin
      ring_packet p;
      p = table_packets.pop_front();
      regs.retire_write();
      write_placed[p.table_write] = 1;
      if (switch_points[p.table_write].size() == 0)
        fail($sformatf("ring packet '%s': hit_ready never low between the decision and the answer", p.what));
      judge_held();
    end
  endfunction

  function automatic void ring_read(int addr, int expect_data, int spacing = RING_SPACING);
    ring_packet p;
    p = new($sformatf("read %04h", addr), 0, 1, 0, addr, 16'hA5C3, EXPECT_PERFORMED);
    p.expect_data = expect_data;
    ring_send(p, spacing);
  endfunction

  // The SRAM's contents at an entry that no write has loaded are unknown,
  // and a read of one is a fault of the stimulus, so the run stops there
  function automatic void ring_read_model(int addr);
    if ((addr & 16'hFFFF) < 16'h0A00 && regs.read(addr & 16'hFFFF) < 0) begin
      fail($sformatf("bench: ring read of table entry %04h, which no write has loaded", addr & 16'hFFFF));
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    end
    ring_read(addr, regs.read(addr));
  endfunction

  task automatic ring_read_value(int addr, output int value);
    ring_packet p;
    p = new($sformatf("read %04h", addr), 0, 1, 0, addr, 0, EXPECT_PERFORMED);
    ring_send(p);
    ring_wait(p);
    value = p.read_data();
  endtask

  task automatic ring_drain();
    while (ring_tx.size() > 0 || ring_busy || ring_sent.size() > 0 || ring_flight.size() > 0)
      @(posedge clk_ring);
  endtask

  function automatic int status_expected();
    return {bist_done, bist_running, regs.configured};
  endfunction

  // -------------------------------------------------------------------------
  // Resets and configuration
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
    core_armed = 1;
    ring_armed = 1;
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk_core);
    rst_core_n <= 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n <= 1'b1;
    @(posedge clk_core);
  endtask

  // Entries that already hold their value are skipped, so that the tables
  // can be topped up for new traffic
  function automatic void load_tables();
    int addr[$];
    int data[$];
    ch.load_list(addr, data);
    for (int i = 0; i < addr.size(); i++) begin
      if (addr[i] >= ADDR_RT && addr[i] < 16'h0A00) begin
        if (regs.read(addr[i]) != data[i] || regs.read(addr[i] + 1) != data[i + 1]) begin
          ring_write(addr[i], data[i]);
          ring_write(addr[i + 1], data[i + 1]);
        end
        i++;
      end else if (regs.read(addr[i]) != data[i]) begin
        ring_write(addr[i], data[i]);
      end
    end
  endfunction

  task automatic configure();
    ring_packet p;
    p = new("set configured", 0, 0, 0, ADDR_CONTROL, 1, EXPECT_PERFORMED);
    regs.write(ADDR_CONTROL, 1);
    if (ports == PORTS_CLOSED)
      ports = PORTS_OPENING;
    ring_send(p);
    ring_wait(p);
    if (ports == PORTS_OPENING)
      ports = PORTS_OPEN;
  endtask

  task automatic setup(int cut, int tol);
    load_tables();
    if (cut != regs.residual_cut)
      ring_write(ADDR_RESIDUAL_CUT, cut);
    if (tol != regs.settle_tol)
      ring_write(ADDR_SETTLE_TOL, tol);
    configure();
  endtask

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  int seed_gap_percent = 0;
  int hit_gap_percent  = 0;

  function automatic int draw_gap(int percent);
    if (percent == 0 || !rng.chance(percent))
      return 0;
    if (rng.chance(10))
      return rng.range(20, 120);
    return rng.range(1, 8);
  endfunction

  function automatic void push_seed(int slope, int intercept, int id);
    seed_item_t s;
    s.word = seed_word(slope, intercept, id);
    s.gap = draw_gap(seed_gap_percent);
    seed_queue.push_back(s);
  endfunction

  function automatic void push_group(raw_hit_t hits[$], int id);
    foreach (hits[i]) begin
      hit_item_t h;
      h.word = hit_word(hits[i], id, i == hits.size() - 1);
      h.gap = draw_gap(hit_gap_percent);
      h.pause_after = 0;
      hit_queue.push_back(h);
      ch.mark(hits[i]);
    end
  endfunction

  // One candidate on a random track of the standard chamber
  function automatic void random_candidate(int count, int noise_percent, bit stale_before);
    raw_hit_t hits[$];
    int       intercept;
    int       slope;
    int       id;
    int       seed_intercept;
    int       seed_slope;
    intercept = rng.range(-1000, 800);
    slope = rng.range(-600, 600);
    id = next_id;
    next_id = (next_id + 1) & 12'hFFF;
    track_hits(ch, rng, intercept, slope, count, noise_percent, hits);
    if (stale_before) begin
      raw_hit_t old[$];
      int       old_id;
      int       old_intercept;
      int       old_slope;
      int       old_count;
      old_id = (last_group_id >= 0) ? ((last_group_id - rng.range(0, 3)) & 12'hFFF) : ((id - 1 - rng.range(0, 3)) & 12'hFFF);
      old_count = rng.range(1, 8);
      old_slope = rng.range(-600, 600);
      old_intercept = rng.range(-1000, 800);
      track_hits(ch, rng, old_intercept, old_slope, old_count, 0, old);
      push_group(old, old_id);
    end
    seed_intercept = intercept + rng.range(-40, 40);
    seed_slope = slope + rng.range(-150, 150);
    push_seed(seed_slope, seed_intercept, id);
    if (hits.size() > 0) begin
      push_group(hits, id);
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

  function automatic void random_traffic(int count, int noise_percent, int stale_percent);
    for (int k = 0; k < count; k++) begin
      int n;
      n = random_count();
      if (k == count - 1 && n == 0)
        n = 8;
      random_candidate(n, noise_percent, rng.chance(stale_percent));
    end
  endfunction

  // New entries are loaded before the new hits may enter
  task automatic add_random(int count, int noise_percent);
    bit paused;
    paused = hit_pause;
    hit_pause = 1;
    while (hit_shown)
      @(posedge clk_core);
    for (int k = 0; k < count; k++)
      random_candidate(8, noise_percent, 0);
    load_tables();
    ring_drain();
    hit_pause = paused;
  endtask

  task automatic wait_idle();
    while (seed_queue.size() > 0 || hit_queue.size() > 0 || pairing.candidates.size() > 0)
      @(posedge clk_core);
    repeat (20) @(posedge clk_core);
  endtask

  task automatic check_counters();
    ring_drain();
    ring_read(ADDR_STALE_GROUPS, regs.stale_groups);
    ring_read(ADDR_DROPPED_HITS, regs.dropped_hits);
    ring_read(ADDR_SEGMENTS, regs.segments);
    ring_read(ADDR_STATUS, status_expected());
    ring_drain();
  endtask

  function automatic void standard_weights();
    int codes[16];
    codes = '{1, 0, 0, 0, 2, 4, 9, 15, 15, 15, 15, 15, 15, 15, 15, 15};
    ch.set_weights(codes);
  endfunction

  // -------------------------------------------------------------------------
  // Runs
  // -------------------------------------------------------------------------

  task automatic run_smoke();
    ch.standard(rng, 30, 33);
    standard_weights();
    for (int k = 0; k < 6; k++)
      random_candidate((k == 2) ? 3 : 8, 0, 0);
    setup(16'h0140, 16'h0040);
    wait_idle();
    check_counters();
  endtask

  task automatic run_random(int count);
    seed_gap_percent = 40;
    hit_gap_percent = 30;
    seg_ready_percent = 60;
    seg_stall_percent = 3;
    next_id = (run_seed == 1) ? 12'hF80 : rng.range(0, 4095);
    ch.standard(rng, 28, 35);
    standard_weights();
    random_traffic(count, 8, 4);
    setup(16'h0140, 16'h0040);
    wait_idle();
    check_counters();
  endtask

  // Each template's search starts from its own seed, one that reaches a side
  // change of every hit in every pass (found with tb/virus_search_tb.sv)
  localparam int     VIRUS_SEARCH_STEPS    = 20000;
  localparam longint VIRUS_SEARCH_SEEDS[4] = '{1008, 1009, 1018, 1007};

  // Seeds and hit groups of the four templates in turn
  task automatic push_virus(int count);
    template_t templates[4];
    ch.linear_rt(16);
    for (int j = 0; j < 4; j++) begin
      prng search_rng;
      search_rng = new(VIRUS_SEARCH_SEEDS[j]);
      virus_search(ch, search_rng, j, VIRUS_SEARCH_STEPS, templates[j]);
    end
    next_id = rng.range(0, 4095);
    for (int k = 0; k < count; k++) begin
      int id;
      id = next_id;
      next_id = (next_id + 1) & 12'hFFF;
      push_seed(templates[k % 4].slope, templates[k % 4].intercept, id);
      push_group(templates[k % 4].hits, id);
    end
  endtask

  task automatic run_power_virus();
    int  count;
    int  first;
    real per_candidate;
    count = 128;
    first = 16;
    push_virus(count);
    latency_on = 1;
    setup(16'hFFFF, 0);
    wait_idle();
    check_counters();
    report_latency("virus_", count);
    if (seg_times.size() == count) begin
      per_candidate = real'(seg_times[count - 1] - seg_times[first]) / (count - 1 - first);
      $display("FIGURE cycles_per_candidate %0.2f", per_candidate);
      $display("FIGURE virus_start_ns %0.1f", seg_stamps[first]);
      $display("FIGURE virus_end_ns %0.1f", seg_stamps[count - 1]);
      $display("FIGURE virus_passes_per_candidate %0.3f", real'(sum_passes) / ((sum_fitted > 0) ? sum_fitted : 1));
      $display("FIGURE virus_sign_flip_share %0.3f", real'(sum_flips) / ((sum_flip_chances > 0) ? sum_flip_chances : 1));
      if (sum_passes != 4 * count)
        fail("a virus candidate ran fewer than four passes in the model");
      if (sum_flips != sum_flip_chances)
        fail("a virus candidate kept a hit on the same side in some pass");

      // A four-pass candidate holds its engine for 128 cycles. The window's
      // ends fall anywhere in the engines' rotation, which moves the mean by
      // less than one cycle.
      if (per_candidate < 128.0 / ENGINES - 1.0 || per_candidate > 128.0 / ENGINES + 1.0)
        fail($sformatf("%0.2f cycles per four-pass candidate, expected %0.2f with %0d engines",
                       per_candidate, 128.0 / ENGINES, ENGINES));
    end
  endtask

  // The virus workload, long enough that the input outruns the engines until
  // both banks of an engine are full and the seed queue holds 256 seeds.
  // A hit stall of BANK_STALL_CYCLES means that the converter waits for a
  // full fill bank. Four hits then hold the credits, so with groups of eight
  // the waiting candidate is number (hits - 4) / 8. A second stall on the
  // same engine exactly 32 of its candidates later leaves no bank swap
  // between the two, so the fit bank still holds the 32 candidates of the
  // first.
  localparam int BANK_FILL_COUNT   = 480;
  localparam int BANK_STALL_CYCLES = 64;

  bit     bank_watch   = 0;
  longint stall_cycles = 0;
  longint last_stall[int];
  int     banks_full[int];

  always @(posedge clk_core) begin : bank_monitor
    longint waiting;
    int     engine;
    if (bank_watch) begin
      stall_cycles = (hit_valid && !hit_ready) ? stall_cycles + 1 : 0;
      if (stall_cycles == BANK_STALL_CYCLES) begin
        waiting = (hits_accepted - 4) / 8;
        engine = int'(waiting % ENGINES);
        check_construction((hits_accepted - 4) % 8 == 0, "hit stall at the first hit of a group");
        if (last_stall.exists(engine) && waiting - last_stall[engine] == 32 * ENGINES)
          banks_full[engine] = banks_full.exists(engine) ? banks_full[engine] + 1 : 1;
        last_stall[engine] = waiting;
      end
    end
  end

  task automatic run_bank_fill();
    int full;
    push_virus(BANK_FILL_COUNT);
    latency_on = 1;
    setup(16'hFFFF, 0);
    bank_watch = 1;
    wait_idle();
    check_counters();
    bank_watch = 0;
    full = 0;
    foreach (banks_full[e]) begin
      $display("engine %0d: both banks full at %0d hit stalls", e, banks_full[e]);
      full += banks_full[e];
    end
    check_construction(full > 0, "both hit banks of an engine full");
    report_latency("bank_fill_", BANK_FILL_COUNT);
  endtask

  // Register ring: every register kind, spacing, hop count, flags and runs
  // of other length
  task automatic run_ring();
    ring_packet p;
    ring_packet q;
    int         unlisted[6];
    int         addr;
    int         value;

    // Reset values
    ring_read(ADDR_CONTROL, 0);
    ring_read(ADDR_BIST_MASK, 16'hFFFF);
    ring_read(ADDR_RESIDUAL_CUT, 16'h0140);
    ring_read(ADDR_SETTLE_TOL, 16'h0040);
    for (int i = 0; i < 4; i++)
      ring_read(ADDR_WEIGHT + i, 0);
    ring_read(ADDR_STATUS, 0);
    ring_read(ADDR_BIST_FAIL, 0);
    ring_read(ADDR_STALE_GROUPS, 0);
    ring_read(ADDR_DROPPED_HITS, 0);
    ring_read(ADDR_SEGMENTS, 0);
    unlisted = '{16'h0A00, 16'h0FFF, 16'h1008, 16'h1015, 16'h2000, 16'hFFFF};
    foreach (unlisted[i])
      ring_read(unlisted[i], 0);

    // Tables, both halves of both multilayers
    for (int m = 0; m < 2; m++)
      for (int k = 0; k < 3; k++) begin
        int index;
        index = rng.range(0, 255);
        ring_write(ADDR_T0 + 256 * m + index, rng.range(0, 65535));
        ring_write(ADDR_RT + 512 * m + 2 * index, rng.range(0, 65535));
        ring_write(ADDR_RT + 512 * m + 2 * index + 1, rng.range(0, 65535));
        ring_write(ADDR_GEOM + 512 * m + 2 * index, rng.range(0, 65535));
        ring_write(ADDR_GEOM + 512 * m + 2 * index + 1, rng.range(0, 65535));
        ring_read_model(ADDR_T0 + 256 * m + index);
        ring_read_model(ADDR_RT + 512 * m + 2 * index);
        ring_read_model(ADDR_RT + 512 * m + 2 * index + 1);
        ring_read_model(ADDR_GEOM + 512 * m + 2 * index);
        ring_read_model(ADDR_GEOM + 512 * m + 2 * index + 1);
      end

    // A staged half stays out of the table until its odd half is written
    ring_write(ADDR_GEOM + 2 * 7, 16'h1111);
    ring_write(ADDR_GEOM + 2 * 7 + 1, 16'h2222);
    ring_write(ADDR_GEOM + 2 * 7, 16'h3333);
    ring_read(ADDR_GEOM + 2 * 7, 16'h1111);
    ring_write(ADDR_GEOM + 2 * 7 + 1, 16'h4444);
    ring_read(ADDR_GEOM + 2 * 7, 16'h3333);
    ring_read(ADDR_GEOM + 2 * 7 + 1, 16'h4444);

    // Configuration registers
    ring_write(ADDR_BIST_MASK, 16'h0F0F);
    ring_write(ADDR_RESIDUAL_CUT, 16'h0123);
    ring_write(ADDR_SETTLE_TOL, 16'h0077);
    for (int i = 0; i < 4; i++)
      ring_write(ADDR_WEIGHT + i, rng.range(0, 65535));
    ring_write(ADDR_CONTROL, 16'h0001);
    ring_read_model(ADDR_BIST_MASK);
    ring_read_model(ADDR_RESIDUAL_CUT);
    ring_read_model(ADDR_SETTLE_TOL);
    for (int i = 0; i < 4; i++)
      ring_read_model(ADDR_WEIGHT + i);
    ring_read(ADDR_CONTROL, 1);
    ring_read(ADDR_STATUS, 1);
    ring_write(ADDR_CONTROL, 16'h0000);
    ring_read(ADDR_CONTROL, 0);
    ring_write(ADDR_BIST_MASK, 16'hFFFF);

    // Unlisted and read-only addresses ignore writes
    ring_write(16'h0A00, 16'h1234);
    ring_write(16'h1008, 16'h5555);
    ring_write(ADDR_STATUS, 16'h000F);
    ring_write(ADDR_BIST_FAIL, 16'hFFFF);
    ring_write(ADDR_SEGMENTS, 16'h1234);
    ring_read(16'h0A00, 0);
    ring_read(16'h1008, 0);
    ring_read(ADDR_STATUS, 0);
    ring_read(ADDR_BIST_FAIL, 0);
    ring_read(ADDR_SEGMENTS, 0);
    ring_drain();

    // Back to back: the second meets a busy bridge and is sent again
    ring_write(ADDR_RESIDUAL_CUT, 16'h0155);
    p = new("back-to-back write", 0, 0, 0, ADDR_SETTLE_TOL, 16'h0066, EXPECT_NOT_ACCEPTED);
    ring_send(p, 6);
    ring_wait(p);
    ring_read(ADDR_SETTLE_TOL, 16'h0077);
    ring_write(ADDR_SETTLE_TOL, 16'h0066);
    ring_read(ADDR_SETTLE_TOL, 16'h0066);
    ring_read(ADDR_RESIDUAL_CUT, 16'h0155);
    p = new("back-to-back read", 0, 1, 0, ADDR_RESIDUAL_CUT, 0, EXPECT_NOT_ACCEPTED);
    ring_send(p, 6);
    ring_drain();

    // Packets for other nodes pass with the hop count decremented
    for (int hop = 1; hop < 16; hop++) begin
      p = new($sformatf("write for hop %0d", hop), hop, 0, 0, ADDR_SETTLE_TOL, 16'h0200 + hop, EXPECT_PASSED);
      ring_send(p);
    end
    p = new("read for hop 1", 1, 1, 0, ADDR_SETTLE_TOL, 16'hBEEF, EXPECT_PASSED);
    ring_send(p);

    // Reserved commands and flags set on entry pass unchanged
    p = new("reserved command 2", 0, 2, 0, ADDR_SETTLE_TOL, 16'h0301, EXPECT_PASSED);
    ring_send(p);
    p = new("reserved command 3", 0, 3, 0, ADDR_SETTLE_TOL, 16'h0302, EXPECT_PASSED);
    ring_send(p);
    p = new("write with error flag", 0, 0, 1, ADDR_SETTLE_TOL, 16'h0303, EXPECT_PASSED);
    ring_send(p);
    p = new("write with not-accepted flag", 0, 0, 2, ADDR_SETTLE_TOL, 16'h0304, EXPECT_PASSED);
    ring_send(p);
    p = new("read with both flags", 0, 1, 3, ADDR_SETTLE_TOL, 16'h0305, EXPECT_PASSED);
    ring_send(p);

    // Runs of other length
    p = new("run of 3 bytes", 0, 0, 0, ADDR_SETTLE_TOL, 16'h0306, EXPECT_UNCHANGED);
    void'(p.bytes.pop_back());
    void'(p.bytes.pop_back());
    ring_send(p);
    p = new("run of 7 bytes", 0, 0, 0, ADDR_SETTLE_TOL, 16'h0307, EXPECT_UNCHANGED);
    p.bytes.push_back(8'h5A);
    p.bytes.push_back(8'hA5);
    ring_send(p);
    ring_read(ADDR_SETTLE_TOL, 16'h0066);
    ring_drain();

    // Status counters after traffic with stale groups, hitless seeds and
    // hits beyond the eighth
    ch.standard(rng, 30, 33);
    standard_weights();
    next_id = 12'hFFC;
    random_candidate(8, 0, 0);
    random_candidate(9, 0, 0);
    random_candidate(0, 0, 0);
    random_candidate(8, 0, 1);
    random_candidate(10, 0, 0);
    random_candidate(5, 0, 1);
    random_candidate(8, 0, 0);
    setup(16'h0140, 16'h0040);
    wait_idle();
    check_counters();
    ring_read(ADDR_CONTROL, 1);
  endtask

  // Memory BIST through the ring
  // March C- takes ten accesses per word, so a run cannot be done before
  // 2560 core cycles per tested macro. The start, the macro steps and the
  // status polls add less than BIST_SLACK cycles, which is below one macro.
  localparam int MACROS       = 8 + 2 * ENGINES;
  localparam int MARCH_CYCLES = 10 * 256;
  localparam int BIST_SLACK   = 1500;

  longint bist_queued_at  = 0;
  int     bist_macros     = 0;
  int     bist_fail_macro = -1;
  int     bist_fail_mask  = 0;

  task automatic start_bist(int mask);
    ring_packet p;
    if (mask != regs.bist_mask)
      ring_write(ADDR_BIST_MASK, mask);
    ring_drain();
    bist_macros = $countones(mask & ((1 << MACROS) - 1));
    bist_fail_mask = (bist_fail_macro >= 0) ? mask & (1 << bist_fail_macro) & ((1 << MACROS) - 1) : 0;
    bist_queued_at = core_cycle;
    p = new("BIST start", 0, 0, 0, ADDR_CONTROL, 16'h0002, EXPECT_PERFORMED);
    drop_window = 1;
    ports = PORTS_CLOSING;
    ring_send(p);
    ring_wait(p);
    pairing.clear();
    regs.configured = 0;
    regs.forget_tables();
    ports = PORTS_CLOSED;
    bist_running = 1;
    bist_done = 0;
    repeat (4) @(posedge clk_core);
    seg_hold = 0;
    drop_window = 0;
  endtask

  task automatic poll_bist(bit read_table);
    int status;
    int polls;
    int fail_bits;
    polls = 0;
    forever begin
      ring_read_value(ADDR_STATUS, status);
      polls++;
      if (status[0])
        fail($sformatf("STATUS %04h: configured during BIST", status));
      if (status[3] && bist_fail_mask == 0)
        fail($sformatf("STATUS %04h: BIST failed on a good memory", status));
      if (status[2]) begin
        if (core_cycle - bist_queued_at < longint'(MARCH_CYCLES) * bist_macros)
          fail($sformatf("STATUS %04h: BIST of %0d macros done %0d core cycles after its start, below %0d for March C-",
                         status, bist_macros, core_cycle - bist_queued_at, MARCH_CYCLES * bist_macros));
        if (core_cycle - bist_queued_at > longint'(MARCH_CYCLES) * bist_macros + BIST_SLACK)
          fail($sformatf("STATUS %04h: BIST of %0d macros done %0d core cycles after its start, above %0d",
                         status, bist_macros, core_cycle - bist_queued_at, MARCH_CYCLES * bist_macros + BIST_SLACK));
        $display("BIST of %0d macros done %0d core cycles after its start", bist_macros, core_cycle - bist_queued_at);
        break;
      end
      if (!status[1])
        fail($sformatf("STATUS %04h: neither running nor done after a BIST start", status));
      if (read_table && polls == 2)
        ring_read(ADDR_T0 + 3, 0);
    end
    bist_running = 0;
    bist_done = 1;
    ring_read(ADDR_STATUS, (bist_fail_mask != 0) ? 16'h000C : 16'h0004);
    ring_read_value(ADDR_BIST_FAIL, fail_bits);
    $display("BIST result: %0d of %0d macros pass, BIST_FAIL %04h", bist_macros - $countones(fail_bits), bist_macros, fail_bits);
    if (fail_bits != bist_fail_mask)
      fail($sformatf("BIST_FAIL %04h, expected %04h", fail_bits, bist_fail_mask));
    ring_read(ADDR_CONTROL, 0);
    ring_drain();
  endtask

  // A macro with a planted fault (+bist_fail=N) must fail alone, and a run
  // that leaves it out must pass. The faulty macro would also fail the
  // traffic of the run below, so none is sent.
  task automatic run_bist_fault();
    start_bist(16'hFFFF);
    poll_bist(0);
    start_bist(16'hFFFF & ~(1 << bist_fail_macro));
    poll_bist(0);
  endtask

  task automatic run_bist();
    int status;

    if (bist_fail_macro >= 0) begin
      run_bist_fault();
      return;
    end

    // Traffic before BIST
    ch.standard(rng, 31, 33);
    standard_weights();
    next_id = rng.range(0, 4095);
    for (int k = 0; k < 6; k++)
      random_candidate(8, 0, 0);
    setup(16'h0140, 16'h0040);
    wait_idle();

    // BIST of every macro on good memories; the input ports stay closed,
    // with words offered, until the tables are loaded and configured is set
    start_bist(16'hFFFF);
    $display("FIGURE bist_start_ns %0.1f", $realtime);
    for (int k = 0; k < 6; k++)
      random_candidate(8, 0, 0);
    poll_bist(1);
    $display("FIGURE bist_end_ns %0.1f", $realtime);
    repeat (100) @(posedge clk_core);
    load_tables();
    ring_read_model(ADDR_RESIDUAL_CUT);
    ring_read_model(ADDR_WEIGHT);
    repeat (100) @(posedge clk_core);
    configure();
    ring_read(ADDR_STATUS, status_expected());
    wait_idle();
    check_counters();

    // Core reset during BIST
    start_bist(16'hFFFF);
    do
      ring_read_value(ADDR_STATUS, status);
    while (!status[1] && !status[2]);
    repeat (500) @(posedge clk_core);
    core_reset(16);
    ring_read(ADDR_STATUS, 0);
    ring_read(ADDR_BIST_MASK, 16'hFFFF);
    for (int k = 0; k < 6; k++)
      random_candidate(8, 0, 0);
    setup(16'h0140, 16'h0040);
    wait_idle();
    check_counters();

    // BIST start in mid-traffic: seeds queued and a candidate half received
    hit_pause = 1;
    for (int k = 0; k < 10; k++)
      random_candidate(8, 0, 0);
    hit_queue[8 * 6 + 3].pause_after = 1;
    load_tables();
    ring_drain();
    hit_pause = 0;
    while (!hit_pause || seed_queue.size() > 0)
      @(posedge clk_core);
    repeat (30) @(posedge clk_core);
    check_construction(pairing.seeds.size() >= 3 && pairing.group_state == GROUP_PAIRED
                       && pairing.candidates.size() > 0 && !pairing.candidates[$].complete,
                       "BIST start with unpaired seeds and a candidate partly received");
    $display("BIST start with %0d candidates in flight and %0d unpaired seeds", pairing.candidates.size(), pairing.seeds.size());
    start_bist(16'h0001);
    for (int k = 0; k < 8; k++)
      random_candidate(8, 0, 0);
    poll_bist(0);
    hit_pause = 0;
    load_tables();
    configure();
    wait_idle();
    check_counters();
  endtask

  // Each reset alone in mid-traffic
  task automatic ring_reset_mid_packet();
    ring_packet p;
    ring_packet q;
    int         old_mask;
    old_mask = regs.bist_mask;
    p = new("write cut by a ring reset", 0, 0, 0, ADDR_BIST_MASK, 16'h1234, EXPECT_PERFORMED);
    p.may_vanish = 1;
    p.ring_reset_at = 3;
    ring_send(p);

    // A packet in the first ring cycle after the reset; the node may still
    // be held by its synchronizer and drop it, but never garble it
    q = new("write in the first cycle after a ring reset", 0, 0, 0, ADDR_BIST_MASK, 16'h4321, EXPECT_PERFORMED);
    q.may_vanish = 1;
    q.release_ring_reset = 1;
    ring_send(q, 10);
    ring_wait(p);
    ring_wait(q);
    if (!p.vanished)
      fail("the packet cut by a ring reset came out");
    $display("ring reset: packet in the first cycle after it %s", q.vanished ? "dropped" : "performed");
    regs.bist_mask = q.vanished ? old_mask : 16'h4321;
    ring_read_model(ADDR_BIST_MASK);
    ring_write(ADDR_BIST_MASK, 16'hFFFF);
    ring_read(ADDR_BIST_MASK, 16'hFFFF);
    ring_drain();
  endtask

  function automatic int seed_id(logic [47:0] word);
    return {word[43:40], word[39:32]};
  endfunction

  // Offer traffic with the segment port stalled until both input ports have
  // stayed closed for 1000 cycles
  task automatic saturate(int count);
    int blocked;
    seed_gap_percent = 0;
    hit_gap_percent = 0;
    seg_ready_percent = 0;
    add_random(count, 0);
    blocked = 0;
    while (blocked < 1000) begin
      @(posedge clk_core);
      blocked = (seed_valid && !seed_ready && hit_valid && !hit_ready) ? blocked + 1 : 0;
    end
    $display("saturated: %0d seeds and %0d hits waiting at the ports, %0d unpaired seeds in the model",
             seed_queue.size(), hit_queue.size(), pairing.seeds.size());
  endtask

  task automatic run_resets();
    ring_packet p;
    int         full_edges;
    longint     accepted_before;

    ch.standard(rng, 28, 35);
    standard_weights();
    next_id = rng.range(0, 4095);
    seed_gap_percent = 10;
    hit_gap_percent = 10;

    // Core reset alone in mid-candidate, words offered through the reset and
    // in the first cycle after it
    for (int k = 0; k < 16; k++)
      random_candidate(8, 0, 0);
    hit_queue[8 * 9 + 4].pause_after = 1;
    setup(16'h0140, 16'h0040);
    while (!hit_pause)
      @(posedge clk_core);
    seed_pause = 1;
    for (int k = 0; k < 12; k++)
      random_candidate(8, 0, 0);
    load_tables();
    ring_drain();
    hit_pause = 0;
    seed_pause = 0;
    core_reset(12);
    repeat (150) @(posedge clk_core);
    if (!hit_valid || !seed_valid)
      fail("bench: no word offered after the core reset");
    ring_read(ADDR_CONTROL, 0);
    ring_read(ADDR_RESIDUAL_CUT, 16'h0140);
    ring_read(ADDR_SETTLE_TOL, 16'h0040);
    ring_read(ADDR_WEIGHT, 0);
    ring_read(ADDR_STATUS, 0);
    ring_read(ADDR_SEGMENTS, 0);
    ring_read(ADDR_STALE_GROUPS, 0);
    ring_read_model(ADDR_T0 + 256 + 64 + 30);
    ring_read_model(ADDR_GEOM + 2 * 31);
    load_tables();
    configure();
    wait_idle();
    check_counters();

    // Core reset under saturated load: the seed queue full, the segment port
    // stalled, then hits of the seeds lost in the reset
    seed_gap_percent = 0;
    hit_gap_percent = 0;
    seg_ready_percent = 0;
    hit_pause = 1;
    accepted_before = seeds_accepted;
    for (int k = 0; k < 300; k++) begin
      raw_hit_t hits[$];
      int id;
      int intercept;
      int slope;
      int seed_intercept;
      int seed_slope;
      id = next_id;
      next_id = (next_id + 1) & 12'hFFF;
      intercept = rng.range(-1000, 800);
      slope = rng.range(-600, 600);
      track_hits(ch, rng, intercept, slope, (k < 270) ? 1 : 8, 0, hits);
      seed_intercept = intercept + rng.range(-30, 30);
      seed_slope = slope + rng.range(-100, 100);
      push_seed(seed_slope, seed_intercept, id);
      push_group(hits, id);
    end
    load_tables();
    configure();
    full_edges = 0;
    while (full_edges < 60) begin
      @(posedge clk_core);
      full_edges = (seed_valid && !seed_ready) ? full_edges + 1 : 0;
    end
    $display("seed queue full after %0d seeds", seeds_accepted - accepted_before);
    if (seeds_accepted - accepted_before < 256)
      fail($sformatf("seed port closed after %0d seeds, below the 256-entry queue", seeds_accepted - accepted_before));
    core_reset(10);
    hit_pause = 0;
    seg_ready_percent = 100;
    repeat (20) @(posedge clk_core);
    load_tables();
    configure();
    wait_idle();
    check_counters();

    // Segment port stalled with traffic until the segment memory, the banks
    // and the seed queue are full, then released
    saturate(560);
    seg_ready_percent = 100;
    wait_idle();
    check_counters();

    // Core reset under the same load. The seeder resumes with the candidate
    // 256 after the next hit group, so that every waiting group is stale and
    // the first is exactly 256 candidates older than the oldest seed.
    saturate(560);
    begin
      int group_id;
      int target;
      int stale_before;
      group_id = {hit_queue[0].word[22:19], hit_queue[0].word[30:23]};
      target = (group_id + 256) & 12'hFFF;
      $display("core reset under saturated load: %0d unpaired seeds, %0d candidates in flight, next group %03h, seeds resume at %03h",
               pairing.seeds.size(), pairing.candidates.size(), group_id, target);
      @(negedge clk_core);
      rst_core_n <= 1'b0;
      repeat (10) @(negedge clk_core);
      while (seed_queue.size() > 0 && ((seed_id(seed_queue[0].word) - target) & 12'hFFF) >= 2048)
        void'(seed_queue.pop_front());
      seed_shown = 0;
      seed_wait = -1;
      if (seed_queue.size() == 0)
        next_id = target;
      check_construction(seed_queue.size() == 0 || seed_id(seed_queue[0].word) == target, "seeds resume 256 after the next group");
      rst_core_n <= 1'b1;
      @(posedge clk_core);
      seg_ready_percent = 100;
      repeat (20) @(posedge clk_core);
      stale_before = regs.stale_groups;
      for (int k = 0; k < 40; k++)
        random_candidate(8, 0, 0);
      load_tables();
      configure();
      wait_idle();
      check_counters();
      $display("%0d stale groups after the reset", regs.stale_groups - stale_before);
      check_construction(regs.stale_groups - stale_before >= 100, "stale groups after the reset under load");
    end

    // Ring reset alone in mid-packet while core traffic flows
    seed_gap_percent = 20;
    hit_gap_percent = 20;
    seg_ready_percent = 70;
    add_random(30, 5);
    repeat (200) @(posedge clk_core);
    ring_reset_mid_packet();
    wait_idle();
    check_counters();

    // A ring packet that meets the core in reset is answered with the error
    // flag; one in the first ring cycle after the reset is performed
    @(negedge clk_core);
    rst_core_n <= 1'b0;
    repeat (20) @(posedge clk_core);
    p = new("read during core reset", 0, 1, 0, ADDR_CONTROL, 0, EXPECT_ERROR);
    ring_send(p);
    p = new("write during core reset", 0, 0, 0, ADDR_RESIDUAL_CUT, 16'h0099, EXPECT_ERROR);
    ring_send(p);
    ring_wait(p);

    // The core leaves reset while the request of a packet is high: it waits
    // for the request to fall, and the packet leaves with the error flag
    p = new("write while the core leaves reset under its request", 0, 0, 0, ADDR_RESIDUAL_CUT, 16'h0077, EXPECT_ERROR);
    p.release_core_after = 3;
    ring_send(p);
    ring_wait(p);
    ring_read(ADDR_RESIDUAL_CUT, 16'h0140);
    ring_read(ADDR_CONTROL, 0);
    ring_drain();
    @(negedge clk_core);
    rst_core_n <= 1'b0;
    repeat (20) @(posedge clk_core);
    p = new("set configured in the first cycle after core reset", 0, 0, 0, ADDR_CONTROL, 1, EXPECT_PERFORMED);
    p.release_core_reset = 1;
    ring_send(p);
    ring_wait(p);
    ring_read(ADDR_RESIDUAL_CUT, 16'h0140);
    ring_read(ADDR_CONTROL, 1);
    ring_drain();
    ports = PORTS_OPEN;
    regs.configured = 1;
    add_random(6, 0);
    wait_idle();
    check_counters();
  endtask

  // Edge cases
  int special_count[2] = '{0, 0};

  // Dedicated table entries on tubes 16 to 27, which no generated track uses
  function automatic raw_hit_t special(int m, int y, int z, int t0, int drift);
    raw_hit_t h;
    int       e;
    e = special_count[m]++;
    h.ml = m;
    h.layer = e / 12;
    h.tube = 16 + e % 12;
    h.drift = drift;
    ch.place(m, h.layer * 64 + h.tube, y, z, t0);
    return h;
  endfunction

  function automatic void push_candidate(int slope, int intercept, raw_hit_t hits[$]);
    int id;
    id = next_id;
    next_id = (next_id + 1) & 12'hFFF;
    push_seed(slope, intercept, id);
    if (hits.size() > 0) begin
      push_group(hits, id);
      last_group_id = id;
    end
  endfunction

  function automatic void push_stale(int distance, int count);
    raw_hit_t hits[$];
    int       intercept;
    int       slope;
    slope = rng.range(-600, 600);
    intercept = rng.range(-1000, 800);
    track_hits(ch, rng, intercept, slope, count, 0, hits);
    push_group(hits, (next_id - distance) & 12'hFFF);
  endfunction

  function automatic void check_construction(bit ok, string what);
    if (!ok)
      fail({"bench: edge case not constructed: ", what});
  endfunction

  task automatic run_edge();
    int          codes[16];
    raw_hit_t    hits[$];
    template_t   t;
    fit_result_t r;
    fit_result_t r2;
    int          lines[6][2];
    bit          found;
    int          intercept;
    int          slope;

    ch.standard(rng, 0, 63);
    codes = '{0, 1, 2, 8, 9, 14, 15, 3, 3, 3, 3, 3, 3, 3, 3, 3};
    ch.set_weights(codes);
    next_id = 12'hFF8;

    // Zero to ten hits
    for (int n = 0; n <= 10; n++)
      random_candidate(n, 0, 0);

    // Hitless seeds, then stale groups at several distances from the oldest
    // unpaired seed, the boundary 2047 included
    random_candidate(0, 0, 0);
    random_candidate(0, 0, 0);
    random_candidate(8, 0, 0);
    push_stale(1, 3);
    push_stale(256, 2);
    push_stale(2047, 1);
    push_stale(255, 8);
    push_stale(1024, 4);
    random_candidate(8, 0, 0);

    // Hits masked by weight code 15
    for (int masked = 1; masked <= 2; masked++) begin
      slope = rng.range(-400, 400);
      intercept = rng.range(-600, 600);
      track_hits(ch, rng, intercept, slope, (masked == 2) ? 4 : 6, 0, hits);
      for (int i = 1; i <= masked; i++)
        hits[i].drift = ch.drift_for(hits[i].ml, hits[i].layer * 64 + hits[i].tube, 800);
      intercept = rng.range(-600, 600);
      slope = rng.range(-400, 400);
      push_candidate(slope, intercept, hits);
    end

    // Singular: one layer with equal z under a flat seed, three and five hits
    hits.delete();
    for (int i = 0; i < 3; i++)
      hits.push_back(special(0, 480 * i, 1000, 0, 0));
    push_candidate(0, 0, hits);
    t.hits = hits;
    t.slope = 0;
    t.intercept = 0;
    r = template_fit(ch, t, 16'h0140, 16'h0040);
    check_construction(r.singular, "three hits at equal z");
    hits.delete();
    for (int i = 0; i < 5; i++)
      hits.push_back(special(0, -600 + 300 * i, -2000, 0, 20 + 3 * i));
    push_candidate(0, -600, hits);
    t.hits = hits;
    t.slope = 0;
    t.intercept = -600;
    r = template_fit(ch, t, 16'h0140, 16'h0040);
    check_construction(r.singular, "five hits at equal z");
    push_candidate(800, -600, hits);

    // Residual exactly at the cut, and one above it
    for (int above = 0; above <= 1; above++) begin
      found = 0;
      hits.delete();
      for (int i = 0; i < 4; i++)
        hits.push_back(special(0, 100, -3600 + 500 * i, 0, 0));
      hits.push_back(special(1, 0, 2400, 0, 0));
      for (int t0 = 0; t0 < 64 && !found; t0++)
        for (int drift = 4; drift < 40 && !found; drift++) begin
          int index;
          int radius;
          index = hits[4].layer * 64 + hits[4].tube;
          ch.t0[1][index] = t0;
          radius = ch.radius_of(1, index, drift);
          if (radius >= 100 && radius < 640 && (320 + above + radius) % 4 == 0) begin
            ch.y[1][index] = 100 + (320 + above + radius) / 4;
            hits[4].drift = drift;
            found = 1;
          end
        end
      t.hits = hits;
      t.slope = 0;
      t.intercept = 100;
      r = template_fit(ch, t, 16'h0140, 16'h0040);
      r2 = template_fit(ch, t, above ? 16'h0141 : 16'h013F, 16'h0040);
      check_construction(found && r.above_cut[0] == above && r2.above_cut[0] == 1 - above,
                         above ? "residual one above the cut" : "residual at the cut");
      push_candidate(0, 100, hits);
    end

    // Two noise hits 15 mm off a flat track
    hits.delete();
    for (int i = 0; i < 8; i++)
      hits.push_back(special(0, (i == 2 || i == 5) ? 40 : -200, -3600 + 900 * i, 0, 0));
    push_candidate(0, -200, hits);
    push_candidate(60, -190, hits);

    // Outermost tubes at steep slopes
    lines = '{'{16848, -2458}, '{-16000, 2458}, '{14000, -4096}, '{-14500, 4096}, '{14900, 0}, '{-15300, 0}};
    for (int k = 0; k < 6; k++) begin
      track_hits(ch, rng, lines[k][0], lines[k][1], 8, 0, hits, 1);
      check_construction(hits.size() >= 3, "steep track through the outermost tubes");
      intercept = lines[k][0] + rng.range(-30, 30);
      slope = lines[k][1] + rng.range(-100, 100);
      push_candidate(slope, intercept, hits);
    end

    // A flat line far from the chamber centre: three equal-weight tangent
    // points give slope 0 and intercept 14004 exactly, from either seed
    hits.delete();
    hits.push_back(special(0, 14004, 3000, 0, 0));
    hits.push_back(special(0, 14004, 3400, 0, 0));
    hits.push_back(special(0, 14004, 3800, 0, 0));
    for (int k = 0; k < 2; k++) begin
      t.hits = hits;
      t.slope = k ? 0 : 100;
      t.intercept = k ? 14004 : 14000;
      r = template_fit(ch, t, 16'h0140, 16'h0040);
      check_construction(ch.convert(hits[0]).radius == 0 && ch.convert(hits[0]).k == ch.convert(hits[2]).k,
                         "three equal-weight tangent points on the tube centres");
      if (r.word[55:0] !== {8'h07, 16'h0000, 16'd14004, 16'h0000})
        fail($sformatf("model: flat line at y = 14004 gives %s", seg_fields(r.word)));
      expect_fields(next_id, "flat line at y = 14004", {8'h00, 8'h07, 16'h0000, 16'd14004, 16'h0000},
                    64'h00FF_FFFF_FFFF_FFFF);
      push_candidate(t.slope, t.intercept, hits);
    end

    // Three hits beyond the cut that stop at four passes
    hits.delete();
    for (int i = 0; i < 3; i++)
      hits.push_back(special(1, 0, 0, 0, 0));
    found = 0;
    for (int attempt = 0; attempt < 3000 && !found; attempt++) begin
      for (int i = 0; i < 3; i++) begin
        int index;
        index = hits[i].layer * 64 + hits[i].tube;
        ch.y[1][index] = rng.range(-400, 400);
        ch.z[1][index] = rng.range(-3600, 3600);
        hits[i].drift = rng.range(0, 50);
      end
      t.hits = hits;
      t.slope = rng.range(-3000, 3000);
      t.intercept = rng.range(-400, 400);
      r = template_fit(ch, t, 16'h0140, 16'h0040);
      found = r.fitted && r.passes == 4 && r.above_cut[3] == 3;
    end
    check_construction(found, "three hits beyond the cut at four passes");
    push_candidate(t.slope, t.intercept, hits);

    // Eight hits, three of them beyond the cut, dropped after passes 1, 2
    // and 3. The segment must carry the line solved from the fourth pass's
    // sums with that pass's mask, not the line that entered the pass.
    found = 0;
    for (int attempt = 0; attempt < 2000 && !found; attempt++) begin
      int outliers;
      int slots[3];
      slope = rng.range(-300, 300);
      intercept = rng.range(-600, 600);
      track_hits(ch, rng, intercept, slope, 8, 0, hits);
      outliers = 0;
      for (int i = 0; i < 3; i++) begin
        do
          slots[i] = rng.range(0, 7);
        while (outliers[slots[i]]);
        outliers[slots[i]] = 1;
      end
      foreach (slots[i]) begin
        raw_hit_t h;
        int radius;
        int offset;
        h = hits[slots[i]];
        radius = ch.convert(h).radius;
        offset = 380 + 110 * i + rng.range(0, 60);
        radius = (radius + offset < 740) ? radius + offset : radius - offset;
        if (radius >= 0)
          hits[slots[i]].drift = ch.drift_for(h.ml, h.layer * 64 + h.tube, radius);
      end
      t.hits = hits;
      t.slope = rng.range(-300, 300);
      t.intercept = rng.range(-600, 600);
      r = template_fit(ch, t, 16'h0140, 16'h0040);
      found = r.fitted && r.passes == 4 && r.drops == 3 && r.mask_pass[0] == 8'hFF
              && r.mask_pass[3] == (8'hFF & ~outliers)
              && ((r.word[15:0] - r.entry_word[15:0] + 16'd8) & 16'hFFFF) > 16
              && ((r.word[31:16] - r.entry_word[31:16] + 16'd2) & 16'hFFFF) > 4;
    end
    check_construction(found, "eight hits with three dropped after passes 1 to 3");
    $display("eight hits, three dropped: expected %s, line entering the last pass %s", seg_fields(r.word), seg_fields(r.entry_word));
    expect_fields(next_id, "eight hits, three dropped", r.word, 64'h00FF_0000_0000_0000, r.entry_word);
    push_candidate(t.slope, t.intercept, hits);

    // Seed slopes over every interval of the cosine table, both signs
    for (int j = 0; j <= 128; j++) begin
      int slope;
      slope = (j == 128) ? -32768 : 256 * j + rng.range(0, 255);
      if (j % 2 == 1 && j < 128)
        slope = -slope;
      begin
        int line_slope;
        line_slope = rng.range(-400, 400);
        intercept = rng.range(-600, 600);
        track_hits(ch, rng, intercept, line_slope, 4, 0, hits);
      end
      push_candidate(slope, rng.range(-600, 600), hits);
    end

    // Steep lines far out in z, with a masked reference hit at z = -14000:
    // the seed load, the solved relative intercept and the segment
    // intercept all saturate, on both sides
    for (int side = 0; side < 2; side++) begin
      int sign;
      int needed;
      sign = side ? -1 : 1;
      hits.delete();
      hits.push_back(special(1, 0, -14000, 0, 0));
      hits[0].drift = ch.drift_for(1, hits[0].layer * 64 + hits[0].tube, 800);
      for (int i = 0; i < 3; i++)
        hits.push_back(special(1, sign * 2400 * i, 14000 + 400 * i, 0, 0));
      t.hits = hits;
      t.slope = sign * 32767;
      t.intercept = side ? 32767 : -32768;
      r = template_fit(ch, t, 16'h0140, 16'h0040);
      needed = side ? (SAT_SEED_HIGH | SAT_SOLVE_HIGH | SAT_OUT_HIGH) : (SAT_SEED_LOW | SAT_SOLVE_LOW | SAT_OUT_LOW);
      check_construction(ch.convert(hits[0]).k == 15 && r.fitted && (r.saturations & needed) == needed,
                         "saturated seed load, relative intercept and segment intercept");
      push_candidate(t.slope, t.intercept, hits);
    end

    // Hits spread over the chamber: the sums cross the normalizers' ranges
    // and chi-square saturates
    begin
      int spreads[12][3];
      longint lengths;
      int saturations;
      spreads = '{'{1, 0, 0}, '{1, 1, 1}, '{2, 2, 2}, '{4, 3, 3}, '{6, 6, 6}, '{10, 10, 10},
                  '{20, 20, 20}, '{30, 30, 30}, '{-3, -3, -3}, '{-4, -4, -3}, '{-20, -20, -20}, '{-31, -31, -31}};
      lengths = 0;
      saturations = 0;
      foreach (spreads[k]) begin
        hits.delete();
        for (int i = 0; i < 4; i++) begin
          raw_hit_t h;
          h.ml = i / 2;
          h.layer = i;
          h.tube = 32 + ((i == 0) ? 0 : spreads[k][i - 1]);
          h.drift = 0;
          hits.push_back(h);
        end
        t.hits = hits;
        t.slope = 0;
        t.intercept = ch.y[0][32];
        r = template_fit(ch, t, 16'h0140, 16'h0040);
        lengths |= r.sy_lengths;
        saturations |= r.saturations;
        push_candidate(t.slope, t.intercept, hits);
      end
      check_construction(lengths[26] && lengths[21], "sums of widths 21 and 26");
      check_construction((saturations & SAT_CHI) != 0, "saturated chi-square");
    end

    // Radius beyond both ends of 16 bits, from r(t) bins 100 and 101
    for (int m = 0; m < 2; m++) begin
      ch.rt_value[m][100] = 65500;
      ch.rt_slope[m][100] = 4000;
      ch.rt_value[m][101] = 50;
      ch.rt_slope[m][101] = -4000;
    end
    slope = rng.range(-300, 300);
    intercept = rng.range(-600, 600);
    track_hits(ch, rng, intercept, slope, 8, 0, hits);
    for (int i = 1; i <= 2; i++) begin
      int index;
      index = hits[i].layer * 64 + hits[i].tube;
      hits[i].drift = (6400 + 64 * (i - 1) + 16 + ch.t0[hits[i].ml][index] + 15) / 16;
    end
    check_construction(ch.convert(hits[1]).radius == 65535 && ch.convert(hits[2]).radius == 0,
                       "radius clamped at 65535 and at 0");
    intercept = rng.range(-600, 600);
    slope = rng.range(-300, 300);
    push_candidate(slope, intercept, hits);

    random_candidate(8, 0, 0);
    setup(16'h0140, 16'h0040);
    wait_idle();
    check_counters();

    // Two hitless seeds ahead of a candidate with hits, whose first hit is
    // offered at each of the 32 offsets to the beat. The hitless candidates
    // reach the two engines eight cycles apart, and at some offsets both
    // engines ask for their seeds in one cycle.
    for (int offset = 0; offset < 32; offset++) begin
      raw_hit_t none[$];
      hit_pause = 1;
      for (int n = 0; n < 2; n++) begin
        intercept = rng.range(-600, 600);
        slope = rng.range(-400, 400);
        push_candidate(slope, intercept, none);
      end
      slope = rng.range(-300, 300);
      intercept = rng.range(-600, 600);
      track_hits(ch, rng, intercept, slope, 8, 0, hits);
      intercept = rng.range(-600, 600);
      slope = rng.range(-300, 300);
      push_candidate(slope, intercept, hits);
      load_tables();
      ring_drain();
      while (seed_queue.size() > 0)
        @(posedge clk_core);
      repeat (20) @(posedge clk_core);
      while (core_cycle % 32 != offset)
        @(posedge clk_core);
      hit_pause = 0;
      wait_idle();
    end
    check_counters();

    if (directed.size() != 0)
      fail($sformatf("%0d directed edge cases never came out", directed.size()));
    $display("%0d directed edge cases checked", directed_seen);
  endtask

  // Table writes and reads during hit traffic
  task automatic table_window(int m, bit open);
    if (open) begin
      ml_block[m] = 1;
      while (hit_shown && hit_queue[0].word[18] == m)
        @(posedge clk_core);
      repeat (64) @(posedge clk_core);
    end else begin
      ring_drain();
      repeat (64) @(posedge clk_core);
      ml_block[m] = 0;
    end
  endtask

  function automatic void mark_queue();
    foreach (hit_queue[i]) begin
      raw_hit_t h;
      h.drift = hit_queue[i].word[9:0];
      h.tube = hit_queue[i].word[15:10];
      h.layer = hit_queue[i].word[17:16];
      h.ml = hit_queue[i].word[18];
      ch.mark(h);
    end
  endfunction

  task automatic run_ring_traffic();
    int rewritten_m[$];
    int rewritten_index[$];
    int before_count[$];
    int both_sides;
    int writes;

    seed_gap_percent = 20;
    hit_gap_percent = 70;
    seg_ready_percent = 70;
    ch.standard(rng, 28, 35);
    standard_weights();
    next_id = rng.range(0, 4095);
    random_traffic(150, 5, 2);
    setup(16'h0140, 16'h0040);
    writes = 0;
    while (hit_queue.size() > 60) begin
      int op;
      int pick;
      int m;
      int index;
      int bin;
      int tc;
      op = rng.range(0, 9);
      pick = rng.range(hit_queue.size() / 2, hit_queue.size() - 1);
      m = hit_queue[pick].word[18];
      index = hit_queue[pick].word[17:10];
      tc = 16 * hit_queue[pick].word[9:0] - ch.t0[m][index];
      bin = (tc < 0) ? 0 : (tc >> 6);
      if (op < 3) begin
        ring_read_model(ADDR_T0 + 256 * m + index);
        ring_read_model(ADDR_GEOM + 512 * m + 2 * index + op % 2);
        ring_read_model(ADDR_RT + 512 * m + 2 * bin + op % 2);
      end else if (op < 5) begin
        int spare;
        spare = 60 + rng.range(0, 3);
        spare += rng.range(0, 3) * 64;
        ring_write(ADDR_T0 + 256 * m + spare, rng.range(0, 65535));
        ring_write(ADDR_GEOM + 512 * m + 2 * spare, rng.range(0, 65535));
        ring_write(ADDR_GEOM + 512 * m + 2 * spare + 1, rng.range(0, 65535));
        ring_write(ADDR_RT + 512 * m + 2 * (200 + spare % 50), rng.range(0, 65535));
        ring_write(ADDR_RT + 512 * m + 2 * (200 + spare % 50) + 1, rng.range(0, 65535));
        ring_read_model(ADDR_GEOM + 512 * m + 2 * spare + 1);
        ring_read_model(ADDR_T0 + 256 * m + spare);
      end else begin
        table_window(m, 1);
        rewritten_m.push_back(m);
        rewritten_index.push_back(index);
        before_count.push_back(entry_hits[m][index]);
        case (op % 3)
          0: ch.t0[m][index] = ch.t0[m][index] + rng.range(-20, 20);
          1: begin
            ch.y[m][index] = ch.y[m][index] + rng.range(-40, 40);
            ch.z[m][index] = ch.z[m][index] + rng.range(-10, 10);
          end
          default: begin
            ch.rt_value[m][bin] = ch.rt_value[m][bin] + rng.range(-12, 12);
            ch.rt_slope[m][bin] = ch.rt_slope[m][bin] + rng.range(-3, 3);
          end
        endcase
        mark_queue();
        load_tables();
        writes++;
        table_window(m, 0);
      end
      ring_drain();
    end
    wait_idle();
    check_counters();

    // New values for the entries of hits in flight. Two tubes a layer make
    // every entry recur every few hits, so that hits of a written entry enter
    // on both sides of the write's slot. Short gaps leave hit_ready high but
    // for the slots, so that most writes have one possible slot.
    begin
      int     table_writes;
      int     pinned;
      int     serials[$];
      seed_gap_percent = 0;
      hit_gap_percent = 50;
      seg_ready_percent = 100;
      ch.standard(rng, 32, 33);
      for (int m = 0; m < 2; m++)
        for (int n = 0; n < RT_BINS; n++)
          ch.rt_used[m][n] = 1;
      straddled = 0;
      split_seen = 0;
      table_writes = 0;
      add_random(200, 0);
      while (hit_queue.size() > 40) begin
        logic [31:0] word;
        int          op;
        int          m;
        int          index;
        int          bin;
        int          tc;
        int          step;
        op = rng.range(0, 2);
        word = hit_queue[(op == 0) ? rng.range(4, 14) : rng.range(12, 30)].word;
        m = word[18];
        index = word[17:10];
        tc = 16 * word[9:0] - ch.t0[m][index];
        bin = (tc < 0) ? 0 : (tc >> 6);
        case (op)
          0: begin
            ch.t0[m][index] = ch.t0[m][index] + rng.range(1, 24);
            ring_write(ADDR_T0 + 256 * m + index, ch.t0[m][index]);
            serials.push_back(regs.write_serial);
            ring_read_model(ADDR_T0 + 256 * m + index);
          end
          1: begin
            step = rng.range(4, 40);
            ch.y[m][index] = ch.y[m][index] + (rng.chance(50) ? step : -step);
            ch.z[m][index] = ch.z[m][index] + rng.range(-10, 10);
            ring_write(ADDR_GEOM + 512 * m + 2 * index, ch.y[m][index] & 16'hFFFF);
            ring_write(ADDR_GEOM + 512 * m + 2 * index + 1, ch.z[m][index] & 16'hFFFF);
            serials.push_back(regs.write_serial);
            ring_read_model(ADDR_GEOM + 512 * m + 2 * index);
          end
          default: begin
            step = rng.range(2, 12);
            ch.rt_value[m][bin] = ch.rt_value[m][bin] + (rng.chance(50) ? step : -step);
            ch.rt_slope[m][bin] = ch.rt_slope[m][bin] + rng.range(-3, 3);
            ring_write(ADDR_RT + 512 * m + 2 * bin, ch.rt_value[m][bin] & 16'hFFFF);
            ring_write(ADDR_RT + 512 * m + 2 * bin + 1, ch.rt_slope[m][bin] & 16'hFFFF);
            serials.push_back(regs.write_serial);
            ring_read_model(ADDR_RT + 512 * m + 2 * bin + 1);
          end
        endcase
        table_writes++;
        ring_drain();
      end
      wait_idle();
      check_counters();
      pinned = 0;
      foreach (serials[i])
        if (switch_points[serials[i]].size() == 1)
          pinned++;
      $display("%0d table writes of new values among hits, %0d with one possible slot; %0d segments with hits of a written entry in the write's window, %0d of them changed by the write",
               table_writes, pinned, straddled, split_seen);
      check_construction(pinned * 3 > table_writes, "table writes with one possible slot");
      check_construction(split_seen >= 10, "segments that tell the slot of a table write");
    end

    both_sides = 0;
    foreach (rewritten_m[i])
      if (before_count[i] > 0 && entry_hits[rewritten_m[i]][rewritten_index[i]] > before_count[i])
        both_sides++;
    $display("%0d table rewrites during traffic, %0d with hits of the entry on both sides", writes, both_sides);
    check_construction(both_sides > 0, "hits on both sides of a table write");
  endtask

  // -------------------------------------------------------------------------
  // Top
  // -------------------------------------------------------------------------

  task automatic finish_run();
    if (held_segments.size() != 0)
      fail($sformatf("%0d segments never judged, their table writes still open", held_segments.size()));
    $display("FIGURE cycles %0d", core_cycle);
    $display("%0d seeds, %0d hits accepted, %0d segments checked", seeds_accepted, hits_accepted, segments_checked);
    $display("model: %0d fitted in 1/2/3/4 passes %0d/%0d/%0d/%0d, %0d not fitted (%0d singular)",
             sum_fitted, pass_count[0], pass_count[1], pass_count[2], pass_count[3],
             segments_checked - sum_fitted, sum_singular);
    $display("ring clock: %0d cycles, period %0.3f to %0.3f ns, phase to clk_core in %0d of %0d bins",
             ring_edges, ring_period_min / 1.0e6, ring_period_max / 1.0e6, ring_phase_bins(), PHASE_BINS);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    $display("test %s, seed %0d, ENGINES = %0d", test_name, run_seed, ENGINES);
    void'($value$plusargs("bist_fail=%d", bist_fail_macro));
    latency_bound = latency_limit();
    void'($value$plusargs("latency_bound=%d", latency_bound));
    rng = new(run_seed);
    port_rng = new(run_seed + 1000);
    regs = new();
    pairing = new(regs);
    ch = new();
    power_up();
    case (test_name)
      "smoke":        run_smoke();
      "random":       run_random((run_seed == 1) ? 300 : 120);
      "power_virus":  run_power_virus();
      "bank_fill":    run_bank_fill();
      "ring":         run_ring();
      "bist":         run_bist();
      "resets":       run_resets();
      "edge":         run_edge();
      "ring_traffic": run_ring_traffic();
      default:        fail({"unknown test ", test_name});
    endcase
    wait_idle();
    ring_drain();
    if (pairing.candidates.size() != 0)
      fail($sformatf("%0d candidates never came out", pairing.candidates.size()));
    finish_run();
  end

endmodule
