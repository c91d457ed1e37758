=======================================
R09 Trial of the release 1.1 layout ECO
=======================================

1 Purpose
=========

The chi-square ceiling of release 1.1 is placed and routed as an ECO on the
signed-off layout of release 1.0.1 (R07), to judge the ECO scripts before
the ECO's sign-off. It is a trial and is not signed off.

2 Run
=====

The run started from a copy of the R07 build folder (commit 3dc2757) with
the scripts of ``eco/`` as merged at commit d146fd1: ``make eco-synth``,
``eco-netlist``, ``eco-place`` and ``eco-route``, and the checks named
below. The start database is the final layout of R07, whose fill is
removed and placed again.

``eco/changed_registers.txt`` lists 33 new registers (CHI_CEILING,
SUPPRESSED and the judgement flag) and 36 registers whose next-state cone
changed (the ring read data, the segment memory's read pointer, address and
enable, the read pipeline's first stage and ``seg_valid``). The other 5,721
registers have the same names in both netlists. The two syntheses share
little gate structure, so nets of the layout that equal nets of the new
cones are found by random simulation and proved equal by an SMT solver (168
of 234 pairs proved, 66 refuted), and the patch reuses them. The patch then
holds 518 cells to add (485 gates, 33 flip-flops) and 254 to remove.

3 Result
========

The figures below come from the layout tool's own reports at the slow and
fast corners, before and after the ECO. They are not the sign-off's.

.. list-table:: R07 against the R09 trial
   :header-rows: 1

   * - Figure
     - R07
     - R09, routed
     - R09, after one repair round
   * - Setup WNS, slow (ns)
     - +0.406
     - -0.153
     - +0.027
   * - Hold WNS, slow (ns)
     - +0.288
     - +0.259
     - +0.259
   * - Setup WNS, fast (ns)
     - +2.868
     - +2.745
     - +2.745
   * - Hold WNS, fast (ns)
     - +0.057
     - +0.060
     - +0.060
   * - Slew and load misses
     - 0
     - 0 and 1
     - 0 and 0

The ECO added 593 cells (limit 600) and removed 254, resized none and moved
no unchanged cell. 1,074 nets whose pins changed were routed again, and the
router left no violation and no antenna net. 394 nets whose pins did not
change got new wires from the detailed router, 113.8 mm before and 114.5 mm
after. The 33 new scan flip-flops joined the chains, which are six of 724
and two of 723, and the shift hold of the 66 new scan hops is at least
+0.165 ns in the layout tool's reading.

.. code-block:: text

   eco-compare: pass, pins and outline kept and no unchanged cell moved
   eco-scan-shift: PASS, 8 chains of 723 to 724 flops, 2 lockup latches, 0 trace failures
   eco-check-floorplan: PASS (5,790 of 5,790 scan flops on chains)
   eco-scan-hold: PASS, worst +0.165 ns

4 Misses and not checked
========================

The routed scan shift of the ECO netlist failed its annotation item: every
chain shifted right at both corners with no timing-check message, but one
of 158,971 wire delays of the SDF was neither applied nor unresolved. The
four-state reset check was not run, because its bench reaches inside the
design and needs a netlist form. The slow setup slack of +0.027 ns is thin,
and the added cells are 7 under the limit, since the placer moved 77 new
cells up to 200 um for lack of free sites. The repair also rebuffered a
few shared nets into the SRAMs. No sign-off check, equivalence proof of the
whole netlist, clock report or drop analysis was run on the ECO layout.
