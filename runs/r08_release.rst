===================
R08 Release 1.0.1
===================

1 Purpose
=========

The block is released as version 1.0.1, with the corrected LEF abstract,
the scan shift with routed delays and the latency figure of R07. The
release bars of the sign-off admit nothing open, count the design's own
bench alone for coverage and mutants, and compare the main figures with
``runs/signoff.csv``.

2 Run
=====

On the clean clone and build folder of R07 (commit 3dc2757), after its
``make signoff SIGNOFF_ARGS=--record RUN=R07``, the command
``signoff run signoff/segment_fitter.toml --release`` was run on the same
layout. It took 30 minutes. The release commit adds to 3dc2757 the records
of R07 and R08, the documents brought to them, and one change of wording
in the summary line of ``make check-scan-shift-sdf``, which printed the
settling time twice in R07 (commit 2a4a7bb). That check's verdict is
unchanged, and it passed again with the corrected script on the build of
R07. The RTL, constraints, layout scripts, testbench and sign-off
configuration of the release commit are those of the run.

3 Result
========

The release run passed, with 31 checks passed, none failed, and the
record check comparing 27 figures with those written by R07. Each check's
line is in ``signoff_r08_release.txt``.

.. code-block:: text

   SIGNOFF PASS segment_fitter: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  record       27 of 27 items passed

The figures equal those of R07, but for coverage and mutants, which here
count the design's own bench alone: 99.8% of lines and 99.9% of branches,
and 28 of 30 and 18 of 20 mutants, as in R06. Mutant 22 survives the main
bench, since only the fault bench checks the March address order. Mutants
24, 96 and 109 are proved equivalent by ``make prove-mutants``.

The version is tagged ``v1.0.1`` on the release commit.

4 Not checked
=============

The release run's DRC left out the kit's extra rules, as the sign-off does
at a release of over 10,000 cells. The DRC of R07 on the same GDS ran them
and found no violation. Density, the SRAMs' insides and the chip-level
items of the integration notes (section 10) are not part of the block's
sign-off.
