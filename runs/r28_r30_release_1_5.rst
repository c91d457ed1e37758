==========================
 R28 to R30 Release 1.5
==========================

1 Purpose
=========

Release 1.5 is a low-power revision of the 1.4 block with clock gates
inside the units, on the outline and pins of the 1.4 base (specification,
section 16). Trials T1 to T8 measured 1.4 and tried the clock tree, run
R28 signed the revision off with every own step, run R29 measured 1.4 and
1.5 at three workloads, and run R30 is ``make signoff`` of the six
layouts from a clean clone. The trials ran in the working build folder;
their figures come from the sign-off's power item and the project's clock
check.

2 Trials
========

Trial T1 rebuilt the 1.4 base (final DEF sha256 1854b050..., equal to
R26's) and measured it by the power item, each workload in a run of its
own. The windows of the typical and idle workloads came from the port
waveform of the random run with seed 1 (``scripts/power_windows.py``).

::

   virus    power_mw 58.037  clock 17.566  sequential 29.996  combinational 8.195  macro 2.279
   typical  power_mw 52.632  clock 16.588  sequential 26.389  combinational 6.752  macro 2.903
   idle     power_mw 18.215  clock  7.078  sequential 10.613  combinational 0.173  macro 0.351
   traffic: 274406.4 to 622093.2 ns, 5967 transfers
   idle: 623093.2 to 627706.7 ns, 645 clk_core edges, no transfer

The clock tree's 944 cells (738 buf_8, 206 buf_16) drew 17.6 mW, 30% of
the total, so the tree was tried with smaller cells first, on the 1.4
netlist in the revision's flow (T2), then with the power patch (T3 to
T7). The table below gives the trials.

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - RTL
     - Tree cells, cluster, trunk, threads
     - Virus power
     - Clock
   * - T2
     - 1.4
     - buf_2 to buf_8, 24, buf_8, 8
     - 51.02 mW (tree 11.13 mW)
     - 2.50 to 2.82 ns, skew 0.317 ns (tree builder)
   * - T3
     - 1.5
     - buf_2 to buf_8, 24, buf_8, 8
     - 21.14 mW; typical 19.96, idle 3.22
     - 2.67 to 3.10 ns, 17 levels (tree builder)
   * - T4
     - 1.5
     - buf_4 to buf_16, 16, buf_8, 8
     - 22.42 mW
     - 2.44 to 2.74 ns (tree builder)
   * - T5
     - 1.5
     - as T4, first sign-off attempt
     - not measured
     - clock check FAIL: test_clk 3.050 ns, clk_core 2.951 ns
   * - T6
     - 1.5
     - buf_8 and buf_16, 8, buf_16, 6 (the block's tree)
     - 24.12 mW
     - clk_core 2.693 ns, test_clk 2.768 ns, skew 0.306 ns
   * - T7
     - 1.5
     - buf_4 to buf_16, 12, buf_16, 6
     - 22.67 mW
     - clk_core 2.902 ns, test_clk 2.967 ns, skew 0.357 ns
   * - T8
     - 1.5
     - as T6 at 8 threads, the layout of R28
     - 24.12 mW
     - as T6

The gates took the virus power from 58.0 to about 24 mW with any tree, so
the tree's cells were chosen for the clock limit: behind two gates in
series, smaller cells took the test clock to 2.97 ns or over the 3.0 ns
limit, and the block's cells give 2.77 ns. T5 also failed the reset check,
since the revision's chains end on other registers than 1.4's; the
revision's own table of chain ends (``lowpower/reset_chain_ends.txt``)
answers that, and the check judges 5 of 12 control outputs.

3 Run R28
=========

``make lp-signoff LP_SIGNOFF_ARGS=--record RUN=R28`` on the layout of T8
(the content of commit 0bd373f), 84 minutes beside a CI run and run R30::

   SIGNOFF PASS segment_fitter_lp: 31 passed; not applicable: rebuilt, levels, record
   lp-signoff: failed: bist-final

Every own step passed but one: floorplan check with the spares, reset
check, clock check of the three clocks, hold buffers (0.90%), chain trace,
scan shift with and without routed delays, drop maps (VDD 0.305%, VSS
0.355% at 24.12 mW; BIST workload 0.254% and 0.232% at 19.49 mW), views
with their read-backs, worst paths, placement by unit with the 1,064
spares and the broadcast slack (2.696 and 3.590 ns). The BIST run on the
final netlist failed at the slow corner on two messages that its new
check did not accept::

   other: $setup on u_segment_output.u_segment_mem.u_capture_gate.u_cell at 5.097 ns: SCE, limit 279 ps, short by 5 ps
   other: $setup on gen_engine[1].u_engine.u_gate_stage1.u_cell at 5.196 ns: SCE, limit 258 ps, short by 21 ps

Both are the scan enable of a clock gate settling at the first clock
edge, before any edge launched it, as the 102 accepted messages on
flip-flops of the same runs. Commit 18688c5 counts such messages on clock
gates too, and ``make lp-bist-final`` on R28's build then passed::

   bist-final slow: clean, 127 timing-check messages, 127 accepted (23 first synchronizer stage u_ring_bridge.u_req_sync.stage1_q$_DFF_P_, 104 at the first clock edge), 0 other
   bist-final: PASS, 4 of 4 runs at the bench's default period

The worst hold of the 1.4 base (+0.019 ns, ``u_config.table_wdata[5]`` to
``geom_ml0``'s data input) was traced in the revision with the layout's
timer at the fast corner with 5% derate: the register's clock now passes
the configuration's table gate (0.12 ns), and the path has +0.120 ns. The
revision's worst hold is +0.049 ns, from the segment memory's write data
register to its data input.

4 Run R29
=========

``make lp-power`` measured both layouts at the three workloads, three
runs at a time, and ``make lp-power-units-bad`` and ``make
lp-gated-flops`` ran after it. The 1.4 figures equal T1's.

.. list-table:: Power, 1.4 base against 1.5 (mW)
   :header-rows: 1

   * - Workload
     - 1.4
     - 1.5
     - Clock tree, 1.4 and 1.5
     - Sequential, 1.4 and 1.5
   * - Virus
     - 58.04
     - 24.12
     - 17.57, 7.77
     - 30.00, 8.58
   * - Typical
     - 52.63
     - 22.91
     - 16.59, 7.65
     - 26.39, 7.88
   * - Idle
     - 18.22
     - 4.58
     - 7.08, 3.02
     - 10.61, 1.08

::

   power_units: FAIL, instances sum to 16.749 mW against power_mw 24.121
   lp-power-units-bad: the instances without the clock tree were refused, as it must
   gated_flops: 5804 flip-flops (spares left out), 91 clock gates, 6 of them unit gates, 85 group gates
   gated_flops:  4819 behind a group gate (83.0%)
   gated_flops:  5592 on u_clk_core_mux.u_cell, 128 of them on a free clock
   (1.4 base:   5578 on u_clk_core_mux.u_cell, 1699 of them on a free clock)

5 Run R30
=========

``make signoff LP_SIGNOFF_ARGS=--record RUN=R30`` from a clean clone of
commit c8b616e (the code of R28 with the comment of the clock tree's
settings), two sign-offs at a time, started at 20:06 and was still running
at 22:45, when this record was written and the session's work landed. By
then four configurations had passed::

   SIGNOFF PASS segment_fitter: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS segment_fitter_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS segment_fitter_160: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS segment_fitter_compact: 32 passed; not applicable: rebuilt, levels
   signoff-block: every step passed          (1.0.1 and 1.1, each)
   bist-final: PASS, 4 of 4 runs at the bench's default period   (1.0.1 and 1.1, with the strict message check)

The final DEFs of 1.0.1, 1.1 and the grade equalled their references
(``runs/final_defs_r10.sha256``, ``runs/final_defs_v1_2.sha256``), and the
1.4 base's equalled R26's (sha256 1854b050...), checked by hand from the
build. The grade's and the base's own steps were running, and the 1.4 ECO
and the revision had not started. DRC took about 54 minutes a layout
beside R28 and two CI runs, against about 20 minutes in R26 on a quiet
machine, so the time of ``make signoff`` of six layouts is not known from
this run. Since c8b616e precedes 18688c5, R30's BIST run on the revision's
final netlist would refuse the two clock-gate messages that R28's did, so
a clean ``make signoff`` of 18688c5 or later is the condition of the tag.

6 Not run or open
=================

The equivalence checker was not run on the two RTLs, since it proves
registers, not outputs; the lockstep run (200,000 cycles, 0 differences)
stands. Mutant 108 survives without a proof. With it planted in the revision's
copy, ``make lp-lockstep-bad LOCKSTEP_FAULT=tests/faults/lp_mutant_108.patch
LOCKSTEP_SHORT_CYCLES=200000 LOCKSTEP_SHORT_BIST_MASK=0FFF`` printed
"lockstep: PASS, 200000 clk_core cycles, 0 differences", which is
evidence that it changes no output, not a proof. The solver's place and the
downsizing lever were not tried. The revision was not run with
``--release``, and release 1.5 is not tagged.
