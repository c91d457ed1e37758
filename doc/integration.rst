=====================================================
Segment fitter station block: integration
=====================================================

1 Block
=======

The segment fitter is a hard block (``segment_fitter``) in IHP SG13G2 that
the sector trigger chip places three times, one per chamber station. Each
copy takes hits and seeds on its west edge, sends segments from its east
edge, and is loaded, tested and read over the register ring on its south
edge. The three copies are identical and independent of each other.

The block was signed off in run R05 (SIGNOFF PASS), which rebuilt the
layout of run R04 unchanged. Release 1.1 was signed off in run R10 as an
ECO on that layout, and section 11 gives what it changes for the chip. The
160 MHz grade of release 1.2, laid out on the same footprint, is not signed
off, and section 12 gives what differs for the chip. Every figure below names the run that made
it. Each kind of figure stands in a table of its
own, so that a later run replaces whole tables.

2 Outline and pins
==================

2.1 Outline
-----------

The outline of run R05 is given below. The origin is the lower-left corner
of the block, and the block is drawn north up.

.. list-table:: Outline of run R05
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - Die
     - 1551.36 x 2014.74 um (3,125,587 um2)
   * - Core
     - 1531.20 x 1992.06 um, 10.08 um in from the east and west edges,
       11.34 um from the north and south edges
   * - Standard cell rows
     - 527 rows of 3.78 um, sites of 0.48 um
   * - Macros
     - twelve single-port SRAMs inside the core, each with a 40 um halo

2.2 Pins
--------

Hits and seeds enter on the west edge and segments leave on the east edge,
both on Metal3 within the middle 30% of the die height. The ring, test, reset and
scan pins lie on the south edge on Metal2, and ``clk_core`` is fixed on the
south edge at the south-west corner. The north edge has no pins. Each port
group keeps its edge and span from run to run, and the router orders the
pins within it (specification, section 8.3). The two tables below are
generated from the LEF view by ``make pin-table`` (``scripts/pin_table.py``).

.. include:: integration_pins.rst

2.3 Layers
----------

The block uses the layers below. The LEF view obstructs Metal1 to TopMetal1
over the whole die, so the chip routes over the block on TopMetal2 alone.
Each pin is left free on its own layer with the layer's minimum spacing
around it, and each signal pin is also left free up to its edge. Since every
signal pin touches its edge, the chip enters it on its own layer from
outside the block. The ten supply pins are left free on TopMetal1 only,
where the chip's TopVia2 taps land (section 3).

.. list-table:: Layers of the block
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Use in the block
   * - Metal1
     - cell rails on every row boundary, cell wiring
   * - Metal2 to Metal5
     - signal routing, south pins on Metal2, west and east pins on Metal3,
       clock nets on Metal4 and Metal5, Metal5 supply straps
   * - TopMetal1
     - supply straps running north-south and the ten supply pins
   * - TopMetal2
     - not used, left to the chip

The openings of the LEF view of the R05 layout are listed below. The spacing
is the minimum spacing of the kit's technology LEF.

.. list-table:: Openings in the obstructions of the LEF view, R05 layout
   :header-rows: 1
   :widths: 20 35 45

   * - Layer
     - Pins
     - Opening around each pin
   * - Metal2
     - 41 signal pins on the south edge
     - the pin grown by 0.21 um, up to the south edge
   * - Metal3
     - 84 signal pins on the west edge, 66 on the east edge
     - the pin grown by 0.21 um, up to its edge
   * - TopMetal1
     - 10 supply pins inside the die
     - the pin grown by 1.64 um
   * - Metal1, Metal4, Metal5
     - none
     - none
   * - TopMetal2
     - none
     - not obstructed

3 Supply
========

Each rail of the block is fed only at its five TopMetal1 supply pins, one
near each corner of the core and one at the centre (section 2.2). The chip
must land a TopMetal2 tap of its own grid on each of the ten pins, with a
TopVia2 array over the whole pin. Nothing of the block is drawn on
TopMetal2, so the chip's TopMetal2 straps may cross the block anywhere.

Inside the block, TopMetal1 straps of 5.0 um alternate between VDD and VSS
every 30 um and reach the Metal1 rails through via stacks. Metal5 straps of
2.0 um run east-west every 52.92 um. The supply is 1.2 V at the typical
corner.

4 Clocks
========

4.1 Insertion delay
-------------------

``clk_core`` enters at the south-west corner, passes its clock mux and a
trunk of five ``sg13g2_buf_16`` buffers to the die centre, and branches
there into a tree of 14 levels that reaches every register and the clock
pins of the twelve SRAMs. The chip's spine must balance the chip's own
registers against the insertion delay below. The figures are those of the
clock check (``make check-clock``) on the routed layout with its extracted
parasitics, over every register and macro clock pin, with the late derate.

.. list-table:: clk_core insertion delay and skew of run R05
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Insertion delay
     - Skew
     - Limit
   * - slow
     - 2.381 ns
     - 0.126 ns
     - 3.0 ns, 0.6 ns
   * - fast
     - 1.058 ns
     - 0.084 ns
     - 3.0 ns, 0.6 ns

The port budgets of section 5 count from the mean clock arrival at the
block's registers, which sign-off derates like any clock arrival. The
sign-off of run R05 measured the mean arrivals below, in functional mode for
``clk_core`` and ``clk_ring`` and in shift mode for ``test_clk``.

.. list-table:: Mean clock arrival at the registers, sign-off of run R05
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - slow
     - typ
     - fast
   * - clk_core
     - 2.185 ns
     - 1.403 ns
     - 0.961 ns
   * - clk_ring
     - 1.554 ns
     - 1.013 ns
     - 0.702 ns
   * - test_clk
     - 2.266 ns
     - 1.453 ns
     - 0.998 ns

