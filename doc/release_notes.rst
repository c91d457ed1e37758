=============
Release notes
=============

The notes of each release of the segment fitter follow, oldest first,
with the closure findings of release 1.0, the proofs of its surviving
mutants and the work items closed on the way. The current targets and
results and the open items are in the README, and the run records in
``runs/``.

1 Release 1.0
=============

Version 1.0 of the block is released. The release run R06 (``signoff run
signoff/segment_fitter.toml --release``) followed ``make signoff
SIGNOFF_ARGS=--record`` (R05) in a clean clone of commit 315a9db with an
empty build folder, and both gave SIGNOFF PASS (31 and 30 checks passed).
The release commit adds the run records, the documents brought to them and
the mutant proofs, and changes no RTL, constraint, layout script, testbench
or sign-off configuration. The release record is ``runs/r06_release.rst``.

The hand-off views are built by ``make gds views`` into ``build/handoff``,
with a manifest that names each file, its corner or mode, and what produced
it. They are listed below. None of them is committed.

.. list-table:: Hand-off views of release 1.0
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents and read-back
   * - GDS
     - the routed layout merged with the kit's SRAM GDS; DRC and LVS clean
       in the sign-off
   * - LEF abstract
     - pins and obstructions of Metal1 to TopMetal1, the ten TopMetal1 supply
       pins, TopMetal2 free; ``make check-lef`` against the routed DEF
   * - Liberty, slow, typical and fast
     - one timing model a corner; ``make check-liberty`` within 50 ps of the
       sign-off's port slack in every port group
   * - Netlist, SPEF per corner, SDC per mode
     - ``make check-views-timing`` gives the sign-off's worst setup and hold
       slack of every mode within 2.1 ps
   * - Drop map at the virus workload
     - ``runs/ir_virus_VDD.png`` and ``runs/ir_virus_VSS.png``, worst tile
       0.492% (VDD)
   * - Memory BIST on the final netlist
     - ``make bist-final``, every macro passing and a planted fault reported
       in its macro alone, at both corners' routed delays

What stays open is listed in the README. How the chip places and connects
the block is in ``doc/integration.rst``.

1.1 Closure findings
--------------------

A reading of the repository at commit ec0b486 listed eight weaknesses of the
R04 sign-off. Each has a line below, with the test, run or document change
that answers it.

.. list-table:: Closure findings
   :header-rows: 1
   :widths: 5 25 12 58

   * - No.
     - Finding
     - State
     - Answer
   * - 1
     - The power workload did not meet its definition (sign-change share
       0.406).
     - fixed
     - The power_virus run now changes the side of every hit in every pass
       (``virus_sign_flip_share`` 1.000) and fails otherwise. Its templates
       come from seeded hill climbs of 20,000 steps; ``make virus-search``
       shows that only steep lines reach the full share (specification,
       section 9). Power 58.1 mW in R05; the worst tile would reach the
       1.6% limit at 189 mW.
   * - 2
     - BIST failure detection was untested.
     - fixed
     - The fault bench (``tb/segment_fitter_fault_tb.sv``, an extra bench of
       the sign-off) plants stuck-at bits in the read data of macros 1, 6
       and 10, and the bench must read back exactly that macro failing and
       the others passing. A patch that narrows the BIST compare is a
       sign-off fault and is caught. The sign-off's own bench may not reach
       inside the design, so the fault runs are an extra bench (coverage
       and mutants, and ``make check-bist-fault`` in CI) and ``make
       bist-final`` on the final netlist, not runs of the main bench.
   * - 3
     - No assertions for review rows O1 and L2.
     - fixed
     - ``o1_fill_not_fit`` and ``l2_bist_en_quiet`` are bound in the fault
       bench; each fires on its planted RTL fault, listed as a sign-off
       fault.
   * - 4
     - A ring write that changes a used table entry was untested.
     - fixed
     - Interface, section 4.2 gives the access slot: hits accepted before it
       see the old value, later hits the new one. ring_traffic writes new
       t0, r(t) and geometry values among the hits and judges each segment
       at the write's slot.
   * - 5
     - Four mutants survived by argument only, and three points were
       uncovered.
     - fixed
     - Mutant 22 (March address order) is caught by the fault bench's March
       order check. Mutants 24, 96 and 109 are proved equivalent (table
       below). Two engines asking for seeds in one cycle is reached by the
       edge run; the two solver shift clamps are unreachable (specification,
       section 4.6) and excluded with that reason.
   * - 6
     - The bench ran only at two engines.
     - fixed
     - ``make check-engines`` runs all twelve bench runs at one and three
       engines in CI. All passed, and no RTL change was needed.
   * - 7
     - No worst paths or placement by unit.
     - fixed
     - ``runs/worst_paths_r05.txt`` (five worst setup paths of each mode at
       the slow corner, five worst hold paths at the fast corner, by unit)
       and ``runs/segment_fitter_units_r05.png``.
   * - 8
     - The reset check ran one order.
     - fixed
     - ``make check-reset-x`` runs six orders: core first, ring first, both
       together from X, core reset alone, ring reset alone, and a core reset
       during BIST. 12 control outputs, none X.

1.2 Surviving mutants
---------------------

The three mutants that survive the sign-off's draw are proved equivalent
on the unchanged RTL. Each proof states the invariant under which the
mutated expression takes its original value wherever it is read, and
proves it by k-induction on one fit engine behind the iteration sequencer
and the BIST controller, wired as in the block. Every other input is free
in every cycle, except ``scan_en``, which is held low as the interface
requires in functional use (Interface, section 1). The clock gate is
modelled as the kit's latch gate, one proof step per clock edge. The
results below are from ``make prove-mutants`` at commit b0b8366, with
the proof times at engines 0 and 1.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 8 30 34 28

   * - Mutant
     - Change
     - Invariant proved
     - Result
   * - 24
     - ``acc_w[11]`` stuck at 0 in ``base_w``
     - ``acc_w[11]`` is clear wherever ``base_w`` takes ``acc_w``
     - proved, induction over 30 steps (15 cycles), 32 s and 18 s
   * - 96
     - ``cand_finish`` inverted as the load condition of ``fin_fitted``
     - the mutant's ``fin_fitted`` equals the original's at every segment
       issue, its only reader
     - proved, induction over 10 steps (5 cycles), 54 s and 21 s
   * - 109
     - ``!cos_ready && !hit_valid`` stuck at 1 in ``pick_out``
     - ``fin_pending`` is never set beside ``cos_ready`` or ``hit_valid``
     - proved, induction over 54 steps (27 cycles), 66 s and 49 s

Every proof checks the base case from the reset to 80 steps (40 cycles).
Each proof was seen to fail on a bad input in bounded runs of 240 steps:
the property of mutant 24 moved to bit 10 (failed in step 61), a start
that ignores a waiting result (mutant 109 property, step 169) and a stop
decision taken while no candidate runs (the decision held under a waiting
result, step 215). The last two are RTL faults patched into a copy from
``tests/cases/``. Reach points, all hit at both engines, show that the
proofs are not vacuous: the eighth hit of a pass meets a sum of 1792 and sets
``acc_w[11]``, a result waits behind the previous one, and the mutant's
``fin_fitted`` differs from the original's between candidates.
The equivalence tool of the project was tried first on mutant 24's
synthesized netlist against the RTL from the reset and gave no answer in
903 s (``make equivalence-mutants``), so the open prover stands in.

