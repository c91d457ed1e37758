==================================
R05 Closure run with the area goal
==================================

1 Purpose
=========

The block is rebuilt from an empty build folder and signed off with the
locked die-area goal, the power-virus workload as the requirements define
it, and the new own checks: BIST fault runs on the final netlist, reset
orders, read-back of the hand-off views, the worst paths by unit and the
placement by unit. The RTL, constraints and layout scripts are those of R04.

2 Run
=====

``make signoff SIGNOFF_ARGS=--record RUN=R05`` was run on commit 315a9db in
a clean clone with an empty build folder. It took 70 minutes on 8 threads.
Synthesis and every layout stage gave the same netlist and layout as R04:
54,798 synthesized cells, 62,447 placed cells, 900,140 um2 of cells and the
same slack at every stage, as expected with unchanged inputs at a fixed
thread count.

The changes since R04 are outside the layout. The power_virus run changes
the side of every hit in every pass, the bench and the fault bench carry
more checks, ``signoff/`` lists three faults and the fault bench, and
``make signoff`` runs the view read-backs, the BIST on the final netlist,
the unit picture and the worst-path excerpt after the sign-off. The
hand-off parasitics now come from OpenROAD's extraction of the final DEF,
which also moves the clock check's figures (section 4).

3 Sign-off
==========

The whole sign-off passed, with 30 checks passed and none failed. The goals
check now holds the die area to the locked 3,125,600 um2, and the faults
check plants the three faults of the configuration. Each check's line is in
``signoff_r05.txt``.

.. code-block:: text

   SIGNOFF PASS segment_fitter: 30 passed; not applicable: frozen, rebuilt, levels, record
   setup_slack_func_slow_1p08V_125C_ns    0.510    hold_slack_func_fast_1p32V_m40C_ns     0.084
   setup_slack_shift_slow_1p08V_125C_ns   3.040    hold_slack_shift_fast_1p32V_m40C_ns    0.044
   power_mw 58.14   ir_drop_pct 0.492   ir_drop_mv 5.91   drc_violations 0
   placed_cells 62447   synth_cells 54798   die_area_um2 3125587   cell_area_um2 900140
   lines_percent 100.0   branches_percent 100.0   mutants_percent 96.7   control_mutants_percent 90.0
   bench_virus_sign_flip_share 1   bench_cycles_per_candidate 63.47

The main figures against R04 are given below.

.. list-table:: Figures of R04 and R05
   :header-rows: 1

   * - Figure
     - R04
     - R05
   * - Setup slack, func and bist, slow
     - +0.510 ns
     - +0.510 ns
   * - Hold slack, shift and capture, fast
     - +0.044 ns
     - +0.044 ns
   * - Virus sign-change share
     - 0.406
     - 1.000
   * - Virus power, typical corner
     - 58.43 mW
     - 58.14 mW
   * - Worst VDD tile at the virus power
     - 0.492%
     - 0.492%
   * - Die area (goal 3,125,600 um2)
     - 3,125,587 um2, no goal
     - 3,125,587 um2, goal met
   * - Lines and branches covered
     - 99.67%, 99.48%
     - 100.0%, 100.0% (99.8%, 99.9% by the main bench alone)
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Faults planted and caught
     - none listed
     - 3 of 3
   * - clk_core insertion, slow and fast (own check)
     - 2.327 ns, 0.967 ns
     - 2.381 ns, 1.058 ns

Coverage now counts the fault bench, and two solver clamps are excluded as
unreachable (Specification, section 4.6). The mutant caught anew is the
reversed March address order, by the fault bench. The three survivors (24,
96 and 109) are proved equivalent by ``make prove-mutants``, which the
mutants check does not read. The RTL check again notes that 625 of its
19,771 compare points rest on 20,000 random cycles.

The power of the virus run barely moved with the full sign-change share,
because the clock tree (18.1 mW) and the registers (29.9 mW) take most of
it. The worst VDD tile would reach the 1.6% limit at 189 mW, 3.25 times the
virus power.

4 Own checks
============

The own checks of ``make signoff`` printed these lines.