4.2 Ring and test clocks
------------------------

``clk_ring`` passes its own clock mux beside that of ``clk_core`` and feeds
a small tree in the south band, where the ring node and the ring half of the
bridge lie (x = 10 to 368 um, y = 42 to 363 um). ``clk_ring`` is
asynchronous to ``clk_core``, and the block crosses between the two only
through its own synchronizers.

``test_clk`` drives only the test inputs of the two clock muxes. While
``test_mode`` is high, both trees run from ``test_clk`` through their muxes,
so every register of the block is clocked by ``test_clk`` in shift and
capture.

5 Port timing
=============

5.1 Budgets
-----------

Every data port is timed against its clock in the budgets below. An input
budget is the latest arrival at the pin after the mean clock arrival of
section 4.1, and an output budget is the time that the chip's path from the
pin may take before the next mean arrival. The minimum delay of every port
is 0 ns, so an input must not change before the mean arrival, and an output
may change from the mean arrival on. Sign-off adds 0.21 ns of setup and 0.05 ns of
hold uncertainty and derates cells and nets by 5% early and late.

.. list-table:: Port budgets in functional mode
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Clock
     - Input
     - Output
     - Period
   * - ``hit_valid``, ``hit_data``, ``seed_valid``, ``seed_data``,
       ``hit_ready``, ``seed_ready``
     - clk_core
     - 2.9 ns
     - 2.9 ns
     - 7.142 ns
   * - ``seg_valid``, ``seg_data``, ``seg_ready``
     - clk_core
     - 3.6 ns
     - 3.6 ns
     - 7.142 ns
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``
     - clk_ring
     - 22.5 ns
     - 22.5 ns
     - 50 ns
   * - ``scan_in``, ``scan_out``
     - clk_core
     - 3.214 ns
     - 3.214 ns
     - 7.142 ns

In shift and capture every data port is timed against ``test_clk`` with
18 ns in and out (45% of 40 ns). ``test_mode`` and ``scan_en`` are constant
in each sign-off mode and are not timed there. ``rst_core_n`` and
``rst_ring_n`` are asynchronous and bounded to 7.142 ns up to their
synchronizers, with no hold check.

5.2 Drivers and loads
---------------------

Sign-off assumed the drivers and loads below at the pins. A chip driver that
is weaker, or a load that is larger, must be checked against the budgets at
chip level.

.. list-table:: Drivers and loads at the pins
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - Driver
     - Load
   * - ``clk_core``, ``clk_ring``, ``test_clk``
     - ``sg13g2_buf_8``
     -
   * - every other input
     - ``sg13g2_buf_4``
     -
   * - ``hit_ready``, ``seed_ready``
     -
     - 20 fF
   * - ``seg_valid``, ``seg_data``
     -
     - 50 fF
   * - ``ring_out_valid``, ``ring_out_data``, ``scan_out``
     -
     - 20 fF

5.3 Latency
-----------

A segment leaves the block at most 20,564 cycles of ``clk_core``
(146.9 us) after its seed was accepted, while ``seg_ready`` is held high and
the hits of every accepted seed arrive without gaps (Specification,
section 5.3). The fit itself takes at most 128 cycles, and the rest is the
wait behind up to 255 earlier seeds. The latency is unbounded while
``seg_ready`` is held low or while a seed's hit group is missing. The
testbench measured a worst latency of 16,420 cycles in run R07, with both
hit banks of each engine full.

6 Resets
========

Each reset input passes a two-stage synchronizer on its own clock, which
delays both its assertion and its release by two cycles. The clock of a
domain must therefore run while its reset is asserted. During shift and
capture, ``test_mode`` holds both synchronized resets inactive.

The block is started as follows.

1. Hold ``test_mode`` and ``scan_en`` low and start ``clk_core`` and
   ``clk_ring``.
2. Drive ``rst_core_n`` and ``rst_ring_n`` low, in either order, for at least
   four cycles of their own clocks. The testbench counts the block as reset
   from the fourth ``clk_core`` edge.
3. Release both resets, in either order. A ring packet that meets the core in
   reset returns with its error flag set, and is sent again.
4. Load the t0, r(t) and geometry tables and the cut, tolerance and weight
   registers over the ring.
5. Write CONTROL (0x1000) with bit 0 set. ``hit_ready`` and ``seed_ready``
   stay low until this write.

A core reset alone empties every queue and drops the candidates in flight,
but keeps the tables. A ring reset alone drops the packet in the ring node
and leaves the core untouched. The effect of each reset and of a BIST start
is given in the interface specification, section 6.

7 Test
======

7.1 Modes
---------

The block has the four modes below, set by the two straps and by the BIST
select register.

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 35 50

   * - Mode
     - Straps
     - Use
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0
     - normal operation on ``clk_core`` and ``clk_ring``
   * - bist
     - as func, BIST started over the ring
     - March C- test of the SRAMs at 140 MHz
   * - shift
     - ``test_mode`` = 1, ``scan_en`` = 1
     - scan load and unload on ``test_clk``
   * - capture
     - ``test_mode`` = 1, ``scan_en`` = 0
     - scan capture on ``test_clk``

7.2 Scan chains
---------------

Every register is a mux-scan flip-flop. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The eight chains of run R05 are given below.