2 Release 1.0.1
===============

Version 1.0.1 corrects the hand-off of 1.0 and adds the latency figure. The
RTL, the constraints, the layout scripts and the locked limits are those of
1.0, and the layout of 1.0.1 equals that of 1.0. The changes are listed
below.

.. list-table:: Changes of release 1.0.1
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Change
   * - LEF abstract
     - ``flow/abstract.tcl`` leaves each pin open on its own layer with the
       layer's minimum spacing around it, and each signal pin open to its
       edge. The rest of Metal1 to TopMetal1 stays obstructed, and TopMetal2
       stays free (integration notes, section 2.3)
   * - LEF read-back
     - ``make check-lef`` fails on an opening outside the pins' rings and
       channels, on an obstruction within a pin's spacing and on a signal
       pin without a clear path to its edge; its bad cases are the 1.0
       abstract and a stray hole. ``make check-lef-route`` routes the view
       in a scratch top and fails on the 1.0 abstract
   * - Scan shift with routed delays
     - ``make check-scan-shift-sdf`` at the slow and the fast corner; its bad
       case delays one scan flop's clock past its hold window and the wire
       to ``scan_out[3]`` past the strobe
   * - Queueing latency
     - specification, section 5.3, with the bound and its derivation; the
       bank_fill run and the latency figures of the bench; ``make
       check-latency`` in CI with its bad case
   * - Sign-off bench list
     - bank_fill in place of the smoke run (README, open items)

The sign-off run R07 (``make signoff SIGNOFF_ARGS=--record RUN=R07``) ran
in a clean clone of commit 3dc2757 with an empty build folder, and the
release run R08 (``signoff run signoff/segment_fitter.toml --release``)
followed on the same build. R07 gave SIGNOFF PASS with 30 checks passed and
every own script passing, and R08 gave SIGNOFF PASS with 31 checks passed,
the record check comparing 27 figures. The release commit adds the records
and documents, and one change of wording in a summary line of ``make
check-scan-shift-sdf`` (``runs/r08_release.rst``). It is tagged
``v1.0.1``. The run records are ``runs/r07_handoff_corrections.rst`` and
``runs/r08_release.rst``.

The hand-off views are those of section 1, built by ``make gds views``,
with the LEF abstract of the table above. In R07 the new abstract was read
back by ``make check-lef`` and ``make check-lef-route``, and the other views
by ``make check-liberty`` and ``make check-views-timing``, each passing.

3 Release 1.1
=============

Release 1.1 adds a ring-programmable chi-square ceiling on the segment
output (CHI_CEILING at 0x1008) and a count of the segments held back
(SUPPRESSED at 0x1015), as an ECO on the routed layout of release 1.0.1
(specification, section 11; interface, sections 4.1, 4.6 and 6). The 1.0
RTL, testbench and scripts are unchanged, so ``make`` still rebuilds the
1.0.1 layout. The changes of 1.1 are patches in ``eco/`` that make applies
to a copy, and the ECO is a script on the 1.0.1 routed database with its
own sign-off configuration, ``eco/segment_fitter_eco.toml``, which includes
the same locked limits.

Release 1.1 is signed off. In a clean clone of commit 213907e with an
empty build folder, ``make signoff ECO_SIGNOFF_ARGS=--record RUN=R10``
rebuilt the 1.0.1 layout (byte for byte that of R07), placed and routed the
ECO on it, and signed off both layouts with every own step: "SIGNOFF PASS
segment_fitter: 30 passed" and "SIGNOFF PASS segment_fitter_eco: 30
passed", then "signoff: both layouts passed every step". The release run
R11 (``signoff run eco/segment_fitter_eco.toml --release``) on that build
gave "SIGNOFF PASS segment_fitter_eco: 32 passed; not applicable:
rebuilt, levels", its record check comparing 27 figures with R10. The release commit adds the records and documents to 213907e
and is tagged ``v1.1``. The figures below come from R10.

.. list-table:: Targets of release 1.1 against the ECO layout of run R10
   :header-rows: 1
   :widths: 34 16 26 24

   * - Target
     - Limit
     - Measured
     - Source
   * - Ports, pin shapes, pin order, outline
     - unchanged
     - unchanged
     - sign-off frozen check, ``make eco-compare``
   * - Cells added, buffers included
     - 600
     - 561
     - sign-off goals
   * - Unchanged cells moved
     - 0
     - 0
     - sign-off goals, ``make eco-compare``
   * - Cells removed and resized
     - no limit
     - 254 removed (dead cones), 0 resized
     - sign-off frozen figures
   * - Setup at 140 MHz, every mode
     - slack >= 0
     - +0.262 ns (func, bist), +3.035 ns (shift, capture); 1.0.1: +0.510
     - sign-off slack
   * - Hold, every mode and corner
     - slack >= 0
     - +0.046 ns (shift, capture, fast), +0.084 ns (func, bist, fast)
     - sign-off slack
   * - Static drop at the virus power
     - 1.6%
     - VDD 0.494% (5.93 mV), VSS 0.482% at 58.45 mW; BIST workload VDD 0.344%
     - sign-off ir
   * - Die area
     - 3,125,600 um2
     - 3,125,587 um2
     - sign-off goals
   * - DRC, LVS
     - clean
     - 0 violations, LVS clean
     - sign-off drc, lvs
   * - Equivalence with the patched RTL
     - proved
     - sign-off equiv and rtl; the project's tool proves the routed ECO
       netlist equal
     - sign-off, ``make eco-equivalence``
   * - Bench, coverage, mutants of the patched design
     - 12 runs, 90%, 85% and 70%
     - bench 12 of 12 runs, gate-level 24 of 24, lines and branches 100%
       (99.8% and 99.9% by the bench alone), mutants 29 of 30 and 19 of 20
     - sign-off bench, coverage, mutants, gatesim
   * - Scan chains, balanced within one
     - eight chains
     - six of 724 and two of 723, shifted with and without routed delays
     - ``make check-scan-shift``, ``check-scan-shift-sdf`` on the ECO
   * - Shift hold on the new scan hops
     - >= 0.05 ns
     - +0.162 ns on the 66 new hops, both corners
     - ``make eco-scan-hold``
   * - Reset from X, six orders, on the ECO netlist
     - no control output X
     - 6 of 6 orders pass
     - ``make eco-reset-x``
   * - Memory BIST on the ECO netlist
     - passes
     - 12 of 12 macros, the planted fault in its macro alone, slow and fast
     - ``make bist-final`` on the ECO
   * - Hand-off views read back
     - within the sign-off's windows
     - LEF, routed LEF, Liberty and netlist timing pass
     - the block's read-backs on the ECO

The ECO's draw of mutants leaves 24 and 97 alive, the changes that 1.0's
mutants 24 and 96 make in ``fit_engine``, which the ECO does not change, so
the proofs of section 1.2 hold for them. At the release, mutant 22 survives
the main bench alone, as in 1.0.