.. code-block:: text

   clock: slow 5558 pins, 12 on macros, insertion 2.381 ns at u_converter.drift_q[1][0]$_DFF_P_/CLK, limit 3.0
   clock: slow skew 0.126 ns, from 2.139 at u_converter.u_geom_ml0.gen_macro.u_macro/A_CLK to 2.265 at u_converter.drift_q[1][0]$_DFF_P_/CLK, limit 0.6
   clock: fast 5558 pins, 12 on macros, insertion 1.058 ns at u_converter.drift_q[1][0]$_DFF_P_/CLK, limit 3.0
   clock: fast skew 0.084 ns, from 0.922 at u_converter.u_geom_ml0.gen_macro.u_macro/A_CLK to 1.007 at u_converter.drift_q[1][0]$_DFF_P_/CLK, limit 0.6
   clock: PASS, insertion and skew within their limits at both corners
   hold_buffers: PASS, 831 hold buffers, 9669 um2 of 900140 um2 of cells, 1.07 %, limit 8.0 %
   check-reset-x: PASS, 12 control outputs, 0 with X, 6 of 6 orders passed
   check-scan-shift: PASS, 6_final.v, 8 chains of 719 to 720 flops, 2 lockup latches, 8 of 8 chains shifted right, 0 trace failures
   ir_map_virus: VDD PASS, worst tile at (1260 1160) um of 20 um: 5.91 mV, 0.492 % of 1.2 V (limit 1.6 %)
   ir_map_virus: VSS PASS, worst tile at (1100 1120) um of 20 um: 5.75 mV, 0.479 % of 1.2 V (limit 1.6 %)
   ir_map_bist: VDD PASS, worst tile at (860 1800) um of 20 um: 4.06 mV, 0.338 % of 1.2 V (limit 1.6 %)
   ir_map_bist: VSS PASS, worst tile at (860 1800) um of 20 um: 3.89 mV, 0.325 % of 1.2 V (limit 1.6 %)
   check-views-timing: PASS, 0 of 8 comparisons failed
   liberty-readback: PASS, 54 figures within their window
   check_lef: PASS
   bist-final slow: clean PASS, 12 of 12 macros pass
   bist-final slow: fault on macro 3 bit 5 stuck at 0, reported macro 3 only, PASS
   bist-final fast: clean PASS, 12 of 12 macros pass
   bist-final fast: fault on macro 3 bit 5 stuck at 0, reported macro 3 only, PASS
   worst_paths: PASS, 40 paths of 4 modes from build/signoff/full in runs/worst_paths_r05.txt

The clock check reads the hand-off parasitics. These now come from
OpenROAD's extraction of the final DEF with the kit's via resistances, as
sign-off extracts, where R04's came from the layout tool's extraction with
the platform's via resistances, a tenth of the kit's. The same layout
therefore reads 54 ps more insertion at the slow corner and 91 ps more at
the fast one. The sign-off's own mean clock arrival did not change.

The largest difference of the timing read-back was +0.0021 ns, on the
setup of shift and capture. ``make bist-final`` ran the BIST and the fault run on the final netlist
with the routed delays of each corner. The simulator's timing checks only
report. After the reset they fired on two flops only: the first stage of
the ring bridge's request synchronizer, as expected, and
``u_config.table_index[7]``, whose scan data input comes from a lockup
latch on the ``clk_ring`` tree while ``scan_en`` is low. That flop's scan
input is not selected in these runs, so the violation cannot change its
state; this was judged by reading, not proved.

After the run, the bad case of every own layout check was run on the
layout of R05, and each failed as it must: the clock check on a late macro
clock, the hold-buffer check on its padded copy, the drop map on one pin
200 mV low, the LEF read-back on a moved pin and an open layer, the Liberty
read-back on a dropped setup arc, the timing read-back on a dropped SPEF
net, the BIST on the final netlist with the wrong macro expected, and the
worst-path excerpt on a report cut to three paths.

5 Worst paths and placement by unit
===================================

``worst_paths_r05.txt`` lists the five worst setup paths of each mode at the
slow corner and the five worst hold paths at the fast corner, with the unit
of each. In func and bist the worst setup paths lie in the engines' solve
multipliers, the hit-bank read data and the seed memory read (+0.510 to
+0.547 ns), and the worst hold paths end on the macros' write enables and
the seed port registers (+0.084 to +0.093 ns). In shift and capture the
worst setup path starts at ``rst_core_n`` and the worst hold path at
``ring_in_valid``. ``segment_fitter_units_r05.png`` shows the placement by
unit: the converter beside its tables in the west column, each engine
between and around its banks, the solver in the south-east and the output
beside the segment memory.

6 Not checked
=============

The sign-off's DRC checks the kit's rules without density, and the SRAM
macros are black boxes to DRC and LVS. The static drop is computed at the
typical corner with ideal supplies at the ten pins, from activity without
cell delays. The fault bench runs in coverage and mutants, but not in the
bench or gatesim checks, and not at a release.
