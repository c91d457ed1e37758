==================================
R04 Second full pass and sign-off
==================================

1 Purpose
=========

The fixes of R03 are taken through every stage from a clean build, and the
whole sign-off runs on the result with the own layout checks and the drop
maps at both workloads. This run is the block's recorded sign-off run.

2 Run
=====

``make signoff SIGNOFF_ARGS=--record`` was run on commit 54e63f0 with an
empty build folder. It rebuilt synthesis, floorplan, scan, placement, the
clock tree, routing, the ECO, the GDS and the hand-off views, ran the clock,
hold-buffer, reset and scan shift checks on the final layout, the whole
sign-off in the four modes, the sign-off's power and drop at the BIST
workload, and the drop map of each rail at both workloads.

The layout stages gave the figures below at the slow corner's setup and
the fast corner's hold.

.. list-table:: Layout stages of the second pass
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - Clock tree
     - +0.57
     - +0.10
     - clk_core latency 2.16 to 2.25 ns, 14 levels
   * - Global route
     - +0.558
     - +0.101
     - no overflow
   * - Detailed route
     - n/a
     - n/a
     - 0 violations
   * - ECO
     - +0.406
     - +0.057
     - one hold endpoint of -0.007 ns repaired, 423 nets routed again

3 Sign-off
==========

The whole sign-off passed every check that applies, with 29 checks passed
and none failed. Its verdict and main figures are given below, and the line
of each check is in ``signoff_r04.txt``.

.. code-block:: text

   SIGNOFF PASS segment_fitter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup_slack_func_slow_1p08V_125C_ns    0.510    hold_slack_func_fast_1p32V_m40C_ns     0.084
   setup_slack_shift_slow_1p08V_125C_ns   3.040    hold_slack_shift_fast_1p32V_m40C_ns    0.044
   power_mw 58.43   ir_drop_pct 0.492   ir_drop_mv 5.91   drc_violations 0
   placed_cells 62447   synth_cells 54798   die_area_um2 3125587   cell_area_um2 900140
   lines_percent 99.67   branches_percent 99.48   mutants_percent 93.3   control_mutants_percent 90.0

The run wrote its figures to ``runs/signoff.csv`` (``--record``). The RTL
check notes that 625 of its 19,771 compare points rest on 20,000 random
cycles rather than a proof; the equivalence check of the final netlist and
the project's own proof of the placed netlist are full proofs.

4 Own checks
============

The own checks of the final layout printed these lines.

.. code-block:: text

   clock: slow 5558 pins, 12 on macros, insertion 2.327 ns at u_converter.drift_q[1][0]$_DFF_P_/CLK, limit 3.0
   clock: slow skew 0.127 ns, from 2.087 at u_segment_output.u_segment_mem.gen_macro.u_macro/A_CLK to 2.215 at u_converter.drift_q[1][0]$_DFF_P_/CLK, limit 0.6
   clock: fast 5558 pins, 12 on macros, insertion 0.967 ns at u_converter.drift_q[1][0]$_DFF_P_/CLK, limit 3.0
   clock: fast skew 0.068 ns, from 0.852 at u_converter.u_geom_ml0.gen_macro.u_macro/A_CLK to 0.920 at u_converter.drift_q[1][0]$_DFF_P_/CLK, limit 0.6
   hold_buffers: PASS, 831 hold buffers, 9669 um2 of 900140 um2 of cells, 1.07 %, limit 8.0 %
   check-reset-x: PASS, 12 control outputs, 0 with X in reset and after release
   check-scan-shift: PASS, 6_final.v, 8 chains of 719 to 720 flops, 2 lockup latches, 8 of 8 chains shifted right, 0 trace failures
   ir_map_virus: VDD PASS, worst tile at (1260 1160) um of 20 um: 5.91 mV, 0.492 % of 1.2 V (limit 1.6 %)
   ir_map_virus: VSS PASS, worst tile at (1100 1120) um of 20 um: 5.75 mV, 0.479 % of 1.2 V (limit 1.6 %)
   ir_map_bist: VDD PASS, worst tile at (860 1800) um of 20 um: 4.06 mV, 0.338 % of 1.2 V (limit 1.6 %)
   ir_map_bist: VSS PASS, worst tile at (860 1800) um of 20 um: 3.90 mV, 0.325 % of 1.2 V (limit 1.6 %)

The bad case of each own check was run on this layout too, and each check
failed on it as it must: the clock check on a late segment memory clock,
the hold-buffer check on a delay cell at every flop (10.43%), and the drop
map on one pin 200 mV low.

5 Drop maps
===========

The virus run was analysed over its steady window (115.3 to 165.6 us of the
run), where both engines iterate four times, and drew 58.4 mW at the typical
corner. The BIST run was analysed over its March test and drew 32.1 mW. The
maps are ``ir_virus_VDD.png``, ``ir_virus_VSS.png`` and ``ir_bist_VDD.png``,
north up, from blue (no drop) to red (the worst tile), with tiles without
pins black and the macros as black rectangles.

The drop is lowest at the five supply pins of each rail and highest east of
the engine 1 bank B column, near the solver and the segment memory, where
the nearest pins are farthest apart. The worst tile of the virus run is at
0.492%, a third of the 1.6% limit, so the limit holds at 1.25 times the
virus power with a wide margin (0.62% against 2%).

6 Not checked
=============

The sign-off's DRC checks the kit's rules without density. The static drop
is computed at the typical corner with ideal supplies at the ten pins, and
the activity comes from a simulation without cell delays, so glitch power
is left out. The SRAM macros are black boxes to DRC and LVS.
