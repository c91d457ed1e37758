=====================================
R14 Trials of the 160 MHz grade
=====================================

1 Purpose
=========

The grade is laid out on the footprint of 1.1 with clk_core at 6.25 ns.
Six trials, each a full run of the grade's flow from its synthesis, judged
the plan's ideas one or two at a time. The regions trial between trials 3
and 4 is run R13.

2 Runs
======

Every trial synthesized the patched RTL against the grade's constraints at
the high effort (commit 399430b onwards), with 8 threads. The die, core and
pins are those of 1.1, and the block's macro plan stands. The figures of the
layout come from the ECO stage's own report after its extraction. The
sign-off runs were ``signoff run signoff/segment_fitter_160.toml --only
slack,electrical,clocks``.

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Change
     - Routed, before ECO (ns)
     - After ECO (ns)
     - Sign-off setup, hold (ns)
   * - 1
     - the block's flow on the fixed footprint
     - not kept
     - +0.005
     - -0.001, +0.088
   * - 2
     - tie cells for tied SRAM pins, 14 SRAM clock pins a level up
     - -0.265
     - -0.043
     - not run
   * - 3
     - every SRAM clock pin with a leaf of its own up, repairs before
       routing keep 0.15 ns
     - -0.203
     - -0.102
     - -0.042, not read
   * - 4
     - the routed ECO keeps 0.1 ns
     - -0.203
     - +0.029
     - +0.033, +0.078
   * - 5
     - read registers at their SRAM pins after global placement, fanout
       guard on the SRAM clocks' parent nets
     - -0.111
     - +0.060
     - +0.036, +0.057
   * - 6
     - port buffers beside their pins after global placement
     - -0.069
     - +0.030
     - +0.005, +0.078

3 Findings
==========

Trial 1 missed setup by 0.9 ps on one bank read, ``gen_engine[1]``'s A bank
to ``dout_q[19]``, and failed the slew of five SRAM mask pins:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 5 pins over; worst u_converter.u_geom_ml0.gen_macro.u_macro/A_BIST_BM[21] 0.684 ns (at most 0.5952)
   fail setup/func/slow_1p08V_125C: -0.000858 ns (at least 0), gen_engine[1].u_bank.u_bank_a.gen_macro.u_macro/A_DOUT[19] to gen_engine[1].u_bank.u_bank_a.dout_q[19]$_DFF_P_/D

The mask pins shared their tie nets with flop reset pins across the die, and
the repair had buffered those nets in chains of ``sg13g2_buf_1`` whose slew
the layout's timer, which treats them as constant, never saw (0.039 ns in
its report against 0.684 ns in sign-off). Trial 2 gave the tied SRAM pins
tie cells of their own, and every later trial passed the electrical items.

The clock move of trial 2 took only pins whose leaf net held one SRAM pin,
14 of 24, and engine 0's datapath (``s3_rs``, ``s3_rc``) then missed. Trial
3 took both clock pins of a macro together and added the repair margin,
which brought the reads to +0.04 ns and more, but the ECO repaired the
solver's multiplier select (``u_solver.stage[2]`` to ``u_mult_a.high_q``,
an ``o21ai_1`` driving 51 fF at 0.79 ns slew) to +0.005 ns before routing,
and the routed nets brought it back to -0.102 ns. Trial 4 kept 0.1 ns in the
ECO and passed.

Trial 5 followed the review (design review, section 5, G1 and G10). 419 read
registers moved to their SRAM pins, 22 of 24 SRAM clock pins moved a level
up and those of ``rt_ml1`` kept their leaf. The read bits behind a repeater
fell from 34 (trial 3) to 22 of 528, and the routed layout before its ECO from
-0.203 ns to -0.111 ns. Its table by unit, from ``make period-timing`` with
the layout's extraction:

.. code-block:: text

   clk_core setup at 6.250 ns: WNS 0.060 ns, TNS 0.0 ns, 0 failing of 12553 endpoints
   engine datapaths 0.087, hit-bank read registers 0.150, solver 0.061, seed-queue read registers 0.116,
   converter 0.060, sequencer 0.277, segment output 0.316, output ports 0.745

A whole sign-off of trial 5 (``make grade-signoff``) passed the floorplan,
reset, clock, hold-buffer and scan checks and 27 of the sign-off's checks.
The sign-off failed on one bench run, ring_traffic with seed 1, whose
construction check fails at 6.25 ns (section 4), and so on coverage,
mutants and the gate-level runs, and on its record, which had no row yet.
The views, their read-backs, bist-final and the routed scan shift then ran
on the layout of trial 6, which the build had started meanwhile. All passed
but the Liberty read-back, which compared trial 6's views with trial 5's
sign-off. Trial 5's port cells stood up to 1 mm from their pins, and
``hit_data[10]`` showed 0.31 pF at the port in the slow Liberty view.
Trial 6 moved the 188 data port buffers beside their pins after global
placement. No port cell then stands more than 143 um from its pin, the
largest port capacitance of the slow view fell to 0.031 pF, and the
Liberty read-back against that layout's own sign-off passed 54 of 54
figures. The setup slack fell to +0.005 ns, on the reads of ``geom_ml0``,
whose read registers fill the eight rows between its halo and that of
``rt_ml0``. Two
builds of trial 6 from two build folders gave the same final DEF byte for
byte.

The settings of trial 6 are those of the grade's sign-off (run R15).

4 Bench at 6.25 ns
==================

The locked bench's ring_traffic run asks that more than a third of its
table writes among hits have one possible access slot. At 6.25 ns, exactly
eight core periods to a ring period, the sign-off's simulator draws 9 of 30
for seed 1, and the run fails. The design is cycle for cycle that of 1.1.

.. code-block:: text

   30 table writes of new values among hits, 9 with one possible slot; 34 segments with hits of a written entry in the write's window, 21 of them changed by the write
   BENCH FAIL ring_traffic: core cycle 79924, ring cycle 9990: bench: edge case not constructed: table writes with one possible slot

The same run draws 14 of 34 at 7.142 ns in the sign-off's simulator, and
14 of 31 at 6.25 ns in the project's simulator, whose random draws differ.
Seed 2 draws 16 of 28 at 6.25 ns and passes. Since the sign-off counts
coverage and draws mutants only when every bench run passes, both checks
stop on this run. The four items stand in ``signoff/pending``.
