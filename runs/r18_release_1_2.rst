=================
 R18 Release 1.2
=================

1 Purpose
=========

Release 1.2 adds the 160 MHz grade of the 1.1 design, laid out anew on the
footprint of 1.1 (specification, section 12). The grade's first sign-off,
run R15, was open on one run of the testbench, and release 1.2 fixes the
testbench for that run's two causes and for the order of its random draws
(specification, section 13). The release run applies the release bars to
the grade on the build of run R17.

2 Run
=====

On the clean clone and build folder of R17 (commit 986b24a), after its
``make signoff GRADE_SIGNOFF_ARGS=--record RUN=R17``, the command ``signoff
run signoff/segment_fitter_160.toml --release`` was run on the grade's
layout. It took 12 minutes. The release commit adds to 986b24a the CI fix
of commit a1e6ef5, the records of R16 to R18, the figures that R17
recorded, and the documents brought to them.
The RTL, patches, constraints, layout scripts, testbench and sign-off
configurations of the release commit are those of the run.

3 Result
========

The release run passed, with 32 checks passed, none failed, the lock check
comparing the project with the locked limits and bench files, the frozen
check keeping the ports, pins, pin order and outline of 1.1, and the record
check comparing 27 figures with those written by R17. Each check's line is
in ``signoff_r18_release.txt``.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 299 s
   PASS  coverage     8 of 8 items passed, 318 s
   PASS  mutants      2 of 2 items passed, 430 s
   PASS  faults       3 of 3 items passed, 6 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS segment_fitter_160: 32 passed; not applicable: rebuilt, levels

The figures equal those of R17, but for coverage and mutants, which here
count the design's own bench alone: 99.8% of lines and 99.9% of branches,
and 28 of 30 and 19 of 20 mutants. The survivors are mutant 22 (March
address order), which only the fault bench catches, as at the 1.0 and 1.1
releases, and mutants 24 and 97, the changes of 1.0's mutants 24 and 96 in
``fit_engine``, which ``make prove-mutants`` proves equivalent.

.. list-table:: The grade at release, runs R17 and R18
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow, func and bist at 6.25 ns; shift and capture
     - +0.005 ns; +3.239 ns
   * - Hold, fast
     - +0.078 ns
   * - Worst tile at the virus power, VDD and VSS
     - 0.535% (6.42 mV), 0.514% at 66.22 mW
   * - Coverage, lines and branches (own bench alone)
     - 100%, 100% (99.8%, 99.9%)
   * - Mutants, all and control (own bench alone)
     - 29 of 30, 19 of 20 (28 of 30, 19 of 20)
   * - ring_traffic seed 1 at 6.25 ns, one-slot writes
     - 11 of 30 in both simulators (bar: more than 10)

CI (``.ci/run`` with an empty HOME) from a clean clone of 986b24a beside
R18 printed "ci: 34 passed, 1 failed". The failed step was the grade's
function sign-off, whose make call of the grade's design file ran beside
the grade's synthesis, and both rewrote the patched copy's checksum file.
Commit a1e6ef5 makes the design file in a CI step of its own, and CI from a
clean clone of a1e6ef5 printed "ci: 36 passed, 0 failed" in 13 minutes.

The release is tagged ``v1.2`` on the release commit.

4 Changes of the testbench
==========================

The testbench ``tb/segment_fitter_tb.sv`` changed against tag v1.1 for
three faults and nothing else. Every check, construction bar, run,
argument, seed and message of v1.1 stays, and ``eco/tb.patch`` applies
unchanged. The table gives each changed line with its fault, and the diff
follows it. No run reads an unloaded table entry on purpose.

