==============================================
 R31 to R36 Releases 1.5, 1.4.1 and 1.5.1
==============================================

1 Purpose
=========

Release 1.5 awaited a clean ``make signoff`` and its release run. Releases
1.4.1 and 1.5.1 repair two defects of the core reset in 1.4 and 1.5
(specification, section 17; release notes, section 8). Run R31 was the
clean ``make signoff`` of the six layouts at commit 247810f and did not
finish. Run R32 is the clean ``make signoff`` of the seven layouts at
commit 7652af0, runs R33 to R35 apply the release bars to 1.5, 1.4.1
and 1.5.1 on R32's build, and run R36 signs 1.5.1 off again with the
checks fixed after R32.

2 Defects and repair
====================

A ring read of RESIDUAL_CUT (0x0123) and of a GEOM_ML0 entry (0x1357),
each with a core reset of 4 to 8 cycles at each of the 78 ``clk_core``
cycles from the node's decision to its answer, and the two table
sequences, run as the last phase of the reset runs and on their own
(``tests/cases/core_reset.svh``). On the RTL of 1.4 (``make
repair-core-reset-bad``)::

   BENCH FAIL core_reset: core cycle 570, ring cycle 82: ring packet 'read 069a' (in 10 06 9a a5 c3, out 1f 06 9a 00 00): read of 069a returned 0000, expected 1234
   BENCH FAIL core_reset: core cycle 1354, ring cycle 194: ring packet 'read 0242' (in 10 02 42 a5 c3, out 1f 02 42 00 00): read of 0242 returned 0000, expected 0abc
   BENCH FAIL core_reset: ...: ring packet 'read 1002, core reset 0 cycles after the decision for 4 cycles' (in 10 10 02 00 00, out 1f 10 02 00 00): read of 1002 returned 0000 marked performed, expected 0123 or 0140 or the error flag
   core reset answers: 156 reads, 117 performed with the value before the reset, 0 with the value after it, 13 with the error flag, 26 wrong
   core reset case: FAIL, 28 errors

The bridge's response register was cleared by the core reset while the
ring half took it, and the staging register was cleared although the
tables that it feeds are kept. Both lose their reset
(``repair/core_reset.patch``; ``repair/core_reset_lp.patch`` for 1.5,
whose clock gate of the response then opens on the load alone). On the
repaired RTL of both::

   core reset answers: 156 reads, 143 performed with the value before the reset, 0 with the value after it, 13 with the error flag, 0 wrong
   core reset case: PASS, 0 errors

The bench's twelve runs passed on both repaired copies, and the lockstep
run of 1.5.1 against 1.4.1 printed "lockstep: PASS, 200000 clk_core
cycles, 0 differences" (``make lp-repair-lockstep``).

3 Trials
========

Both repaired designs were laid out in the working build folder with the
flow settings of 1.5 on the 1.4 base's outline and pins, and their final
DEFs equal those of R32 (1.4.1 sha256 f7894499..., 1.5.1 c9ca94c4...).
Trial T9 signed 1.4.1 off ("SIGNOFF PASS segment_fitter_compact_repair: 31
passed"), and its own steps were stopped before the end. Trial T10, the
sign-off of 1.5.1, was killed by the machine's memory limit beside R31.
Their chain traces gave the tables of chain-end registers
(``repair/reset_chain_ends.txt``, ``repair/reset_chain_ends_lp.txt``).

4 Run R31
=========

``make signoff LP_SIGNOFF_ARGS=--record RUN=R31`` from a clean clone of
247810f started at 06:07. 1.0.1 and 1.1 passed (SIGNOFF PASS, every own
step). Started beside it, T9 and T10 made four sign-offs run at a time,
and the kernel killed the sign-off processes of the grade, the 1.4 base
and T10 for memory (two sign-offs in DRC held about 27 GB). The run was
stopped at 07:03. Its layout of 1.5 equalled R28's byte for byte (sha256
ce78a65b...), which ``runs/final_defs_v1_5.sha256`` now holds.

5 Run R32
=========

