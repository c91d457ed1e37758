==========================================
R07 Sign-off run of the corrected hand-off
==========================================

1 Purpose
=========

Release 1.0.1 corrects two defects of the 1.0 hand-off and adds the latency
figure. The LEF abstract now leaves every pin open on its own layer, the
scan chains are shifted on the final netlist with routed delays, and the
testbench measures the latency from seed to segment against a bound in the
specification. The RTL, constraints, layout scripts and locked limits are
those of 1.0, so the layout must come out as that of R05.

2 Run
=====

``make signoff SIGNOFF_ARGS=--record RUN=R07`` was run on commit 3dc2757 in
a clean clone with an empty build folder. It took 88 minutes on 8 threads,
beside a CI run on the same machine for its first 25 minutes. Synthesis and
every layout stage gave the netlist and layout of R05: 54,798 synthesized
cells, 62,447 placed cells, 900,140 um2 of cells, and a final picture and
drop maps equal to those of R05 byte for byte. The worst-path excerpt
differs from ``worst_paths_r05.txt`` in its run name alone, so the R05
files stand for R07.

3 Sign-off
==========

The whole sign-off passed, with 30 checks passed and none failed. The bench
check now runs bank_fill in the place of the smoke run, and the record
holds four more figures, the worst and mean latency of the power_virus and
bank_fill runs. Each check's line is in ``signoff_r07.txt``.

.. code-block:: text

   SIGNOFF PASS segment_fitter: 30 passed; not applicable: frozen, rebuilt, levels, record
   setup_slack_ns 0.50967   hold_slack_ns 0.044434   power_mw 58.144   synth_cells 54798
   bench_cycles_per_candidate 63.47   bench_virus_sign_flip_share 1
   bench_virus_latency_worst_cycles 8027   bench_virus_latency_mean_cycles 4121.2
   bench_bank_fill_latency_worst_cycles 16420   bench_bank_fill_latency_mean_cycles 11960.1

Coverage stayed at 100.0% of lines and branches (99.8% and 99.9% by the main
bench alone), and mutants at 29 of 30 and 18 of 20, with the survivors 24,
96 and 109 of R05.

4 Own checks
============

Every own script of ``make signoff`` passed. The lines below are from its
log.

.. code-block:: text

   clock: PASS, insertion and skew within their limits at both corners
   hold_buffers: PASS, 831 hold buffers, 9669 um2 of 900140 um2 of cells, 1.07 %, limit 8.0 %
   check-reset-x: PASS, 12 control outputs, 0 with X, 6 of 6 orders passed
   check-scan-shift: PASS, 6_final.v, 8 chains of 719 to 720 flops, 2 lockup latches, 8 of 8 chains shifted right, 0 trace failures
   ir_map_virus: VDD PASS, worst tile at (1260 1160) um of 20 um: 5.91 mV, 0.492 % of 1.2 V (limit 1.6 %)
   ir_map_bist: VDD PASS, worst tile at (860 1800) um of 20 um: 4.06 mV, 0.338 % of 1.2 V (limit 1.6 %)
   check-views-timing: PASS, 0 of 8 comparisons failed
   liberty-readback: PASS, 54 figures within their window
   check_lef: PASS clearance: 201 of 201 pin shapes with no obstruction within their layer's spacing
   check_lef: PASS access: 191 of 191 signal pins reach their die edge free of obstructions
   lef_route: PASS access: 18 of 18 pins reached clear of the block's obstructions
   lef_route: PASS routing: 0 violations in lef_route_drc.rpt
   bist-final: PASS, 4 of 4 runs
   check-scan-shift-sdf: slow PASS, 8 of 8 chains shifted right, 0 timing-check messages (0 accepted)
   check-scan-shift-sdf: fast PASS, 8 of 8 chains shifted right, 0 timing-check messages (0 accepted)
   worst_paths: PASS, 40 paths of 4 modes from build/signoff/full in runs/worst_paths_r07.txt

4.1 LEF abstract
----------------