The run record is ``runs/r10_eco.rst``, with the figures of both layouts
side by side, and the release record ``runs/r11_release_1_1.rst``. The
integration notes give what changed for the chip in section 11: the new
registers, the segment stream without one segment for every seed, the
clock figures and the Liberty arcs that moved. The review of the plan is
section 4 of the review table, and each of its cases is covered by a run
of the patched bench (specification, section 11.5).

4 Release 1.2
=============

Release 1.2 adds a grade of the 1.1 design with ``clk_core`` at 6.25 ns
(160 MHz), laid out anew on the footprint of 1.1 (specification, section
12). Its configuration is ``signoff/segment_fitter_160.toml`` with the
locked limits of the grade, its flow settings and scripts are in
``grade160/``, and it builds in ``build/grade160``. The RTL is that of 1.1,
unchanged, and the 1.0.1 and 1.1 layouts stay as released.

The grade's first sign-off, run R15 (section 4.1), was open on one run of
the testbench. Its ring clock ran at exactly 50 ns, eight periods of
6.25 ns, so at the grade's period it met the ring crossing at one phase,
and its ring_traffic run with seed 1 drew 9 table writes with one possible
slot of 30 there and failed its own bar of more than a third. Release 1.2
changes the testbench for three faults and nothing else (specification,
section 13). The ring clock's period wanders between 49.975 and 50.025 ns,
so every run meets all 32 phase bins of the core clock at any period. The
r(t) bin of a hit below t0 is computed signed, and a ring read of a table
entry that no write has loaded stops the run. Each pair of random values is
drawn in separate statements in the order of the sign-off's simulator, so
that both simulators draw the same stimulus. Every check, bar, run and
message of the testbench stays, and the patch of 1.1 applies unchanged.

.. list-table:: Changes of release 1.2
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Change
   * - Testbench
     - the three faults above; the diff against tag v1.1, line for line
       with its reason, and the construction counts before and after are
       in ``runs/r18_release_1_2.rst``
   * - Ring runs at other periods
     - ``make grade-ring-phases`` runs the ring runs at 6.17, 6.33 and
       10.0 ns and checks the phase bins of each, in ``make signoff`` and
       in CI, where it takes 4 s and its bad case 1 s. The runs at 5.0 ns
       are a listed miss (``make grade-ring-5ns``)
   * - Reads of unloaded entries
     - ``make check-unloaded-read-bad`` shows the bench's new error
   * - Grade's fault bench
     - the edge run added, since at 6.25 ns only it fires
       ``o1_fill_not_fit`` on the bank-swap fault (run R16)
   * - CI
     - the grade's function sign-off (lock, design, bench, coverage,
       mutants) beside the mutant proofs
   * - Open items
     - the grade's rows of ``signoff/pending`` removed

Release 1.2 is signed off. In a clean clone of commit 986b24a with an empty
build folder, ``make signoff GRADE_SIGNOFF_ARGS=--record RUN=R17`` rebuilt
the three layouts in 60 minutes and gave "SIGNOFF PASS segment_fitter: 31
passed", "SIGNOFF PASS segment_fitter_eco: 32 passed" and "SIGNOFF PASS
segment_fitter_160: 31 passed", with every own step passing, the final
DEFs of 1.0.1 and 1.1 equal to those of R10 and that of the grade equal to
that of R15, and "signoff: the three layouts passed every step". The
release run R18 (``signoff run signoff/segment_fitter_160.toml
--release``) on that build gave "SIGNOFF PASS segment_fitter_160: 32
passed; not applicable: rebuilt, levels", its record check comparing 27
figures with those of R17. At the release the design's own bench covers
99.8% of lines and 99.9% of branches and catches 28 of 30 mutants and 19 of
20 control mutants. The survivors are mutant 22 (March address order),
which only the fault bench catches, and mutants 24 and 97, the changes of
1.0's mutants 24 and 96 that section 1.2 proves equivalent. Run R16, on
commit a45988d, had failed the grade's fault item of the bank-swap fault,
which the edge run of the fault bench now reaches.

The release commit adds to 986b24a the CI fix of commit a1e6ef5, the
records and the documents, and is tagged ``v1.2``. The run records are ``runs/r16_r17_bench_fix.rst`` and
``runs/r18_release_1_2.rst``, and the figures of both grades are in the
README.

4.1 First layout of the grade, run R15
--------------------------------------

After run R15 the grade was not signed off, and release 1.2 was not
tagged. In a clean clone of commit 0df579c with an empty build folder, ``make signoff
GRADE_SIGNOFF_ARGS=--record RUN=R15`` rebuilt the three layouts and signed
them off side by side with every own step: "SIGNOFF PASS segment_fitter: 31
passed", "SIGNOFF PASS segment_fitter_eco: 32 passed", and "SIGNOFF OPEN
segment_fitter_160 (not signed off): 27 passed; open: bench, coverage,
mutants, gatesim", the final DEFs of 1.0.1 and 1.1 equal to R10's, and
"signoff: the three layouts passed every step, with items open on the
pending list". The open items are one run of the locked testbench,
ring_traffic with seed 1, whose own construction check failed at 6.25 ns in
the sign-off's simulator, and the checks that need every run to pass. The
grade's release run was therefore not made. The figures below
come from R15, beside those of 1.1 from the same run.

.. list-table:: Targets of the 160 MHz grade against run R15
   :header-rows: 1
   :widths: 30 16 27 27

   * - Target
     - Limit
     - Grade
     - 1.1
   * - Setup, slow corner with 5% OCV, every mode
     - slack >= 0
     - +0.005 ns at 6.25 ns (func, bist), +3.239 ns (shift, capture)
     - +0.262 ns at 7.142 ns, +3.035 ns
   * - Hold, every mode and corner
     - slack >= 0
     - +0.078 ns
     - +0.046 ns
   * - Static drop at the virus power
     - 1.6%
     - VDD 0.535% (6.42 mV), VSS 0.514% at 66.22 mW
     - VDD 0.494%, VSS 0.482% at 58.45 mW
   * - Static drop at the BIST workload
     - 1.6%
     - VDD 0.343%, VSS 0.321%
     - VDD 0.344%
   * - Ports, pin shapes, pin order, outline of 1.1
     - kept
     - kept
     - the reference
   * - Utilization at the floorplan
     - 53 +- 1%
     - 52.94% (52.85% by the floorplan check)
     - 52.97% (1.0.1)
   * - Clock insertion and skew, slow, every clock
     - 3.0 ns, 0.6 ns
     - clk_core 2.542 ns and 0.266 ns, clk_ring 1.270 and 0.080, test_clk
       2.634 and 0.266
     - clk_core 2.382 ns and 0.126 ns
   * - Hold buffers, share of cell area
     - 8%
     - 0.88%
     - 1.07%
   * - Cells, synthesized (size bar) and placed
     - 96,000 synthesized
     - 53,965 and 61,980
     - 54,921 and 62,754
   * - DRC, LVS
     - clean
     - 0 violations, LVS clean
     - 0 violations, LVS clean
   * - Bench at the grade's period, cycles per candidate, latency
     - 12 runs, 64 cycles, 20,566 cycles
     - 11 of 12 runs pass (ring_traffic seed 1 open), 63.86 cycles, worst
       virus latency 8,030 cycles
     - 12 of 12, 63.48, 8,029
   * - Coverage and mutants
     - 90%, 85% and 70%
     - not counted, since one run fails (open)
     - lines and branches 100%, mutants 29 of 30 and 19 of 20
   * - Scan chains, balanced within one
     - eight
     - six of 724 and two of 723, shifted with and without routed delays at
       25 MHz
     - six of 724 and two of 723
   * - Reset from X on the netlist, six orders
     - no control output X
     - 6 of 6 orders pass
     - 6 of 6
   * - Memory BIST on the final netlist, both corners
     - passes
     - 4 of 4 runs at 6.25 ns
     - 4 of 4 runs at 7.142 ns
   * - Hand-off views read back
     - within the sign-off's windows
     - LEF, routed LEF, Liberty (54 figures) and netlist timing pass
     - pass

