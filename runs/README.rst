=====
Runs
=====

Each run that decided something has a record beside this table. The
figures are the slow corner's setup and the fast corner's hold, from the
stage reports of ``make report-STAGE`` and the sign-off's own figures.
Overflow is that of global routing, and DRC counts the router's
violations. The picture ``segment_fitter_final.png`` is drawn by ``make
picture-final`` from the final layout of R05, and the drop maps
``ir_*.png`` by ``scripts/ir_map.py`` in ``make signoff`` of R05.
``signoff.csv`` holds the figures that the sign-off wrote with
``--record`` in R07, and ``signoff_r04.txt``, ``signoff_r05.txt`` and
``signoff_r07.txt`` are excerpts of the reports of R04, R05 and R07. R07
rebuilt the layout of R05 unchanged, and its picture, drop maps and worst
paths equal those of R05, which stand for both runs.
``lef_route_readback.txt`` is the excerpt of the routed read-back of the
LEF abstract of release 1.0.1.

R10 rebuilt the layout of R07 unchanged and signed it off again beside the
ECO layout of release 1.1. ``signoff.csv`` now also holds the figures that
the ECO's sign-off wrote with ``--record`` in R10 (name
``segment_fitter_eco``), and ``signoff_r10.txt``, ``signoff_r10_eco.txt``
and ``signoff_r11_release.txt`` are excerpts of the reports of R10 and R11.
``eco_figures_r10.rst`` is the table of both layouts' figures that ``make
eco-figures`` (``eco/compare_runs.py``) generated in R10, and
``worst_paths_r10_eco.txt`` the worst paths of the ECO layout by unit from
``make worst-paths`` in R10. ``segment_fitter_eco_cells_r10.png`` is drawn
by ``make eco-picture`` (``eco/eco_picture.py``) from the final DEF of the
ECO in R10, with the ECO's cells in red over the cells of 1.0.1 in grey,
and ``ir_virus_VDD_r10_eco.png`` is the VDD drop map of the ECO layout at
the virus workload from ``make signoff`` of R10.

R12 to R15 took the 160 MHz grade from the timing of the released layouts
at 6.25 ns to its first sign-off beside 1.1. ``signoff_r15.txt``,
``signoff_r15_eco.txt`` and ``signoff_r15_160.txt`` are excerpts of the
reports of R15, ``worst_paths_r15_160.txt`` the grade's worst paths, and
``segment_fitter_160_final_r15.png``, ``segment_fitter_160_units_r15.png``
and ``ir_virus_VDD_r15_160.png`` its layout, units and VDD drop map, drawn
as those of R05. R16 and R17 rebuilt the three layouts with the fixed
testbench, the grade's byte for byte as in R15, so its pictures, drop map
and worst paths stand for R17. ``signoff.csv`` holds the grade's figures
as R17 recorded them. ``signoff_r17.txt``, ``signoff_r17_eco.txt``,
``signoff_r17_160.txt`` and ``signoff_r18_release.txt`` are excerpts of the
reports of R17 and of the release run R18.

R19 and R20 fixed and routed the compact derivative of release 1.3 in the
working build folder (``r19_r20_compact.rst``), and R21 and R22 signed off
the four layouts from a clean clone and released the derivative
(``r21_r22_release_1_3.rst``). ``signoff_r19_compact.txt``,
``signoff_r20_compact.txt``, ``signoff_r21_compact.txt`` and
``signoff_r22_release.txt`` are excerpts of their reports.
``segment_fitter_compact_final_r20.png``,
``segment_fitter_compact_units_r20.png`` and ``ir_virus_VSS_r20_compact.png``
are the derivative's layout, units and VSS drop map, drawn as those of
R05, and ``segment_fitter_compact_congestion_r20.png`` its global route's
congestion over the macros (``scripts/congestion_picture.py``). R21
rebuilt the derivative's layout of R20 byte for byte, so these stand for
R21. ``signoff.csv`` holds the derivative's figures as R21 recorded them,
``final_defs_v1_2.sha256`` the grade's final DEF at release 1.2, and
``worst_paths_r21_compact.txt`` the derivative's worst paths.