``flow/abstract.tcl`` now writes each layer's obstruction as the die less a
ring of the layer's minimum spacing around each pin (0.21 um on Metal2 and
Metal3, 1.64 um on TopMetal1, from the kit's technology LEF) and, for a
signal pin, a channel of that width to its edge. Every signal pin of this
block touches its edge, so the ring already reaches it. The table compares
the two abstracts on the same layout.

.. list-table:: LEF read-back, release 1.0 and 1.0.1
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - 1.0
     - 1.0.1
   * - Pin shapes clear of obstructions within their spacing
     - 0 of 201
     - 201 of 201
   * - Signal pins with a clear path to their edge
     - 0 of 191
     - 191 of 191
   * - Routed pins reached clear of obstructions (scratch top)
     - 0 of 18
     - 18 of 18
   * - TopVia2 shapes of the two straps on an obstruction
     - 3
     - 0

The scratch top of ``make check-lef-route`` places the block among the
kit's rows, wires six pins of each of the west, east and south edges to
buffers, and drops TopMetal2 straps with TopVia2 onto one VDD and one VSS
pin. The router reached all 18 pins, and left no violation. The router
reached the pins of the 1.0 abstract too, through its obstructions, and
the power grid put its vias on them. The check of the routed metal and
vias against the obstructions is therefore the script's own, and it fails
on the 1.0 abstract (``make check-lef-route-bad``). The excerpt is
``lef_route_readback.txt``.

4.2 Scan shift with routed delays
---------------------------------

``make check-scan-shift-sdf`` shifted all eight chains of the final netlist
at 25 MHz with the routed SDF of the slow corner (maximum delays) and the
fast corner (minimum delays). Every timed cell was annotated on the bench's
instance: 61,515 of 61,527 in full and the 12 SRAM macros in part, since
their Liberty has no arc from ``A_BIST_CLK`` to ``A_DOUT``. The 887 tie
cells have no timing in the kit's models. The simulator gave no
timing-check message at either corner, so none was accepted. ``scan_out``
settled 3.583 ns (slow) and 1.470 ns (fast) after the shifting edge, well
ahead of the strobe at 20 ns.

The bad case delays the clock of ``u_converter.index_q[4][0]`` by 248 ps in
a copy of the fast SDF, which puts its scan data change inside its hold
window, and the wire to ``scan_out[3]`` by 25 ns. The run failed with 388
timing-check messages on that flop's scan input and on the late output, as
it must.

4.3 Latency
-----------

The specification, section 5.3, bounds the latency from seed to segment at
20,564 cycles with two engines, while ``seg_ready`` is high and every hit
group arrives. The power_virus run measured a worst latency of 8,027
cycles (mean 4,121.2) and the bank_fill run, which fills both hit banks of
each engine and the seed queue, 16,420 cycles (mean 11,960.1). Each run
fails above the bound. A candidate's own fit takes at most 128 cycles, four
iterations of 31 cycles and a beat of 32, which meets the trigger latency
budget. The rest is queueing, which the budget does not cover.

5 Not checked
=============

The scan shift with delays shows whether a timing check fired, not the
margin, so the fast corner's shift hold slack of +0.044 ns is the timer's
figure alone. The latency bound is derived by reading the RTL. The routed
LEF read-back routes 18 of 191 signal pins and taps 2 of 10 supply pins.
After the run, the bad case of every own layout check was run on this
build, and each failed as it must: the LEF read-back on a moved pin with an
open layer, on the 1.0 obstructions and on a stray hole, the routed LEF
read-back on the 1.0 abstract, the routed scan shift on its late clock and
late output, the Liberty and timing read-backs, the clock, hold-buffer and
drop map checks, the BIST on the final netlist and the worst-path excerpt.

.. code-block:: text

   check-lef-bad: the check failed on the obstructions of 1.0, as it must
   check-lef-bad: the check failed on a hole away from any pin, as it must
   check-lef-route-bad: the 1.0 abstract failed on pin access and the taps, as it must
   check-scan-shift-sdf-bad: the run failed on the scan input of u_converter.index_q[4][0]$_DFF_P_ and on the late scan_out[3], as it must