The hand-off views of the grade are in ``build/grade160/handoff`` with a
manifest, and the integration notes give what is the same for the chip and
what differs in section 12. The run records are ``runs/r12_period_timing.rst``
(the released layouts at 6.25 ns), ``r13_regions_trial.rst``,
``r14_grade_trials.rst`` and ``r15_three_layouts.rst``. The review of the
plan is section 5 of the review table. The layout of the grade:

.. image:: runs/segment_fitter_160_final_r15.png
   :alt: Final layout of the 160 MHz grade, run R15
   :width: 320

CI adds the grade's constraint copy, its fault runs and their bad cases (4
steps, 4 s), and its synthesis with the early sign-off of the synthesized
netlist (163 s), which runs beside the mutant proofs and adds no time. From
a clean clone of commit 7ebbea5 with an empty home folder, ``.ci/run``
printed "ci: 31 passed, 0 failed" after 15 minutes on a machine without
other runs, against 20 minutes for the 26 steps of 1.1 beside a release
run.

5 Release 1.3
=============

Release 1.3 adds a compact derivative of the 1.1 design at 140 MHz, laid
out anew in an outline derived at 65% utilization (specification,
section 14). Its configuration is ``signoff/segment_fitter_compact.toml``
with the limits ``signoff/segment_fitter_compact.limits.toml``: the block's
limits at 7.142 ns with the die area at most 2,580,000 um2. The RTL,
constraints and testbench are those of 1.1, and releases 1.0.1, 1.1 and
1.2 stay as released. ``make signoff`` now builds and signs off the four
layouts and checks the final DEFs of 1.0.1 and 1.1 against R10 and the
grade's against release 1.2.

The derivative's own files are ``compact/`` (flow settings, macro plan,
pins, grid, antenna margin and make rules) and
``scripts/floorplan_compact.tcl`` (the floorplan check's targets). The
floorplan check now reads its targets from a file per layout, with the
block's as the default, and reports the density of each column after the
halos and matches the drop check's sources to the supply pins where a
layout's targets ask for it. The patched copy and the reset bench are made
once before the steps that run side by side, in CI and in ``make
signoff``, which read them with ``ECO_SRC_READY=1``, and each content sum
is written through a file of its own make. The new section 14 of the
specification changed the copied specification's sum once. It redid no
layout stage: after it ``make eco-final grade-final compact-grt`` took
under a second and wrote only the grade's design file, and the final DEFs
stayed equal to their references.

The floorplan was fixed at global route in the trials of run R19 and
reviewed (review, section 6); run R20 routed and signed off the reviewed
plan. Runs R21 (``make signoff`` from a clean clone) and R22 (the release
run) signed off the four layouts and released the derivative
(``runs/r21_r22_release_1_3.rst``).

.. list-table:: The derivative against 1.1
   :header-rows: 1

   * - Figure
     - 1.1 (R17)
     - 1.3 (R21)
   * - Die
     - 1551.36 x 2014.74 um, 3,125,587 um2
     - 1403.52 x 1821.96 um, 2,557,157 um2
   * - Utilization at the floorplan
     - 52.97% (1.0.1)
     - 64.96%
   * - Density after halos, highest column
     - not measured
     - 63.8% (engine column)
   * - Setup, hold
     - +0.262 ns, +0.046 ns
     - +0.288 ns, +0.091 ns
   * - Worst tile at the virus workload
     - VDD 0.494%, VSS 0.482%
     - VDD 0.678%, VSS 0.740%
   * - Global route, edges over the adjusted capacity
     - 5 edges by 5 tracks (1.0.1)
     - 176 edges by 197 tracks, each with free tracks
   * - Cells placed
     - 62,754
     - 62,853

The items below are open on the derivative, beside those of the README.

.. list-table:: Open items of the derivative
   :header-rows: 1
   :widths: 35 65

   * - Item
     - State
   * - Placement by unit
     - the cells are not fenced. The solver holds the north end of the
       engine column and the rows above engine 1's banks, not mid-height
       between the engines as planned; the line broadcast keeps 3.114 ns
       to engine 0 and 3.001 ns to engine 1
   * - Static drop
     - 0.678% on VDD and 0.740% on VSS, 1.4 to 1.5 times 1.1's, since the
       Metal1 rails and the core's Metal5 straps stop at the standing banks.
       A grid with Metal5 straps over the banks was not tried, since Metal5
       is the only layer that crosses them
   * - SRAM reads
     - the read-register step moved 214 of 528 read registers to their
       pins; the others sit behind buffers that the repair inside global
       placement added first. Every read meets timing (worst +0.288 ns)
   * - Density
     - judged per column; 100 um windows reached 83% in run R19, in the
       segment output rows and beside engine 0's A bank
   * - Clock check
     - measures one clock pin of each SRAM, not its BIST clock pin; the
       sign-off's clock items time every clock pin
   * - Pins from 1.1
     - the derivative's placement sum does not cover 1.1's final DEF, whose
       pin order its pins script reads, so a changed 1.1 layout would not
       place the derivative again. CI and ``make signoff`` build 1.1 first
   * - Ready mode of the patched copy
     - ``ECO_SRC_READY=1`` travels to recipes in the environment. The
       sign-off commands drop it, but a sign-off run typed under it would
       fail its fault commands, which must make the copy again

6 Release 1.4
=============

Release 1.4 lays the compact derivative of release 1.3 out anew as a base
with spare cells in its rows, and makes a functional change on that base
with spare cells and wiring alone (specification, section 15). The base
stays the level ``segment_fitter_compact`` with the locked limits of 1.3,
and the change is the new level ``segment_fitter_compact_eco``, with its
configuration ``eco/segment_fitter_compact_eco.toml``. The RTL of the base
is that of 1.1. The change is ``eco/drop_floor.patch`` on top of
``eco/rtl.patch``, and ``eco/drop_floor_tb.patch`` changes the bench's
model alike on top of ``eco/tb.patch``: a pass drops its worst hit only
while at least five hits are in the mask (specification, section 15.1;
interface, section 4.7).

Releases 1.0.1, 1.1 and 1.2 stay as released, and ``make signoff`` checks
their final DEFs against ``runs/final_defs_r10.sha256`` and
``runs/final_defs_v1_2.sha256``. The base replaces the layout of 1.3 on
main. Release 1.3 stays buildable from its tag ``v1.3``, and its final
DEF's sum from run R21 is kept in ``runs/final_defs_v1_3.sha256``. That
sum is checked from the tag, not by main's ``make signoff``.

The base was laid out in trial T1 and the ECO in trial T2 of the working
build folder, and run R23 (``make signoff`` from a clean clone of commit
9501653) rebuilt both byte for byte and signed off the five layouts. Run
R24 applied the release bars to the base and the ECO on the build of R23
and passed (``runs/r23_r24_release_1_4.rst``). Three own steps of the ECO
(its equivalence, that step's bad case and the mapping's bad case) failed
inside R23's ``make signoff``, since the make of the block's steps sent
them to wrong folders and rules. Commit 764e709 runs them in the top make,
and run R25 passed them on R23's build. Run R26 (``make signoff`` from a
clean clone of commit 91b8bcb) then passed all five configurations and
every own step, with the base's and the ECO's final DEFs and recorded
figures equal to R23's, and run R27 applied the release bars to the base
and the ECO on its build and passed. Release 1.4 is tagged ``v1.4``. The
table below compares the base and the ECO with release 1.3.