R23 built and signed off the five layouts of release 1.4 from a clean
clone, and R24 released the 1.4 base and ECO on its build
(``r23_r24_release_1_4.rst``, with the trials T1 and T2 of the working
build folder). ``signoff_r23_compact.txt``, ``signoff_r23_compact_eco.txt``
and ``signoff_r24_release.txt`` are excerpts of their reports, and
``worst_paths_r23_compact.txt`` and ``worst_paths_r25_compact_eco.txt`` (from R25, on the same layout) the
worst paths of the base and the ECO. ``segment_fitter_compact_base_final_r23.png``,
``segment_fitter_compact_base_units_r23.png`` and
``ir_virus_VSS_r23_compact.png`` are the base's layout, units with the
spares in black and VSS drop map, and
``segment_fitter_compact_eco_units_r23.png`` the ECO's units, drawn as
those of R05. ``signoff.csv`` holds the base's and the ECO's figures as
R23 recorded them, and ``final_defs_v1_3.sha256`` the final DEF of release
1.3 (R21), which is checked from the tag ``v1.3``.
R26 rebuilt the five layouts of 1.4 from a clean clone of commit 91b8bcb
with every own step passing, and R27 made the release runs on its build;
``signoff_r27_release.txt`` holds their check lines, and
``worst_paths_r26_compact.txt`` and ``worst_paths_r26_compact_eco.txt``
the worst paths, as R23's but for the heading.
R28 signed off the low-power revision of 1.5 and R29 measured its power
and the 1.4 base's at three workloads. ``signoff_r28_lp.txt`` is the
excerpt of R28's checks, ``worst_paths_r28_lp.txt`` its worst paths,
``segment_fitter_lp_units_r28.png`` its units with the spares in black
and ``ir_virus_VSS_r28_lp.png`` its VSS drop map, drawn as those of R05.
``signoff.csv`` holds the revision's figures as R28 recorded them, and
``final_defs_v1_4.sha256`` the final DEFs of the 1.4 base and ECO of R26.
R32 built and signed off the seven layouts of 1.0.1, 1.1, the grade, the
1.4 base, 1.5, 1.4.1 and 1.5.1, and R33 to R35 applied the release bars to
1.5, 1.4.1 and 1.5.1, and R36 signed 1.5.1 off again after the check
fixes (``r31_r35_releases.rst``). ``signoff_r32_repair.txt``
and ``signoff_r32_lp_repair.txt`` are excerpts of R32's reports of 1.4.1
and 1.5.1, ``worst_paths_r32_repair.txt`` and
``worst_paths_r32_lp_repair.txt`` their worst paths,
``segment_fitter_compact_repair_units_r32.png`` the units of 1.4.1 and
``ir_virus_VSS_r32_repair.png`` its VSS drop map, drawn as those of R05.
``signoff.csv`` holds the figures of 1.4.1 and 1.5.1 as R32 recorded them,
and ``final_defs_v1_5.sha256`` the final DEF of 1.5 of R31 and R32.
``final_defs_v1_4_1.sha256`` and ``final_defs_v1_5_1.sha256`` hold the
final DEFs of 1.4.1 and 1.5.1 of R32, which R36 and R37 rebuilt. R37 built
and signed off the seven layouts again with the routed BIST's pin watch,
and R38 measured 1.4.1 and 1.5.1 at the typical and idle workloads
(``r37_r38_watch_power.rst``). ``signoff_r37_160.txt`` is the excerpt of
R37's report of the grade with its fast BIST verdict.

The hand-off views of R04 were read back after the run, and
``r04_handoff_views.rst`` records the parasitics that this changed.