.. list-table:: Scan chains of run R05
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Value
   * - Chains
     - 8, ``scan_in[7:0]`` to ``scan_out[7:0]``
   * - Length
     - five chains of 720 flops and three of 719 (5,757 flops)
   * - Lockup latches
     - 2, ``scan_lockup_0`` and ``scan_lockup_1`` (``sg13g2_dllrq_1``)
   * - Clock gates
     - ``sg13g2_slgcp_1``, test enable on ``scan_en``

Every chain begins and ends on ``clk_core`` flops. The ``clk_ring`` flops
form one block inside one chain, with a lockup latch at each change between
the two trees. No chain ends on a synchronizer's first stage. The chip
connects the eight chains to its own test access, and shifts at up to
25 MHz. ``make check-scan-shift-sdf`` shifts every chain of the final
netlist at 25 MHz with the routed delays of the slow and the fast corner,
and fails on any timing-check message on a scan path.

7.3 BIST over the ring
----------------------

The memory BIST tests the macros whose bit is set in BIST_MASK (0x1001, all
twelve after reset), one at a time. A run is started and read as follows.

1. Write BIST_MASK if a subset is wanted.
2. Write CONTROL (0x1000) with bit 1 set. The input ports close and the
   datapath is flushed, and the configured bit is cleared.
3. Read STATUS (0x1010) until bit 2 (done) is set. Bit 1 is set while the
   run is busy.
4. Read STATUS bit 3 (failed) and BIST_FAIL (0x1011), which holds one bit
   per macro in the numbering of the interface specification, section 4.5.
5. Load the tables again and set the configured bit, since the tested tables
   hold test patterns.

Each ring packet is five bytes, with the command in bits 5:4 of the header
(0 write, 1 read) and a hop count in bits 3:0. A block performs a packet
whose hop count is 0 on entry and passes every packet on 16 ``clk_ring``
cycles later with its hop count decremented, so the ring master addresses
the three blocks by their order on the chip's ring. Packets to one block
must be at least 16 ``clk_ring`` cycles apart. The testbench's BIST run of
R04 took 223.2 us from the start to STATUS done, over all twelve macros.

8 Power
=======

The power of run R05 was computed at the typical corner from the
testbench's activity over the windows below.

.. list-table:: Power of run R05, typical corner
   :header-rows: 1
   :widths: 40 20 40

   * - Workload
     - Power
     - Window
   * - power_virus, both engines at four passes, every hit changing side
       in every pass
     - 58.1 mW
     - steady window of the run (115.3 to 165.6 us)
   * - bist, March test of every macro
     - 32.1 mW
     - from the BIST start to its end

The worst static drop of each rail, with the ten supply pins as ideal
sources, is given below. The limit is 1.6% at the virus power.

.. list-table:: Worst static drop of run R05
   :header-rows: 1
   :widths: 40 30 30

   * - Workload
     - VDD
     - VSS
   * - power_virus
     - 5.91 mV (0.492%)
     - 5.75 mV (0.479%)
   * - bist
     - 4.06 mV (0.338%)
     - 3.89 mV (0.325%)

The worst tiles lie between the engine 1 bank B column and the segment
memory, farthest from the pins. The chip's own drop up to the ten pins comes
on top of these figures.

9 Hand-off views
================

9.1 Views
---------

The views are built from the final layout by ``make gds`` and ``make
views``, which rebuild every stage whose inputs have changed. The views of
run R05 and what each rests on are listed below.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - Built from
   * - GDS
     - ``6_final.gds`` in the flow's results folder
     - the routed layout merged with the kit's SRAM GDS, every pin also on
       its metal's drawing datatype
   * - LEF
     - ``build/flow/views/segment_fitter.lef``
     - the routed layout, its pins and an obstruction of Metal1 to
       TopMetal1 with the openings of section 2.3
   * - Liberty
     - ``segment_fitter_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the routed layout, one session a corner, from the
       layout's constraints without port drivers, the kit's cell Liberty and
       the SRAM Liberty, and that corner's parasitics
   * - Parasitics
     - ``segment_fitter_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - one nominal extraction of the final DEF by OpenROAD with the kit's
       RC rules and the via resistances of its technology LEF, as in
       sign-off, capacitance scaled by 1.12, 1.0 and 0.88
   * - Netlist
     - ``segment_fitter.v``
     - the routed netlist with the scan chains
   * - Constraints
     - ``segment_fitter.sdc``
     - the layout's constraints, in which ``test_mode`` and ``scan_en`` are
       free and all three clocks are defined

The Liberty views rest on estimates in two places. The corners' parasitics
scale one nominal extraction, as sign-off's do. With them, the final netlist
gives sign-off's worst setup and hold slack of every mode within 2.1 ps
(``make check-views-timing``, run R05). The kit's SRAM Liberty has a characterized view at each of the three corners,
so no figure rests on a typical-only view, but its fast view is at 1.32 V
and -55 C against -40 C for the cells. Each pin's load is the total
capacitance of its net, lumped, where sign-off sees the net's resistance.

The setup and hold arcs of each view already hold the block's own on-chip
variation (late data against the early clock for setup, and the reverse for
hold). The clock-to-output arcs hold none, since their early and late tables
differ by about 5 ps, so the chip must apply its own derates to them.

9.2 Liberty read-back
---------------------

``make check-liberty`` times each corner's Liberty view under the port
constraints of sign-off in functional mode and compares the worst setup and
hold slack of each port group with those of a sign-off run
(``READBACK_SIGNOFF``, by default ``build/signoff/full``). The inputs have
the drivers of section 5.2 and the outputs its loads. Each budget counts from
the mean clock arrival of section 4.1, scaled by the late derate for setup
and by the early derate for hold. Sign-off counts it from the arrival at a
reference register near the mean on the same side of the derate, at inputs
and outputs alike, and takes no reconvergence credit there. The delay arcs
of the view are derated by 5% early and late, and its check arcs are used
as they stand.

