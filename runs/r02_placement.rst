===============================
R02 Placement at 140 MHz
===============================

1 Purpose
=========

The trial netlist at two engines is placed at its full size to see whether
the long paths must be cut in the RTL before the layout goes on.

2 Run
=====

The RTL of commit 0581459 with the flow of commit 6c206c6 was taken through
synthesis, floorplan, scan swap and stitching, and global and detailed
placement (``make place``), then timed with ``make report-place`` at the
slow and fast corners with placement parasitics. The constraints carry the
5% derates, 0.21 ns of setup uncertainty, the scan flops and the clock
gates. Clocks are ideal at this stage.

The outline follows from the synthesized area. The floorplan log gives the
derivation below.

.. code-block:: text

   standard cells           739533.1 um2  (54781 cells)
   scan flop increase        83564.0 um2
   macros                   790960.8 um2  (12 macros)
   core area               3045392.2 um2  = 1614057.9 / 0.53
   core width                1530.72 um   = sqrt(3045392.2 / 1.30)
   core height               1988.28 um   = 1.30 x width
   die                   1550.88 x 2010.96 um

3 Result
========

The placed design meets setup at the slow corner. The worst paths end in
engine 0's squarer stage and in the ring register read-back.

.. code-block:: text

   stage place  slow  setup WNS   0.209 TNS     0.000
   stage place  cells 61416, cell area 869742 um2, macros 790961 um2, utilization 54.6 %
   gen_engine[0].u_engine.s5_sq[30]$_DFF_P_/D      6.58    6.38    0.21 (MET)
   u_config.cmd_rdata[4]$_DFFE_PP_/D               6.59    6.33    0.26 (MET)
   u_seed_queue.u_seed_mem.dout_q[13]$_DFF_P_/D    6.60    6.33    0.27 (MET)

The target for this stage was a worst setup slack no worse than -0.36 ns
(5% of the period). It is met with 0.209 ns to spare, so the RTL keeps its
pipeline and the two spare cycles of the iteration loop stay unused.

4 Not checked
=============

Hold at this stage is read with ideal clocks and is left to the clock tree
stage. The picture of this stage is not kept; the final one is in R04.
