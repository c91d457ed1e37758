==================================
R03 First full pass and sign-off
==================================

1 Purpose
=========

The placed trial netlist is taken through the clock tree, routing, the
ECO, fill and GDS, and the whole sign-off runs on it in all four modes,
however dirty, to list every miss.

2 Run
=====

The layout was built with the flow of commit 6c206c6 (``make gds views``)
and judged by ``signoff run signoff/segment_fitter.toml`` on that commit.
The own clock and hold-buffer checks ran on the same layout.

.. list-table:: Layout stages of the first pass
   :header-rows: 1

   * - Stage
     - Slow setup WNS (ns)
     - Fast hold WNS (ns)
     - Notes
   * - Clock tree
     - +0.672
     - +0.100
     - clk_core latency 2.54 to 2.78 ns, 25 levels
   * - Global route
     - +0.525
     - +0.059
     - no overflow
   * - Detailed route
     - n/a
     - n/a
     - 0 violations
   * - Final
     - +0.425
     - +0.035
     - ECO found nothing to repair

3 Misses
========

The whole sign-off failed. Its report gave these lines.

.. code-block:: text

   ERROR rtl          yosys exited with 1: ERROR: Cannot add cell `\clk_core_trunk_0' because a
                      signal with the same name was already created
   FAIL  parasitics   662 of 63761 loaded nets have no or partial parasitics: clk_core_trunk_0 ...
   FAIL  electrical   slew/func/slow_1p08V_125C: 5 pins over; worst
                      u_converter.u_geom_ml0.gen_macro.u_macro/A_BIST_BM[26] 0.6806 ns (at most 0.5952)
   FAIL  slack        hold/shift/fast_1p32V_m40C: -0.093103 ns, ring_in_data[5] to
                      u_ring_node.data_q[1][5]$_DFF_P_/D; 9 of 12836 endpoints miss
   FAIL  bench        run/test=edge: edge case not constructed

The own clock check failed on insertion.

.. code-block:: text

   clock: slow skew 0.341 ns, from 2.547 at u_segment_output.u_segment_mem.gen_macro.u_macro/A_CLK
   clock: FAIL slow: insertion 3.033 ns, limit 3.0

4 Diagnosis and fixes
=====================

The clock trunk and the scan enable tree gave each buffer the name of the
net that it drives. Yosys cannot read such a netlist, so the rtl,
structure, crossings, equiv, gatesim, power and ir checks did not run, and
the extraction left the 662 nets of these buffers without parasitics. The
buffers now end in ``_buf``.

The tree builder took every buffer size and placed a buffer at least every
200 um, which gave 25 levels from the trunk to the registers. Built from
``sg13g2_buf_8`` and ``sg13g2_buf_16`` alone, without the distance, the tree
has 15 levels.

The layout constraints timed the data ports against the functional clocks
only, while in shift and capture test_clk clocks them too. The hold of
ring_in_data into the ring node therefore went unrepaired. Every data
port is now also timed against test_clk in the layout constraints.

The tied byte-mask pins of the SRAMs are driven through chains of small
buffers, and sign-off's extraction gave them 15% more slew than the
layout's estimate. Slew and load are now repaired to 80% of their limits.

The failed edge run was the testbench in the middle of an edit at the time
of the run, and is not a fault of the design.

5 After the fixes
=================

The fixes were tried in two build folders before they were committed.
The second holds all of them and is the layout of R04.

.. list-table:: First pass against the layout with the fixes
   :header-rows: 1

   * - Figure
     - First pass
     - With fixes
   * - clk_core insertion, slow (ns)
     - 3.033
     - 2.327
   * - clk_core skew, slow (ns)
     - 0.341
     - 0.127
   * - Final slow setup WNS (ns)
     - +0.425
     - +0.406
   * - Final fast hold WNS (ns)
     - +0.035
     - +0.057
   * - Hold buffers (% of cell area)
     - 0.83
     - 1.07
   * - Cell area (um2)
     - 897,791
     - 899,895
