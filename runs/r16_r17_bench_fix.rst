======================================================
R16 and R17 Sign-off of the three layouts, fixed bench
======================================================

1 Purpose
=========

The testbench's ring clock, the r(t) bin of a hit below t0 and the order of
its random draws were fixed (specification, section 13), and the 160 MHz
grade's pending rows, which all rested on the bench, were taken out. The
two runs rebuild and sign off the three layouts of 1.0.1, 1.1 and the grade
from a clean checkout with the fixed bench. No layout input changed.

2 Runs
======

Each run was a clean clone beside the locked files with an empty build
folder, running ``make signoff GRADE_SIGNOFF_ARGS=--record RUN=Rnn`` on 15
cores, the three sign-offs side by side.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Time
     - Verdicts
   * - R16
     - a45988d
     - 70 min
     - 1.0.1 and 1.1 PASS, grade FAIL on one fault item
   * - R17
     - 986b24a
     - 60 min
     - all three PASS, every own step passing

3 R16: the bank-swap fault at 6.25 ns
=====================================

R16 passed every check and own step of 1.0.1 and 1.1 and every check of
the grade but one. The grade's fault item for
``tests/faults/bank_swap_while_fitting.patch`` failed:

.. code-block:: text

   FAIL  faults       2 of 3 items passed, 9 s
           fail bank_swap_while_fitting: the command exited with 2 and did not print 'o1_fill_not_fit'
   SIGNOFF FAIL segment_fitter_160 (not signed off): 30 passed; failed: faults; not applicable: rebuilt, levels, record

The fault was caught: the bist and random runs of the fault bench failed on
wrong segments. The bench's assertion ``o1_fill_not_fit``, which the fault
item asks for, did not fire. It fires when the hit bank takes a fill write
into the bank whose candidates the engine still holds. With the v1.1 bench
at 6.25 ns the random run made one such write, with the wandering ring
clock neither run makes one. A copy of the project with the fault planted
ran eight more runs of the fault bench at 6.25 ns, and ``o1_fill_not_fit``
fired in edge (16 lines) and ring_traffic with seed 1 (8 lines) and in none
of the others. The grade's fault bench therefore takes the edge run as
well (commit 986b24a). With it ``make grade-bist-fault`` passes 6 of 6 runs
on the design and fails 3 of 6 with the fault planted, the edge run printing
``o1_fill_not_fit``. The 1.0.1 and 1.1 configurations keep their lists,
since their fault items passed at 7.142 ns.

4 R17 result
============

The three sign-offs passed, 1.0.1 and 1.1 with their record checks
comparing 27 figures each with those of R10, and every own step of the
three layouts passed. The final DEFs of 1.0.1 and 1.1 equal those of R10,
and that of the grade equals that of R15 (SHA-256 6dbc6d4a...). The
grade's figures of layout, timing, power and drop equal those of R15, and
its record of ``runs/signoff.csv`` was written again in this run.

.. code-block:: text

   SIGNOFF PASS segment_fitter: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS segment_fitter_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS segment_fitter_160: 31 passed; not applicable: rebuilt, levels, record
   signoff: final DEF as in R10: build/flow/results/ihp-sg13g2/segment_fitter/base/6_final.def: OK
   signoff: final DEF as in R10: build/eco/flow/results/ihp-sg13g2/segment_fitter/base/6_final.def: OK
   signoff-block: every step passed
   eco-signoff: every step passed
   grade-signoff: every step passed
   grade-ring-phases: PASS, 9 of 9 runs
   grade-ring-phases: PASS, every run met every phase bin of clk_core
   signoff: the three layouts passed every step

In the grade's sign-off the bench passed its twelve runs and the gate-level
runs 24 of 24, coverage reached 100% of lines and branches (99.8% and 99.9%
by the design's own bench alone) and mutants 29 of 30 and 19 of 20, whose
survivors are mutants 24 and 97, the changes of 1.0's mutants 24 and 96
that ``make prove-mutants`` proves equivalent. The fault items passed 3 of
3. The check lines are in ``signoff_r17.txt``, ``signoff_r17_eco.txt`` and
``signoff_r17_160.txt``.

5 Bench figures
===============

The figures that the record check compares moved by at most 3 cycles, or
58 ns at the end of the BIST, from those recorded, within the record
window of 2%, so 1.0.1 and 1.1 were not recorded again. The before column
holds the figures of ``runs/signoff.csv`` (R07 for 1.0.1, R10 for 1.1 and R15
for the grade).

.. list-table:: Bench figures of the sign-off, before and after (R17)
   :header-rows: 1

   * - Figure
     - 1.0.1
     - 1.1
     - Grade
   * - Cycles of the power_virus run
     - 23,728 -> 23,729
     - 23,952 -> 23,953
     - 26,183 -> 26,185
   * - Cycles a candidate
     - 63.47 -> 63.47
     - 63.48 -> 63.48
     - 63.86 -> 63.86
   * - Worst latency, power_virus (cycles)
     - 8,027 -> 8,026
     - 8,029 -> 8,028
     - 8,030 -> 8,027
   * - Worst latency, bank_fill (cycles)
     - 16,420 -> 16,420
     - 16,421 -> 16,421
     - 16,388 -> 16,388
   * - End of BIST (ns)
     - 318,476 -> 318,534
     - 318,476 -> 318,534
     - 290,426 -> 290,422
   * - Virus power (mW)
     - 58.14 -> 58.15
     - 58.45 -> 58.45
     - 66.22 -> 66.22

6 Not checked
=============

The runs measured no figure of the ring crossing's timing beyond the
sign-off's own. The phase bins that each bench run prints are computed from
the core period, not sampled on ``clk_core``.
