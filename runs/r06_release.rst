=================
R06 Release 1.0
=================

1 Purpose
=========

The block is released as version 1.0. The release bars of the sign-off
admit nothing open, count the design's own bench alone for coverage and
mutants, and compare the main figures with ``runs/signoff.csv``.

2 Run
=====

On the clean clone and build folder of R05 (commit 315a9db), after its
``make signoff SIGNOFF_ARGS=--record RUN=R05``, the command
``signoff run signoff/segment_fitter.toml --release`` was run on the same
layout. It took 28 minutes, beside a CI run on the same machine. The
release commit adds to 315a9db the records of R05 and R06, the documents
brought to them, the proofs of the surviving mutants with their CI step,
and every bench run in the engine-count check. It changes no RTL,
constraint, layout script, testbench or sign-off configuration, so the
layout and the sign-off's inputs are those of this run.

3 Result
========

The release run passed, with 31 checks passed, none failed, and the
record check comparing 23 figures with those written by R05. Each check's
line is in ``signoff_r06_release.txt``.

.. code-block:: text

   SIGNOFF PASS segment_fitter: 31 passed; not applicable: frozen, rebuilt, levels
   setup_slack_ns 0.510   hold_slack_ns 0.044   power_mw 58.14   ir_drop_pct 0.492   ir_drop_mv 5.91
   die_area_um2 3125587   placed_cells 62447   synth_cells 54798   cell_area_um2 900140   drc_violations 0
   lines_percent 99.84   branches_percent 99.87   mutants_percent 93.3   control_mutants_percent 90.0
   bench_virus_sign_flip_share 1   bench_cycles_per_candidate 63.47

The figures equal those of R05, but for coverage and mutants, which here
count the design's own bench alone: 99.8% of lines and 99.9% of branches,
and 28 of 30 and 18 of 20 mutants. Mutant 22 survives the main bench, since
only the fault bench checks the March address order. Mutants 24, 96 and 109
are proved equivalent by ``make prove-mutants``.

4 Not checked
=============

The release run's DRC left out the kit's extra rules, as the sign-off does
at a release of over 10,000 cells. The DRC of R05 on the same GDS gave no
such note and found no violation. Density, the SRAMs' insides and
the chip-level items of the integration notes (section 10) are not part of
the block's sign-off.
