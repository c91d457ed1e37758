=====================================
R10 Sign-off of the release 1.1 ECO
=====================================

1 Purpose
=========

Release 1.1 adds the chi-square ceiling (CHI_CEILING, SUPPRESSED) as an ECO
on the routed layout of release 1.0.1. R10 rebuilds the 1.0.1 layout from a
clean checkout, places and routes the ECO on it, and signs off both layouts
with their own checks in one ``make signoff``.

2 Run
=====

In a clean clone of commit 213907e with an empty build folder, ``make
signoff ECO_SIGNOFF_ARGS=--record RUN=R10`` ran the 1.0.1 flow, the ECO
(``make eco-final``), and then the block's sign-off steps on each layout
side by side: the whole sign-off, the drop maps at the virus and BIST
workloads and every own check of the layout. The 1.0.1 sign-off compared
its figures with those that R07 recorded, and the ECO's sign-off recorded
its own. It took 89 minutes. A first start on commit 593062b stopped
after four minutes at the flow's route stage, since the two jobs of ``make signoff``
reached the flow's own make, which then began its fill stage before
detailed routing had ended. Commit 213907e runs the flow's stages one at a
time, and R10 was started again from an empty build folder.

The ECO's sign-off configuration ``eco/segment_fitter_eco.toml`` includes
the block's locked limits. Its [frozen] table starts from the 1.0.1 routed
DEF and keeps the ports, the pin shapes, the pin order and the outline, and
its goals hold the cells added to 600 and the unchanged cells moved to 0.
The synthesized netlist of that configuration is the patched RTL's,
synthesized with the 1.0 settings.

3 How the ECO is built
======================

``eco/eco_netlist.py`` compares the routed 1.0.1 netlist with the new
synthesis. Of the 5,790 registers of 1.1, 33 are new and 36 have a changed
next-state cone (``eco/changed_registers.txt``); the other 5,721 keep their
names. The cones of the 69 registers are copied from the new synthesis,
except where a net of the layout has the same function, which an SMT solver
proves (168 of 234 candidate pairs). The 1.0.1 cells that then feed nothing
are removed. The patch adds 485 gates and 33 flip-flops and removes 254
cells.

``eco/eco_place.tcl`` applies the patch to the routed database, with every
unchanged cell locked. The new flip-flops become scan flip-flops, each on a
clock leaf of its partner register's own clock branch and on a scan enable
net with room under the cells' fanout limit of 8, and are stitched into the
chains, four to each chain and one more to the third of 719. The global
placer spreads the new cells among the locked ones, the legalizer places
them on free sites, and the repair works on the new paths at the placement
estimate. ``eco/eco_route.tcl`` then routes the nets whose pins changed,
repairs antennas, gives the new paths under 0.1 ns of setup slack one
repair round, fills the rows and extracts each corner. The flow's GDS merge
writes the GDS.

The trial R09 and the trial sign-off runs before R10 found five faults of
the scripts, each fixed before R10.

.. list-table:: Faults found on the way to R10
   :header-rows: 1
   :widths: 30 35 35

   * - Found by
     - Cause
     - Fix
   * - sign-off structure check (30 undriven pins)
     - the outputs of the 36 registers with a changed cone were named as
       new nets in the patch
     - they take the layout's nets; ``eco_place.tcl`` stops on any net of
       the patch without a driver (seen to fail on the old patch)
   * - four-state reset check of the ECO netlist
     - five new flip-flops sat on engine clock gates, since the clock
       source was traced through clock gates
     - a clock gate is a source of its own
   * - placed estimate of -5.3 ns, 602 cells added
     - the legalizer alone strung the comparator over long wires
     - global placement of the new cells among the locked ones: -1.3 to
       -1.5 ns placed, 561 cells added
   * - sign-off electrical check (15 clock leaves at fanout 10)
     - a clock leaf could take two new sinks over the limit of 8
     - new sinks go only to nets with room
   * - routed slow setup of +0.038 ns in the layout tool
     - a ring read path through the new read mux over long wires
     - repair round on new paths under 0.1 ns: +0.247 ns

4 Result
========

Both sign-offs passed, and every own step of both layouts passed.

.. code-block:: text

   SIGNOFF PASS segment_fitter: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS segment_fitter_eco: 30 passed; not applicable: lock, rebuilt, levels, record
   signoff: both layouts passed every step

The 1.0.1 layout of R10 equals that of R07 byte for byte in its final DEF,
and its sign-off's record check compared 27 figures with those of R07 and
passed. Its layout picture, drop maps and unit picture equal those of R05
byte for byte, and its worst paths but for their header line. Each
check's line of both sign-offs is in ``signoff_r10.txt`` and
``signoff_r10_eco.txt``.

The table below compares the two layouts' sign-off figures of R10. It is
generated by ``make eco-figures`` (``eco/compare_runs.py``) from the two
``report.json`` files, and included as written.

.. include:: eco_figures_r10.rst

The ECO's own figures are given below, from the sign-off's frozen check
and from ``make eco-compare`` (``eco/eco_compare.py``) against the 1.0.1
DEF.

.. list-table:: ECO figures of R10
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - R10
     - Limit
   * - Cells added, buffers included
     - 561
     - 600
   * - Cells removed
     - 254
     -
   * - Cells resized
     - 0
     -
   * - Unchanged cells moved
     - 0
     - 0
   * - Nets rerouted, the sign-off's count of nets whose wiring differs
       from the start
     - 1,575
     -
   * - Nets with new pins, with new wires
     - 466 of 467
     -
   * - Untouched nets that the router gave new wires
     - 294 of 62,316, 83.9 mm before and 84.5 mm after, 193 longer
     -
   * - Scan chains
     - six of 724 and two of 723
     - balanced within one