The window is 50 ps both ways for every group. That is a little over half
the smallest port hold slack of the sign-off (0.088 ns at the fast corner),
so that no larger error can hide a hold violation. The views cannot match
sign-off exactly, since they rest on another extraction and on lumped pin
loads (section 9.1). ``make check-liberty-bad`` must fail on a copy of the
slow view without the setup arc of ``seed_valid``.

On the views of run R05 the read-back passes, with all 54 figures within
their window. The spread of view minus sign-off over the port groups is
given below.

.. list-table:: Liberty read-back of run R05, view minus sign-off
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - slow
     - typ
     - fast
   * - Input setup
     - -0.034 to +0.006 ns
     - -0.027 to +0.004 ns
     - -0.021 to +0.003 ns
   * - Input hold
     - 0.000 to +0.036 ns
     - -0.001 to +0.026 ns
     - -0.001 to +0.020 ns
   * - Output setup
     - -0.006 to -0.004 ns
     - -0.006 to -0.003 ns
     - -0.003 to -0.002 ns
   * - Output hold
     - -0.002 to 0.000 ns
     - 0.000 to +0.001 ns
     - -0.001 to 0.000 ns

The views are optimistic on input hold by at most 36 ps at the slow corner
and 20 ps at the fast one, where the smallest port hold slack is 0.088 ns.
The chip can time the block's ports with the views
and the margins above.

9.3 LEF read-back
-----------------

``make check-lef`` reads the LEF view with the kit's technology LEF and
compares it with the routed DEF. The outline, every pin's direction, use,
layer and shape, and the ten supply pins on TopMetal1 must match. On Metal1
to TopMetal1 the die may be open only inside the openings of section 2.3. No
obstruction may lie within its layer's spacing of a pin, every signal pin
must reach its edge clear of obstructions, and TopMetal2 must hold neither
obstructions nor pins. ``make check-lef-bad`` must fail on a moved pin with
an open layer, on the whole-layer obstructions of release 1.0, and on a hole
away from any pin.

``make check-lef-route`` reads the view as the chip does. A scratch top of
the kit's rows holds the block as a macro, with six signal pins of each of
the west, east and south edges wired to buffers beside them, and TopMetal2
straps over a VDD and a VSS pin joined by TopVia2. After routing, every net
must join its pin to its buffer, no routed metal or via may lie on an
obstruction of the block, each strap must have cuts on its pin, and the
router must leave no violation. The routers at hand enter an edge pin under
an obstruction of its own block without a fault, so the check of the routed
metal against the obstructions is the script's own. ``make
check-lef-route-bad`` must fail on the 1.0 view. The results on the R05
layout, with the view of release 1.0.1 and that of release 1.0, are given
below.

.. list-table:: LEF read-back of the R05 layout
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.0.1 view
     - Release 1.0 view
   * - Pins clear of obstructions within their spacing
     - 201 of 201
     - 0 of 201
   * - Signal pins with a clear path to their edge
     - 191 of 191
     - 0 of 191
   * - Routed pins reached clear of obstructions
     - 18 of 18
     - 0 of 18
   * - Strap via shapes on an obstruction
     - 0
     - 3
   * - Router violations
     - 0
     - 0

10 Chip-level checks
====================

The sign-off of run R05 covers the block alone. A chip-level check must
still cover the items below.

.. list-table:: Left to the chip
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Reason
   * - TopMetal2 taps
     - The ten supply pins are the block's only sources. The taps, their
       TopVia2 arrays and the chip's drop up to them are not in the block's
       sign-off.
   * - Density and fill
     - The block's DRC checked the kit's rules without density, and the
       block has no metal fill.
   * - SRAM macros
     - DRC and LVS treated the twelve SRAMs as black boxes. Their own
       layout is the kit's and is checked only at chip level.
   * - Port timing
     - The budgets of section 5 hold only if the chip's spine balances
       against section 4.1. The Liberty views differ from sign-off as
       section 9.2 gives.
   * - Register ring
     - The path from one block's ``ring_out`` to the next block's
       ``ring_in`` and the ring's hop order are the chip's.
   * - Antennas at the pins
     - The LEF view gives each pin's antenna areas, and nets that cross
       the block's edge are checked only at chip level.

11 Changes in release 1.1
=========================

Release 1.1 adds a chi-square ceiling on the segment output as an ECO on the
routed layout of release 1.0.1. The outline, the pins and their order, the
supply pins, the macros, the power grid and every cell of 1.0.1 that the
change keeps stay where they were, so the chip's floorplan and its
connections to the block do not change. The figures below come from run
R10, the sign-off of both layouts in one ``make signoff``.

11.1 Registers
--------------

Two registers join the ring's map (interface specification, sections 4.1
and 4.6). With CHI_CEILING at its reset value the block sends every segment,
exactly as 1.0.1 does.

.. list-table:: Registers added in release 1.1
   :header-rows: 1
   :widths: 15 20 10 15 40

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x1008
     - CHI_CEILING
     - rw
     - 0xFFFF
     - a segment whose chi-square is above it is held back
   * - 0x1015
     - SUPPRESSED
     - ro
     - 0x0000
     - segments held back, modulo 2^16

11.2 Segment stream
-------------------

A held-back segment never appears on ``seg_data``, and its seed credit is
returned as in 1.0.1. The track fitter must therefore not expect one segment
for every seed. The candidate IDs of the segments sent skip the held-back
ones, and since only ID bits 7:0 are sent, a run of 256 or more held-back
segments makes the IDs on either side of the gap alias. SEGMENTS plus
SUPPRESSED counts every segment read from the segment memory. A segment is
one cycle later on the port than in 1.0.1, and one more for each segment
sent ahead of it, which raises the latency bound to 20,566 cycles with two
engines (specification, section 11.2). The valid and ready rules of the
stream do not change.