.. list-table:: Changes of the testbench against tag v1.1
   :header-rows: 1
   :widths: 14 14 56 16

   * - v1.1 lines
     - 1.2 lines
     - Change
     - Fault
   * - 74
     - 74-89
     - comment of the ring clock rewritten; the nominal period, the
       wander, the ramp length and the 32 phase bins declared, with the
       edge count, the shortest and longest period and the bins met
     - ring clock
   * - 76-77
     - 91-128
     - ``#1.3`` and ``forever #25.0`` replaced by the wandering clock:
       first rising edge at 26.3 ns as before, each period from the
       triangle, edge times in femtoseconds rounded to the picosecond, and
       the phase bin of each rising edge against the core's rising edges
     - ring clock
   * - after 79
     - 131-138
     - ``ring_phase_bins()`` counts the bins met
     - ring clock
   * - after 896, 897
     - 956-963
     - ``ring_read_model`` stops the run on a table entry that no write
       has loaded, with a bench error that names the address
     - unloaded read
   * - after 1021, 1029; 1031, 1034
     - 1088-1089, 1098-1110
     - ``random_candidate``: the stale group's count, slope and intercept,
       and the seed's intercept and slope offsets, drawn in separate
       statements
     - draw order
   * - after 1646; 1652
     - 1723-1724, 1730-1732
     - resets run: the seed offsets of the seeds lost in the reset
     - draw order
   * - 1794
     - 1874-1878
     - ``push_stale``: slope, then intercept
     - draw order
   * - after 1810; 1835, 1838
     - 1895-1896, 1921-1928
     - edge run: intercept and slope declared; the masked-hit track's
       slope and intercept, and its seed's intercept and slope
     - draw order
   * - 1904
     - 1994-1996
     - steep lines: the seed's intercept offset, then its slope offset
     - draw order
   * - 1956
     - 2048-2050
     - eight hits with three dropped: the track's slope, then intercept
     - draw order
   * - 1995
     - 2089-2094
     - slopes over the cosine table: the track's slope, in a block of its
       own since the loop holds the seed's slope, then its intercept
     - draw order
   * - 2060, 2068
     - 2159-2161, 2169-2171
     - radius clamps: the track's slope and intercept, the seed's
       intercept and slope
     - draw order
   * - 2082-2085
     - 2185-2195
     - the 32 offsets to the beat: the two hitless seeds in a loop, the
       track and the seed, each pair in the sign-off's order
     - draw order
   * - after 2149; 2154
     - 2260, 2265-2266
     - ring_traffic, first phase: the bin computed from a signed ``tc`` as
       in the phase after it, so a hit below t0 takes bin 0
     - r(t) bin
   * - 2161
     - 2273-2274
     - spare entry: its low part, then its multiple of 64
     - draw order
   * - after 2220; 2235, 2243
     - 2334, 2349-2350, 2358-2359
     - second phase: the geometry and r(t) steps drawn before their signs
     - draw order
   * - after 2285
     - 2402-2403
     - the run prints its ring clock line before the verdict
     - ring clock

The three faults:

- Ring clock. At 6.25 ns, eight core periods to a ring period, the ring
  clock of exactly 50 ns held one phase to ``clk_core`` for a whole run. Its
  period now rises from 49.975 to 50.025 ns over 2,000 ring cycles and falls
  back over the next 2,000, with a mean of exactly 50 ns.
- r(t) bin. In the first phase of ring_traffic the bin of a hit below t0 was
  an unsigned expression that wrapped, and at 6.33 ns the run read entry
  0x03FE, which no write loaded. The bin is now computed signed, as in the
  phase after it, and a read of an unloaded entry stops the run.
- Draw order. The sign-off's simulator evaluates the arguments of a call,
  and the operands of an expression, last first, and the project's
  simulator first first. Each pair of random values is now drawn in
  separate statements in the sign-off's order, so the sign-off draws what it
  drew before. A copy of the new bench with the wander taken out, which
  gives the ring clock of v1.1 exactly, printed the same lines as the v1.1
  bench in all twelve runs at 7.142 ns in the sign-off's simulator.