The router also rewired 294 nets whose pins did not change, where the new
wires crossed their paths. The sign-off above extracts the whole layout, so
its timing includes those wires. The ECO's cells are drawn over the placement in
``segment_fitter_eco_cells_r10.png``: one group between the hit bank
columns near the ring registers, and one along the segment memory at the
east edge.

.. image:: segment_fitter_eco_cells_r10.png
   :alt: ECO cells of R10 over the 1.0.1 placement
   :width: 420

5 Own checks of the ECO layout
==============================

``make eco-signoff`` runs the block's sign-off steps on the ECO layout with
the ECO's folders, the patched fault bench and the ECO's own checks. Each
result line below is from R10.

.. code-block:: text

   eco-compare: cells added          561
   eco-compare: cells removed        254
   eco-compare: cells resized          0
   eco-compare: cells moved            0
   eco-compare: nets with new pins   467, of which 466 have new wires
   eco-compare: nets without new pins 62316, of which 294 have new wires
   eco-compare: pass, pins and outline kept and no unchanged cell moved
   floorplan: PASS
   scan_hold: 66 scan hops of the new flops, worst hold slack 0.162 ns at both corners, 0 under 0.050 ns
   eco-reset-x: PASS, 4 control outputs, 0 with X, 6 of 6 orders passed, scan_out unchecked with X on 6 of 8 after release
   clock: slow ... insertion 2.382 ns ..., skew 0.126 ns; fast ... insertion 1.058 ns ..., skew 0.085 ns
   hold_buffers: PASS, 831 hold buffers, 9669 um2 of 904627 um2 of cells, 1.07 %, limit 8.0 %
   check-scan-shift: PASS, 6_final.v, 8 chains of 723 to 724 flops, 2 lockup latches, 8 of 8 chains shifted right, 0 trace failures
   ir_map_virus: VDD PASS, worst tile at (1260 1160) um of 20 um: 5.93 mV, 0.494 % of 1.2 V (limit 1.6 %)
   ir_map_bist: VDD PASS, worst tile at (860 1800) um of 20 um: 4.06 mV, 0.338 % of 1.2 V (limit 1.6 %)
   check-views-timing: PASS, 0 of 8 comparisons failed
   liberty-readback: PASS, 54 figures within their window
   check_lef: PASS
   lef_route: PASS
   bist-final: PASS, 4 of 4 runs
   check-scan-shift-sdf: slow PASS, 8 of 8 chains shifted right, 0 timing-check messages (0 accepted)
   check-scan-shift-sdf: fast PASS, 8 of 8 chains shifted right, 0 timing-check messages (0 accepted)
   eco-signoff: every step passed
   signoff: both layouts passed every step

``make eco-equivalence`` proves the routed ECO netlist equal to the patched
RTL with the project's equivalence tool (scan held off, 12 macros compared
at their pins), and its bad case, a NAND gate of the ECO's cells turned
into a NOR, is found not equivalent. Both ran on the build of R10 after its
``make signoff``, as did the bad cases of the ECO's own checks, each of
which failed for its reason: a moved cell (``make eco-compare-bad``), a
1 ns margin on the new scan hops (``eco-scan-hold-bad``), a CHI_CEILING
bit held through the core reset (``eco-reset-x-bad``) and a register list
without SUPPRESSED (``eco-netlist-bad``).

.. code-block:: text

   equivalence final: EQUIVALENT (exit 0)
   eco-equivalence-bad: the swapped gate was found, as it must

6 Liberty views
===============

The views of the ECO layout differ from those of 1.0.1 where the new
logic loads or lengthens a port's path (integration notes, section 11.3).
The largest moves at the slow corner are +459 ps of clock to output on
``seg_data`` bits 47:32, whose output register now drives the comparator
too, +284 ps of setup on ``seg_ready``, +304 ps of clock to output on
``seed_ready`` and +1.1 ns of setup on ``test_mode``, which is constant in
every mode. The ports keep the budgets of section 5.1 of the integration
notes, which the ECO's sign-off checks.

The ECO's draw of mutants leaves 24 and 97 alive. Mutant 97 is the
change that 1.0's mutant 96 makes (``cand_finish`` inverted as the load
condition of ``fin_fitted``), and both lie in ``fit_engine``, which the
ECO does not change, so the proofs of ``make prove-mutants`` hold for them.
No surviving mutant lies in the two changed modules.

7 Misses and not checked
========================

The first sign-off of R10 ran in a clone with no locked files beside it,
so its lock check was not applicable; ``signoff run --only lock`` of both
configurations on the same commit beside the locked files passed.

The four-state reset check of the ECO netlist judges 4 of the 12 control
outputs. In the netlist each ``scan_out`` is the last flop of its chain, and
six of the eight chains end on datapath flops that the RTL leaves without
reset, so those outputs are X after a reset in functional mode; the check
samples and counts them. The router rewired 294 untouched nets, which the
sign-off's timing includes but no check compares one by one with 1.0.1. The
Liberty views moved as section 6 gives, within the port budgets. The
latency bound of specification, section 11.2 is derived, not proved, as
that of 1.0. Density, the SRAMs' insides and the chip-level items of the
integration notes, section 10, are outside the block's sign-off.
