===============================================
R12 Timing of the released layouts at 6.25 ns
===============================================

1 Purpose
=========

Before the 160 MHz grade is planned, the released layouts of 1.0.1 and 1.1
are timed at 6.25 ns to find where the time goes. The run records the
figures that section 12.2 of the specification plans from.

2 Run
=====

The layouts were rebuilt from commit 8b99014 into an empty build folder
(``make eco-final views`` and the ECO's views). Their final DEFs and
pictures equal those of R10 byte for byte (``runs/final_defs_r10.sha256``).
``make period-timing`` (``scripts/period_timing.tcl``, commit 2d00184) read
each final layout in the layout's timer with the slow corner's Liberty of
cells and SRAMs, the hand-off SPEF of the slow corner, 5% OCV as the
constraints set it, and the func constraints, once as released and once
with the core period at 6.25 ns (``make grade-constraints``). Its bad case,
the 7.142 ns constraints timed as 6.25 ns, is refused on the period read
back.

3 Result
========

The table below gives clk_core's setup at the slow corner.

.. list-table:: Released layouts at two periods
   :header-rows: 1

   * - Layout and period
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - 1.0.1 at 7.142 ns
     - +0.509
     - 0
     - 0
   * - 1.0.1 at 6.25 ns
     - -0.383
     - -75.8
     - 527 of 12,487
   * - 1.1 at 7.142 ns
     - +0.264
     - 0
     - 0
   * - 1.1 at 6.25 ns
     - -0.628
     - -79.4
     - 532 of 12,553

At 7.142 ns the figures lie within 2 ps of the sign-off's (+0.510 ns and
+0.262 ns). The misses by unit are tabulated in the specification, section
12.2. The worst path of 1.0.1 runs from ``u_mult_bz.low_q[9]`` to
``res_data[17]`` in engine 1, and that of 1.1 from
``u_rst_core_sync.stage2_q`` to ``u_config.cmd_rdata[12]``. No port group
misses. The worst bank read runs from the B bank of engine 0 to
``dout_q[0]``: the macro's output takes 5.450 ns and a ``sg13g2_buf_1`` that
the load repair added 0.423 ns, with a 0.471 ns slew. The next stage, from
engine 1's ``u_bank_a.dout_q[26]`` to ``u_mult_bz.high_q[22]``, misses by
0.347 ns.

.. code-block:: text

   period_timing: macro gen_engine[0].u_bank.u_bank_b   clock 2.269, registers early 2.034 late 2.249 to 2.285,
                  27 of 64 bits buffered, read -0.366, next +0.087
   period_timing: macro gen_engine[1].u_bank.u_bank_a   clock 2.289, registers early 2.068 late 2.285 to 2.317,
                  43 of 64 bits buffered, read -0.350, next -0.347

With the flow's own ``6_final.spef`` in place of the hand-off SPEF, 1.0.1 at
6.25 ns gives -0.379 ns, -58.2 ns and 448 failing endpoints (engine 221,
solver 103, bank reads 84, seed reads 25, converter 13, sequencer 2), but
+0.513 ns at 7.142 ns, 3 ps off the sign-off. The run keeps the hand-off
SPEF, which matches the sign-off.

4 Findings
==========

A macro's late clock arrival lies 0.21 ns after the early arrival at its
read registers, but 0.17 ns of that is given back by reconvergence, so the
trees are balanced to within 0.05 ns late against late. The read and its
next stage fail together, so useful skew at the read registers alone cannot
mend them. The plan therefore moves the SRAM clocks earlier, keeps the read
registers at the SRAM pins and synthesizes anew for 6.25 ns.