.. list-table:: Release 1.4 against 1.3
   :header-rows: 1

   * - Figure
     - 1.3 (R21)
     - 1.4 base (R23)
     - 1.4 ECO (R23)
   * - Spare cells
     - none
     - 1,064 in 76 clusters, 14,479 um2
     - 8 used, 1,056 free
   * - Utilization at the floorplan
     - 64.96%
     - 64.96%, 65.54% with the spares
     - as the base
   * - Density after halos, highest column
     - 63.8% (engine column)
     - 64.3% (engine column)
     - as the base
   * - Setup, hold
     - +0.288 ns, +0.091 ns
     - +0.278 ns, +0.019 ns
     - +0.278 ns, +0.019 ns
   * - Worst tile at the virus workload
     - VDD 0.678%, VSS 0.740%
     - VDD 0.693%, VSS 0.774%
     - VDD 0.693%, VSS 0.774%
   * - Cells placed
     - 62,853
     - 64,118 with the spares
     - as the base
   * - Nets rerouted, masks
     - 
     - 
     - 30; Metal2 to Metal4, Via1 to Via3

Three small items of the reading of 1.3 were closed. The derivative's
placement sum now covers 1.1's final DEF, whose pin order it reads. The
block's floorplan bad case fails on the lines that it names. The review
table gives each release's cases a prefix of their own (E1 to E7 for 1.1).
The views of each corner are written in a session of their own, with only
that corner's Liberty loaded, as they were since release 1.0.1.

The items below are open on release 1.4, beside those of the README.

.. list-table:: Open items of release 1.4
   :header-rows: 1
   :widths: 35 65

   * - Item
     - State
   * - Spare reach
     - 95.2% of the row samples lie within 100 um of a cluster, and the
       farthest 139.9 um, along the edges of the engine column and the die,
       where the k-means centres stand inward. More clusters would cross
       the budget of about 1,100 cells
   * - Binding
     - greedy, one gate at a time, to the nearest free spare of its type.
       Four of the eight gates are bound 148 to 165 um from their pins.
       The ECO's registers keep over 4.3 ns of setup slack
   * - Masks
     - Metal4 and Via3 change where two rerouted nets lose shapes that they
       had in the base, since whole nets are routed again
   * - Fill stage of the ECO
     - written through a DEF, which loses the 22 soft blockages round the
       macros (used by placement only); dont_touch is set again on the free
       spares by the script
   * - Equivalence bad case
     - the equivalence checker ends undecided (exit 2), not with a
       counterexample, on the netlist with a load moved back; the bad case
       takes either as the failure that it must show
   * - Reset check
     - judges 6 of the 12 control outputs of the base and the ECO: the
       four handshake outputs and the two scan outputs whose chains end on
       registers that the reset sets. The other six chains end on datapath
       registers without reset
   * - CI
     - builds neither the base's final layout nor the ECO, so their own
       steps and bad cases run in ``make signoff`` only
   * - Cell count
     - 64,118 placed with the 1,064 spares, 118 over the plan's 64,000,
       since the base's own cells grew by 201 over R21 in repair. About 67
       clusters would meet it, under the 70 that the spread asks for

7 Release 1.5
=============

Release 1.5 is a low-power revision of the 1.4 block, with the function of
1.4 and the outline, ports and pins of the 1.4 base, that the chip drops
in where 1.4 sits (specification, section 16). It is the new level
``segment_fitter_lp`` with the locked limits of the compact derivative
and a goal of at most 49.0 mW at the power-virus workload, and its
configuration is ``signoff/segment_fitter_lp.toml``. Its RTL is the 1.4
copy with ``lowpower/power.patch`` on top, which adds 85 clock gates
inside the units, and its layout takes the 1.4 base's flow settings with
the base's outline and pins and its spare plan. Releases 1.0.1, 1.1, 1.2
and 1.4 stay as released: ``make signoff`` builds them and checks their
final DEFs against ``runs/final_defs_r10.sha256``,
``runs/final_defs_v1_2.sha256`` and, new, ``runs/final_defs_v1_4.sha256``
with the sums of the 1.4 base's and ECO's final DEFs of R26.