11.3 Timing views
-----------------

The ports keep the budgets of section 5.1, which the sign-off of the ECO
layout checks in every mode and corner. The clock tree is that of 1.0.1
with 33 more registers on its leaves, and ``make check-clock`` on the ECO
layout measured the figures below.

.. list-table:: clk_core insertion delay and skew of the ECO layout, run R10
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - Insertion delay
     - Skew
     - Limit
   * - slow
     - 2.382 ns
     - 0.126 ns
     - 3.0 ns, 0.6 ns
   * - fast
     - 1.058 ns
     - 0.085 ns
     - 3.0 ns, 0.6 ns

The Liberty views of 1.1 are written from the ECO layout as section 9
describes, and differ from those of 1.0.1 where the new logic loads or
lengthens a port's path. The table below gives the largest change of each
port group at the slow and the fast corner, from ``eco/liberty_compare.py``
on the views of both layouts of R10. A positive change is a later output or a
larger setup requirement. Port groups that moved by under 20 ps are left
out.

.. list-table:: Largest change of the Liberty arcs from 1.0.1 to 1.1, run R10
   :header-rows: 1
   :widths: 25 25 25 25

   * - Ports
     - Arc
     - slow
     - fast
   * - ``seg_data``
     - clock to output
     - +459 ps
     - +149 ps
   * - ``seed_ready``
     - clock to output
     - +304 ps
     - -112 ps
   * - ``seg_ready``
     - setup
     - +284 ps
     - +99 ps
   * - ``scan_en``
     - setup
     - +369 ps
     - +127 ps
   * - ``test_mode``
     - setup
     - +1096 ps
     - +343 ps
   * - ``seg_valid``
     - clock to output
     - +44 ps
     - +13 ps
   * - ``clk_core``, ``test_clk``
     - minimum period
     - +248 ps
     - +11 ps (``clk_core``)

``seg_data`` bits 47:32 carry the chi-square, whose output register now
also drives the comparator, and ``seg_ready`` now also steers the judgement
of the next segment. ``test_mode`` and ``scan_en`` are constant in each
mode, as section 5.1 states. The chip must read its port timing from the
1.1 views, not from those of 1.0.1.

11.4 Test
---------

The 33 new registers are scan flip-flops on the chains, which are now six
of 724 flops and two of 723 (5,790 flops), with the same two lockup latches
and the same ends. The BIST, its start over the ring and its read-back are
those of 1.0.1.

12 The 160 MHz grade (release 1.2)
==================================

Release 1.2 adds a second grade of the 1.1 design with ``clk_core`` at
6.25 ns (160 MHz), laid out anew on the footprint of 1.1 (specification,
section 12). The chip can take either grade into the same place. The grade
is signed off in run R17 and released in run R18 (tag ``v1.2``). Its layout
is that of run R15, which R16 and R17 rebuilt byte for byte, so the figures
below, which come from run R15, stand for the release.

12.1 What stays the same
------------------------

The outline, the pins with their shapes, layers and order, the ten
TopMetal1 supply pins, the power grid and the places of the twelve macros
are those of 1.1, so the chip's floorplan and its TopMetal2 taps do not
change. The function, the registers of the ring, the BIST and the segment
stream are those of 1.1 (section 11), and every cycle figure holds. The
port budgets stay in nanoseconds (section 5.1), so the chip's paths to and
from the block keep their budgets at either grade.

12.2 Views
----------

The grade's views are built as section 9 describes, in ``build/grade160``,
and its hand-off folder is ``build/grade160/handoff`` with its own manifest.
The mode constraints in that folder are the block's with the core period
and the reset bound at 6.25 ns. The views were read back as those of 1.1:
the LEF against the routed DEF and by a routed top, the Liberty views
against the grade's sign-off, and the netlist's timing.

12.3 Timing views
-----------------

The grade's cells and wires are new, so every arc of its Liberty views
differs from 1.1's. The table below gives the largest change of each port
group from the views of 1.1 to those of the grade, by
``eco/liberty_compare.py`` on the views of run R15. A positive change is a
later output or a larger setup requirement. 180 tables of the slow view and
160 of the fast view have another shape in the two views and are not
compared.

.. list-table:: Largest change of the Liberty arcs from 1.1 to the grade, run R15
   :header-rows: 1
   :widths: 25 25 25 25

   * - Ports
     - Arc
     - slow
     - fast
   * - ``hit_data``
     - setup
     - +1151 ps
     - +554 ps
   * - ``seed_data``
     - setup
     - +1217 ps
     - +420 ps
   * - ``hit_valid``
     - setup
     - -524 ps
     - -130 ps
   * - ``hit_ready``
     - clock to output
     - +456 ps
     - +189 ps
   * - ``seed_ready``
     - clock to output
     - -1001 ps
     - -301 ps
   * - ``seg_data``
     - clock to output
     - +942 ps
     - +314 ps
   * - ``seg_valid``
     - clock to output
     - +624 ps
     - +230 ps
   * - ``seg_ready``
     - setup
     - +279 ps
     - +129 ps
   * - ``ring_in_data``
     - setup
     - +1130 ps
     - +568 ps
   * - ``ring_out_data``
     - clock to output
     - -1234 ps
     - -503 ps
   * - ``scan_out``
     - clock to output
     - +220 ps
     - +325 ps
   * - ``clk_core``, ``test_clk``
     - minimum period
     - -626 ps
     - -210 ps