``make signoff LP_SIGNOFF_ARGS=--record REPAIR_SIGNOFF_ARGS=--record
LP_REPAIR_SIGNOFF_ARGS=--record RUN=R32`` from a clean clone of 7652af0,
two sign-offs at a time with nothing else beside it, ran from 07:03
for 98 minutes (5,862 s)::

   SIGNOFF PASS segment_fitter: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS segment_fitter_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS segment_fitter_160: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS segment_fitter_compact: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS segment_fitter_lp: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS segment_fitter_compact_repair: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS segment_fitter_lp_repair: 31 passed; not applicable: rebuilt, levels, record
   signoff-block: every step passed          (1.0.1)
   eco-signoff: every step passed
   grade-signoff: failed: bist-final
   compact-signoff: failed: bist-final
   lp-signoff: every step passed
   repair-signoff: every step passed
   lp-repair-signoff: failed: check-liberty bist-final
   grade-ring-phases: PASS, 9 of 9 runs
   signoff: final DEF as in R10: .../flow/.../6_final.def: OK, .../eco/.../6_final.def: OK
   signoff: final DEF as in release 1.2: .../grade160/.../6_final.def: OK
   signoff: final DEF as in release 1.4: .../compact/.../6_final.def: OK
   signoff: final DEF as in release 1.5: .../lowpower/.../6_final.def: OK
   bist-final-late-bad: the run failed on the late data input of u_converter.drift_q[2][1]$_DFF_P_, as it must
   signoff: FAIL, see the steps.log of ...

The routed BIST runs of the grade and of the 1.4 base failed on messages
that the SDF's limits give to D or SCD alike, which the check refused::

   bist-final fast: clean: other: $setup on u_ring_node.data_q[1][5]$_DFF_P_ at 539788.675 ns: D or SCD, limit 128 ps, short by 20 ps   (grade)
   bist-final slow: clean: other: $setup on u_rst_core_sync.stage1_q$_DFF_P_ at 407549.238 ns: D or SCD, limit 342 ps, short by 54 ps   (1.4 base)

``u_rst_core_sync.stage1_q`` takes ``rst_core_n`` on D and follows a lockup
latch on SCD, so either pin is an accepted kind. Commit 7cb1c71 accepts
such a message, and the check then passes the base's four runs of R32
(slow clean: "22 timing-check messages, 22 accepted"). The grade's flop
takes ``ring_in_data[5]`` on D, which no accepted kind covers, so its fast
run still fails and stays a listed miss.

1.5.1 failed two own steps. Its fast BIST runs gave eight setup messages
on ``u_ring_bridge.u_req_sync.stage1_q`` whose limit D and SCD share. Its
SCD follows the previous flop of its chain on clk_core, a path that the
sign-off times, so the pin is D, the synchronizer's first stage. Commit
7ac516c rules out such a pin, and with it the four runs of 1.5.1 pass on
R32's logs (fast clean: "7 timing-check messages, 7 accepted"), as do
those of every other layout but the grade, and ``make bist-final-late-bad``
still fails on its late data input. The Liberty read-back of 1.5.1 failed
on one figure::

   slow  seed_in    setup      1.383     1.560   -0.177   -0.050 to +0.050  OUT
   liberty-readback: FAIL, 1 figures out of their window

The view gives ``seed_valid`` 1.383 ns of setup slack, and the sign-off
gives the group 1.560 ns (``seed_data[32]``, whose view slack is 1.564
ns). The sign-off's rows give one path per endpoint, and none names
``seed_valid``: its three endpoints have worse paths from inside
(``u_seed_queue.unpaired`` 0.986 ns from ``prefetch_state``, the seed gate
1.154 ns and ``held_q`` 1.796 ns from the reset synchronizer), so no
sign-off figure of ``seed_valid`` exists to compare with. Commit 828d1c8
lists such ports and leaves them out of the group's comparison. With it
the read-back of every layout of R32 passes, and ``make
check-liberty-bad`` still fails on its dropped arc.

The table below gives the figures of the new layouts from R32's reports.

