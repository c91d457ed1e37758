=================
R11 Release 1.1
=================

1 Purpose
=========

The block is released as version 1.1, the chi-square ceiling of the
specification, section 11, placed and routed as an ECO on the layout of
release 1.0.1. The release bars of the sign-off admit nothing open, count
the design's own bench alone for coverage and mutants, and compare the main
figures with ``runs/signoff.csv``.

2 Run
=====

On the clean clone and build folder of R10 (commit 213907e), after its
``make signoff ECO_SIGNOFF_ARGS=--record RUN=R10``, the command
``signoff run eco/segment_fitter_eco.toml --release`` was run on the ECO
layout. It took 30 minutes. The release commit adds to 213907e the
records of R10 and R11, the figures that R10 recorded, and the documents
brought to them. The RTL, patches, constraints, layout scripts, testbench
and sign-off configurations of the release commit are those of the run.

3 Result
========

The release run passed, with 32 checks passed, none failed, the lock check
comparing the project with the locked limits, and the record check
comparing 27 figures with those written by R10. Each check's line is in
``signoff_r11_release.txt``.

.. code-block:: text

   SIGNOFF PASS segment_fitter_eco: 32 passed; not applicable: rebuilt, levels
   PASS  frozen       4 of 4 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       27 of 27 items passed

The figures equal those of R10, but for coverage and mutants, which here
count the design's own bench alone: 99.8% of lines and 99.9% of branches,
and 28 of 30 and 19 of 20 mutants. Mutant 22 (March address order)
survives the main bench, as at the 1.0 release, since only the fault bench
checks that order. Mutant 24 and mutant 97 of this draw are the changes
that 1.0's mutants 24 and 96 make in ``fit_engine``, which the ECO does not
change, so the proofs of ``make prove-mutants`` (README, section 2.2) hold
for them.

CI (``.ci/run`` with an empty HOME) ran from a clean clone of 213907e
beside R11: "ci: 26 passed, 0 failed" in 24 minutes.

The version is tagged ``v1.1`` on the release commit.

4 Not checked
=============

The release run's DRC left out the kit's extra rules, as the sign-off does
at a release of over 10,000 cells. The DRC of R10 on the same GDS ran them
and found no violation. Density, the SRAMs' insides and the chip-level
items of the integration notes (section 10) are not part of the block's
sign-off.
