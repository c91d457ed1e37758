=========================
 R23 to R27 Release 1.4
=========================

1 Purpose
=========

Release 1.4 lays the compact derivative out anew as a base with spare
cells and makes the drop floor a metal-only ECO on it (specification,
section 15). Run R23 builds and signs off the five layouts from a clean
clone with one ``make signoff``, and run R24 applies the release bars to
the base and the ECO on the build of R23.

2 Trials
========

The base and the ECO were first built in the working build folder. Trial
T1 laid out the base with the spare step and signed it off. Its sign-off
passed, and one own step failed: the views' timing read-back counted the
760 open outputs of the spare cells as unannotated drivers, although the
slack matched the sign-off's to 0.1 ps. The read-back now counts a driver
that drives nothing apart. An earlier placement trial had shown that
the sign-off's timer found no parasitics on the 228 spare tie nets while
each net carried the name of its tie cell. The nets now have names of
their own.

Trial T2 mapped, bound and routed the ECO on T1's base and signed it off.
The sign-off passed, and one own step failed: the BIST run on the final
netlist could not find the directed case's include folder. The ECO's
steps now pass it to the simulator. The first routing of the ECO, with
the router's plain incremental mode, moved three neighbouring nets and
changed Metal2 to Metal5 and Via1 to Via4. With every other net held, the
ECO changes Metal2 to Metal4 and Via1 to Via3 only.

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Result
     - Fix
   * - T1, base
     - SIGNOFF PASS; views read-back failed on 760 open spare outputs
     - drivers that drive nothing counted apart
   * - T2, ECO
     - SIGNOFF PASS; BIST on the final netlist could not compile
     - include folder of the directed case passed to the simulator
   * - ECO routes
     - plain incremental route: 33 nets rerouted, 8 masks
     - held wiring: 30 nets, 6 masks

3 Runs
======

In a clean clone of commit 9501653 with an empty build folder, ``make
signoff COMPACT_SIGNOFF_ARGS=--record COMPACT_ECO_SIGNOFF_ARGS=--record
RUN=R23`` took 105 minutes and 41 seconds, with two sign-offs at a time. It laid out 1.0.1,
1.1, the 160 MHz grade, the 1.4 base and the 1.4 ECO, ran the whole
sign-off and every own step of each, the grade's ring runs at other
periods and the comparison of the final DEFs with their references. On
that build ``signoff run ... --release`` was then run for the base and the
ECO (R24). CI ran beside R23 on the same commit, from a clean clone with
an empty home folder, and printed "ci: 49 passed, 0 failed" in 19
minutes.

The release commit adds to 9501653 the records of the trials, R23 and
R24, the figures that R23 recorded in ``signoff.csv``, and the documents
brought to them. The RTL, patches, constraints, layout scripts, testbench
and sign-off configurations of the release commit are those of the runs.

4 Result of R23
===============

Every configuration passed, and every own step but three of the ECO:

.. code-block:: text

   signoff: final DEF as in R10: build/flow/results/ihp-sg13g2/segment_fitter/base/6_final.def: OK
   signoff: final DEF as in R10: build/eco/flow/results/ihp-sg13g2/segment_fitter/base/6_final.def: OK
   signoff: final DEF as in release 1.2: build/grade160/flow/results/ihp-sg13g2/segment_fitter/base/6_final.def: OK
   SIGNOFF PASS segment_fitter: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS segment_fitter_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS segment_fitter_160: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS segment_fitter_compact: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS segment_fitter_compact_eco: 31 passed; not applicable: rebuilt, levels, record
   compact-signoff: every step passed
   compact-eco-signoff: failed: compact-eco-equivalence compact-eco-equivalence-bad compact-eco-map-bad
   signoff: FAIL, see the steps.log of build/signoff, build/eco/signoff, build/grade160/signoff, build/compact/signoff and build/compact_eco/signoff

