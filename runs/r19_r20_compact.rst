==================================
 R19 and R20 Compact derivative
==================================

1 Purpose
=========

Release 1.3 lays the 1.1 design out anew in an outline derived at 65%
utilization (specification, section 14). Run R19 is the series of trials
that fixed the floorplan, judged at global route, and its first routed
trial with its sign-off. Run R20 is the second routed trial, after the
review of the plan (review, section 6), with the whole sign-off and every
own step. Both ran in the working build folder on 8 threads, with the
settings in the working tree before each commit: those of trial T3 are
the settings of commit 73b7681, and those of R20 of commit b1f063e.

2 Trials at global route (R19)
==============================

Trial T1 placed the macros by the block's rules at a 12 um halo, with the
engine column between the A and B banks and the segment memory two halos
east of the B banks, and scaled the pins of 1.1 along each side. Global
routing left 332 gcell edges over the adjusted capacity by 633 tracks, in
the 24 um gap between the tables and the A banks, along the west edge and
between engine 1's banks and the seed memory. The route reports named the
seed memory's read data and ``seed_data`` and ``hit_data`` as the nets
there. The scaled west pins lay behind ``geom_ml1``, whose west end stands
on the core's edge, and the seed memory's reads ran north-south through the
gap past the tables.

Trial T2 centred the west pins on a pipeline band of 80 um at mid-height,
gave the gap between the tables and the A banks 40 um of rows, and moved
the banks to the south edge, which leaves 45.8 um of rows between engine
1's banks and the seed memory. T3 added the derivative's grid with the tap
bands moved toward its taps, and was routed and signed off.

.. list-table:: Trials of run R19 and run R20
   :header-rows: 1

   * - Trial
     - Global route: edges over, tracks over
     - Setup, hold (ns)
     - Router's violations
     - Sign-off
   * - T1
     - 332, 633
     - not measured
     - not routed
     - not run
   * - T2
     - 170, 202
     - +0.294, +0.100 (global route)
     - 0
     - not run
   * - T3 (R19)
     - 141, 168
     - +0.086, +0.052 (after the ECO stage)
     - 0
     - antenna failed on one net; stopped in DRC
   * - R20
     - 176, 197
     - +0.288, +0.091 (sign-off)
     - 0
     - 31 passed, record failed

Every edge over the adjusted capacity kept free tracks on its layer, so no
gcell edge lacked real tracks. ``segment_fitter_compact_congestion_r20.png``
draws the route report of R20 (``scripts/congestion_picture.py``) over the
macros: the excess lies where the tables' pin channels meet the west
channel, at most a few tracks a gcell edge.

3 First routed trial (R19)
==========================

The sign-off of T3 passed every item it reached but one: antenna failed on
the segment memory's ``A_BIST_ADDR[2]``, a Metal2 ratio of 227.7 against
200, which the router's check had passed. The SRAM's LEF gives each pin
partial metal areas inside the macro, which the sign-off adds. The run was
then stopped by the machine's memory limit in its DRC item, while three
other sign-off runs shared the machine, so DRC of R19 was not run. Its
excerpt is ``signoff_r19_compact.txt``. It measured 0.703% (VDD) and
0.794% (VSS) of drop at 57.7 mW, slack of +0.164 ns at the slow corner
and every electrical item within its limits, the worst SRAM input slew
being 0.364 of 0.595 ns.

4 Second routed trial (R20)
===========================

After the review, three changes went into the layout:

* The antenna repair after global and detailed routing aims 30% under the
  rule (``compact/antenna_margin.tcl``). After detailed routing it added 173
  metal jumpers on 172 nets that the router's own repair had left within
  30% of the rule.
* Each tap band fills the gap between regular Metal5 straps that holds its
  tap, so that the centre band crosses its pin (review case K4).
* A run of south pins that spacing moved on past its last pin's place
  moves back, so that ``scan_in[4]`` stands at 701.28 um, inside half the
  side (case K8).

The sign-off passed 31 items. The record item failed only because
``runs/signoff.csv`` had no row of the derivative yet, which a run with
``--record`` writes. Every own step passed: the floorplan check with the
derivative's targets, the four-state reset check on its own final netlist,
the clock check for the three clocks, the hold-buffer check (1.21%), scan
shift with and without routed delays, ``bist-final`` with both corners'
delays, the drop maps at both workloads, the views with their read-backs,
the worst paths and the unit picture. Its excerpt is
``signoff_r20_compact.txt``.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 161 s
   PASS  slack        60 of 60 items passed, 293 s
   PASS  ir           2 of 2 items passed, 725 s
   PASS  drc          3 of 3 items passed, 1402 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL segment_fitter_compact (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

The worst setup path is a read of ``t0_ml1`` (+0.288 ns), and the worst
hold path the BIST's read enable into engine 0's A bank (+0.091 ns). The
solver's line broadcast reaches engine 0's line registers with 3.114 ns
and engine 1's with 3.001 ns of slack (``make compact-broadcast-slack``,
layout's timer, slow hand-off parasitics, 5% OCV).
``segment_fitter_compact_units_r20.png`` shows the placement by unit: the
solver holds the north end of the engine column and the rows above engine
1's banks, engine 1 the middle of the column and engine 0 its south half
and the rows east of engine 1, so the plan's solver at mid-height between
the engines is not what the placer made. ``segment_fitter_compact_final_r20.png``
and ``ir_virus_VSS_r20_compact.png`` are the layout and the VSS drop map.

5 Not checked
=============

Density in windows smaller than a column was measured once, in the review,
not by the floorplan check. The clock check measures one clock pin of each
SRAM, not its BIST clock pin. The drop was not compared with a grid whose
Metal5 straps cross the banks.