.. list-table:: Figures of R32
   :header-rows: 1

   * - Figure
     - 1.5
     - 1.4.1
     - 1.5.1
   * - Setup func, bist; shift, capture (slow)
     - +0.205 ns; +3.992 ns
     - +0.105 ns; +4.349 ns
     - +0.174 ns; +4.024 ns
   * - Hold (fast)
     - +0.049 ns
     - +0.099 ns
     - +0.089 ns
   * - Power, virus workload
     - 24.12 mW
     - 57.99 mW
     - 23.45 mW
   * - Worst tile, virus; BIST
     - VDD 0.305%, VSS 0.355%; 0.254%, 0.232%
     - VDD 0.702%, VSS 0.795%; 0.292%, 0.265%
     - VDD 0.299%, VSS 0.352%; 0.251%, 0.227%
   * - clk_core insertion, skew (slow)
     - 2.693 ns, 0.306 ns
     - 2.359 ns, 0.180 ns
     - 2.650 ns, 0.245 ns
   * - Hold buffers
     - 0.90%
     - 1.09%
     - 1.18%
   * - Cells synthesized; placed with spares
     - 52,702; 62,367
     - 55,122; 63,909
     - 52,711; 61,851
   * - Mutants (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Reset check
     - 5 of 12 outputs
     - 6 of 12 outputs
     - 4 of 12 outputs
   * - Final DEF sha256
     - ce78a65b...
     - f7894499...
     - c9ca94c4...

The reset runs of the sign-off's bench ended with the core-reset case on
the RTL, the synthesized and the final netlist of both repaired layouts
("core reset case: PASS, 0 errors" in each), with the gate-level runs'
register start values varied. The worst setup path of 1.4.1 is in the
solver (``u_solver.stage[2]`` to ``u_solver.u_mult_a.high_q[19]``, +0.105 ns),
and its worst hold path on the seed memory's data input (+0.099 ns)
(``runs/worst_paths_r32_repair.txt``).

6 Runs R33 to R35
=================

``signoff run CONFIG --release`` on R32's build, each with its own
``--out``, two at a time::

   SIGNOFF PASS segment_fitter_lp: 32 passed; not applicable: rebuilt, levels              (R33, 456 s)
   SIGNOFF PASS segment_fitter_compact_repair: 32 passed; not applicable: rebuilt, levels  (R34, 509 s)
   SIGNOFF PASS segment_fitter_lp_repair: 32 passed; not applicable: rebuilt, levels       (R35, 512 s)

Releases 1.5 and 1.4.1 are tagged ``v1.5`` and ``v1.4.1``.

7 Run R36
=========

``make lp-repair-signoff ECO_SRC_READY=1 RUN=R36`` from a clean clone of
commit 828d1c8, after ``make eco-src compact-eco-src lp-src repair-src
lp-repair-src``, in 33 minutes, rebuilt 1.0.1, 1.1, the 1.4 base and
1.5.1 and signed 1.5.1 off::

   SIGNOFF PASS segment_fitter_lp_repair: 32 passed; not applicable: rebuilt, levels
   PASS  record       27 of 27 items passed
   liberty-readback: PASS, 54 figures within their window, 28 port figures not compared
   bist-final: PASS, 4 of 4 runs at the bench's default period
   lp-repair-signoff: every step passed

Its final DEF equals R32's (sha256 c9ca94c4...), so R35's release run
stands for it, and release 1.5.1 is tagged ``v1.5.1``.

8 Not run or open
=================

The repair was laid out anew, not made on the spares of the 1.4 ECO. The
Liberty views of 1.4.1 and 1.5.1 were written and read back, but not
compared arc by arc with 1.4's. Typical and idle power of 1.4.1 and 1.5.1
were not measured. The reset check judges 6 of 12 control outputs of
1.4.1 and 4 of 1.5.1. The grade's routed BIST fails as above, and the
base's passes on R32's logs with the check of 7cb1c71, not in a new
``make signoff``. No ``make signoff`` of all seven layouts ran with the
checks of 828d1c8. The read-back leaves out the ports that no sign-off row
names (28 port figures of 1.5.1, 233 of 1.4.1).