Each port meets its budget in the grade's sign-off, in every mode and
corner. The port buffers stand beside their pins, so the largest input
capacitance of the slow view is 0.031 pF, against 0.26 pF in 1.1. The chip
must take the grade's port timing from the grade's views.

12.4 Clock and power
--------------------

The clock trees are built as in 1.1, with the SRAM clocks a level up the
tree (specification, section 12.5). ``make check-clock`` measured the
figures below on the grade's layout.

.. list-table:: Clock insertion delay and skew of the grade, run R15
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Corner
     - Insertion delay
     - Skew
     - Limit
   * - ``clk_core``
     - slow
     - 2.542 ns
     - 0.266 ns
     - 3.0 ns, 0.6 ns
   * - ``clk_core``
     - fast
     - 1.134 ns
     - 0.137 ns
     - 3.0 ns, 0.6 ns
   * - ``clk_ring``
     - slow
     - 1.270 ns
     - 0.080 ns
     - 3.0 ns, 0.6 ns
   * - ``clk_ring``
     - fast
     - 0.561 ns
     - 0.031 ns
     - 3.0 ns, 0.6 ns
   * - ``test_clk``
     - slow
     - 2.634 ns
     - 0.266 ns
     - 3.0 ns, 0.6 ns
   * - ``test_clk``
     - fast
     - 1.176 ns
     - 0.137 ns
     - 3.0 ns, 0.6 ns

The skew of ``clk_core`` is twice that of 1.1 (0.126 ns slow), since the
SRAM clocks now arrive first. The virus power at 160 MHz is 66.2 mW against
58.45 mW for 1.1 at 140 MHz, and the worst tile drops 0.535% (6.42 mV) on
VDD and 0.514% on VSS against the 1.6% limit. The chip's supply taps serve
either grade.

13 The compact derivative (release 1.3)
=======================================

Release 1.3 adds a compact derivative of the 1.1 design at 140 MHz, laid
out anew in a smaller outline derived at 65% utilization (specification,
section 14). Its function, registers, cycle figures, modes and port
budgets are those of 1.1. It is a new footprint: the chip places it as a
new macro. The figures below come from run R20, whose layout the sign-off
runs of the release rebuilt byte for byte.

13.1 Footprint
--------------

The block measures 1403.52 x 1821.96 um (2,557,157 um2) against
1551.36 x 2014.74 um (3,125,587 um2) for 1.1, 18.2% less, or 1.71 mm2 for
the chip's three station blocks. The core is 1383.36 x 1799.28 um, inset
10.08 um east and west and 11.34 um north and south, as in 1.1. Signals
route on Metal2 to Metal5, the grid uses Metal1, Metal5 and TopMetal1, and
nothing of the block is drawn on TopMetal2.

13.2 Pins
---------

The ports keep the edges and, on each edge, the order of 1.1, so the chip's
wiring to the block keeps its order. Their places along the edges are new.
The west run is centred at mid-height with the spacing of 1.1, and the
east and south pins are spread with the sides (specification,
section 14.5). The two tables below are generated from the derivative's
LEF view by ``make compact-pin-table PIN_TABLE_FILE=...``.

.. include:: integration_pins_compact.rst

13.3 Supply pins and power
--------------------------

The chip feeds each rail at the ten TopMetal1 pins of the table above, one
of each net near each corner of the core (138.3 um in) and one at its
centre, from its TopMetal2 taps. The positions differ from those of 1.1,
so the chip's taps move with the footprint. The sign-off's drop analysis
takes these ten pins as its only sources. The static drop is given below.

.. list-table:: Power and static drop of the derivative, run R20
   :header-rows: 1

   * - Workload
     - Power
     - Worst VDD tile
     - Worst VSS tile
   * - power_virus, steady window
     - 57.8 mW
     - 8.14 mV (0.678%)
     - 8.89 mV (0.740%)
   * - bist, March test
     - 32.0 mW
     - 3.44 mV (0.287%)
     - 3.23 mV (0.269%)

The drop is 1.4 to 1.5 times that of 1.1 (0.494%), under half the 1.6%
limit, since the rails stop at the standing banks and the smaller die
carries the same current. The worst tiles lie in engine 0's rows near
(900, 200) to (1040, 300) um.

13.4 Clocks
-----------

The clock structure is that of 1.1 (section 10.1 of the specification),
with the ``clk_core`` trunk of five ``sg13g2_buf_16`` over 1,272 um to the
die centre. ``make compact-check-clock`` measured the figures below.

.. list-table:: Clock insertion delay and skew of the derivative, run R20
   :header-rows: 1

   * - Clock
     - Slow insertion, skew
     - Fast insertion, skew
   * - ``clk_core``
     - 2.408 ns, 0.114 ns
     - 1.083 ns, 0.062 ns
   * - ``clk_ring``
     - 1.100 ns, 0.079 ns
     - 0.469 ns, 0.030 ns
   * - ``test_clk``
     - 2.507 ns, 0.159 ns
     - 1.128 ns, 0.088 ns

13.5 Views and timing
---------------------

The views are built as section 9 describes, in ``build/compact``, and its
hand-off folder is ``build/compact/handoff`` with its own manifest. They
were read back as those of 1.1: the LEF against the routed DEF and by a
routed top, the Liberty views against the derivative's sign-off, and the
netlist's timing in every mode against the sign-off's slack.

The derivative's cells and wires are new, so its Liberty arcs differ from
1.1's. The table below gives the largest change of each data port group
from 1.1's views to the derivative's, by ``eco/liberty_compare.py`` on the
views of run R20. A positive change is a later output or a larger setup
requirement. 176 tables of the slow view and 172 of the fast view exist
in 1.1's views alone, since their arcs have other shapes, and are not
compared.

