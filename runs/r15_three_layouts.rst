===============================================
R15 Sign-off of 1.0.1, 1.1 and the 160 MHz grade
===============================================

1 Purpose
=========

The run rebuilds and signs off the three layouts from a clean checkout: the
layout of release 1.0.1, the ECO of release 1.1 on it, and the 160 MHz
grade laid out anew on the footprint of 1.1, and compares the final DEFs of
1.0.1 and 1.1 with those of R10.

2 Run
=====

A clean clone of commit 0df579c beside the locked files, with an empty build
folder, ran ``make signoff GRADE_SIGNOFF_ARGS=--record RUN=R15``. It took
80 minutes on 15 cores, the three sign-offs side by side. The grade's
record of ``runs/signoff.csv`` was written in this run.

3 Result
========

The sign-offs of 1.0.1 and 1.1 passed, with their record checks comparing
27 figures each with R10's, and the final DEFs of both equal those of R10.
The grade's sign-off is open on the four items of ``signoff/pending``, all
on one bench run. Every own step of the three layouts passed.

.. code-block:: text

   SIGNOFF PASS segment_fitter: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS segment_fitter_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF OPEN segment_fitter_160 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, record
   signoff: final DEF as in R10: build/flow/results/ihp-sg13g2/segment_fitter/base/6_final.def: OK
   signoff: final DEF as in R10: build/eco/flow/results/ihp-sg13g2/segment_fitter/base/6_final.def: OK
   signoff-block: every step passed
   eco-signoff: every step passed
   grade-signoff: every step passed
   signoff: the three layouts passed every step, with items open on the pending list

The figures of 1.0.1 and 1.1 side by side (``make eco-figures``) equal
those of R10 but for the run's name. The grade's final DEF equals, byte for
byte, that of trial 6 of run R14, built in another folder.

.. list-table:: The grade's figures against those of the 1.1 ECO layout, run R15
   :header-rows: 1

   * - Figure
     - 1.1
     - Grade
   * - clk_core period
     - 7.142 ns
     - 6.25 ns
   * - Setup, func and bist, slow
     - +0.262 ns
     - +0.005 ns
   * - Setup, shift and capture, slow
     - +3.035 ns
     - +3.239 ns
   * - Hold, fast
     - +0.046 ns
     - +0.078 ns
   * - Virus power
     - 58.45 mW
     - 66.22 mW
   * - Worst tile, VDD and VSS
     - 0.494%, 0.482%
     - 0.535% (6.42 mV), 0.514%
   * - Worst tile at the BIST workload, VDD
     - 0.344%
     - 0.343%
   * - Cells synthesized, placed
     - 54,921, 62,754
     - 53,965, 61,980
   * - Cell area, utilization of the core
     - 904,627 um2, 55.6%
     - 900,519 um2, 55.5%
   * - Wire length
     - 3.84 m
     - 3.96 m
   * - DRC, LVS, router
     - 0, clean, 0
     - 0, clean, 0
   * - clk_core insertion and skew, slow
     - 2.382 ns, 0.126 ns
     - 2.542 ns, 0.266 ns
   * - Hold buffers
     - 1.07%
     - 0.88%

The grade's own steps, in ``make grade-signoff``:

.. code-block:: text

   floorplan: PASS (utilization 52.85%, 8 chains of 723 to 724 flops, 191 signal pins on their edges)
   eco-reset-x: PASS, 4 control outputs, 0 with X, 6 of 6 orders passed, scan_out unchecked with X on 3 of 8 after release
   clock: PASS, insertion and skew within their limits at both corners (clk_core, clk_ring, test_clk)
   hold_buffers: PASS, 755 hold buffers, 7918 um2 of 900519 um2 of cells, 0.88 %, limit 8.0 %
   check-scan-shift: PASS, 6_final.v, 8 chains of 723 to 724 flops, 2 lockup latches, 8 of 8 chains shifted right, 0 trace failures
   ir_map_virus: VDD PASS, worst tile at (1260 980) um of 20 um: 6.42 mV, 0.535 % of 1.2 V (limit 1.6 %)
   ir_map_bist: VDD PASS, worst tile at (660 120) um of 20 um: 4.12 mV, 0.343 % of 1.2 V (limit 1.6 %)
   check-views-timing: PASS, 0 of 8 comparisons failed
   liberty-readback: PASS, 54 figures within their window
   check_lef: PASS
   lef_route: PASS
   bist-final: PASS, 4 of 4 runs at 6.25 ns
   check-scan-shift-sdf: slow PASS, 8 of 8 chains shifted right, 0 timing-check messages (0 accepted), scan_out settles 3.842 ns after the rising edge
   check-scan-shift-sdf: fast PASS, 8 of 8 chains shifted right, 0 timing-check messages (0 accepted), scan_out settles 1.595 ns after the rising edge

The check lines of the three sign-offs are in ``signoff_r15.txt``,
``signoff_r15_eco.txt`` and ``signoff_r15_160.txt``, the grade's worst
paths in ``worst_paths_r15_160.txt``, its layout and unit pictures in
``segment_fitter_160_final_r15.png`` and ``segment_fitter_160_units_r15.png``
and its drop map at the virus workload in ``ir_virus_VDD_r15_160.png``.

4 Open
======

The grade is not signed off. The locked bench's ring_traffic run with seed 1
fails its construction check at 6.25 ns in the sign-off's simulator (run
R14, section 4), and the sign-off then counts neither coverage nor mutants
for the grade and fails the run's gate-level repeats. The release run of the
grade was not made, since the release bars allow nothing open, and no
release tag was set. ``make grade-ring-phases``, outside ``make signoff``,
passes 5 of its 6 runs (specification, section 12.7).
