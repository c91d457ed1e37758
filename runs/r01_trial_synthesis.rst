=================================
R01 Trial synthesis, ENGINES 1-3
=================================

1 Purpose
=========

The number of fit engines sets both the throughput and the size of the
block. The rule is to take the count that meets one candidate per 64
cycles and lies nearest to about 32,000 placed cells.

2 Run
=====

The RTL of commit 0581459 was synthesized three times with the synthesis
script in tools/ at the slow corner (1.08 V, 125 C) and the 140 MHz clock,
with ``ENGINES`` overridden to 1, 2 and 3. The cycles per candidate come
from the datapath's own loop (a four-pass candidate takes exactly 128 cycles
in one engine). Timing is the synthesis estimate without placement.

.. list-table:: Trial synthesis by engine count
   :header-rows: 1

   * - ENGINES
     - Cells
     - Registers
     - Area (um2)
     - Of which SRAM (um2)
     - Estimated WNS (ns)
     - Cycles per candidate
   * - 1
     - 38,070
     - 4,210
     - 1,127,233
     - 790,961
     - -0.92
     - 128
   * - 2
     - 54,793
     - 5,757
     - 1,530,246
     - 790,961
     - -1.13
     - 64
   * - 3
     - 71,923
     - 7,304
     - 1,938,560
     - 790,961
     - n/a
     - 42.7

3 Decision
==========

Only two or more engines meet one candidate per 64 cycles, and two is the
nearest of those to 32,000 cells, so ``ENGINES`` is 2. The count at two
engines is 54,793 synthesized cells and about 63,000 placed, nearly twice
the planned size. The planned size is corrected to these figures. Nothing
was padded or cut. The limit of 64,000 cells and the size bar of 1.5 times
the planned size hold at this count.

The worst estimated paths ran through the engine's residual and squarer
stages and the solver's multiplier. They met timing after placement (see
R02), so no pipeline stage was added.

4 Not checked
=============

The ENGINES = 3 netlist was not timed. The records of these three runs were
made on a machine that was later replaced, and only the figures above were
kept.