``worst_paths_r05.txt`` lists the five worst setup paths of each mode at
the slow corner and the five worst hold paths at the fast corner of the
R05 sign-off, with the unit of each end. It is written by ``make
worst-paths`` from the sign-off's own path reports. The picture
``segment_fitter_units_r05.png`` is drawn by ``make picture-units`` from
the final DEF of R05. It colours the cells by unit: converter and tables
dark blue, engine 0 red, engine 1 pink, solver green, sequencer violet,
output yellow, seed queue cyan, ring and BIST brown, and the clock, reset
and scan cells grey. The SRAM macros are outlined and named. Synthesis
keeps unit names on registers and macros only (6,655 of the 62,447
placed cells), so each numbered logic cell takes the unit that most of
its nearest named cells have through nets of at most 24 pins. These
colours are therefore an estimate for the logic cells.

RTL freeze is declared at commit 54e63f0, the commit of R04. The RTL files
have not changed since commit 0581459, since no report, review or failing
test called for a change. Later RTL changes need such a reason. The
outline that the 53% utilization gives is 1551.36 x 2014.74 um, a die area
of 3,125,587 um2.

.. list-table:: Table of runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R01
     - 0581459
     - synthesis, ENGINES 1 to 3
     - -1.13 (estimate, ENGINES 2)
     - n/a
     - n/a
     - n/a
     - n/a
     - 739,285 (ENGINES 2)
     - r01_trial_synthesis.rst
   * - R02
     - 6c206c6
     - placement
     - +0.209
     - 0
     - n/a (ideal clocks)
     - n/a
     - n/a
     - 869,742
     - r02_placement.rst
   * - R03
     - 6c206c6
     - GDS, whole sign-off (FAIL)
     - +0.425
     - 0
     - -0.093 (shift, sign-off)
     - 0
     - 0
     - 897,791
     - r03_first_full_pass.rst
   * - R04
     - 54e63f0
     - GDS, whole sign-off (PASS)
     - +0.406
     - 0
     - +0.057
     - 0
     - 0
     - 899,895
     - r04_second_full_pass.rst
   * - R05
     - 315a9db
     - GDS, whole sign-off with the area goal (PASS)
     - +0.406
     - 0
     - +0.057
     - 0
     - 0
     - 899,895
     - r05_closure.rst
   * - R06
     - 315a9db
     - release run on the layout of R05 (PASS)
     - +0.406
     - 0
     - +0.057
     - 0
     - 0
     - 899,895
     - r06_release.rst
   * - R07
     - 3dc2757
     - GDS, whole sign-off of release 1.0.1 (PASS), layout of R05
     - +0.406
     - 0
     - +0.057
     - 0
     - 0
     - 899,895
     - r07_handoff_corrections.rst
   * - R08
     - 3dc2757
     - release run on the layout of R07 (PASS)
     - +0.406
     - 0
     - +0.057
     - 0
     - 0
     - 899,895
     - r08_release.rst
   * - R09
     - d146fd1
     - trial of the release 1.1 layout ECO on the layout of R07 (not signed
       off)
     - +0.027
     - n/a
     - +0.060
     - 0
     - 0
     - n/a
     - r09_eco_trial.rst
   * - R10
     - 213907e
     - GDS, whole sign-off of the layout of R07 and of the release 1.1 ECO
       on it (PASS for both)
     - +0.406 (1.0.1), +0.247 (ECO)
     - 0
     - +0.057 (1.0.1), +0.061 (ECO)
     - 0
     - 0
     - 904,627 (ECO, sign-off)
     - r10_eco.rst
   * - R11
     - 213907e
     - release run of release 1.1 on the ECO layout of R10 (PASS)
     - +0.406 (1.0.1), +0.247 (ECO)
     - 0
     - +0.057 (1.0.1), +0.061 (ECO)
     - 0
     - 0
     - 904,627 (ECO, sign-off)
     - r11_release_1_1.rst
   * - R12
     - 8b99014
     - the released layouts of R10 timed at 6.25 ns
     - -0.383 (1.0.1), -0.628 (1.1)
     - -75.8 (1.0.1)
     - n/a
     - n/a
     - n/a
     - n/a
     - r12_period_timing.rst
   * - R13
     - c6ff3bb
     - global route of a grade trial with placement regions (stopped)
     - -1.62 (after the tree's repair)
     - n/a
     - n/a
     - 26.5% of the die
     - n/a
     - n/a
     - r13_regions_trial.rst
   * - R14
     - 399430b onwards
     - seven trials of the grade to the routed ECO
     - +0.005 (trial 6, sign-off)
     - n/a
     - +0.078 (trial 6, sign-off)
     - 0
     - 0
     - n/a
     - r14_grade_trials.rst
   * - R15
     - 0df579c
     - GDS, whole sign-off of 1.0.1, 1.1 and the grade (PASS, PASS, OPEN)
     - +0.510, +0.262, +0.005 (sign-off)
     - 0
     - +0.044, +0.046, +0.078 (sign-off)
     - 0
     - 0
     - 900,519 (grade, sign-off)
     - r15_three_layouts.rst
   * - R16
     - a45988d
     - the three layouts with the fixed bench (PASS, PASS, FAIL on one
       fault item)
     - as R15
     - 0
     - as R15
     - 0
     - 0
     - 900,519 (grade, sign-off)
     - r16_r17_bench_fix.rst
   * - R17
     - 986b24a
     - the three layouts with the fixed bench (PASS for all three)
     - as R15
     - 0
     - as R15
     - 0
     - 0
     - 900,519 (grade, sign-off)
     - r16_r17_bench_fix.rst
   * - R18
     - 986b24a
     - release run of the grade on the layout of R17 (PASS)
     - +0.005 (grade)
     - 0
     - +0.078 (grade)
     - 0
     - 0
     - 900,519 (grade, sign-off)
     - r18_release_1_2.rst
   * - R19
     - 31250fe to 73b7681
     - the derivative's trials at global route and first routed trial
       (antenna failed on one net, DRC not reached)
     - +0.086 (ECO stage)
     - 0
     - +0.052
     - 141 edges, free tracks
     - 0
     - 905,019 (own step)
     - r19_r20_compact.rst
   * - R20
     - b1f063e
     - the derivative routed and signed off (record missing)
     - +0.288
     - 0
     - +0.091
     - 176 edges, free tracks
     - 0
     - 906,476 (sign-off)
     - r19_r20_compact.rst
   * - R21
     - 7a23115
     - make signoff of the four layouts from a clean clone (PASS for all
       four)
     - +0.288 (derivative)
     - 0
     - +0.091 (derivative)
     - as R20
     - 0
     - 906,476 (derivative, sign-off)
     - r21_r22_release_1_3.rst
   * - R22
     - 7a23115
     - release run of the derivative on the layout of R21 (PASS)
     - +0.288 (derivative)
     - 0
     - +0.091 (derivative)
     - as R20
     - 0
     - 906,476 (derivative, sign-off)
     - r21_r22_release_1_3.rst
   * - R23
     - 9501653
     - make signoff of the five layouts from a clean clone (PASS for all
       five)
     - +0.278 (base, ECO)
     - 0
     - +0.019 (base, ECO)
     - no router violation
     - 0
     - 923,680 (base and ECO, sign-off)
     - r23_r24_release_1_4.rst
   * - R24
     - 9501653
     - release runs of the base and the ECO on the layouts of R23 (PASS)
     - +0.278
     - 0
     - +0.019
     - as R23
     - 0
     - 923,680
     - r23_r24_release_1_4.rst
   * - R25
     - 764e709
     - the ECO's sign-off steps again on the build of R23, with the three
       steps that failed in R23 in the top make (PASS, every step)
     - +0.278
     - 0
     - +0.019
     - as R23
     - 0
     - 923,680
     - r23_r24_release_1_4.rst
   * - R26
     - 91b8bcb
     - make signoff of the five layouts from a clean clone (PASS for all
       five, every own step)
     - +0.278 (base, ECO)
     - 0
     - +0.019 (base, ECO)
     - no router violation
     - 0
     - 923,680 (base and ECO, sign-off)
     - r23_r24_release_1_4.rst
   * - R27
     - 91b8bcb
     - release runs of the base and the ECO on the layouts of R26 (PASS)
     - +0.278
     - 0
     - +0.019
     - as R26
     - 0
     - 923,680
     - r23_r24_release_1_4.rst
   * - R28
     - 0bd373f
     - the revision of 1.5 signed off with ``--record`` and every own
       step (SIGNOFF PASS; the BIST run on the final netlist failed on two
       clock gates and passed again with 18688c5 on R28's build)
     - +0.206
     - 0
     - +0.049
     - no router violation
     - 0
     - 917,783
     - r28_r30_release_1_5.rst
   * - R29
     - 0bd373f
     - power of the 1.4 base and 1.5 at three workloads (``make
       lp-power``)
     - as R26 and R28
     - 0
     - as R26 and R28
     - as R26 and R28
     - 0
     - as R26 and R28
     - r28_r30_release_1_5.rst
   * - R30
     - c8b616e
     - make signoff of six layouts from a clean clone, still running at
       landing: 1.0.1, 1.1, the grade and the 1.4 base SIGNOFF PASS, their
       final DEFs equal to the references
     - as R26, R17 and R28
     - 0
     - as R26, R17 and R28
     - no router violation (four layouts)
     - 0
     - as R26
     - r28_r30_release_1_5.rst
   * - R31
     - 247810f
     - make signoff of six layouts from a clean clone, stopped after the
       machine ran out of memory: 1.0.1 and 1.1 SIGNOFF PASS, 1.5's final
       DEF equal to R28's
     - as R26, R17 and R28
     - 0
     - as R26, R17 and R28
     - no router violation (two layouts)
     - 0
     - as R26
     - r31_r35_releases.rst
   * - R32
     - 7652af0
     - make signoff of seven layouts from a clean clone: every
       configuration SIGNOFF PASS; routed BIST of the grade, the 1.4 base
       and 1.5.1 and the view read-back of 1.5.1 failed
     - +0.105 (1.4.1), +0.174 (1.5.1)
     - 0
     - +0.099 (1.4.1), +0.089 (1.5.1)
     - no router violation (seven layouts)
     - 0
     - 918,077 (1.4.1), 911,291 (1.5.1)
     - r31_r35_releases.rst
   * - R33 to R35
     - 7652af0
     - release runs of 1.5, 1.4.1 and 1.5.1 on R32's build: SIGNOFF PASS
     - as R32
     - 0
     - as R32
     - as R32
     - 0
     - as R32
     - r31_r35_releases.rst
   * - R36
     - 828d1c8
     - make lp-repair-signoff from a clean clone: 1.5.1 SIGNOFF PASS and
       every own step, final DEF equal to R32's
     - +0.174
     - 0
     - +0.089
     - no router violation
     - 0
     - 911,291
     - r31_r35_releases.rst
   * - R37
     - e6ef338
     - make signoff of seven layouts from a clean clone: every
       configuration SIGNOFF PASS and every own step, the grade's routed
       BIST with the pin watch
     - as R32
     - 0
     - as R32
     - no router violation (seven layouts)
     - 0
     - as R32
     - r37_r38_watch_power.rst
   * - R38
     - a78c24b
     - make repair-power on R32's layouts: 1.4.1 typical 52.60 mW, idle
       18.25 mW; 1.5.1 22.31 mW, 4.06 mW
     - as R32
     - 0
     - as R32
     - as R32
     - 0
     - as R32
     - r37_r38_watch_power.rst
