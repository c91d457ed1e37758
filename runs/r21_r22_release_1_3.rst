==========================
 R21 and R22 Release 1.3
==========================

1 Purpose
=========

Release 1.3 adds the compact derivative of the 1.1 design (specification,
section 14). Run R21 builds and signs off the four layouts from a clean
clone with one ``make signoff``, and run R22 applies the release bars to
the derivative on the build of R21.

2 Runs
======

In a clean clone of commit 7a23115 with an empty build folder, ``make
signoff COMPACT_SIGNOFF_ARGS=--record RUN=R21`` took 72 minutes and
56 seconds, with two sign-offs at a time. It laid out 1.0.1, 1.1, the
160 MHz grade and the derivative, ran the whole sign-off and every own
step of each, the grade's ring runs at other periods and the comparison of
the final DEFs with their references. On that build the command ``signoff
run signoff/segment_fitter_compact.toml --release`` was then run (R22).
CI ran beside R21 on the same commit, from a clean clone with an empty
home folder, and printed "ci: 41 passed, 0 failed" in 18 minutes.

The release commit adds to 7a23115 the records of R19 to R22, the figures
that R21 recorded in ``signoff.csv``, and the documents brought to them.
The RTL, patches, constraints, layout scripts, testbench and sign-off
configurations of the release commit are those of the runs.

3 Result of R21
===============

Every configuration passed, and so did every own step:

.. code-block:: text

   signoff: final DEF as in R10: build/flow/results/ihp-sg13g2/segment_fitter/base/6_final.def: OK
   signoff: final DEF as in R10: build/eco/flow/results/ihp-sg13g2/segment_fitter/base/6_final.def: OK
   signoff: final DEF as in release 1.2: build/grade160/flow/results/ihp-sg13g2/segment_fitter/base/6_final.def: OK
   SIGNOFF PASS segment_fitter: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS segment_fitter_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS segment_fitter_160: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS segment_fitter_compact: 31 passed; not applicable: rebuilt, levels, record
   signoff: the four layouts passed every step

The derivative's final DEF equals that of run R20 byte for byte (SHA-256
98b5f26c...), so the pictures, drop map and figures of R20 stand for R21.
Its record item wrote 25 figures to ``signoff.csv``. The excerpt with the
derivative's items and own steps is ``signoff_r21_compact.txt``, and its
worst paths by unit are ``worst_paths_r21_compact.txt``.

.. list-table:: The derivative in run R21
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Die area
     - 2,557,157 um2 (1403.52 x 1821.96 um)
     - 2,580,000 um2
   * - Utilization at the floorplan
     - 64.96% (derivation), 64.83% (floorplan check)
     - 65 +- 1%
   * - Density after halos, by column
     - west 49.8%, engine 63.8%, east 54.0%
     - 70%
   * - Setup, slow corner with 5% OCV
     - +0.288 ns (func, bist); +4.239 ns (shift, capture)
     - 0
   * - Hold, fast corner
     - +0.091 ns
     - 0
   * - Worst tile, virus workload at 57.84 mW
     - VDD 0.678% (8.14 mV), VSS 0.740% (8.89 mV)
     - 1.6%
   * - Worst tile, BIST workload at 31.97 mW
     - VDD 0.287%, VSS 0.269%
     - 1.6%
   * - Global route
     - 176 gcell edges over the adjusted capacity by 197 tracks, each with
       free tracks on its layer; no router violation
     - no overflow
   * - Cells
     - 54,921 synthesized, 62,853 placed, 906,476 um2
     - 64,000 planned
   * - clk_core insertion and skew, slow
     - 2.408 ns, 0.114 ns
     - 3.0 ns, 0.6 ns
   * - Hold buffers
     - 971, 1.21% of the cell area
     - 8%
   * - Coverage, mutants
     - 100% lines and branches; 29 of 30, 19 of 20
     - 90%, 85%, 70%

4 Result of R22
===============

The release run passed, with 32 checks passed and none failed, in 11
minutes: the lock check comparing the project with the locked limits and
bench files, the frozen check keeping the ports and the pin order of 1.1,
and the record check comparing 27 figures with those that R21 wrote. At
release the main bench alone counts, and it catches 28 of 30 mutants and
19 of 20 control mutants. The survivors are 22 (March address order,
caught by the fault bench only), 24 and 97, the changes of 1.0's mutants
24 and 96 that ``make prove-mutants`` proves equivalent, as at 1.1. Each
check's line is in ``signoff_r22_release.txt``.

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 273 s
   PASS  mutants      2 of 2 items passed, 244 s
   PASS  drc          3 of 3 items passed, 669 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS segment_fitter_compact: 32 passed; not applicable: rebuilt, levels

5 Not checked
=============

The items of the README's open list stand. R21 ran two sign-offs at a time
and CI beside them, so its durations are not those of a quiet machine.