The three steps had been added to the ECO's own steps in the last commit
before the run and had run only at the top level before. Inside the make
of the block's steps, whose command line sets the block's folders and the
derivative's flow settings, the equivalence wrote its findings to a folder
that did not exist, and the mapping's bad case sent its prerequisites into
1.1's ECO rules, which rewrote 1.1's placement sum with the derivative's
settings before its placement stopped. No layout was written, and the
final DEFs still equal their references. Commit 764e709 runs the three
steps in the top make after the ECO's block steps.

Run R25 then ran ``make eco-final check-final-defs`` and ``make
compact-eco-signoff RUN=R25`` on the build of R23 at commit 764e709. The
first rebuilt 1.1's ECO, whose placement sum R23 had rewritten, and its
final DEF again equals R10's. The second took 37 minutes (with
CI beside it) and passed every step:

.. code-block:: text

   SIGNOFF PASS segment_fitter_compact_eco: 32 passed; not applicable: rebuilt, levels
   compact-eco-signoff: every step passed
   equivalence final: EQUIVALENT (exit 0)
   compact-eco-equivalence-bad: the netlist with the old drop was not proved, as it must
   compact-eco-map-bad: the proof refuted the registers behind the new drop, as it must
   compact-eco-signoff: the equivalence and the mapping's bad case passed

Its record item compared 27 figures with those that R23 wrote and passed.

Each record item wrote 25 figures to ``signoff.csv``.

The base's final DEF equals that of trial T1 and the ECO's that of trial
T2 byte for byte. The excerpts with the items and own steps of the base
and the ECO are ``signoff_r23_compact.txt`` and
``signoff_r23_compact_eco.txt``, and their worst paths by unit are
``worst_paths_r23_compact.txt`` and ``worst_paths_r25_compact_eco.txt``, from R25 on the same layout.

.. list-table:: The base and the ECO in run R23
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - Limit
   * - Die area
     - 2,557,157 um2 (1403.52 x 1821.96 um)
     - outline of the base
     - 2,580,000 um2
   * - Utilization at the floorplan
     - 64.83% (floorplan check); spares 0.58% of the core more
     - as the base
     - 65 +- 1%
   * - Density after halos, by column
     - west 51.0%, engine 64.3%, east 56.3%
     - as the base
     - 70%
   * - Spare cells
     - 1,064 in 76 clusters (30 west, 31 engine, 15 east), 14,479 um2
     - 8 used: 5 MUX2, 3 AOI21
     - about 1,100
   * - Rows within 100 um of a cluster
     - 95.2% of 5,115 samples, the farthest 139.9 um
     - 
     - about 100 um
   * - Setup, slow corner with 5% OCV
     - +0.278 ns (func, bist); +4.384 ns (shift, capture)
     - +0.278 ns; +4.384 ns
     - 0
   * - Hold, fast corner
     - +0.019 ns
     - +0.019 ns
     - 0
   * - Worst tile, virus workload
     - VDD 0.693% (8.32 mV), VSS 0.774% (9.29 mV) at 58.04 mW
     - as the base
     - 1.6%
   * - Worst tile, BIST workload
     - VDD 0.288%, VSS 0.311%
     - as the base
     - 1.6%
   * - Cells
     - 54,921 synthesized, 64,118 placed with the spares, 923,680 um2
     - 55,093 synthesized from the patched RTL; cells of the base
     - 64,000 planned
   * - clk_core insertion and skew, slow
     - 2.286 ns, 0.151 ns
     - as the base
     - 3.0 ns, 0.6 ns
   * - Hold buffers
     - 705, 0.96% of the cell area
     - as the base
     - 8%
   * - Nets rerouted, cells added, moved
     - 
     - 30, 0, 0
     - 30, base layers kept
   * - Masks
     - 
     - Metal2, Metal3, Metal4, Via1, Via2, Via3
     - metal and via only
   * - Coverage, mutants
     - 100% lines and branches; 29 of 30, 19 of 20
     - 100%, 100%; 29 of 30, 19 of 20
     - 90%, 85%, 70%

5 Result of R24
===============