.. code-block:: diff

   --- a/tb/segment_fitter_tb.sv
   +++ b/tb/segment_fitter_tb.sv
   @@ -74 +74,16 @@ module segment_fitter_tb #(
   -  // The ring clock starts off the core's edges; the two are asynchronous
   +  // The ring clock runs free of the core clock, as on the chip, and rises
   +  // first at 26.3 ns, off the core's edges. Its period wanders about 50 ns
   +  // in a triangle of two ramps of RING_RAMP cycles, so that its rising edges
   +  // sweep every phase of the core clock in each run, whatever the core
   +  // period. Edge times are kept in femtoseconds, so that every simulator
   +  // places them on the same picosecond.
   +  localparam longint RING_PERIOD_FS = 64'd50_000_000;
   +  localparam longint RING_WANDER_FS = 64'd25_000;
   +  localparam int     RING_RAMP      = 2000;
   +  localparam int     PHASE_BINS     = 32;
   +
   +  longint ring_edges       = 0;
   +  longint ring_period_min  = 0;
   +  longint ring_period_max  = 0;
   +  bit     ring_phase_seen[PHASE_BINS];
   +
   @@ -76,2 +91,38 @@ module segment_fitter_tb #(
   -    #1.3;
   -    forever #25.0 clk_ring = ~clk_ring;
   +    longint edge_fs;
   +    longint period_fs;
   +    longint now_ps;
   +    longint next_ps;
   +    longint core_half_ps;
   +    int     position;
   +
   +    #26.3;
   +    edge_fs = 64'd26_300_000;
   +    now_ps = 26300;
   +    forever begin
   +      clk_ring = 1'b1;
   +
   +      // Phase to the core clock, whose rising edges fall at odd multiples
   +      // of its half period
   +      core_half_ps = longint'(period_ns * 500.0);
   +      ring_phase_seen[((now_ps + core_half_ps) % (2 * core_half_ps)) * PHASE_BINS / (2 * core_half_ps)] = 1;
   +
   +      position = ring_edges % (2 * RING_RAMP);
   +      if (position >= RING_RAMP)
   +        position = 2 * RING_RAMP - position;
   +      period_fs = RING_PERIOD_FS - RING_WANDER_FS + 2 * RING_WANDER_FS * position / RING_RAMP;
   +      if (ring_edges == 0 || period_fs < ring_period_min)
   +        ring_period_min = period_fs;
   +      if (ring_edges == 0 || period_fs > ring_period_max)
   +        ring_period_max = period_fs;
   +      ring_edges++;
   +
   +      next_ps = (edge_fs + period_fs / 2 + 500) / 1000;
   +      #(real'(next_ps - now_ps) / 1000.0);
   +      now_ps = next_ps;
   +      clk_ring = 1'b0;
   +
   +      edge_fs += period_fs;
   +      next_ps = (edge_fs + 500) / 1000;
   +      #(real'(next_ps - now_ps) / 1000.0);
   +      now_ps = next_ps;
   +    end
   @@ -79,0 +131,8 @@ module segment_fitter_tb #(
   +  function automatic int ring_phase_bins();
   +    int count;
   +    count = 0;
   +    foreach (ring_phase_seen[i])
   +      count += ring_phase_seen[i];
   +    return count;
   +  endfunction
   +
   @@ -896,0 +956,2 @@ module segment_fitter_tb #(
   +  // The SRAM's contents at an entry that no write has loaded are unknown,
   +  // and a read of one is a fault of the stimulus, so the run stops there
   @@ -897,0 +959,5 @@ module segment_fitter_tb #(
   +    if ((addr & 16'hFFFF) < 16'h0A00 && regs.read(addr & 16'hFFFF) < 0) begin
   +      fail($sformatf("bench: ring read of table entry %04h, which no write has loaded", addr & 16'hFFFF));
   +      $display("BENCH FAIL %s: %0d errors", test_name, errors);
   +      $finish;
   +    end
   @@ -1021,0 +1088,2 @@ module segment_fitter_tb #(
   +    int       seed_intercept;
   +    int       seed_slope;
   @@ -1029,0 +1098,3 @@ module segment_fitter_tb #(
   +      int       old_intercept;
   +      int       old_slope;
   +      int       old_count;
   @@ -1031 +1102,4 @@ module segment_fitter_tb #(
   -      track_hits(ch, rng, rng.range(-1000, 800), rng.range(-600, 600), rng.range(1, 8), 0, old);
   +      old_count = rng.range(1, 8);
   +      old_slope = rng.range(-600, 600);
   +      old_intercept = rng.range(-1000, 800);
   +      track_hits(ch, rng, old_intercept, old_slope, old_count, 0, old);
   @@ -1034 +1108,3 @@ module segment_fitter_tb #(
   -    push_seed(slope + rng.range(-150, 150), intercept + rng.range(-40, 40), id);
   +    seed_intercept = intercept + rng.range(-40, 40);
   +    seed_slope = slope + rng.range(-150, 150);
   +    push_seed(seed_slope, seed_intercept, id);
   @@ -1646,0 +1723,2 @@ module segment_fitter_tb #(
   +      int seed_intercept;
   +      int seed_slope;
   @@ -1652 +1730,3 @@ module segment_fitter_tb #(
   -      push_seed(slope + rng.range(-100, 100), intercept + rng.range(-30, 30), id);
   +      seed_intercept = intercept + rng.range(-30, 30);
   +      seed_slope = slope + rng.range(-100, 100);
   +      push_seed(seed_slope, seed_intercept, id);
   @@ -1794 +1874,5 @@ module segment_fitter_tb #(
   -    track_hits(ch, rng, rng.range(-1000, 800), rng.range(-600, 600), count, 0, hits);
   +    int       intercept;
   +    int       slope;
   +    slope = rng.range(-600, 600);
   +    intercept = rng.range(-1000, 800);
   +    track_hits(ch, rng, intercept, slope, count, 0, hits);
   @@ -1810,0 +1895,2 @@ module segment_fitter_tb #(
   +    int          intercept;
   +    int          slope;
   @@ -1835 +1921,3 @@ module segment_fitter_tb #(
   -      track_hits(ch, rng, rng.range(-600, 600), rng.range(-400, 400), (masked == 2) ? 4 : 6, 0, hits);
   +      slope = rng.range(-400, 400);
   +      intercept = rng.range(-600, 600);
   +      track_hits(ch, rng, intercept, slope, (masked == 2) ? 4 : 6, 0, hits);
   @@ -1838 +1926,3 @@ module segment_fitter_tb #(
   -      push_candidate(rng.range(-400, 400), rng.range(-600, 600), hits);
   +      intercept = rng.range(-600, 600);
   +      slope = rng.range(-400, 400);
   +      push_candidate(slope, intercept, hits);
   @@ -1904 +1994,3 @@ module segment_fitter_tb #(
   -      push_candidate(lines[k][1] + rng.range(-100, 100), lines[k][0] + rng.range(-30, 30), hits);
   +      intercept = lines[k][0] + rng.range(-30, 30);
   +      slope = lines[k][1] + rng.range(-100, 100);
   +      push_candidate(slope, intercept, hits);
   @@ -1956 +2048,3 @@ module segment_fitter_tb #(
   -      track_hits(ch, rng, rng.range(-600, 600), rng.range(-300, 300), 8, 0, hits);
   +      slope = rng.range(-300, 300);
   +      intercept = rng.range(-600, 600);
   +      track_hits(ch, rng, intercept, slope, 8, 0, hits);
   @@ -1995 +2089,6 @@ module segment_fitter_tb #(
   -      track_hits(ch, rng, rng.range(-600, 600), rng.range(-400, 400), 4, 0, hits);
   +      begin
   +        int line_slope;
   +        line_slope = rng.range(-400, 400);
   +        intercept = rng.range(-600, 600);
   +        track_hits(ch, rng, intercept, line_slope, 4, 0, hits);
   +      end
   @@ -2060 +2159,3 @@ module segment_fitter_tb #(
   -    track_hits(ch, rng, rng.range(-600, 600), rng.range(-300, 300), 8, 0, hits);
   +    slope = rng.range(-300, 300);
   +    intercept = rng.range(-600, 600);
   +    track_hits(ch, rng, intercept, slope, 8, 0, hits);
   @@ -2068 +2169,3 @@ module segment_fitter_tb #(
   -    push_candidate(rng.range(-300, 300), rng.range(-600, 600), hits);
   +    intercept = rng.range(-600, 600);
   +    slope = rng.range(-300, 300);
   +    push_candidate(slope, intercept, hits);
   @@ -2082,4 +2185,11 @@ module segment_fitter_tb #(
   -      push_candidate(rng.range(-400, 400), rng.range(-600, 600), none);
   -      push_candidate(rng.range(-400, 400), rng.range(-600, 600), none);
   -      track_hits(ch, rng, rng.range(-600, 600), rng.range(-300, 300), 8, 0, hits);
   -      push_candidate(rng.range(-300, 300), rng.range(-600, 600), hits);
   +      for (int n = 0; n < 2; n++) begin
   +        intercept = rng.range(-600, 600);
   +        slope = rng.range(-400, 400);
   +        push_candidate(slope, intercept, none);
   +      end
   +      slope = rng.range(-300, 300);
   +      intercept = rng.range(-600, 600);
   +      track_hits(ch, rng, intercept, slope, 8, 0, hits);
   +      intercept = rng.range(-600, 600);
   +      slope = rng.range(-300, 300);
   +      push_candidate(slope, intercept, hits);
   @@ -2149,0 +2260 @@ module segment_fitter_tb #(
   +      int tc;
   @@ -2154 +2265,2 @@ module segment_fitter_tb #(
   -      bin = ((16 * hit_queue[pick].word[9:0] - ch.t0[m][index] < 0) ? 0 : (16 * hit_queue[pick].word[9:0] - ch.t0[m][index])) >> 6;
   +      tc = 16 * hit_queue[pick].word[9:0] - ch.t0[m][index];
   +      bin = (tc < 0) ? 0 : (tc >> 6);
   @@ -2161 +2273,2 @@ module segment_fitter_tb #(
   -        spare = rng.range(0, 3) * 64 + 60 + rng.range(0, 3);
   +        spare = 60 + rng.range(0, 3);
   +        spare += rng.range(0, 3) * 64;
   @@ -2220,0 +2334 @@ module segment_fitter_tb #(
   +        int          step;
   @@ -2235 +2349,2 @@ module segment_fitter_tb #(
   -            ch.y[m][index] = ch.y[m][index] + (rng.chance(50) ? 1 : -1) * rng.range(4, 40);
   +            step = rng.range(4, 40);
   +            ch.y[m][index] = ch.y[m][index] + (rng.chance(50) ? step : -step);
   @@ -2243 +2358,2 @@ module segment_fitter_tb #(
   -            ch.rt_value[m][bin] = ch.rt_value[m][bin] + (rng.chance(50) ? 1 : -1) * rng.range(2, 12);
   +            step = rng.range(2, 12);
   +            ch.rt_value[m][bin] = ch.rt_value[m][bin] + (rng.chance(50) ? step : -step);
   @@ -2285,0 +2402,2 @@ module segment_fitter_tb #(
   +    $display("ring clock: %0d cycles, period %0.3f to %0.3f ns, phase to clk_core in %0d of %0d bins",
   +             ring_edges, ring_period_min / 1.0e6, ring_period_max / 1.0e6, ring_phase_bins(), PHASE_BINS);

5 Construction counts
=====================

Each ring_traffic run prints its construction counts and checks them
against the bench's bars. The ring run has no construction count. The
counts of the patched bench of 1.1 before (tag v1.1) and after the change,
in both simulators at 7.142 ns and 6.25 ns, follow. The "before" runs of
the sign-off's simulator are those of R15 and of ``signoff run --only
bench`` on v1.1's bench, the "after" runs those of R17, and the project's
simulator ran the twelve runs of the design file by hand with
``scripts/bench_runs.sh``.

.. list-table:: Construction counts of the ring_traffic runs, patched bench of 1.1
   :header-rows: 1
   :widths: 18 16 16 16 17 17

   * - Run, simulator
     - Period (ns)
     - Bench
     - One-slot writes (bar: over a third)
     - Segments in a write's window, changed (bar: 10 changed)
     - Rewrites with hits on both sides (bar: 1)
   * - seed 1, sign-off's
     - 7.142
     - v1.1
     - 14 of 34
     - 22, 14
     - 13 of 14
   * - seed 1, sign-off's
     - 7.142
     - 1.2
     - 13 of 34
     - 22, 14
     - 13 of 14
   * - seed 1, project's
     - 7.142
     - v1.1
     - 14 of 33
     - 33, 20
     - 21 of 21
   * - seed 1, project's
     - 7.142
     - 1.2
     - 13 of 34
     - 22, 14
     - 13 of 14
   * - seed 1, sign-off's
     - 6.25
     - v1.1
     - 9 of 30 (fails)
     - 34, 21
     - 12 of 13
   * - seed 1, sign-off's
     - 6.25
     - 1.2
     - 11 of 30
     - 34, 21
     - 12 of 13
   * - seed 1, project's
     - 6.25
     - v1.1
     - 14 of 31
     - 24, 17
     - 20 of 21
   * - seed 1, project's
     - 6.25
     - 1.2
     - 11 of 30
     - 34, 21
     - 12 of 13
   * - seed 2, sign-off's
     - 7.142
     - v1.1
     - 15 of 31
     - 23, 16
     - 7 of 8
   * - seed 2, sign-off's
     - 7.142
     - 1.2
     - 15 of 31
     - 23, 16
     - 7 of 8
   * - seed 2, project's
     - 7.142
     - v1.1
     - 15 of 31
     - 23, 17
     - 7 of 8
   * - seed 2, project's
     - 7.142
     - 1.2
     - 15 of 31
     - 23, 16
     - 7 of 8
   * - seed 2, sign-off's
     - 6.25
     - v1.1
     - 16 of 28
     - 33, 27
     - 8 of 8
   * - seed 2, sign-off's
     - 6.25
     - 1.2
     - 15 of 28
     - 32, 26
     - 8 of 8
   * - seed 2, project's
     - 6.25
     - v1.1
     - 17 of 28
     - 34, 26
     - 8 of 8
   * - seed 2, project's
     - 6.25
     - 1.2
     - 15 of 28
     - 32, 26
     - 8 of 8

With the change both simulators draw the same counts in every ring run, and
every run meets all 32 phase bins of the core clock. Of the twelve runs of
the 1.1 configuration, all pass at 7.142 and 6.25 ns in both simulators.
The project's simulator prints the same lines as the sign-off's in every run
but random with seed 2, whose ceiling phase differs at 6.25 ns (the patch of
1.1 appends to a queue inside a loop over it, the likely cause), and the
resets runs, which differ only in the padding of one printed word.

6 Checks added
==============

.. list-table:: Checks of release 1.2
   :header-rows: 1

   * - Check
     - Result
   * - ``make grade-ring-phases``
     - the three ring runs at 6.17, 6.33 and 10.0 ns, 9 of 9 pass, every run
       in 32 of 32 phase bins (R17, in ``make signoff``, and in CI in 4 s)
   * - ``make grade-ring-phases-bad``
     - a stale command word in the ring bridge fails the ring run, and a
       bench copy whose ring clock keeps 50 ns fails the phase check with 1
       of 32 bins at 10.0 ns
   * - ``make check-unloaded-read-bad``
     - a bench copy that reads r(t) bin 255 in ring_traffic stops with "bench:
       ring read of table entry 03fe, which no write has loaded"
   * - ``make grade-ring-5ns``
     - the three ring runs at 5.0 ns, listed as a miss: ring_traffic with
       seed 1 draws 4 one-slot writes of 23 and fails its bar, the other two
       pass, all in 32 of 32 bins
   * - grade's fault bench
     - the edge run added, which fires ``o1_fill_not_fit`` on the bank-swap
       fault at 6.25 ns (run R16)

The bad case of ``make grade-ring-phases-bad`` found a fault of the first
form of the phase bins: the core's half period was rounded up, so a ring
clock held at 50 ns showed 32 bins at 10 ns. The bench computes it exactly
since, and the bad case shows 1 bin.

7 Not checked
=============

The release run's DRC left out the kit's extra rules, as the sign-off does
at a release of over 10,000 cells. The DRC of R17 on the same GDS ran them
and found no violation. The testbench's ring clock is a model of a
free-running oscillator, and its phase bins are computed from the core
period, not sampled on ``clk_core``. The three calls of the 1.1 patch that
draw two random values as arguments were left as locked. At 5.0 ns
ring_traffic with seed 1 fails its bar of one-slot writes, which stays a
listed miss.