The 1.4 base was rebuilt (final DEF equal to R26's) and measured at three
workloads before any change (trial T1). The clock tree was tried with
smaller cells on the 1.4 netlist (T2) and on the revision's (T3 to T7),
and the revision keeps the block's tree (T6), since smaller cells took the
test clock's insertion to 2.97 to 3.05 ns against the 3.0 ns limit. Run
R28 signed the revision off with ``--record`` and every own step of the
1.4 base, and passed all but the BIST run on the final netlist, whose new
message check refused two setup messages on the scan enable of two clock
gates at 5.1 and 5.2 ns, before any edge launched it. Commit 18688c5
counts the settling at the first edge on clock gates as on flip-flops, and
the BIST run then passed 4 of 4 runs on R28's build. Run R29 measured the
1.4 base and the revision at the three workloads side by side (``make
lp-power``). Run R30 (``make signoff`` of c8b616e) was still running when
that work landed, and run R31 (of 247810f) was stopped after the machine
ran out of memory with four sign-offs at a time. Run R32, ``make signoff``
of the seven layouts from a clean clone of commit 7652af0, signed the
revision off again with every own step and rebuilt its layout byte for
byte (sha256 ce78a65b..., kept in ``runs/final_defs_v1_5.sha256``), and
run R33 applied the release bars on R32's build: "SIGNOFF PASS
segment_fitter_lp: 32 passed". Release 1.5 is tagged ``v1.5``. Its
mutants in R32 were 29 of 30 and 19 of 20, against 28 of 30 in R28.

The table below compares the revision with the 1.4 base.

.. list-table:: Release 1.5 against the 1.4 base
   :header-rows: 1

   * - Figure
     - 1.4 base (R26, T1)
     - 1.5 (R28, R29)
   * - Power, virus, typical, idle
     - 58.04, 52.63, 18.22 mW
     - 24.12, 22.91, 4.58 mW
   * - Power, BIST workload
     - not measured at 1.4 (32.1 mW at 1.0)
     - 19.49 mW
   * - Clock gates; flip-flops behind a group gate
     - 6; none
     - 91; 4,819 of 5,804 (83.0%)
   * - Flip-flops on every clk_core edge, idle window
     - 1,699
     - 128
   * - Setup, hold
     - +0.278 ns, +0.019 ns
     - +0.206 ns, +0.049 ns
   * - Worst tile at the virus workload
     - VDD 0.693%, VSS 0.774%
     - VDD 0.305%, VSS 0.355%
   * - clk_core insertion and skew, slow
     - 2.286 ns, 0.151 ns
     - 2.693 ns, 0.306 ns
   * - Cells synthesized; placed, spares apart
     - 54,921; 63,054 and 1,064
     - 52,702; 61,303 and 1,064

The function is that of 1.4: the bench's twelve runs, the directed case
and the fault bench pass on the revision's RTL and final netlist, and the
lockstep run holds its outputs equal to 1.4's over 200,000 clk_core
cycles (``make lp-lockstep``), and stops on a planted gate enable that
misses one load condition. Mutants: 28 of 30 and 19 of 20 (R28). The
survivors of R28 are 24, bit 11 of the weight sum held at 0, which by reading a
sum of at most eight weights of at most 256 never sets, 27, bit 2 of the
current candidate's slope held at 1, which by reading reaches an output
only for a candidate that is not fitted, and 108, the reset term of the
cosine gate's enable held at 1, which leaves the gate open and changes no
output in the lockstep's reading; the sign-off's proof did not decide it
within its time.

Small items of the reading of 1.4 were closed. The BIST runs on the final
netlists fail on every timing-check message outside named, counted kinds,
on every layout, with a bad case of a late data input. The placement
picture counts spares by name alone (1,064 on both 1.4 layouts, where the
ECO's picture showed 1,106). The review table gives this plan's cases the
prefix P. The size row counts the design's own placed cells against the
plan's 64,000 and the spares apart, so 1.4's 64,118 read 63,054 and 1,064.

The items below are open on release 1.5, beside those of the README.

.. list-table:: Open items of release 1.5
   :header-rows: 1
   :widths: 35 65

   * - Item
     - State
   * - Levers not taken
     - the solver at mid-height with engine 0 in one piece, and the
       downsizing of cells with setup slack to spare, were not tried. The
       gates went in as one patch and were judged by unit on the final
       layout, not one by one at placement
   * - Proof of the two RTLs
     - the equivalence checker compares registers, and the gates change
       what some registers hold while nothing reads them, so it was not
       run on the two RTLs. The lockstep run stands
   * - Mutant 108
     - survives without a proof. With it applied to the revision's copy
       (``tests/faults/lp_mutant_108.patch``) the lockstep run showed no
       difference over 200,000 cycles, which is evidence, not a proof
   * - Third message kind
     - the BIST runs accept the settling before the second clk_core edge
       on flip-flops and clock gates (104 messages at the slow corner of
       1.5, 142 on 1.0.1), which the plan did not name
   * - Reset check
     - judges 5 of the 12 control outputs of 1.5: the four handshake
       outputs and ``scan_out[0]``. The other seven chains end on
       registers without reset
   * - CI
     - builds no final layout of 1.5; its own steps run in ``make
       signoff`` and ``make lp-signoff``

8 Releases 1.4.1 and 1.5.1
==========================

Releases 1.4.1 and 1.5.1 repair two defects of the core reset in the 1.4
block and the 1.5 revision (specification, section 17). Both are laid out
anew on the outline, ports and pins of the 1.4 base, so the chip takes
either in place of 1.4 without a change to its wiring. Release 1.4.1 is
the level ``segment_fitter_compact_repair`` with the locked limits of the
compact derivative (``signoff/segment_fitter_compact_repair.toml``), and
1.5.1 the level ``segment_fitter_lp_repair`` with those of 1.5
(``signoff/segment_fitter_lp_repair.toml``).

Every release from 1.0 to 1.5 carries both defects, since they are in the
RTL of 1.0. A core reset in the two ``clk_ring`` cycles in which the ring
half takes the bridge's response cleared that response, so a read left the
node as performed with 0x0000. A core reset cleared the staging register,
so a table word whose even half was written before a core reset and its
odd half after it, or repeated after it, was stored with bits 15:0 at 0.
Neither shows in any flag or status. The integration notes, section 16.1,
give the ring master's rules that avoid both on a chip with an earlier
release. Releases 1.0.1, 1.1 and 1.2 are not repaired, since the chip
takes the 1.4 line.

The RTL of 1.4.1 is the 1.4 copy with ``repair/core_reset.patch`` on top,
so the drop floor of 1.4 is in its RTL, and that of 1.5.1 is the 1.5 copy
with ``repair/core_reset_lp.patch``. The directed case of the bench
(``tests/cases/core_reset.svh``, through ``repair/core_reset_tb.patch``
after the locked bench patches) failed on the RTL of 1.4 and 1.5 with 28
errors: 26 of 156 reads returned as performed with 0x0000, and both table
words read back with bits 15:0 at 0. On the repaired RTL 143 reads returned
the value before the reset, 13 the error flag and none a wrong value, and
both table words read back as written. ``make repair-core-reset-bad`` and
``lp-repair-core-reset-bad`` keep the failing case. The lockstep run
compares 1.5.1 with 1.4.1 over 200,000 cycles with 0 differences.

The spare-cell ECO of 1.4 is not needed by 1.4.1, whose layout carries the
drop floor in its RTL. Its scripts stay in ``eco/`` (``spare_eco.mk``,
``compact_eco_checks.mk`` and the mapping, routing and comparison scripts)
and run at the tag ``v1.4`` (commit 7c171b6), whose ``make signoff``
builds the ECO. Main's ``make signoff`` no longer builds it, checks the 1.4
base's final DEF against its sum from R26 and that of 1.5 against
``runs/final_defs_v1_5.sha256``, and builds and signs off 1.4.1 and 1.5.1.
Released layouts stay byte for byte as released.

Both were laid out in the working build folder first (trials T9 and T10
of ``runs/r31_r35_releases.rst``). Run R32, ``make signoff`` of the seven
layouts from a clean clone of commit 7652af0, rebuilt both byte for byte
and signed them off: "SIGNOFF PASS segment_fitter_compact_repair: 31
passed" and "SIGNOFF PASS segment_fitter_lp_repair: 31 passed". Every own
step of 1.4.1 passed, and run R34 applied the release bars to it on R32's
build: "SIGNOFF PASS segment_fitter_compact_repair: 32 passed". Release
1.4.1 is tagged ``v1.4.1``. Release 1.5.1 failed two own steps in R32.
Its routed BIST run refused eight setup messages on the first stage of
the request synchronizer, whose limit D and SCD share, and commit 7ac516c
rules out a pin whose cone starts only at flops on the flop's own clock.
Its Liberty read-back compared the view's ``seed_valid`` (1.383 ns of
setup slack at the slow corner) with the sign-off's worst of the seed
group (1.560 ns), although no sign-off row holds a setup figure of
``seed_valid``, since each of its endpoints has a worse path from inside.
Commit 828d1c8 lists such ports and leaves them out of the comparison.
Run R35 applied the release bars to 1.5.1 on R32's build: "SIGNOFF PASS
segment_fitter_lp_repair: 32 passed". Run R36, ``make lp-repair-signoff``
from a clean clone of 828d1c8, rebuilt 1.5.1 byte for byte (sha256
c9ca94c4...) and passed the sign-off ("SIGNOFF PASS
segment_fitter_lp_repair: 32 passed", record 27 of 27) and every own step,
the read-back naming 28 port figures not compared. Release 1.5.1 is tagged
``v1.5.1``.

The table below compares the repaired layouts with 1.4 and 1.5.

.. list-table:: Releases 1.4.1 and 1.5.1 against 1.4 and 1.5
   :header-rows: 1

   * - Figure
     - 1.4 base (R26)
     - 1.4.1 (R32)
     - 1.5 (R32)
     - 1.5.1 (R32)
   * - Setup; shift and capture
     - +0.278 ns; +4.384 ns
     - +0.105 ns; +4.349 ns
     - +0.205 ns; +3.992 ns
     - +0.174 ns; +4.024 ns
   * - Hold
     - +0.019 ns
     - +0.099 ns
     - +0.049 ns
     - +0.089 ns
   * - Power, virus workload
     - 58.04 mW
     - 57.99 mW
     - 24.12 mW
     - 23.45 mW
   * - Power, typical and idle workloads (R29, R38)
     - 52.63 mW, 18.22 mW
     - 52.60 mW, 18.25 mW
     - 22.91 mW, 4.58 mW
     - 22.31 mW, 4.06 mW
   * - Worst tile, virus workload
     - VDD 0.693%, VSS 0.774%
     - VDD 0.702%, VSS 0.795%
     - VDD 0.305%, VSS 0.355%
     - VDD 0.299%, VSS 0.352%
   * - clk_core insertion and skew, slow
     - 2.286 ns, 0.151 ns
     - 2.359 ns, 0.180 ns
     - 2.693 ns, 0.306 ns
     - 2.650 ns, 0.245 ns
   * - Cells synthesized; placed, spares apart
     - 54,921; 63,054
     - 55,122; 62,845
     - 52,702; 61,303
     - 52,711; 60,787
   * - Cycles a candidate; worst latency (virus, bank_fill)
     - 63.48; 8,028 and 16,421
     - 63.48; 8,028 and 16,421
     - 63.48; 8,028 and 16,421
     - 63.48; 8,028 and 16,421

No cycle figure moved. Mutants are 29 of 30 and 19 of 20 on both. Run
R38 (``make repair-power``) measured the typical and idle workloads on
R32's layouts with 1.5's windows, which ``make repair-power-windows``
finds on both repaired benches. 1.5.1's idle power is 22% of 1.4.1's. The
Liberty views of both were compared arc by arc with the 1.4 base's
(``make repair-view-compare``), and integration notes, section 16.2,
give the largest changes.

Run R37, ``make signoff`` of the seven layouts from a clean clone of
commit e6ef338, rebuilt every layout byte for byte, 1.4.1 and 1.5.1 as in
R32, and ended "signoff: the seven layouts passed every step" after 108
minutes. It is the first such run in which the grade's routed BIST
passed. Its fast run had two setup messages on
``u_ring_node.data_q[1][5]`` whose limit D and SCD share, and the pin
watch of every routed BIST run now records both pins of each flop fed by
a lockup latch and places both messages on SCD, scan data while
``scan_en`` is low. CI now takes 1.5.1 from placement to its final layout,
checks its DEF against R32's and runs its routed BIST.

The items below are open on releases 1.4.1 and 1.5.1, beside those of
release 1.5.

.. list-table:: Open items of releases 1.4.1 and 1.5.1
   :header-rows: 1
   :widths: 35 65

   * - Item
     - State
   * - Metal-only repair
     - the repair was laid out anew, not made on the spares of the 1.4
       ECO, so every mask of 1.4.1 is new
   * - Reset check
     - judges 6 of the 12 control outputs of 1.4.1 (the four handshake
       outputs, ``scan_out[0]`` and ``scan_out[1]``) and 4 of 1.5.1,
       whose eight chains end on datapath registers without reset
   * - Releases 1.0.1, 1.1 and 1.2
     - carry both defects and are not repaired
   * - Liberty read-back
     - a port that no sign-off row names, because each of its endpoints
       has a worse path from elsewhere, is listed and not compared (28
       port figures of 1.5.1, 233 of 1.4.1, most of them hold of
       ``hit_data`` bits)
   * - CI
     - places 1.4.1 but builds no final layout of it, and runs no
       sign-off, reset check or scan shift on 1.5.1's final layout; those
       steps run in ``make signoff``

9 Closed work items
===================

The work items below are closed. Each landed with its checks.

.. list-table:: Closed
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Result
   * - Specification, interface and review table
     - ``doc/``, with the five cases of the second reading of the
       architecture (R1 to R5), each fixed and covered by a testbench run
   * - Reference model, RTL and testbench
     - twelve bench runs in about 15 s, coverage and mutants over their bars
   * - Constraints, synthesis and the flow through placement
     - ENGINES = 2 from the trial synthesis (R01), placed slack +0.209 ns (R02)
   * - Scan, clock trees, routing, GDS and the whole sign-off
     - first pass with its misses listed and fixed (R03), second pass signed
       off (R04), closure run with the area goal signed off (R05)
   * - Power and static drop
     - virus workload as the requirements define it, and the BIST workload,
       with drop maps and the worst tile
   * - Own checks and CI
     - reset (six orders), engine count, latency, fault bench, mutant
       proofs, scan shift, clock, hold-buffer, floorplan, equivalence and
       drop map checks, each seen to fail on its bad case; ``make ci`` in
       15 minutes from a clean clone of commit 7ebbea5 (31 steps passed,
       none failed)
   * - Hand-off views and their read-back
     - GDS, LEF, Liberty per corner, SPEF per corner, netlist, SDC and the
       mode constraints in ``build/handoff`` with a manifest; LEF, Liberty
       and netlist timing read back against the routed DEF and the R05
       sign-off; integration notes in ``doc/integration.rst``
   * - RTL freeze
     - declared at commit 54e63f0; the RTL has not changed since 0581459
   * - Release 1.0.1: pin access in the LEF abstract
     - each pin open on its layer with the layer's spacing around it and
       each signal pin open to its edge; ``make check-lef`` judges the
       openings, and ``make check-lef-route`` routes a scratch top to pins
       of three edges and taps two supply pins (section 2)
   * - Release 1.0.1: scan shift with routed delays
     - ``make check-scan-shift-sdf`` shifts every chain of the final netlist
       at 25 MHz with the slow and the fast corner's SDF and judges every
       timing-check message
   * - Release 1.0.1: queueing latency
     - bound of 20,564 cycles in the specification, section 5.3, and the
       worst and mean latency of the power_virus and bank_fill runs as
       bench figures, each run failing above the bound
   * - Release 1.1: plan, review and patches
     - specification, section 11, interface, sections 4.1, 4.6 and 6,
       review cases E1 to E7 (review table, section 4), each covered by a
       run of the patched bench; ``eco/rtl.patch`` and ``eco/tb.patch`` on
       a copy, twelve planted faults of the ceiling in ``make
       eco-ceiling-bad``, the patched copy's function checks in CI
   * - Release 1.1: layout ECO and its sign-off
     - 561 cells added (limit 600), 254 removed, 0 resized, 0 moved, 1,575
       nets rerouted; both layouts signed off in R10 with every own step,
       the ECO released in R11 (section 3)
   * - Release 1.2: plan and review of the 160 MHz grade
     - specification, section 12, from the released layouts timed at
       6.25 ns (R12); review cases G1 to G11 (review table, section 5), each
       fixed or listed, with the test or run that covers it
   * - Release 1.2: layout of the 160 MHz grade
     - laid out anew on the footprint of 1.1 with setup, hold, drop, DRC,
       LVS, the frozen footprint and every own step passing in R15, and
       rebuilt byte for byte in R16 and R17
   * - Release 1.2: testbench and sign-off of the grade
     - ring clock, r(t) bin and draw order of the testbench fixed, ring runs
       at 6.17, 6.33 and 10.0 ns with their phase bins, the grade signed off
       in R17 and released in R18 (section 4)
   * - Intermittent failure of ``make eco-bench-bad``
     - its final check piped a grep of the 8 kB of failure lines into
       ``grep -q``, which stops at the first match, so under pipefail the
       first grep ended on SIGPIPE in 10 of 300 calls and the check failed.
       The last grep of that check, and of three like it, now reads its
       whole input. It failed once in a CI run on a busy machine in this
       release's work, and in 2 of 8 calls during 1.1
   * - Three layouts in one ``make signoff``
     - 1.0.1 and 1.1 rebuilt byte for byte as in R10 and signed off again,
       beside the grade, in R15 (80 minutes)
   * - Release 1.5: release run
     - rebuilt byte for byte and signed off with every own step in R32,
       release bars passed in R33, tagged ``v1.5`` (section 7)
   * - Releases 1.4.1 and 1.5.1: core-reset repair
     - directed case failing on 1.4 and passing on 1.4.1 and 1.5.1, both
       laid out anew and signed off with every own step (R32, R36),
       released in R34 and R35, tagged ``v1.4.1`` and ``v1.5.1``
       (section 8)
   * - Routed BIST of the grade
     - the pin watch places messages whose limit D and SCD share on a flop
       fed by a lockup latch; the grade's four runs pass in R37, and
       ``make grade-bist-final-watch-bad`` fails on the two messages with
       the pins swapped
   * - Releases 1.4.1 and 1.5.1: power and views
     - typical and idle power measured in R38, views compared arc by arc
       with the 1.4 base's (section 8)
   * - Ports in the documents
     - three statements of the interface specification and the
       specification made true at the ports (first-hit gate, recovery
       after a ring reset, the reported chi-square) and ten cases given
       (other run lengths, packet spacing, the first packet after a ring
       reset, a packet during the acknowledge, unnamed bits, the staging
       register, BIST_MASK bits without a macro, throughput by engine
       count, words held over a reset, the steady state)

10 Open items in detail
=======================

The README lists the open items in short. The table below gives those that
were open before release 1.2 in full, as the README of release 1.1 and the
first layout of the grade stated them. The items of the grade's bench run,
its ring runs at other phases and the stimulus by simulator were closed or
restated by release 1.2 (section 4).

.. list-table:: Open items before release 1.2
   :header-rows: 1
   :widths: 35 65

   * - Item
     - State
   * - 160 MHz grade: setup margin
     - +0.005 ns at the slow corner, on the reads of ``geom_ml0``, whose read
       registers fill the eight rows between its halo and that of
       ``rt_ml0``. 18 of 528 SRAM read bits still pass a repeater
   * - 160 MHz grade: placement by unit
     - neither engine sits between its own banks, and placement regions
       were tried by register name only (run R13); regions by logic cone
       and a synthesis that keeps the engines' hierarchy were not tried
   * - 160 MHz grade: BIST data to the SRAMs
     - one register feeds the BIST data pins of every macro through a chain
       of buffers with about 0.3 ns of setup slack at the slow corner
   * - Queueing latency bound
     - derived by reading the RTL, not proved. The bank_fill run shows its
       full banks at the hit port only, from its own traffic, and the bad
       case of ``make check-latency`` lowers the bound just under today's
       worst power_virus latency, so a change of that stimulus makes the
       bad case report itself
   * - Smoke run
     - the sign-off takes at most twelve bench runs, so bank_fill took the
       place of the smoke run in the list. The smoke run stays the bench's
       default test, and its six candidates are of the kind the random runs
       send
   * - Scan shift with routed delays
     - the run does not measure hold margins, so the fast corner's shift
       hold slack is not compared with it. The simulator names neither the
       checked pin nor the instance of a set of negative-limit checks that
       cannot share a delayed clock, so the run finds the pin from the SDF
       limits and puts the 12 such sets of the slow corner on the 12 SRAM
       macros by a run of one macro
   * - Timing checks of the BIST run on the final netlist
     - they only report; after the reset they fire on the first stage of a
       synchronizer and on the scan data input of
       ``u_config.table_index[7]`` from a lockup latch while ``scan_en`` is
       low, judged harmless by reading
   * - Fault bench at a release
     - the sign-off counts the main bench alone at a release, where mutant
       22 (March address order) survives; only the fault bench catches it
   * - Mutant proofs
     - functional mode only (``scan_en`` low); the step from each proved
       invariant to equivalence is an argument, not a tool check
   * - Sign-off RTL check
     - 625 of 19,771 compare points of the RTL check rest on random
       simulation. The sign-off's equivalence check notes no such gap, and
       the project's own proof of the placed netlist is complete.
   * - Reset check of the ECO netlist
     - judges 4 of the 12 control outputs. In the netlist each
       ``scan_out`` is the last flop of its chain, which the RTL leaves
       without reset in 6 of the 8 chains, so those outputs are X after a
       reset in functional mode; the check samples them and reports the
       count
   * - Liberty views of release 1.1
     - port arcs moved by up to +459 ps (``seg_data`` clock to output,
       slow corner) against 1.0.1, within the port budgets that the ECO's
       sign-off checks; the chip must take its port timing from the 1.1
       views (integration notes, section 11.3)
   * - LEF read-back by routing
     - the routers at hand also reach pins under the obstructions of the 1.0
       abstract, so the routed read-back judges the routed metal against the
       obstructions itself. It routes 18 of 191 signal pins and taps 2 of 10
       supply pins. The openings keep each layer's minimum spacing, not its
       wider spacing for wide metal
