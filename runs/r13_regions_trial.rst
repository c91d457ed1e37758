========================================
R13 Trial of placement regions by unit
========================================

1 Purpose
=========

The placement of the grade's first trials (run R14) put engine 1's logic in
the centre columns of both engines, and engine 0's east of its B bank and
beside the segment memory. The trial gives each engine a region around its
own banks and the solver and sequencer a region between the engines.

2 Run
=====

Commit c6ff3bb, the grade's flow with ``grade160/macros.tcl``: the block's
macro plan, then three inclusive regions. Each engine's region held its
multiplier column and the east column beside its banks (294,600 and
295,900 um2), the solver's the east column beside the segment memory
(182,600 um2). Members were found by name: 1,497 cells of each engine and
939 of the solver and sequencer, which are registers alone, since the flat
netlist names no gate by its unit.

3 Result
========

The regions held the registers, and the placer spread their logic around
them. Global routing stopped on overflow.

The table compares the trial with trial 1 of run R14, the block's macro
plan without regions. Trial 1 had neither the tie cells, the earlier SRAM
clocks nor the repair margin of this trial. Trial 7, which has them all and
no regions, reached global route with 5.09 m of wire and no part of the die
above capacity.

.. list-table:: Trial 1 against the regions trial
   :header-rows: 1

   * - Figure
     - Trial 1
     - Regions
   * - Wire length at global route
     - 5.07 m
     - 9.42 m
   * - Worst setup after the repair that follows the clock tree
     - -0.01 ns
     - -1.62 ns (``u_solver.exp_nb[2]`` to ``shift_b[0]``)
   * - Die above routing capacity
     - 0.0%
     - 26.5%

.. code-block:: text

   [INFO GRT-9011] Tightest area (374.4, 604.8) (403.2, 633.6) um: 283% of what detailed routing can fill; 26.5% of the die is above 100%.
   [ERROR GRT-0116] Global routing finished with congestion.

4 Decision
==========

Regions by register name were rejected, and the next commit removed them.
Regions whose members are found by logic cone, and a synthesis that keeps
the engines' hierarchy, were not tried. Each engine's boxes would have been
about 80% full of its cells, against 53% over the core.
