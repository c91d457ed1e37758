==============================================================
 R37 and R38 Routed BIST pin watch, power of 1.4.1 and 1.5.1
==============================================================

1 Purpose
=========

Run R32's ``make signoff`` ended FAIL on the grade's routed BIST, whose
fast run gave two setup messages on ``u_ring_node.data_q[1][5]`` that the
SDF's limits give to D or SCD alike. Run R37 is the clean ``make signoff``
of the seven layouts with the pin watch that places such messages, and
run R38 measures 1.4.1 and 1.5.1 at the typical and idle workloads on
R32's layouts.

2 Cause and fix
===============

At the fast corner D and SCD of the flop share a setup limit of 128 ps.
D's cone starts at the port ``ring_in_data[5]``, and SCD follows the
lockup latch ``scan_lockup_0`` behind a ``clk_core`` flop, so the rule of
commit 7ac516c (a pin whose cone starts only at flops of the checked
flop's own clock is ruled out) kept both pins. A rerun of the grade's fast
clean run on R32's SDF with both pins watched gave::

   539788675 SCD
   601126175 SCD

the data times of both messages (ps), and no D change at either. The two
events lie 1.175 ns after a ``clk_core`` edge of the 6.25 ns bench clock,
and the slow run's two SCD messages 2.68 ns after one, while the bench
changes ``ring_in_data`` only at falling ``clk_ring`` edges. Both messages
are therefore scan data while ``scan_en`` is low, a kind that the check
accepts.

Commit e6ef338 makes the watch part of every routed BIST run.
``scripts/pin_watch.py`` writes a second top that records the changes of
D and SCD of each flop fed by a lockup latch, and ``bist_checks.py``
places a message on the one pin that changed at its data time. A missing
or unparsed watch, or one whose flops differ from the netlist's, fails the
run. The bad case ``make grade-bist-final-watch-bad`` swaps D and SCD in a
copy of the grade's watch::

   other: $setup on u_ring_node.data_q[1][5]$_DFF_P_ at 539788.675 ns: D, limit 128 ps, short by 20 ps
   other: $setup on u_ring_node.data_q[1][5]$_DFF_P_ at 601126.175 ns: D, limit 128 ps, short by 24 ps
   bist-final-watch-bad: the verdict failed on 2 messages placed on D, as it must

3 Run R37
=========

``make signoff RUN=R37`` from a clean clone of e6ef338, two sign-offs at a
time, started at 15:37 beside the four power runs of R38 (10 minutes) and
a CI run (17 minutes), and ended after 108 minutes (6,502 s)::

   SIGNOFF PASS segment_fitter: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS segment_fitter_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS segment_fitter_160: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS segment_fitter_compact: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS segment_fitter_lp: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS segment_fitter_compact_repair: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS segment_fitter_lp_repair: 32 passed; not applicable: rebuilt, levels
   signoff-block: every step passed          (1.0.1)
   eco-signoff: every step passed
   grade-signoff: every step passed
   compact-signoff: every step passed
   lp-signoff: every step passed
   repair-signoff: every step passed
   lp-repair-signoff: every step passed
   grade-ring-phases: PASS, 9 of 9 runs
   signoff: final DEF as in R10: .../flow/.../6_final.def: OK, .../eco/.../6_final.def: OK
   signoff: final DEF as in release 1.2: .../grade160/.../6_final.def: OK
   signoff: final DEF as in release 1.4: .../compact/.../6_final.def: OK
   signoff: final DEF as in release 1.5: .../lowpower/.../6_final.def: OK
   bist-final-late-bad: the run failed on the late data input of u_converter.drift_q[2][1]$_DFF_P_, as it must
   bist-final-watch-bad: the verdict failed on 2 messages placed on D, as it must
   signoff: the seven layouts passed every step

The grade's routed BIST runs now pass::

   bist-final fast: clean, 13 timing-check messages, 13 accepted (1 first synchronizer stage u_ring_bridge.u_ack_sync.stage1_q$_DFF_P_, 10 first synchronizer stage u_ring_bridge.u_req_sync.stage1_q$_DFF_P_, 2 scan data while scan_en is low on u_ring_node.data_q[1][5]$_DFF_P_), 0 other, 2 placed on one pin by the pin watch

On the 1.4 base the watch placed the slow run's two messages on
``u_rst_core_sync.stage1_q``, which R32 accepted as first stage or scan
data, on SCD. The final DEFs of 1.4.1 and 1.5.1 equal those of R32
(``runs/final_defs_v1_4_1.sha256`` and ``final_defs_v1_5_1.sha256``,
checked by hand on R37's build), so every figure of the seven layouts is
R32's.

4 Run R38
=========

``make repair-power`` at commit a78c24b on R32's layouts of 1.4.1 and
1.5.1, two runs at a time with four cores each, 4 minutes 53 seconds.
``make repair-power-windows`` found each repaired copy's random run with
seed 1 to carry its traffic from 274406.4 to 622093.2 ns and its idle
stretch from 623093.2 to 627706.7 ns, as on the bench of 1.5, so the four
configurations take 1.5's windows. Each run printed "PASS power 5 of 5
items passed". The virus figures are those of R32's sign-off runs.

.. list-table:: Power of 1.4.1 and 1.5.1 by class, runs R32 (virus) and R38, mW
   :header-rows: 1

   * - Run
     - Total
     - Clock
     - Sequential
     - Combinational
     - Macro
   * - 1.4.1 virus
     - 57.99
     - 17.60
     - 30.05
     - 8.06
     - 2.27
   * - 1.4.1 typical
     - 52.60
     - 16.61
     - 26.43
     - 6.66
     - 2.90
   * - 1.4.1 idle
     - 18.25
     - 7.11
     - 10.61
     - 0.18
     - 0.35
   * - 1.5.1 virus
     - 23.46
     - 7.25
     - 8.56
     - 5.42
     - 2.22
   * - 1.5.1 typical
     - 22.31
     - 7.15
     - 7.87
     - 4.46
     - 2.83
   * - 1.5.1 idle
     - 4.06
     - 2.50
     - 1.07
     - 0.14
     - 0.34

1.5.1's idle power is 22% of 1.4.1's and of 1.4's (18.22 mW, R29), under
the target of half. 1.4.1 lies within 0.05 mW of 1.4 at every workload.

5 Not checked
=============

The watch covers flops fed by a lockup latch alone. A message that shares
a limit between D and SCD on any other flop is still placed by the cone
rule or not at all. No make signoff has run on the commits after e6ef338,
which add the final DEF sums of 1.4.1 and 1.5.1, the power targets and
the CI steps of 1.5.1's final layout; R37's DEFs of 1.4.1 and 1.5.1 were
checked against those sums by hand.