.. list-table:: Largest change of the Liberty arcs from 1.1 to the derivative, run R20
   :header-rows: 1
   :widths: 25 25 25 25

   * - Ports
     - Arc
     - slow
     - fast
   * - ``hit_data``
     - setup
     - +1239 ps
     - +482 ps
   * - ``seed_data``
     - setup
     - +1672 ps
     - +607 ps
   * - ``hit_valid``
     - setup
     - -518 ps
     - -333 ps
   * - ``hit_ready``
     - clock to output
     - +521 ps
     - +231 ps
   * - ``seed_ready``
     - clock to output
     - -671 ps
     - -202 ps
   * - ``seg_data``
     - clock to output
     - +1625 ps
     - +547 ps
   * - ``seg_valid``
     - clock to output
     - +864 ps
     - +354 ps
   * - ``seg_ready``
     - setup
     - +541 ps
     - +232 ps
   * - ``ring_in_data``
     - setup
     - -799 ps
     - -394 ps
   * - ``ring_out_data``
     - clock to output
     - -1212 ps
     - -537 ps

Each port meets its budget in the derivative's sign-off, in every mode and
corner. The chip must take the derivative's port timing from its own views.

13.6 What differs from 1.1 for the chip
---------------------------------------

* The outline, the pins' places and the ten supply pins are new, so the
  block is placed as a new macro, with its TopMetal2 taps at the new pins.
* The ports and their order on each edge are those of 1.1.
* The Liberty arcs moved as the table above gives, within the port budgets.
* Power and clock figures are close to 1.1's; the worst static drop is
  0.740% against 0.494%.

14 Release 1.4: spare cells and the metal-only ECO
==================================================

Release 1.4 lays the compact derivative out anew as a base with spare
cells, and changes the fit's drop rule on the base with those spares and
new wiring alone (specification, section 15). The chip takes the ECO's
layout. Its base layers equal the base's, so a later change of the same
kind needs new metal and via masks only. The figures below come from run
R23.

14.1 Footprint, pins and supply
-------------------------------

The outline, the ports, the pin shapes and their order, the supply pins
and the layers are those of release 1.3 (section 13), and the sign-off's
frozen items hold them for the ECO against the base. The chip's wiring to
the block, its taps and its place for the macro do not change.

14.2 Spare cells
----------------

The base holds 76 clusters of 14 spare cells, 1,064 cells and 14,479 um2,
spread over the rows (specification, section 15.3). A cluster has an
inverter, a NAND2, a NOR2, an AOI21, an OAI21, a 2-input multiplexer, an
XOR2, an XNOR2, a buffer of drive 4, a scan flip-flop with reset, an
antenna diode and three tie cells. Every spare is named
``spare_NN_TYPE``. The spare flip-flops are the block's only flops off the
scan chains. Their clock, data and scan pins are tied low and their reset
is held, so they draw no clock power and hold 0. The ECO uses 8 spares
(5 MUX2 and 3 AOI21), and 1,056 remain for later changes.

14.3 The change at the ports
----------------------------

A pass drops its worst hit only while at least five hits are in the mask,
so a segment keeps at least four hits. A four-hit segment that release 1.3
cut to three keeps its fourth hit and reports the higher chi-square of
that fit. Under a CHI_CEILING between the two figures a segment that 1.3
sent is therefore held back, SUPPRESSED counts it, and the segment IDs on
the port show the gap of interface section 4.6. Ports, registers, cycle
counts and the latency bound are those of 1.1 (interface, section 4.7).

14.4 Masks
----------

The ECO binds 8 spares and rewires 30 nets. Every other net keeps its
wiring, which the router held while the changed nets were routed. ``make
compact-eco-masks`` compares the base's and the ECO's GDS layer by layer.
Every front-end and contact layer is equal. The layers in the table below
differ, and they are the ECO's masks.

.. list-table:: Masks of the 1.4 ECO against its base (run R23)
   :header-rows: 1

   * - Layer
     - Changed shapes
   * - Metal2, Metal3
     - the wiring of the 30 rerouted nets
   * - Metal4
     - shapes that two rerouted nets had in the base and lost
   * - Via1, Via2, Via3
     - the cuts of the rerouted nets

14.5 Port timing
----------------

The ECO's Liberty views equal the base's within 1 ps in every table at the
slow and fast corners, and the pin capacitances are equal. Against the
views of release 1.3 the base's arcs moved with the new placement and
clock tree. The table below gives the largest change of any table of each
group at the slow corner. Every port meets its budget in the sign-off.

.. list-table:: Largest change of the base's slow view against release 1.3 (run R23)
   :header-rows: 1

   * - Ports
     - Arc
     - Change
   * - ``hit_data``, ``hit_valid``, ``seed_data``
     - setup and hold constraints
     - up to +0.97 ns
   * - ``seed_valid``, ``seg_ready``
     - setup and hold constraints
     - up to -0.55 ns
   * - ``seg_data``, ``seg_valid``, ``hit_ready``, ``seed_ready``
     - clock to output
     - up to -0.60 ns
   * - ``ring_in_*``, ``ring_out_*``
     - constraints and clock to output
     - up to +0.69 ns and -0.36 ns
   * - ``scan_en``, ``test_mode``
     - constraints, constant in function mode
     - up to -3.06 ns and +0.67 ns
   * - ``clk_core``, ``test_clk``
     - clock insertion
     - -0.15 ns

15 Release 1.5: the low-power revision
======================================