Both release runs passed, with 32 checks passed and none failed: the
lock, the frozen items (the base keeps the ports and the pin order of
1.1, the ECO its base layers, ports, pins, pin order and outline against
the base's final DEF), the goals (the ECO's ``nets_rerouted`` at most 30)
and the record of 27 figures against those that R23 wrote. The base's run
took 12 minutes. At release the main bench alone counts, and it catches 28
of 30 mutants and 19 of 20 control mutants on either level. The survivors
are 22 (March address order, caught by the fault bench only), 24 and 97,
as at 1.3. Each check's line is in ``signoff_r24_release.txt``.

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 245 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS segment_fitter_compact: 32 passed; not applicable: rebuilt, levels
   PASS  frozen       11 of 11 items passed, 242 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS segment_fitter_compact_eco: 32 passed; not applicable: rebuilt, levels

The release bars ask for one ``make signoff`` from a clean clone with
every own step passing, and R23 failed three of the ECO's. R25 passed them
on R23's build after the fix, and runs R26 and R27 (section 7) made the
clean run of the fixed commit and the release runs on its build.

6 Not checked
=============

The placed total of 64,118 cells is 118 over the plan's 64,000, since the
base's own cells grew by 201 over R21 in repair with the spares in place.
The sign-off's size item limits the logic cells (52,677, at most 96,000)
and passes. The items of the README's open list stand. R23 ran two
sign-offs at a time and CI and the base's release run beside them, so its
durations are not those of a quiet machine.

7 Runs R26 and R27
==================

In a clean clone of commit 91b8bcb (764e709 with the records of R23 to
R25) with an empty build folder, ``make signoff
COMPACT_SIGNOFF_ARGS=--record COMPACT_ECO_SIGNOFF_ARGS=--record RUN=R26``
took 101 minutes and 54 seconds on a quiet machine, with two sign-offs at
a time. Every configuration and every own step passed:

.. code-block:: text

   signoff: final DEF as in R10: build/flow/results/ihp-sg13g2/segment_fitter/base/6_final.def: OK
   signoff: final DEF as in R10: build/eco/flow/results/ihp-sg13g2/segment_fitter/base/6_final.def: OK
   signoff: final DEF as in release 1.2: build/grade160/flow/results/ihp-sg13g2/segment_fitter/base/6_final.def: OK
   SIGNOFF PASS segment_fitter: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS segment_fitter_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS segment_fitter_160: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS segment_fitter_compact: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS segment_fitter_compact_eco: 31 passed; not applicable: rebuilt, levels, record
   compact-signoff: every step passed
   compact-eco-signoff: every step passed
   compact-eco-signoff: the equivalence and the mapping's bad case passed
   grade-ring-phases: PASS, 9 of 9 runs
   signoff: the five layouts passed every step

The base's final DEF (sha256 1854b050...) and the ECO's (018ecfe2...)
equal those of R23 byte for byte. The record items wrote the same 25
figures of each level to ``signoff.csv`` as R23, and the worst paths
(``worst_paths_r26_compact.txt``, ``worst_paths_r26_compact_eco.txt``)
differ from R23's and R25's in their heading only. The ECO's own steps
counted 8 of 1,064 spares used (3 sg13g2_a21oi_1, 5 sg13g2_mux2_1) and
the mask list Metal2, Metal3, Metal4, Via1, Via2 and Via3, with every
front-end and contact layer equal; the bad cases of the mask comparison
and the spare count failed as they must. 1.1's table of ECO figures came
out as R10's but for the power of 1.0.1 at the virus workload, 58.15 mW
against R10's 58.14 mW, with both final DEFs equal to R10's; that table
is not committed again.

Run R27 then ran ``signoff run ... --release`` for the base and the ECO
side by side on the build of R26, 13 minutes each. Both passed, with 32
checks passed and none failed; the frozen items (2 of 2 for the base, 11
of 11 for the ECO), the goals (2 of 2, 3 of 3) and the record (27 of 27
against the figures of R26) among them. Each check's line is in
``signoff_r27_release.txt``.

.. code-block:: text

   SIGNOFF PASS segment_fitter_compact: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS segment_fitter_compact_eco: 32 passed; not applicable: rebuilt, levels

With these, release 1.4 meets its release bars and is tagged ``v1.4`` on
the commit that adds these records.
