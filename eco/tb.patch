Chi-square ceiling of release 1.1 in the model and the testbench: the new
registers, the judgement of every segment against CHI_CEILING and the runs
that hold segments back

--- a/tb/fit_model.sv
+++ b/tb/fit_model.sv
@@ -16,14 +16,17 @@
   localparam int ADDR_RESIDUAL_CUT = 16'h1002;
   localparam int ADDR_SETTLE_TOL   = 16'h1003;
   localparam int ADDR_WEIGHT       = 16'h1004;
+  localparam int ADDR_CHI_CEILING  = 16'h1008;
   localparam int ADDR_STATUS       = 16'h1010;
   localparam int ADDR_BIST_FAIL    = 16'h1011;
   localparam int ADDR_STALE_GROUPS = 16'h1012;
   localparam int ADDR_DROPPED_HITS = 16'h1013;
   localparam int ADDR_SEGMENTS     = 16'h1014;
+  localparam int ADDR_SUPPRESSED   = 16'h1015;
 
-  localparam int NOT_FITTED = 16'hFFFF;
-  localparam int CHI_MAX    = 24'hFFFFFF;
+  localparam int NOT_FITTED    = 16'hFFFF;
+  localparam int CHI_MAX       = 24'hFFFFFF;
+  localparam int CEILING_RESET = 16'hFFFF;
 
   typedef struct {
     longint v;
@@ -446,6 +449,11 @@
     return fit_math::fit_candidate(seed, hits, cut, tol);
   endfunction
 
+  // A segment is held back when its chi-square is above the ceiling
+  function automatic bit held_back(logic [63:0] word, int ceiling);
+    return int'(word[47:32]) > ceiling;
+  endfunction
+
   // -------------------------------------------------------------------------
   // Registers and calibration tables
   // -------------------------------------------------------------------------
@@ -478,11 +486,13 @@
     int weight_reg[4];
     int residual_cut;
     int settle_tol;
+    int chi_ceiling;
     int bist_mask;
     bit configured;
     int stale_groups;
     int dropped_hits;
     int segments;
+    int suppressed;
     string unloaded_use;
 
     // The tables hold every write sent. Hits see a write only from its
@@ -515,11 +525,13 @@
         weight_reg[i] = 0;
       residual_cut = 16'h0140;
       settle_tol = 16'h0040;
+      chi_ceiling = CEILING_RESET;
       bist_mask = 16'hFFFF;
       configured = 0;
       stale_groups = 0;
       dropped_hits = 0;
       segments = 0;
+      suppressed = 0;
     endfunction
 
     // After BIST the tables hold test patterns
@@ -635,6 +647,7 @@
           ADDR_WEIGHT + 1:   weight_reg[1] = data;
           ADDR_WEIGHT + 2:   weight_reg[2] = data;
           ADDR_WEIGHT + 3:   weight_reg[3] = data;
+          ADDR_CHI_CEILING:  chi_ceiling = data;
           default: ;
         endcase
       end
@@ -672,11 +685,13 @@
         ADDR_WEIGHT + 1:   return weight_reg[1];
         ADDR_WEIGHT + 2:   return weight_reg[2];
         ADDR_WEIGHT + 3:   return weight_reg[3];
+        ADDR_CHI_CEILING:  return chi_ceiling;
         ADDR_STATUS:       return -1;
         ADDR_BIST_FAIL:    return -1;
         ADDR_STALE_GROUPS: return stale_groups;
         ADDR_DROPPED_HITS: return dropped_hits;
         ADDR_SEGMENTS:     return segments;
+        ADDR_SUPPRESSED:   return suppressed;
         default:           return 0;
       endcase
     endfunction
--- a/tb/fit_stimulus.sv
+++ b/tb/fit_stimulus.sv
@@ -335,6 +335,10 @@
     int           release_core_after;
     int           table_write;
 
+    // Core cycles at the last byte on ring_in and at the answer on ring_out
+    longint       last_byte_core;
+    longint       answer_core;
+
     function new(string name, int hop, int command, int flags, int addr, int data, ring_expect_t e);
       what = name;
       bytes.push_back(8'({flags[1:0], command[1:0], hop[3:0]}));
@@ -354,6 +358,8 @@
       release_core_reset = 0;
       release_core_after = -1;
       table_write = 0;
+      last_byte_core = -1;
+      answer_core = -1;
     endfunction
 
     function int address();
--- a/tb/segment_fitter_tb.sv
+++ b/tb/segment_fitter_tb.sv
@@ -127,6 +127,7 @@
   int            seg_ready_percent = 100;
   int            seg_stall_percent = 0;
   int            seg_stall_left    = 0;
+  bit            seg_block         = 0;
   int            next_id           = 0;
   int            last_group_id     = -1;
 
@@ -186,14 +187,15 @@
 
   // Bound of Specification, section 5.3, which holds while seg_ready is high
   // and every hit group is offered without gaps. Only the runs that keep
-  // both conditions measure.
+  // both conditions measure. The judgement cycle of section 11.2 adds one
+  // cycle to the candidate's own output and to each result ahead of it.
   localparam int SEED_QUEUE       = 256;
   localparam int ENTRY_CYCLES     = 80;
   localparam int GROUP_CYCLES     = 22;
   localparam int CANDIDATE_CYCLES = 160;
   localparam int FIT_CYCLES       = 128;
-  localparam int OUTPUT_CYCLES    = 8;
-  localparam int SEGMENT_CYCLES   = 6;
+  localparam int OUTPUT_CYCLES    = 9;
+  localparam int SEGMENT_CYCLES   = 7;
 
   function automatic longint latency_limit();
     longint per_engine;
@@ -236,12 +238,343 @@
   endfunction
 
   // -------------------------------------------------------------------------
+  // Chi-square ceiling
+  // -------------------------------------------------------------------------
+
+  // Ring writes of CHI_CEILING since the last core reset, oldest first. A
+  // write changes the register at a clk_core edge that the ports do not
+  // show, after the core cycle of its last byte on ring_in and no later than
+  // that of its answer on ring_out (Interface, section 4.6). A segment judged
+  // in cycle j meets the register as it stands after edge j - 1.
+  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
+
+  int         ceiling_values[$];
+  ring_packet ceiling_packets[$];
+  int         ceiling_met      = 0;
+  longint     judged_floor     = 0;
+  bit         offer_open       = 0;
+  longint     held_total       = 0;
+  int         held_run         = 0;
+  int         held_run_longest = 0;
+  int         judged_either    = 0;
+  int         last_sent_id     = -1;
+  int         last_sent_port   = 0;
+  bit         gap_closed[int];
+
+  // Verdicts with one possible ceiling, for the tally of a run's writes
+  typedef struct {
+    logic [63:0] word;
+    bit          held;
+    int          k;
+    longint      lo;
+    longint      hi;
+  } verdict_t;
+
+  verdict_t   verdicts[$];
+
+  function automatic int ceiling_value(int k);
+    return (k == 0) ? CEILING_RESET : ceiling_values[k - 1];
+  endfunction
+
+  // Writes met for certain and writes possibly met by a segment judged in
+  // cycles lo to hi
+  function automatic void ceiling_range(longint lo, longint hi, output int first, output int last);
+    first = 0;
+    last = 0;
+    foreach (ceiling_packets[w]) begin
+      if (ceiling_packets[w].answer_core >= 0 && lo - 1 >= ceiling_packets[w].answer_core)
+        first = w + 1;
+      if (ceiling_packets[w].last_byte_core >= 0 && hi - 1 > ceiling_packets[w].last_byte_core)
+        last = w + 1;
+    end
+    if (first < ceiling_met)
+      first = ceiling_met;
+  endfunction
+
+  function automatic bit ceiling_open(int first, int last);
+    for (int k = first; k <= last; k++)
+      if (ceiling_value(k) != CEILING_RESET)
+        return 1;
+    return 0;
+  endfunction
+
+  // Segment word of a candidate, which a ceiling below 0xFFFF needs before
+  // the port shows it
+  function automatic logic [63:0] ceiling_word(candidate_t cand);
+    foreach (cand.hits[i])
+      if (cand.hits[i].write != 0)
+        check_construction(0, "a ceiling below 0xFFFF on a candidate whose hits straddle a table write");
+    return fit_candidate(cand.seed, cand.hits, cand.cut, cand.tol).word;
+  endfunction
+
+  // The first write in first..last that gives the verdict, or -1
+  function automatic int ceiling_pick(logic [63:0] word, bit held, int first, int last);
+    for (int k = first; k <= last; k++)
+      if (held_back(word, ceiling_value(k)) == held)
+        return k;
+    return -1;
+  endfunction
+
+  function automatic string ceiling_list(int first, int last);
+    string text;
+    if (first > last)
+      return "none, since an earlier segment met a later write";
+    text = "";
+    for (int k = first; k <= last; k++)
+      text = {text, (k == first) ? "" : " or ", $sformatf("%04h", ceiling_value(k))};
+    return text;
+  endfunction
+
+  function automatic void ceiling_tally(logic [63:0] word, bit held, int k, int first, int last,
+                                       longint lo, longint hi);
+    verdict_t v;
+    if (first != last) begin
+      judged_either++;
+      return;
+    end
+    v.word = word;
+    v.held = held;
+    v.k = k;
+    v.lo = lo;
+    v.hi = hi;
+    verdicts.push_back(v);
+  endfunction
+
+  // Verdicts within 'near' core cycles of a write's window that the value
+  // on its other side would have turned: they show that the write took
+  // effect inside its window
+  function automatic void ceiling_evidence(longint near, output int old_side, output int new_side);
+    old_side = 0;
+    new_side = 0;
+    foreach (verdicts[i]) begin
+      int k;
+      k = verdicts[i].k;
+      if (k > 0)
+        if (verdicts[i].lo - 1 - ceiling_packets[k - 1].answer_core <= near
+            && held_back(verdicts[i].word, ceiling_value(k - 1)) != verdicts[i].held)
+          new_side++;
+      if (k < ceiling_values.size())
+        if (ceiling_packets[k].last_byte_core >= 0 && ceiling_packets[k].last_byte_core - (verdicts[i].hi - 1) <= near
+            && held_back(verdicts[i].word, ceiling_value(k + 1)) != verdicts[i].held)
+          old_side++;
+    end
+  endfunction
+
+  function automatic void hold_front(logic [63:0] word, int k, int first, int last, longint lo, longint hi);
+    void'(pairing.candidates.pop_front());
+    ceiling_tally(word, 1, k, first, last, lo, hi);
+    ceiling_met = k;
+    regs.suppressed = (regs.suppressed + 1) & 16'hFFFF;
+    held_total++;
+    held_run++;
+    if (latency_on && accept_times.size() > 0)
+      void'(accept_times.pop_front());
+  endfunction
+
+  // The IDs on either side of a gap give its length modulo 256 (Interface,
+  // section 4.6), where the candidates in it have consecutive IDs
+  function automatic void gap_check(logic [63:0] word);
+    int gap;
+    if (last_sent_id < 0 || ((pairing.candidates[0].seed.id - last_sent_id - held_run - 1) & 12'hFFF) != 0)
+      return;
+    gap = (int'(word[63:56]) - last_sent_port - 1) & 8'hFF;
+    if (gap != held_run % 256)
+      fail($sformatf("IDs %02h and %02h on either side of %0d held-back segments give a gap of %0d, expected %0d",
+                     8'(last_sent_port), word[63:56], held_run, gap, held_run % 256));
+    gap_closed[held_run] = 1;
+    if (held_run == 255 || held_run == 256)
+      $display("%0d segments held back in a row between IDs %02h and %02h", held_run, 8'(last_sent_port), word[63:56]);
+  endfunction
+
+  // A new word on the port, judged in the cycle before seg_valid rose. The
+  // candidates ahead of it in the model were held back, each judged after
+  // the last transfer and at least a cycle before this one.
+  function automatic void take_offer(logic [63:0] word);
+    longint judged;
+    judged = core_cycle - 1;
+    while (pairing.front_ready()) begin
+      int          send_first;
+      int          send_last;
+      int          hold_first;
+      int          hold_last;
+      int          k;
+      bit          may_send;
+      bit          may_hold;
+      logic [63:0] expected;
+      ceiling_range(judged, judged, send_first, send_last);
+      ceiling_range(judged_floor, judged - 1, hold_first, hold_last);
+      if (!ceiling_open(send_first, send_last) && !ceiling_open(hold_first, hold_last)) begin
+        ceiling_met = send_first;
+        break;
+      end
+      expected = ceiling_word(pairing.candidates[0]);
+      may_send = ceiling_pick(expected, 0, send_first, send_last) >= 0;
+      may_hold = ceiling_pick(expected, 1, hold_first, hold_last) >= 0;
+      if (may_hold && (!may_send || word !== expected)) begin
+        hold_front(expected, ceiling_pick(expected, 1, hold_first, hold_last), hold_first, hold_last,
+                   judged_floor, judged - 1);
+        continue;
+      end
+      if (!may_send) begin
+        fail($sformatf("segment %s sent for candidate %03h, whose chi-square %04h is above CHI_CEILING %s",
+                       seg_fields(word), pairing.candidates[0].seed.id, expected[47:32], ceiling_list(send_first, send_last)));
+        k = send_first;
+      end else begin
+        k = ceiling_pick(expected, 0, send_first, send_last);
+        if (word !== expected)
+          fail($sformatf("candidate %03h not sent, though CHI_CEILING %s sends its chi-square %04h; the port shows %s",
+                         pairing.candidates[0].seed.id, ceiling_list(send_first, send_last), expected[47:32], seg_fields(word)));
+      end
+      ceiling_tally(expected, 0, k, send_first, send_last, judged, judged);
+      ceiling_met = k;
+      break;
+    end
+    if (held_run > 0 && pairing.front_ready()) begin
+      gap_check(word);
+      if (word[63:56] !== 8'(pairing.candidates[0].seed.id))
+        fail($sformatf("segment after %0d held back carries ID %02h, expected %02h of candidate %03h",
+                       held_run, word[63:56], 8'(pairing.candidates[0].seed.id), pairing.candidates[0].seed.id));
+      if (held_run > held_run_longest) begin
+        held_run_longest = held_run;
+        if (held_run >= 256)
+          $display("%0d segments held back in a row, then candidate %03h sent as ID %02h",
+                   held_run, pairing.candidates[0].seed.id, word[63:56]);
+      end
+    end
+    if (pairing.front_ready()) begin
+      last_sent_id = pairing.candidates[0].seed.id;
+      last_sent_port = word[63:56];
+    end
+    held_run = 0;
+    offer_open = 1;
+  endfunction
+
+  // 1 while the oldest candidate in the model may still be sent. Candidates
+  // that every ceiling they can meet holds back leave no trace on the port.
+  function automatic bit segment_due();
+    int first;
+    int last;
+    if (pairing.candidates.size() == 0)
+      return 0;
+    ceiling_range(judged_floor, NEVER, first, last);
+    if (!ceiling_open(first, last))
+      return 1;
+    foreach (pairing.candidates[i]) begin
+      if (!pairing.candidates[i].complete)
+        return 1;
+      if (ceiling_pick(ceiling_word(pairing.candidates[i]), 0, first, last) >= 0)
+        return 1;
+    end
+    return 0;
+  endfunction
+
+  // The last candidates are held back: SUPPRESSED must count them all
+  task automatic settle_held();
+    int     expected;
+    int     value;
+    longint start;
+    if (pairing.candidates.size() == 0)
+      return;
+    expected = (regs.suppressed + pairing.candidates.size()) & 16'hFFFF;
+    start = core_cycle;
+    do begin
+      ring_read_value(ADDR_SUPPRESSED, value);
+      if (core_cycle - start > latency_limit()) begin
+        fail($sformatf("SUPPRESSED %04h after %0d core cycles, expected %04h with the last %0d candidates held back",
+                       value, core_cycle - start, expected, pairing.candidates.size()));
+        break;
+      end
+    end while (value != expected);
+    while (pairing.candidates.size() > 0) begin
+      int          first;
+      int          last;
+      int          k;
+      logic [63:0] word;
+      ceiling_range(judged_floor, core_cycle, first, last);
+      word = ceiling_word(pairing.candidates[0]);
+      k = ceiling_pick(word, 1, first, last);
+      if (k < 0) begin
+        fail($sformatf("candidate %03h with chi-square %04h counted in SUPPRESSED, but CHI_CEILING %s sends it",
+                       pairing.candidates[0].seed.id, word[47:32], ceiling_list(first, last)));
+        k = first;
+      end
+      hold_front(word, k, first, last, judged_floor, core_cycle);
+    end
+  endtask
+
+  function automatic void ceiling_reset();
+    ceiling_values.delete();
+    ceiling_packets.delete();
+    ceiling_met = 0;
+    judged_floor = core_cycle;
+    offer_open = 0;
+    held_run = 0;
+    last_sent_id = -1;
+  endfunction
+
+  // -------------------------------------------------------------------------
+  // BIST start at the segment port
+  // -------------------------------------------------------------------------
+
+  // Port events from the BIST start's packet on, and the cycle from which
+  // seg_ready is held high
+  bit     flush_watch     = 0;
+  longint flush_ready_low = -1;
+  longint flush_drop      = -1;
+  longint flush_sent[$];
+  longint seg_release_at  = -1;
+
+  typedef enum int { FLUSH_DROP, FLUSH_TRANSFER, FLUSH_HELD, FLUSH_SENT, FLUSH_AFTER } flush_case_t;
+
+  // Outcome of a flush that starts in cycle 'flush', with a segment offered
+  // and seg_ready high from cycle 'raise' on, and 'held' the verdicts of the
+  // segments behind it in the segment memory. With seg_ready high a sent
+  // segment takes 6 cycles from the start of its read and a held one 5
+  // (Specification, section 11.2). In the first cycle of the flush a
+  // transfer is not counted in SEGMENTS, a held-back segment is counted in
+  // SUPPRESSED and a segment to be sent is dropped (Interface, section 6).
+  function automatic flush_case_t flush_outcome(longint raise, longint flush, bit held[$], output longint sent[$],
+                                                output int counted, output int suppressed);
+    longint read;
+    sent.delete();
+    counted = 0;
+    suppressed = 0;
+    if (raise > flush)
+      return FLUSH_DROP;
+    sent.push_back(raise);
+    if (raise == flush)
+      return FLUSH_TRANSFER;
+    counted++;
+    read = raise + 1;
+    foreach (held[i]) begin
+      if (read + 4 > flush)
+        break;
+      if (held[i]) begin
+        suppressed++;
+        if (read + 4 == flush)
+          return FLUSH_HELD;
+        read += 5;
+      end else begin
+        if (read + 4 == flush)
+          return FLUSH_SENT;
+        sent.push_back(read + 5);
+        if (read + 5 == flush)
+          return FLUSH_TRANSFER;
+        counted++;
+        read += 6;
+      end
+    end
+    return FLUSH_AFTER;
+  endfunction
+
+  // -------------------------------------------------------------------------
   // Core ports
   // -------------------------------------------------------------------------
 
   task automatic model_core_reset();
     pairing.clear();
     regs.core_reset();
+    ceiling_reset();
     ports = PORTS_CLOSED;
     seg_hold = 0;
     if (bist_running)
@@ -525,6 +858,14 @@
           fail($sformatf("seg_data changed from %s to %s before the transfer", seg_fields(seg_held), seg_fields(seg_data)));
       end
     end
+    if (flush_watch) begin
+      if (seg_fire)
+        flush_sent.push_back(core_cycle);
+      if (seg_hold && !seg_valid && flush_drop < 0)
+        flush_drop = core_cycle - 1;
+      if (!seed_ready && flush_ready_low < 0)
+        flush_ready_low = core_cycle;
+    end
     seg_hold = seg_valid && !seg_ready && rst_core_n;
     seg_held = seg_data;
 
@@ -579,8 +920,15 @@
       hit_shown = 0;
       hit_wait = -1;
     end
-    if (seg_fire && !in_reset && core_armed)
+    if (!seg_valid)
+      offer_open = 0;
+    if (seg_valid && !offer_open && rst_core_n && !in_reset && core_armed)
+      take_offer(seg_data);
+    if (seg_fire && !in_reset && core_armed) begin
       check_segment(seg_data);
+      offer_open = 0;
+      judged_floor = core_cycle + 1;
+    end
     if (!rst_core_n && core_reset_edges == 3)
       model_core_reset();
 
@@ -609,7 +957,11 @@
     if (hit_shown)
       hit_data_next = hit_queue[0].word;
 
-    if (seg_stall_left > 0) begin
+    if (seg_release_at >= 0 && core_cycle + 1 >= seg_release_at) begin
+      seg_ready_next = 1'b1;
+    end else if (seg_block) begin
+      seg_ready_next = 1'b0;
+    end else if (seg_stall_left > 0) begin
       seg_stall_left--;
       seg_ready_next = 1'b0;
     end else if (seg_stall_percent > 0 && port_rng.range(0, 999) < seg_stall_percent) begin
@@ -638,6 +990,7 @@
   longint     ring_killed_entry[$];
   longint     ring_killed_at[$];
   bit         in_run            = 0;
+  int         in_bytes          = 0;
   bit         out_run           = 0;
   longint     out_start         = 0;
   logic [7:0] out_bytes[$];
@@ -726,8 +1079,12 @@
             p.may_vanish = 1;
           ring_flight.push_back(p);
         end
+        in_bytes = 0;
       end
       in_run = 1;
+      in_bytes++;
+      if (in_bytes == 5 && ring_flight.size() > 0 && ring_flight[$].entry == ring_cycle - 4)
+        ring_flight[$].last_byte_core = core_cycle;
     end else begin
       in_run = 0;
     end
@@ -742,6 +1099,9 @@
         if (!out_run) begin
           out_start = ring_cycle;
           out_bytes.delete();
+          foreach (ring_flight[i])
+            if (ring_flight[i].entry + RING_LATENCY == ring_cycle)
+              ring_flight[i].answer_core = core_cycle;
         end
         out_run = 1;
         out_bytes.push_back(ring_out_data);
@@ -838,6 +1198,10 @@
     p = new($sformatf("write %04h = %04h", addr, data & 16'hFFFF), 0, 0, 0, addr, data, EXPECT_PERFORMED);
     sent = regs.in_flight.size();
     regs.write(addr, data);
+    if (addr == ADDR_CHI_CEILING) begin
+      ceiling_values.push_back(data & 16'hFFFF);
+      ceiling_packets.push_back(p);
+    end
     if (regs.in_flight.size() > sent) begin
       p.table_write = regs.in_flight[$].serial;
       table_packets.push_back(p);
@@ -1076,9 +1440,15 @@
     hit_pause = paused;
   endtask
 
+  // The model's fits below a ceiling are costly, so they are redone only
+  // every 16 cycles
   task automatic wait_idle();
-    while (seed_queue.size() > 0 || hit_queue.size() > 0 || pairing.candidates.size() > 0)
+    while (seed_queue.size() > 0 || hit_queue.size() > 0 || segment_due()) begin
       @(posedge clk_core);
+      if (ceiling_open(ceiling_met, ceiling_values.size()))
+        repeat (15) @(posedge clk_core);
+    end
+    settle_held();
     repeat (20) @(posedge clk_core);
   endtask
 
@@ -1087,6 +1457,8 @@
     ring_read(ADDR_STALE_GROUPS, regs.stale_groups);
     ring_read(ADDR_DROPPED_HITS, regs.dropped_hits);
     ring_read(ADDR_SEGMENTS, regs.segments);
+    ring_read(ADDR_SUPPRESSED, regs.suppressed);
+    ring_read(ADDR_CHI_CEILING, regs.chi_ceiling);
     ring_read(ADDR_STATUS, status_expected());
     ring_drain();
   endtask
@@ -1123,6 +1495,15 @@
     setup(16'h0140, 16'h0040);
     wait_idle();
     check_counters();
+    case (run_seed)
+      1: ceiling_zero();
+      2: begin
+        ceiling_part();
+        ceiling_in_traffic();
+      end
+      3: ceiling_offered();
+      default: ;
+    endcase
   endtask
 
   // Each template's search starts from its own seed, one that reaches a side
@@ -1253,7 +1634,9 @@
     ring_read(ADDR_STALE_GROUPS, 0);
     ring_read(ADDR_DROPPED_HITS, 0);
     ring_read(ADDR_SEGMENTS, 0);
-    unlisted = '{16'h0A00, 16'h0FFF, 16'h1008, 16'h1015, 16'h2000, 16'hFFFF};
+    ring_read(ADDR_CHI_CEILING, CEILING_RESET);
+    ring_read(ADDR_SUPPRESSED, 0);
+    unlisted = '{16'h0A00, 16'h0FFF, 16'h1009, 16'h1016, 16'h2000, 16'hFFFF};
     foreach (unlisted[i])
       ring_read(unlisted[i], 0);
 
@@ -1289,29 +1672,35 @@
     ring_write(ADDR_SETTLE_TOL, 16'h0077);
     for (int i = 0; i < 4; i++)
       ring_write(ADDR_WEIGHT + i, rng.range(0, 65535));
+    ring_write(ADDR_CHI_CEILING, 16'h5A5A);
     ring_write(ADDR_CONTROL, 16'h0001);
     ring_read_model(ADDR_BIST_MASK);
     ring_read_model(ADDR_RESIDUAL_CUT);
     ring_read_model(ADDR_SETTLE_TOL);
     for (int i = 0; i < 4; i++)
       ring_read_model(ADDR_WEIGHT + i);
+    ring_read_model(ADDR_CHI_CEILING);
     ring_read(ADDR_CONTROL, 1);
     ring_read(ADDR_STATUS, 1);
     ring_write(ADDR_CONTROL, 16'h0000);
     ring_read(ADDR_CONTROL, 0);
     ring_write(ADDR_BIST_MASK, 16'hFFFF);
+    ring_write(ADDR_CHI_CEILING, CEILING_RESET);
+    ring_read(ADDR_CHI_CEILING, CEILING_RESET);
 
     // Unlisted and read-only addresses ignore writes
     ring_write(16'h0A00, 16'h1234);
-    ring_write(16'h1008, 16'h5555);
+    ring_write(16'h1009, 16'h5555);
     ring_write(ADDR_STATUS, 16'h000F);
     ring_write(ADDR_BIST_FAIL, 16'hFFFF);
     ring_write(ADDR_SEGMENTS, 16'h1234);
+    ring_write(ADDR_SUPPRESSED, 16'h4321);
     ring_read(16'h0A00, 0);
-    ring_read(16'h1008, 0);
+    ring_read(16'h1009, 0);
     ring_read(ADDR_STATUS, 0);
     ring_read(ADDR_BIST_FAIL, 0);
     ring_read(ADDR_SEGMENTS, 0);
+    ring_read(ADDR_SUPPRESSED, 0);
     ring_drain();
 
     // Back to back: the second meets a busy bridge and is sent again
@@ -1404,6 +1793,10 @@
     ring_send(p);
     ring_wait(p);
     pairing.clear();
+    offer_open = 0;
+    held_run = 0;
+    last_sent_id = -1;
+    judged_floor = core_cycle;
     regs.configured = 0;
     regs.forget_tables();
     ports = PORTS_CLOSED;
@@ -1536,6 +1929,204 @@
     configure();
     wait_idle();
     check_counters();
+
+    flush_trials();
+  endtask
+
+  // BIST starts at the segment port
+  // The ports show the first cycle of the flush only where it drops an
+  // offered segment. The first start leaves seg_ready low and finds that
+  // cycle against the fall of seed_ready, and every later drop must keep that
+  // distance. The other starts are aimed from the packet's last byte, and one
+  // whose flush moved is repeated.
+  bit     flush_known  = 0;
+  longint flush_offset = 0;
+  longint flush_lead   = 0;
+
+  function automatic string cycle_list(longint cycles[$]);
+    string text;
+    if (cycles.size() == 0)
+      return "none";
+    text = "";
+    foreach (cycles[i])
+      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", cycles[i])};
+    return text;
+  endfunction
+
+  function automatic string flush_case_text(flush_case_t outcome);
+    case (outcome)
+      FLUSH_DROP:     return "the offered segment dropped";
+      FLUSH_TRANSFER: return "a transfer in its first cycle, not counted in SEGMENTS";
+      FLUSH_HELD:     return "a held-back segment judged in its first cycle, counted in SUPPRESSED";
+      FLUSH_SENT:     return "a segment to be sent judged in its first cycle and dropped";
+      default:        return "every segment judged or sent before it";
+    endcase
+  endfunction
+
+  // One BIST start with a segment offered under seg_ready low and two more in
+  // the segment memory, the first of them a seed without hits if 'hitless'.
+  // With 'lift' set, seg_ready rises 'offset' cycles from the expected
+  // first cycle of the flush and stays high.
+  task automatic flush_trial(bit hitless, bit lift, longint offset, output flush_case_t outcome);
+    raw_hit_t   none[$];
+    ring_packet p;
+    bit         held[$];
+    longint     expected[$];
+    longint     raise;
+    longint     flush;
+    longint     start;
+    int         segments_before;
+    int         suppressed_before;
+    int         counted;
+    int         suppressed;
+    int         value;
+    string      raised;
+    string      second;
+
+    hit_pause = 1;
+    while (hit_shown)
+      @(posedge clk_core);
+    random_candidate(8, 0, 0);
+    if (hitless)
+      push_candidate(rng.range(-400, 400), rng.range(-600, 600), none);
+    else
+      random_candidate(8, 0, 0);
+    random_candidate(8, 0, 0);
+    load_tables();
+    ring_drain();
+    seg_block = 1;
+    hit_pause = 0;
+    while (!(seg_valid && offer_open && pairing.candidates.size() == 3 && pairing.candidates[2].complete))
+      @(posedge clk_core);
+    repeat (4 * CANDIDATE_CYCLES) @(posedge clk_core);
+    for (int i = 1; i < 3; i++)
+      held.push_back(held_back(ceiling_word(pairing.candidates[i]), regs.chi_ceiling));
+
+    segments_before = regs.segments;
+    suppressed_before = regs.suppressed;
+    flush_sent.delete();
+    flush_drop = -1;
+    flush_ready_low = -1;
+    start = core_cycle;
+    p = new("BIST start at the segment port", 0, 0, 0, ADDR_CONTROL, 16'h0002, EXPECT_PERFORMED);
+    drop_window = 1;
+    ports = PORTS_CLOSING;
+    flush_watch = 1;
+    ring_send(p);
+    while (p.last_byte_core < 0)
+      @(posedge clk_core);
+    raise = NEVER;
+    if (lift) begin
+      raise = p.last_byte_core + flush_lead + offset;
+      check_construction(raise > core_cycle + 1, "seg_ready raised after the last byte of the BIST start");
+      seg_release_at = raise;
+    end
+    ring_wait(p);
+    repeat (20) @(posedge clk_core);
+    flush_watch = 0;
+
+    pairing.clear();
+    offer_open = 0;
+    held_run = 0;
+    last_sent_id = -1;
+    judged_floor = core_cycle;
+    regs.configured = 0;
+    ports = PORTS_CLOSED;
+    seg_hold = 0;
+    drop_window = 0;
+    seg_block = 0;
+    seg_release_at = -1;
+
+    if (flush_ready_low <= p.last_byte_core) begin
+      fail($sformatf("BIST start: seed_ready %s after the packet's last byte in core cycle %0d",
+                     (flush_ready_low < 0) ? "never fell" : "fell before it", p.last_byte_core));
+      outcome = FLUSH_AFTER;
+      return;
+    end
+    if (flush_drop >= 0) begin
+      if (flush_known && flush_drop - flush_ready_low != flush_offset)
+        fail($sformatf("BIST start: offered segment dropped at the end of core cycle %0d, %0d cycles after seed_ready fell, where the first start dropped it after %0d",
+                       flush_drop, flush_drop - flush_ready_low, flush_offset));
+      flush = flush_drop;
+      flush_offset = flush_drop - flush_ready_low;
+      flush_known = 1;
+    end else begin
+      check_construction(flush_known, "a BIST start that shows the first cycle of its flush");
+      flush = flush_ready_low + flush_offset;
+    end
+    flush_lead = flush - p.last_byte_core;
+
+    raised = "low throughout";
+    if (raise != NEVER)
+      raised = $sformatf("high from core cycle %0d", raise);
+    second = held[0] ? "held back" : "sent";
+
+    outcome = flush_outcome(raise, flush, held, expected, counted, suppressed);
+    if (cycle_list(flush_sent) != cycle_list(expected))
+      fail($sformatf("BIST start with its flush from core cycle %0d and seg_ready %s: transfers in cycles %s, expected %s",
+                     flush, raised, cycle_list(flush_sent), cycle_list(expected)));
+    regs.segments = (segments_before + counted) & 16'hFFFF;
+    regs.suppressed = (suppressed_before + suppressed) & 16'hFFFF;
+
+    do begin
+      ring_read_value(ADDR_STATUS, value);
+      if (core_cycle - start > BIST_SLACK) begin
+        fail($sformatf("STATUS %04h %0d core cycles after a BIST start with BIST_MASK 0", value, core_cycle - start));
+        break;
+      end
+    end while (!value[2]);
+    if (value != 16'h0004)
+      fail($sformatf("STATUS %04h after a BIST start with BIST_MASK 0, expected 0004", value));
+    bist_done = 1;
+
+    ring_read_value(ADDR_SEGMENTS, value);
+    if (value != regs.segments)
+      fail($sformatf("SEGMENTS %04h after a BIST start with %s (flush from core cycle %0d, transfers in %s), expected %04h",
+                     value, flush_case_text(outcome), flush, cycle_list(flush_sent), regs.segments));
+    ring_read_value(ADDR_SUPPRESSED, value);
+    if (value != regs.suppressed)
+      fail($sformatf("SUPPRESSED %04h after a BIST start with %s (flush from core cycle %0d), expected %04h",
+                     value, flush_case_text(outcome), flush, regs.suppressed));
+    $display("BIST start: flush from core cycle %0d, %0d after the last byte, seg_ready %s, second segment %s: %s",
+             flush, flush_lead, raised, second, flush_case_text(outcome));
+    configure();
+  endtask
+
+  // BIST_MASK 0 tests no macro, so the tables keep their contents and each
+  // start costs only its flush. CHI_CEILING 0xFFFE holds back the seeds
+  // without hits alone.
+  task automatic flush_trials();
+    flush_case_t outcome;
+    flush_case_t wanted[4];
+    longint      offsets[4];
+    bit          hitless[4];
+    bit          seen[int];
+    seed_gap_percent = 0;
+    hit_gap_percent = 0;
+    seg_ready_percent = 100;
+    seg_stall_percent = 0;
+    ring_write(ADDR_BIST_MASK, 16'h0000);
+    ring_write(ADDR_CHI_CEILING, 16'hFFFE);
+    ring_drain();
+
+    flush_trial(1, 0, 0, outcome);
+    seen[outcome] = 1;
+    wanted = '{FLUSH_TRANSFER, FLUSH_HELD, FLUSH_SENT, FLUSH_AFTER};
+    offsets = '{0, -5, -5, -1};
+    hitless = '{1, 1, 0, 0};
+    foreach (wanted[i])
+      for (int attempt = 0; attempt < 4 && !seen.exists(wanted[i]); attempt++) begin
+        flush_trial(hitless[i], 1, offsets[i], outcome);
+        seen[outcome] = 1;
+      end
+    foreach (wanted[i])
+      check_construction(seen.exists(wanted[i]), {"a BIST start with ", flush_case_text(wanted[i])});
+
+    ring_write(ADDR_CHI_CEILING, CEILING_RESET);
+    ring_write(ADDR_BIST_MASK, 16'hFFFF);
+    ring_drain();
+    wait_idle();
+    check_counters();
   endtask
 
   // Each reset alone in mid-traffic
@@ -1760,6 +2351,8 @@
     add_random(6, 0);
     wait_idle();
     check_counters();
+    ceiling_after_reset(ADDR_CHI_CEILING);
+    ceiling_after_reset(ADDR_SUPPRESSED);
   endtask
 
   // Edge cases
@@ -2272,6 +2865,392 @@
   endtask
 
   // -------------------------------------------------------------------------
+  // Chi-square ceiling runs
+  // -------------------------------------------------------------------------
+
+  // Candidates of eight hits, queued with the hit port paused and the tables
+  // loaded, and the model's chi-square of each. The words are kept as they
+  // are queued, because the seed port stays open and the seeds accepted
+  // during the table load leave the queue.
+  task automatic queue_ceiling_traffic(int count, int noise_percent, ref int chis[$]);
+    logic [47:0] seed_words[$];
+    logic [31:0] hit_words[$];
+    int          hit_first[$];
+    hit_pause = 1;
+    while (hit_shown)
+      @(posedge clk_core);
+    for (int k = 0; k < count; k++) begin
+      int hit_from;
+      hit_from = hit_queue.size();
+      random_candidate(8, noise_percent, 0);
+      seed_words.push_back(seed_queue[$].word);
+      hit_first.push_back(hit_words.size());
+      for (int i = hit_from; i < hit_queue.size(); i++)
+        hit_words.push_back(hit_queue[i].word);
+    end
+    hit_first.push_back(hit_words.size());
+    load_tables();
+    ring_drain();
+    chis.delete();
+    foreach (seed_words[k]) begin
+      seed_t     seed;
+      conv_hit_t hits[$];
+      seed.slope = seed_words[k][15:0];
+      seed.intercept = seed_words[k][31:16];
+      seed.id = seed_id(seed_words[k]);
+      hits.delete();
+      for (int i = hit_first[k]; i < hit_first[k + 1]; i++)
+        hits.push_back(regs.convert(hit_words[i]));
+      chis.push_back(int'(fit_candidate(seed, hits, regs.residual_cut, regs.settle_tol).word[47:32]));
+    end
+  endtask
+
+  function automatic int median(int values[$]);
+    values.sort();
+    return values[values.size() / 2];
+  endfunction
+
+  // A ceiling at the median chi-square of the traffic, so that about half
+  // is held back and the median itself is sent
+  task automatic ceiling_part();
+    int     chis[$];
+    int     ceiling;
+    longint held_before;
+    longint sent_before;
+    queue_ceiling_traffic(100, 8, chis);
+    ceiling = median(chis);
+    ring_write(ADDR_CHI_CEILING, ceiling);
+    ring_drain();
+    held_before = held_total;
+    sent_before = segments_checked;
+    hit_pause = 0;
+    wait_idle();
+    check_counters();
+    $display("CHI_CEILING %04h: %0d segments sent, %0d held back", ceiling,
+             segments_checked - sent_before, held_total - held_before);
+    check_construction(held_total - held_before >= 20 && segments_checked - sent_before >= 20,
+                       "a ceiling that holds back part of a run");
+  endtask
+
+  localparam int WINDOW_NEAR    = 64;
+  localparam int CEILING_WRITES = 16;
+  localparam int BACKLOG_CYCLES = 400;
+
+  localparam int SPLIT_AHEAD    = 12;
+
+  function automatic bit turns(int chi, int old_value, int new_value);
+    return held_back({16'h0, 16'(chi), 32'h0}, new_value) != held_back({16'h0, 16'(chi), 32'h0}, old_value);
+  endfunction
+
+  // A new ceiling for a write sent just after the oldest candidate is judged
+  // and offered on the port. It must turn the verdict of that segment or of
+  // one held back just before it. The candidates judged inside the window
+  // keep theirs up to the first one sent, which then waits on the port, and
+  // one of those judged just after the answer, up to the next one sent,
+  // must turn. Each value
+  // is a chi-square of the traffic or one below it, and at least 'low' so
+  // that segments keep coming; -1 where none gives both sides.
+  function automatic int ceiling_split(int old_value, int low);
+    int ahead[$];
+    int recent[$];
+    int values[$];
+    int picks[$];
+    for (int i = 0; i < SPLIT_AHEAD && i < pairing.candidates.size() && pairing.candidates[i].complete; i++)
+      ahead.push_back(int'(ceiling_word(pairing.candidates[i])[47:32]));
+    if (ahead.size() < 3)
+      return -1;
+    recent.push_back(ahead[0]);
+    foreach (verdicts[i])
+      if (verdicts[i].held && verdicts[i].hi == core_cycle - 2)
+        recent.push_back(int'(verdicts[i].word[47:32]));
+    values = recent;
+    for (int i = 1; i < ahead.size(); i++)
+      values.push_back(ahead[i]);
+    foreach (values[j])
+      if (values[j] > 0)
+        values.push_back(values[j] - 1);
+    foreach (values[j]) begin
+      int v;
+      int i;
+      bit seen;
+      bit waits;
+      v = values[j];
+      if (v < low || v inside {picks})
+        continue;
+      seen = 0;
+      foreach (recent[k])
+        if (turns(recent[k], old_value, v))
+          seen = 1;
+      if (!seen)
+        continue;
+      waits = 0;
+      for (i = 1; i < ahead.size() && !waits; i++) begin
+        if (turns(ahead[i], old_value, v))
+          break;
+        waits = !held_back({16'h0, 16'(ahead[i]), 32'h0}, v);
+      end
+      seen = 0;
+      for (; waits && i < ahead.size(); i++) begin
+        if (turns(ahead[i], old_value, v))
+          seen = 1;
+        if (seen || !held_back({16'h0, 16'(ahead[i]), 32'h0}, v))
+          break;
+      end
+      if (seen)
+        picks.push_back(v);
+    end
+    if (picks.size() == 0)
+      return -1;
+    return picks[rng.range(0, picks.size() - 1)];
+  endfunction
+
+  // Let the offered segment go, and hold the port for the next one
+  task automatic pass_one();
+    seg_block = 0;
+    while (seg_valid)
+      @(posedge clk_core);
+    seg_block = 1;
+  endtask
+
+  // Writes to CHI_CEILING while segments flow. Segments judged between the
+  // last byte of a write and its answer may meet either value, and every
+  // other segment the value of its side of the window. Each write goes out
+  // just after a segment is judged and offered, with the port held and
+  // segments waiting in the segment memory. The port lets one segment go in
+  // the window and the rest after the answer, so that segments are judged
+  // on both sides of the window and inside it.
+  task automatic ceiling_in_traffic();
+    int chis[$];
+    int old_side;
+    int new_side;
+    int sorted[$];
+    int low;
+    int writes;
+    int skipped;
+    seed_gap_percent = 0;
+    hit_gap_percent = 0;
+    seg_ready_percent = 90;
+    seg_stall_percent = 0;
+    judged_either = 0;
+    verdicts.delete();
+    seg_block = 1;
+    queue_ceiling_traffic(240, 8, chis);
+    hit_pause = 0;
+    writes = 0;
+    skipped = 0;
+    sorted = chis;
+    sorted.sort();
+    low = sorted[sorted.size() / 4];
+    while (writes < CEILING_WRITES) begin
+      int         value;
+      longint     start;
+      ring_packet p;
+      repeat (BACKLOG_CYCLES) @(posedge clk_core);
+      value = -1;
+      start = core_cycle;
+      while (value < 0 && core_cycle - start < 4 * BACKLOG_CYCLES) begin
+        if (seg_valid)
+          pass_one();
+        while (!(seg_valid && offer_open) && core_cycle - start < 4 * BACKLOG_CYCLES)
+          @(posedge clk_core);
+        if (seg_valid && offer_open) begin
+          value = ceiling_split(ceiling_value(ceiling_values.size()), low);
+          if (value < 0)
+            skipped++;
+        end
+      end
+      if (value < 0 && pairing.candidates.size() < 3 && hit_queue.size() == 0)
+        break;
+      if (value < 0)
+        continue;
+      ring_write(ADDR_CHI_CEILING, value);
+      p = ceiling_packets[$];
+      while (p.last_byte_core < 0)
+        @(posedge clk_core);
+      pass_one();
+      while (p.answer_core < 0)
+        @(posedge clk_core);
+      pass_one();
+      writes++;
+    end
+    seg_block = 0;
+    wait_idle();
+    check_counters();
+    ceiling_evidence(WINDOW_NEAR, old_side, new_side);
+    $display("%0d writes to CHI_CEILING in traffic, %0d segments passed for want of a value: %0d segments judged in a write's window; within %0d cycles of it, %0d that only the old value gives and %0d that only the new one gives",
+             writes, skipped, judged_either, WINDOW_NEAR, old_side, new_side);
+    check_construction(writes == CEILING_WRITES && judged_either > 0 && old_side > 0 && new_side > 0,
+                       "segments on both sides of a write to CHI_CEILING and inside its window");
+    ring_write(ADDR_CHI_CEILING, CEILING_RESET);
+    ring_drain();
+  endtask
+
+  // A segment offered under seg_ready low, then a ceiling below its
+  // chi-square: the segment must still be sent. The counters read while it
+  // waits hold neither it nor anything behind it.
+  task automatic ceiling_offered();
+    int chis[$];
+    seed_gap_percent = 0;
+    hit_gap_percent = 0;
+    seg_ready_percent = 100;
+    seg_stall_percent = 0;
+    queue_ceiling_traffic(60, 0, chis);
+    for (int round = 0; round < 3; round++) begin
+      logic [63:0] word;
+      longint      sent;
+      hit_pause = 0;
+      forever begin
+        seg_block = 1;
+        while (!(seg_valid && offer_open))
+          @(posedge clk_core);
+        if (seg_data[47:32] != 0)
+          break;
+        seg_block = 0;
+        while (seg_valid)
+          @(posedge clk_core);
+      end
+      repeat (rng.range(5, 40)) @(posedge clk_core);
+      word = seg_data;
+      sent = segments_checked;
+      ring_write(ADDR_CHI_CEILING, word[47:32] - 1);
+      ring_read(ADDR_SEGMENTS, regs.segments);
+      ring_read(ADDR_SUPPRESSED, regs.suppressed);
+      ring_drain();
+      repeat (20) @(posedge clk_core);
+      $display("segment %s offered while CHI_CEILING became %04h; SEGMENTS %04h, SUPPRESSED %04h",
+               seg_fields(word), word[47:32] - 1, regs.segments, regs.suppressed);
+      seg_block = 0;
+      while (segments_checked == sent)
+        @(posedge clk_core);
+      repeat (rng.range(200, 600)) @(posedge clk_core);
+      ring_write(ADDR_CHI_CEILING, CEILING_RESET);
+      ring_drain();
+    end
+    wait_idle();
+    check_counters();
+    check_construction(held_total > 0, "segments held back behind an offered one");
+  endtask
+
+  // Ceiling 0: a gap of more than 256 held-back segments, closed by a
+  // candidate whose chi-square is exactly 0, a flat line through three
+  // tangent points on tube centres. The hits of the gap are all noise,
+  // since a track of the chamber often fits with chi-square 0. Gaps of
+  // exactly 255 and 256 follow, of seeds without hits, which are never
+  // fitted and so are held back at any ceiling below 0xFFFF. Each gap is
+  // closed by a candidate of four hits on the line, which fill the hit buffer
+  // while the seeds of the gap are resolved, because the model would take a
+  // hit of the next group behind a waiting group as one of its own.
+  task automatic ceiling_zero();
+    raw_hit_t    hits[$];
+    raw_hit_t    line[$];
+    raw_hit_t    none[$];
+    template_t   t;
+    fit_result_t r;
+    seed_gap_percent = 0;
+    hit_gap_percent = 0;
+    ring_write(ADDR_CHI_CEILING, 0);
+    ring_drain();
+    for (int i = 0; i < 3; i++)
+      hits.push_back(special(0, 14004, 3000 + 400 * i, 0, 0));
+    t.hits = hits;
+    t.slope = 0;
+    t.intercept = 14004;
+    r = template_fit(ch, t, regs.residual_cut, regs.settle_tol);
+    check_construction(r.fitted && r.word[47:32] == 0, "a candidate with chi-square 0");
+    hit_pause = 1;
+    while (hit_shown)
+      @(posedge clk_core);
+    for (int k = 0; k < 300; k++) begin
+      if (k == 280 || k == 299)
+        push_candidate(t.slope, t.intercept, hits);
+      else
+        random_candidate(8, 100, 0);
+    end
+    load_tables();
+    ring_drain();
+    hit_pause = 0;
+    wait_idle();
+    check_counters();
+    $display("CHI_CEILING 0000: longest run of %0d segments held back", held_run_longest);
+    check_construction(held_run_longest > 256, "more than 256 segments held back in a row");
+
+    for (int i = 0; i < 4; i++)
+      line.push_back(special(0, 14004, 5000 + 400 * i, 0, 0));
+    t.hits = line;
+    r = template_fit(ch, t, regs.residual_cut, regs.settle_tol);
+    check_construction(r.fitted && r.word[47:32] == 0, "a candidate of four hits with chi-square 0");
+    hit_pause = 1;
+    while (hit_shown)
+      @(posedge clk_core);
+    for (int run = 255; run <= 256; run++) begin
+      for (int k = 0; k < run; k++)
+        push_candidate(rng.range(-400, 400), rng.range(-600, 600), none);
+      push_candidate(t.slope, t.intercept, line);
+    end
+    load_tables();
+    ring_drain();
+    hit_pause = 0;
+    wait_idle();
+    check_counters();
+    check_construction(gap_closed.exists(255) && gap_closed.exists(256),
+                       "gaps of exactly 255 and 256 held-back segments between sent ones");
+    ring_write(ADDR_CHI_CEILING, CEILING_RESET);
+    ring_drain();
+  endtask
+
+  // A core reset returns CHI_CEILING to 0xFFFF and SUPPRESSED to 0. The
+  // register 'first' is read in the first ring cycle after the reset, and the
+  // first segment after it must meet 0xFFFF.
+  task automatic ceiling_after_reset(int first);
+    int          chis[$];
+    int          ceiling;
+    int          held;
+    int          above;
+    ring_packet  p;
+    raw_hit_t    none[$];
+    seed_gap_percent = 0;
+    hit_gap_percent = 0;
+    seg_ready_percent = 100;
+    queue_ceiling_traffic(30, 0, chis);
+    ceiling = median(chis);
+    ring_write(ADDR_CHI_CEILING, ceiling);
+    ring_drain();
+    hit_pause = 0;
+    wait_idle();
+    check_counters();
+    held = regs.suppressed;
+    check_construction(held > 0, "segments held back before a core reset");
+
+    @(negedge clk_core);
+    rst_core_n <= 1'b0;
+    repeat (20) @(posedge clk_core);
+    p = new($sformatf("read %04h in the first cycle after core reset", first), 0, 1, 0, first, 0, EXPECT_PERFORMED);
+    p.expect_data = (first == ADDR_CHI_CEILING) ? CEILING_RESET : 0;
+    p.release_core_reset = 1;
+    ring_send(p);
+    ring_wait(p);
+    ring_read(ADDR_CHI_CEILING, CEILING_RESET);
+    ring_read(ADDR_SUPPRESSED, 0);
+    ring_drain();
+
+    // Above the old ceiling: a seed without hits, then noisy tracks
+    hit_pause = 1;
+    push_candidate(rng.range(-400, 400), rng.range(-600, 600), none);
+    queue_ceiling_traffic(10, 50, chis);
+    above = 0;
+    foreach (chis[i])
+      if (chis[i] > ceiling)
+        above++;
+    configure();
+    hit_pause = 0;
+    wait_idle();
+    check_counters();
+    $display("core reset with CHI_CEILING %04h and SUPPRESSED %04h, %04h read in the first ring cycle after it; %0d of the next %0d segments above %04h",
+             ceiling, held, first, above + 1, chis.size() + 1, ceiling);
+    check_construction(above >= 3, "segments above the old ceiling after the reset");
+  endtask
+
+  // -------------------------------------------------------------------------
   // Top
   // -------------------------------------------------------------------------
 
@@ -2279,7 +3258,8 @@
     if (held_segments.size() != 0)
       fail($sformatf("%0d segments never judged, their table writes still open", held_segments.size()));
     $display("FIGURE cycles %0d", core_cycle);
-    $display("%0d seeds, %0d hits accepted, %0d segments checked", seeds_accepted, hits_accepted, segments_checked);
+    $display("%0d seeds, %0d hits accepted, %0d segments checked, %0d held back", seeds_accepted, hits_accepted,
+             segments_checked, held_total);
     $display("model: %0d fitted in 1/2/3/4 passes %0d/%0d/%0d/%0d, %0d not fitted (%0d singular)",
              sum_fitted, pass_count[0], pass_count[1], pass_count[2], pass_count[3],
              segments_checked - sum_fitted, sum_singular);