Release 1.5 replaces the 1.4 block with the same function, outline, ports
and pins, so the chip's wiring and floorplan stay as they are. Its views
are in ``build/lowpower/handoff`` with their manifest, written and read
back as 1.4's (run R28).

15.1 Power
----------

The table below gives the block's power at three workloads of the bench,
each in a sign-off run of its own (run R29). The chip's budget for three
blocks falls from 174.1 mW to 72.4 mW at the virus workload.

.. list-table:: Power of one block, 1.4 against 1.5 (run R29)
   :header-rows: 1

   * - Workload
     - 1.4
     - 1.5
   * - Virus (steady window of power_virus)
     - 58.04 mW
     - 24.12 mW
   * - Typical (random run, seed 1, with its gaps)
     - 52.63 mW
     - 22.91 mW
   * - Idle (clk_core running, tables loaded, no transfer)
     - 18.22 mW
     - 4.58 mW
   * - BIST (R28)
     - not measured
     - 19.49 mW

15.2 Static drop
----------------

At the virus power the worst 20 um tile drops 3.66 mV (0.305%) on VDD and
4.26 mV (0.355%) on VSS, against 0.693% and 0.774% for 1.4, at the same
five supply pins per rail. The map is ``runs/ir_virus_VSS_r28_lp.png``.
The BIST workload drops 0.254% and 0.232%.

15.3 Port timing
----------------

Every port meets its budget in the revision's sign-off, whose port
constraints are the budgets of the interface specification. Against the
1.4 base's views the arcs moved with the new clock tree and placement:
the clock insertion grew by 0.38 ns at the slow corner, since the units'
registers now sit behind a second gate. The table below gives the
largest change of any table of each group at the slow corner. 156 tables
of the 1.4 slow view (85 of the fast) have no counterpart under the same
key in 1.5's; those listed by the comparison are output transition
tables.

.. list-table:: Largest change of 1.5's slow view against the 1.4 base's
   :header-rows: 1

   * - Ports
     - Arc
     - Change
   * - ``hit_data``, ``seed_data``
     - setup and hold constraints
     - up to -1.39 ns
   * - ``hit_valid``, ``seed_valid``, ``seg_ready``
     - setup and hold constraints
     - up to +0.99 ns
   * - ``seg_data``, ``seg_valid``, ``hit_ready``, ``seed_ready``
     - clock to output
     - up to +1.43 ns
   * - ``ring_in_*``, ``ring_out_*``
     - constraints and clock to output
     - up to -0.57 ns and +0.78 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - constraints and clock to output, constant in function mode
     - up to +3.21 ns
   * - ``clk_core``, ``test_clk``
     - clock insertion
     - +0.38 ns

16 Releases 1.4.1 and 1.5.1: core-reset repair
==============================================

Releases 1.4.1 and 1.5.1 replace the 1.4 block with the same function,
outline, ports and pins, so the chip's wiring and floorplan stay as they
are. Their views are in ``build/repair/handoff`` and
``build/lp_repair/handoff`` with their manifests, written and read back
as those of 1.5.

16.1 Ring master
----------------

With either release a read that meets a core reset returns the register
as it stood before the reset, or the error flag, and an odd table write
after a core reset completes the word whose even half was written before
it (interface specification, sections 3.2 and 4.2).

Releases 1.0 to 1.5 clear both registers at a core reset. A chip with one
of them avoids the two defects when its ring master follows two rules.

1. A read whose packet was inside the node while ``rst_core_n`` was low,
   that is within 16 ``clk_ring`` cycles after its header, is read again,
   even when it returns as performed.
2. After a core reset the even half of an unfinished table word is sent
   again before its odd half.

16.2 Port timing
----------------

Both releases are laid out anew, so their Liberty arcs differ from the 1.4
base's although the pins do not move. Every port meets its budget in each
release's sign-off. The table below gives the largest change of any table
of each group at the slow corner, by ``make repair-view-compare`` on the
views of run R32. A positive change is a later output or a larger
constraint. 138 tables of the 1.4 slow view have no counterpart under the
same key in 1.4.1's, and 134 in 1.5.1's. At the fast corner every change
is smaller, up to +1.36 ns (1.4.1) and +1.63 ns (1.5.1) on ``scan_en``
and within 0.53 ns on every functional port.

.. list-table:: Largest change of the slow views of 1.4.1 and 1.5.1 against the 1.4 base's, run R32
   :header-rows: 1

   * - Ports
     - Arc
     - 1.4.1
     - 1.5.1
   * - ``hit_data``, ``seed_data``
     - setup and hold constraints
     - up to -1.11 ns
     - up to -1.32 ns
   * - ``hit_valid``, ``seed_valid``, ``seg_ready``
     - setup and hold constraints
     - +0.79 ns to -0.55 ns
     - +0.65 ns to -0.95 ns
   * - ``seg_data``, ``seg_valid``, ``hit_ready``, ``seed_ready``
     - clock to output
     - +0.93 ns to -0.31 ns
     - up to +0.79 ns
   * - ``ring_in_*``
     - setup and hold constraints
     - up to -0.64 ns
     - -0.53 ns to +0.25 ns
   * - ``ring_out_*``
     - clock to output
     - up to +0.22 ns
     - up to +0.61 ns
   * - ``rst_core_n``, ``rst_ring_n``
     - recovery and removal
     - within 0.04 ns
     - up to -0.37 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - constraints and clock to output, constant in function mode
     - up to +3.23 ns
     - up to +3.88 ns
   * - ``clk_core``
     - clock insertion
     - +0.08 ns
     - +0.35 ns

The chip must take the port timing of either release from its own views.
