=====================================================
Segment fitter station block: design review
=====================================================

1 Review
========

The architecture was reviewed against the Segment Fitter Station Block
Requirements before design work started. Each finding was shown with a
concrete failing case, and the architecture was changed as its row says. The
O cases concern ordinary operation, the L cases limits, errors and mode
changes, and the B cases budgets. A second reading of the changed architecture
gave the five cases of section 3.

The last column of each table names the testbench run (``tb run
+test=NAME``), the check or the flow run that covers the case. A case that no
existing test or run covers yet is marked open.

2 Findings
==========

The table lists every finding of the first reading with its severity and its
fix.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - The first candidate after reset could see the banks swap while its
       later hits still arrive, which splits it or puts two users on one
       macro.
     - serious
     - Roles swap only when the engine has issued the last read of every
       candidate in the fit bank, the fill bank holds a complete candidate
       and none is being written (interface, section 5).
     - tb run +test=random, with gaps between hits.
       Assertion o1_fill_not_fit of the fault bench, runs +test=random +seed=1 and +test=bist.
   * - O2
     - At the fourth pass the segment carried line 4 with the chi-square and
       mask measured against line 3.
     - serious
     - The segment's mask and chi-square are those of the last pass, and its
       line is solved from that pass's sums (specification, section 2.5, and
       R2).
     - tb run +test=edge, candidates that stop at four passes
   * - O3
     - Table writes every five ring cycles overrun the four-phase handshake, and
       the second write was lost silently.
     - serious
     - A minimum spacing of 16 ring cycles per node, and a packet that meets a
       busy bridge is marked not accepted (interface, section 3.1).
     - tb run +test=ring, back-to-back packets and the retry
   * - O4
     - Two noise hits saturate a 16-bit chi-square, the fit settles with a
       noise hit, and 0xFFFF also meant not fitted.
     - serious
     - Chi-square is 24 bits inside, a pass with a drop never settles, the
       output saturates at 0xFFFE and 0xFFFF means not fitted.
     - tb run +test=edge, far noise hits and unfittable candidates
   * - O5
     - Cosine and sine four cycles after the line met the first distance
       multiply with no slack.
     - minor
     - The sine is written in cycle 3 of the next pass and first used in
       cycle 5 (specification, section 5.1).
     - placed timing of the loop at the slow corner
   * - O6
     - Dispatch by candidate ID modulo three sends two candidates to one
       engine at the ID wrap.
     - minor
     - Dispatch and collection by an internal modulo-ENGINES counter.
     - tb run +test=random +seed=1 (300 candidates) at ENGINES = 2, and
       every bench run at ENGINES = 1 and 3 (make check-engines).
   * - O7
     - An intercept of 1053 mm does not fit 16 bits at 1/32 mm.
     - minor
     - Positions and intercept at 1/16 mm, origin at the chamber centre.
     - tb run +test=edge, outermost tubes at steep slopes
   * - L1
     - After a core reset in mid-candidate, pairing by arrival order fits
       every later candidate with the wrong seed.
     - serious
     - Pairing by candidate ID, stale groups discarded and counted, and a
       seed without hits becomes an unfittable candidate.
     - tb run +test=resets, with an access in the first cycle after the
       reset. tb run +test=edge, hitless seeds.
   * - L2
     - After BIST or a core reset the block fits with test patterns or default
       cuts, and a reset during BIST dropped the BIST enable with the macro
       enables.
     - serious
     - The configured bit gates both inputs and is cleared by a core reset
       and a BIST start. The BIST enable changes only with every macro enable
       low around it.
     - tb run +test=bist, including a core reset during BIST.
       Assertion l2_bist_en_quiet of the fault bench, run +test=bist.
   * - L3
     - In scan capture the ring-to-core paths miss hold and no mode timed them.
     - serious
     - Fourth sign-off mode, capture, with its hold repaired.
     - sign-off timing in mode capture
   * - L4
     - BIST select held constant in both functional modes left its fan-out
       untimed.
     - minor
     - BIST select is live in func.
     - sign-off timing in mode func
   * - L5
     - A ninth hit overwrote the first or spilled into the next candidate.
     - minor
     - Hits beyond the eighth are discarded and counted.
     - tb run +test=edge, nine and ten hits
   * - B1
     - The multiplier inventory gives far more than 32,000 cells.
     - serious
     - Inventory counted, solver operands of 18 bits, size set by the trial
       synthesis at ENGINES = 1, 2 and 3.
     - trial synthesis run R01 at ENGINES = 1, 2 and 3, and the sign-off
       size check
   * - B2
     - The west column cannot hold the seed memory, and banks laid east-west
       leave no east column.
     - serious
     - Banks stand north-south around the engines, rotated macros are joined
       by TopMetal1 via stacks, and every macro has a 40 um halo
       (specification, section 8.2).
     - floorplan check of the floorplan and the placed layout, sign-off grid
       and macro checks
   * - B3
     - BIST on five macros at once draws six times the virus's macro current.
     - serious
     - BIST tests one macro at a time with the engines and the solver gated.
     - sign-off power and static drop at the BIST workload, over its March
       test (make signoff, run R04)
   * - B4
     - A candidate can wait about 4,096 cycles behind a full bank.
     - not accepted
     - The requirements fix 32-candidate banks and limit passes, not
       queueing. The bound is stated (specification, section 5.3).
     - tb runs +test=power_virus and +test=bank_fill, which print the worst
       and mean latency and fail on a latency above the bound
   * - B5
     - Hold repair on every macro input pin takes about 7% of the cell area.
     - minor
     - Shared write-data, address and BIST registers, so hold is repaired
       once per net.
     - hold-buffer share check
   * - B6
     - Counted from the bank read, the loop took exactly 32 cycles.
     - minor
     - The budget counts from the first read and ends with the broadcast in
       cycle 30, with two cycles of margin (specification, section 5.1).
     - placed timing, and the throughput figure of tb run +test=power_virus

3 Second reading
================

The second reading worked five further cases through the changed
architecture. Each is listed below with the fix as built.

.. list-table:: Cases of the second reading
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - R1
     - A core reset under a full seed queue loses candidates whose hit groups
       the seeder still sends. With 8-bit IDs a new seed can meet a group 256
       candidates older and pair with it.
     - serious
     - Candidate IDs are 12 bits in both input words and compared in full.
       The block holds at most 256 seeds, far fewer than the 2048 of the
       comparison window (specification, section 2.1).
     - tb run +test=resets, a core reset with the seed queue, banks and
       segment memory full, and the STALE_GROUPS read-back
   * - R2
     - At the four-pass stop the reported line rested on a hit that the
       reported mask shows as dropped.
     - serious
     - The segment reports the line solved from the sums of its last pass,
       which rest on exactly the hits of the reported mask. Its chi-square is
       that of the last pass (specification, section 2.5).
     - tb run +test=edge
   * - R3
     - A BIST start in mid-traffic waited for the datapath to drain, but a
       half-received candidate and the unpaired seeds can never complete
       with the input ports closed, so BIST never started.
     - serious
     - A BIST start flushes the datapath for two cycles, as a core reset
       does. The partial candidate, the unpaired seeds and every segment not
       yet sent are dropped, and no segment is sent for them (interface,
       section 6).
     - tb run +test=bist
   * - R4
     - A ring table access that took a table port directly changed the lookup
       of a hit already in the conversion pipeline.
     - serious
     - The ring access travels down the conversion pipeline in place of a
       hit and reaches each table at a hit's stage, so every hit accepted
       before the access slot sees the old value and every later hit the new
       one (interface, section 4.2).
     - tb run +test=ring_traffic, table reads and writes of new t0, r(t)
       and geometry values aimed at the entries of hits about to enter,
       each segment judged against the model at the write's slot.
   * - R5
     - With positions in the chamber frame, the sums of a flat line far from
       the centre lose their low bits at the 18-bit normalization, and the
       slope comes out wrong.
     - serious
     - Positions and the line are kept relative to the candidate's first hit
       and converted only at seed load and segment output (specification,
       section 2.2).
     - tb run +test=edge, three hits on a flat line at y = 875 mm

4 Release 1.1
=============

The plan of the chi-square ceiling (specification, section 11, and
interface, section 4.6) was read by a reviewer who had no part in it, with
the requirements, the specification and the architecture plan, and worked
cycle by cycle against the 1.0 RTL. The plan was changed as each row says
before the patch was written. Its cases carry the prefix E, and the tests
named are those of the patched copy.

.. list-table:: Cases of the release 1.1 reading
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The sign-off list of bench runs is full at twelve. A thirteenth run
       fails the design check, an extra bench is not judged at a release,
       and the new logic's coverage and mutants count only through the list.
     - serious
     - The new cases join existing runs as phases behind a plusarg, and the
       twelve runs of 1.0 also run unchanged on the patched RTL
       (specification, section 11.5).
     - the ECO configuration's bench, coverage and mutant checks (``make
       eco-src``, then ``signoff run eco/segment_fitter_eco.toml``), with the
       cases as phases of seven runs (specification, section 11.5)
   * - E2
     - A segment offered under a low ``seg_ready`` has left the memory and
       been judged but is in neither counter, which the sum rule of the plan
       denied. SEGMENTS also lags a transfer by one cycle.
     - minor
     - The interface gives what each counter holds at a read in cycle r, with
       that lag, and drops the sum rule.
     - counter read-backs against the model at the end of each phase, and
       while a segment waits (random, seed 3)
   * - E3
     - A transfer in the first cycle of a BIST start's flush is not counted in
       SEGMENTS (also true of 1.0), and the outcome of a segment judged in
       that cycle was not stated.
     - minor
     - Interface, section 6 states both: the transfer is not counted, and the
       judged segment is dropped, counted in SUPPRESSED if it is held back,
       since the counters are not flushed.
     - BIST starts with a segment offered, one each with a transfer, a
       held-back segment and a segment to be sent in the first cycle of the
       flush, and SEGMENTS and SUPPRESSED read after each (bist)
   * - E4
     - The change adds 33 flip-flops, not 32, so four in each chain leaves
       one over and unbalances the chains.
     - minor
     - Five join one chain of 719 and four each of the others, giving six
       chains of 724 and two of 723.
     - chain check and scan shift of the ECO netlist
   * - E5
     - The interface named the cycle of the decision, not the memory read
       from which a CHI_CEILING write takes effect.
     - minor
     - Interface, section 4.6: a write in register cycle c applies to
       segments whose read starts in cycle c - 3 or later.
     - the ceiling write during traffic
   * - E6
     - A segment behind k sent segments is k + 1 cycles later than in 1.0,
       not one, and the bounds for one and three engines were missing.
     - minor
     - Specification, section 11.2 gives the rule and the bound formula:
       20,566, 41,017 and 13,875 cycles for two, one and three engines.
     - latency check of the patched copy
   * - E7
     - The ID gap of held-back segments was stated loosely. A run of 255
       shows two equal IDs, a run of 256 shows none, and a segment of
       chi-square 0 is sent even at a ceiling of 0.
     - minor
     - Interface, section 4.6 gives the count of a gap modulo 256 and the
       two special runs, and that chi-square 0 is always sent.
     - ceiling 0 with runs of 280, 255 and 256 held back in a row, each
       closed by a candidate of chi-square 0, and the IDs on either side
       checked against the run (random, seed 1)

The reading found sound: the reset value sends every segment, 0xFFFE holds
back only candidates that were not fitted, a write in the judgement cycle
leaves the old value for that segment, a lower ceiling under a low
``seg_ready`` leaves the offered segment to be sent, a core reset during a
judgement counts nothing, the seed credit and the 256-seed bound are
unchanged, the throughput of one segment in 6 cycles is far above one
candidate in 64, and the compare runs from a register, off the memory's
read path.

5 Release 1.2
=============

The plan of the 160 MHz grade (specification, section 12) was read by a
reviewer who had no part in it, with the requirements, the specification,
the grade's limits, scripts and constraints, the timing of the released
layouts at 6.25 ns (run R12) and the sign-off reports of the grade's first
trials. The reviewer timed a trial layout in the layout's timer and ran no
bench, drop analysis, antenna check or DRC. The plan was amended as each row
says before the final layout.

.. list-table:: Cases of the release 1.2 reading
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The read budget left out the read register's setup (0.32 to
       0.35 ns). On ``geom_ml0`` a read kept 0.039 ns with one inverter
       pair, and 20 of its 32 read registers stood on the far side of the
       macro from its pins, behind repeaters.
     - serious
     - The read registers move to their SRAM output pins after global
       placement (section 12.6), and the budget is restated with setup and
       OCV (section 12.2).
     - the sign-off's setup items of the grade, and ``make period-timing``
       on the grade's layout, whose table counts the read bits behind
       repeaters (18 of 528 remain, every read meets timing)
   * - G2
     - The margin of 0.15 ns before routing and the routed ECO left the
       solver's multiplier select at -0.042 ns in sign-off (trial 3 of run
       R14).
     - serious
     - The routed ECO keeps 0.1 ns of setup slack in hand (section 12.3).
     - the sign-off's setup items of the grade (run R15)
   * - G3
     - The X read at 0x03FE in ring_traffic at 6.33 ns is the bench's: a
       hit whose drift time lies below t0 gives an unsigned bin that wraps,
       and the entry read was never loaded.
     - serious
     - None in the design. The bench was locked, so the run stayed as a
       listed miss in run R15. Release 1.2 computes the bin signed and
       stops a run on a read of an unloaded entry (specification,
       section 13.2).
     - ``make grade-ring-phases`` and ``make check-unloaded-read-bad``
   * - G4
     - Each ring edge falls 4.425 ns after a core edge, not 3.125 ns, and
       both extra periods slide by 0.64 ns a ring cycle.
     - minor
     - Section 12.7 corrected.
     - ``make grade-ring-phases``
   * - G5
     - The placement's tie repair splits the 144 planned tie cells to one a
       pin, each 40 to 125 um from its pin beyond the halo.
     - minor
     - Section 12.4 states what the layout holds.
     - the sign-off's slew and antenna items of the grade
   * - G6
     - The SRAM inputs do not have several nanoseconds to spare. The BIST
       data reaches every macro through a chain of buffers with about
       0.3 ns at the slow corner, and the earlier SRAM clock takes 0.1 ns.
     - minor
     - Section 12.6 corrected. The chain was left as it is.
     - the sign-off's setup items of the bist and func modes
   * - G7
     - The rejected regions held registers by name only, so the trial
       rejects that form of region, not regions, and the boxes were 80%
       full.
     - minor
     - Section 12.4 says which regions were tried and which were not.
     - run R13
   * - G8
     - The line broadcast meets timing in both engines, but nothing holds
       the solver in place, and the plan named a section on the placement
       that did not exist.
     - minor
     - Section 12.8 describes the placement by unit and the broadcast's
       slack.
     - the unit picture and worst paths of run R15
   * - G9
     - The drop estimate of 0.57% is 35% of the limit, not under a third,
       and rests on the current map of 1.1.
     - minor
     - Section 12.7 corrected and the figure marked as an estimate.
     - the sign-off's power and drop items of the grade, and its drop maps
   * - G10
     - The SRAM clock move had no fanout guard. A parent net already at
       eight pins would reach nine.
     - minor
     - The move is skipped where the parent would drive more than eight
       pins (section 12.5). It kept the leaf buffer of ``rt_ml0``.
     - the sign-off's fanout items, and the clock check
   * - G11
     - Run R13 had no record, the latency bound was not given at 6.25 ns,
       and the floorplan check read the block's settings for the grade.
     - minor
     - Record ``runs/r13_regions_trial.rst``, the bound of 128.5 us in
       section 12, and the floorplan check reads the grade's settings after
       the block's.
     - ``make grade-check-floorplan`` and its bad case, which gives the
       grade a halo of 20 um

The reading found sound: the port and scan budgets at 6.25 ns, the two
changed constraint lines, the hold-buffer share (0.98% in a trial), the
cycle figures, the skew with the earlier SRAM clocks (0.295 ns at the slow
corner against 0.6 ns), the port skew, a read's hold margin, and the
utilization of 52.94%.

6 Release 1.3
=============

The plan of the compact derivative (specification, section 14) was written
with the cases C1 to C8 below, found while it was drawn up. A reviewer who
had no part in the plan then read the requirements, the specification and
the plan, with the scripts, the macros' views and the first routed trial
(run R19) and its sign-off reports, and worked the cases K1 to K9 through
it. The reviewer ran no bench, sign-off or DRC. The plan was amended as
each row says before the final layout (run R20).

.. list-table:: Cases of the release 1.3 plan
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - At the 40 um halos of 1.0.1 the halos take about 644,000 um2 of the
       core and leave the rows about 86% full.
     - serious
     - A halo of 12 um derived from pin access, the registers at the pins
       and the channels (section 14.3). The rows are 60% full after repair.
     - ``make compact-check-floorplan``, which reports the density of the
       west, engine and east columns after halos against 70%
   * - C2
     - Banks lying east-west wall the solver off from the engines behind a
       channel of about 405 nets on 212 to 297 tracks.
     - serious
     - The banks stand north-south on both sides of one engine column
       (section 14.2).
     - the unit picture of run R20 and the line broadcast's slack to both
       engines in its worst paths
   * - C3
     - The floorplan check holds the 1.0.1 floorplan as fixed values and
       fails every derivative floorplan.
     - serious
     - The check reads its targets from the file that
       ``FLOORPLAN_TARGETS`` names: the block's by default, the
       derivative's with 65 +- 1%, its halo and each macro's region,
       orientation and pin edge. 1.0.1, 1.1, the grade and their bad cases
       print the same lines as before.
     - ``make compact-check-floorplan`` and ``make
       compact-check-floorplan-bad``, which moves engine 1's bank B out of
       its region
   * - C4
     - Tied SRAM mask pins failed sign-off slew in the grade's first trial
       (0.684 ns against 0.595 ns), where the layout's timer saw 0.039 ns.
     - serious
     - The grade's macro-tie step runs after the floorplan.
     - the sign-off's electrical items of runs R19 and R20 (worst SRAM
       input slew 0.364 of 0.595 ns in R19)
   * - C5
     - A fourth job beside the others races on the patched copy's and the
       reset bench's checksum files.
     - serious
     - The patched copy and the reset bench are made once, before the steps
       that run side by side, in CI and in ``make signoff``, and read there
       without rewriting their sums.
     - CI and ``make signoff`` of run R21
   * - C6
     - The pins and supply sources of 1.1 or the grade lie outside the new
       die.
     - serious
     - The pins script of the derivative, [frozen] with ``ports`` and
       ``pin_order``, and the sources of its own ten supply pins, which the
       floorplan check matches to the pins (section 14.5).
     - the sign-off's frozen and ir items, and the floorplan check
   * - C7
     - The grade's final DEF had no committed reference.
     - minor
     - Built from a clean clone of v1.2 with an empty build folder: 1.0.1
       and 1.1 equal R10, and the grade's hash is committed as the
       reference of release 1.2 in ``runs/final_defs_v1_2.sha256``.
     - ``make signoff``, beside R10's hashes
   * - C8
     - No floorplan might reach global routing without overflow.
     - fallback
     - Not needed. The floorplan of section 14 reached global routing with
       no gcell edge over its tracks, and the detailed router left no
       violation.
     - runs R19 and R20
   * - K1
     - The width table gives the tables' 416.64 um for the first column,
       but at the seed memory's rows that column is 596.48 um. At 40 um
       halos the bank column would need 1,889 um of the 1,799 um core, so
       the core height, not pin access, bounds the halo.
     - minor
     - Section 14.2 and 14.3 corrected.
     - the macro plan's own stops and the floorplan check
   * - K2
     - The 70% limit holds per column, but 42 of 186 windows of
       100 x 100 um exceed it, up to 83% in the segment output rows. The
       unit areas had no source.
     - minor
     - Section 14.3 states that the limit is per column and gives the
       local peak and the source of the unit areas. The check reports the
       three columns.
     - ``make compact-check-floorplan``
   * - K3
     - The west channel is tight on Metal2 (101% of the adjusted capacity
       at its worst cut), and two of the three tap bands lie in the
       east-west corridors that the plan relies on.
     - minor
     - Section 14.8 gives the cut figures. Routing passed with no
       violation.
     - the global route's overflow and the detailed route's violations
   * - K4
     - The drop estimate of about 0.494% was 1.4 to 1.6 times low: run R19
       measured 0.703% (VDD) and 0.794% (VSS) at 57.7 mW, since the Metal1
       rails and Metal5 straps stop at the standing banks. The centre band
       lay half a period off its tap.
     - serious
     - Section 14.6 gives the measured drop and argues the strap pitch
       from it. Each tap band now fills the gap between regular straps
       that holds its tap.
     - the sign-off's grid and ir items and the drop maps of run R20
   * - K5
     - Clock insertion and skew hold, but the check measures one clock pin
       of each macro (12 of 24), not the BIST clock pins.
     - minor
     - Listed as a weakness of the clock check. The sign-off's clocks
       items time every clock pin.
     - ``make compact-check-clock`` and the sign-off's clocks items
   * - K6
     - The plan placed every read register beyond the halo, but 297 of the
       528 reads of R19 pass a buffer that the placement's repair inserted
       first, up to 200 um from the macro.
     - minor
     - Section 14.4 states what the layout holds. Every read meets timing
       (worst +0.297 ns in R19).
     - the sign-off's slack items
   * - K7
     - The slew limits of the SRAM inputs are 0.595 ns at the slow corner
       and 0.38 ns at the fast corner. Every tied pin has its own tie cell.
     - holds
     - None.
     - the sign-off's electrical items
   * - K8
     - ``scan_in[4]`` stood at 702.24 um, past half the south edge
       (701.76 um), where the ring and scan group ends. The floorplan check
       accepted the whole south edge.
     - serious
     - The pins script moves a run that was moved on back to its last
       pin's place, and the derivative's targets give the south edge's two
       groups of section 8.3.
     - ``make compact-check-floorplan``
   * - K9
     - The die area was misstated (2,557,157 um2, 0.9% under the limit),
       the first trials had no record, and the cell count leaves 1.7% to
       its limit of 64,000.
     - minor
     - Section 14.1 corrected, run record ``runs/r19_r20_compact.rst``.
     - the sign-off's size item and the die-area goal

7 Release 1.4
=============

The cases below were found in the plan of release 1.4. Each row gives the
fix that the plan takes and the test or run that covered it.

.. list-table:: Cases of the release 1.4 plan
   :header-rows: 1
   :widths: 6 34 32 28

   * - Case
     - Finding
     - Fix
     - Test or run
   * - M1
     - DROPPED_HITS counts the hits beyond the eighth of a group, not the
       hits that a fit drops. A register check that expects fewer drops
       from the release's change fails on a counter that the change leaves
       as it was.
     - The register check expects DROPPED_HITS as in release 1.3.
     - the directed case, which reads DROPPED_HITS, SEGMENTS and
       SUPPRESSED over the ring: passed in the bench runs of the ECO's
       sign-off in R23 and at its release run R24
   * - M2
     - The release's change reaches the port as a fourth hit kept in the
       mask and a higher chi-square. Under a ceiling between the two
       chi-squares a segment that 1.3 sent is held back.
     - The directed case sets its ceiling between the two values and
       expects the segment held back and counted.
     - the directed case with its ceiling, SEGMENTS and SUPPRESSED, on the
       RTL and on the synthesized and final netlists (gate-level runs of
       the ECO's sign-off, R23); on the RTL of 1.1 it fails
       (``make compact-eco-drop-floor-bad``)
   * - M3
     - One tie cell drives about 25 spare inputs, where the kit allows a
       fanout of 8.
     - Each tie cell drives at most eight spare inputs.
     - the floorplan check counts no tie cell over eight inputs, and the
       sign-off's electrical items pass on the base (R23)
   * - M4
     - The scan stitch takes every scan flip-flop, the spares too, and puts
       lockup latches around the flops whose clock is tied, so that every
       chain shifts a constant. With ``dont_touch`` on the spares the stitch
       stops before that.
     - The spares are inserted after the stitch and stay off the chains.
     - the chain trace counts 76 spare flops off the chains with their
       clock and scan enable from spare ties, and the scan shift passes
       on the base and the ECO (R23); ``make compact-spare-chains-bad``
   * - M5
     - A ``dont_touch`` on a spare flip-flop stops the clock tree builder,
       and on any spare it keeps the ECO from connecting the spare.
     - The spare flip-flops are left free, and the ECO clears
       ``dont_touch`` on each spare that it binds.
     - the base's clock tree stage ran with the spare flops free, and the
       ECO's script clears dont_touch on the 8 spares that it binds and
       sets it again on the 904 free spares and ties (R23)
   * - M6
     - Spares added in an RTL patch grow the derived outline to
       2,581,819 um2, over the limit.
     - A flow step inserts the spares after the outline is derived.
     - the floorplan check's outline and utilization lines and the
       die-area goal pass with the outline of 1.3 (R23)
   * - M7
     - About 1,230 spare cells take the placed cell count over 64,000.
     - The spares are held to about 1,100 cells and reported apart from
       the design's cells.
     - the README's cell row: 1,064 spares, counted apart. The placed
       total is 64,118, 118 over the plan's 64,000, since the base's own
       cells grew by 201 over R21 (open)
   * - M8
     - The spares move the recorded figures of the base layout by about 1.6
       to 2%.
     - The figures of the base layout are recorded again.
     - the base's sign-off with ``--record`` in R23, and its record item
       at the release run R24
   * - M9
     - A goal on the spares used names no figure that the sign-off reports,
       and a tight bound on the rerouted nets fails when the router moves
       neighbouring nets and trunks.
     - An own script counts the spares used and has its bad case, and the
       rerouted nets are bounded by held wiring or by a trial route.
     - ``make compact-eco-spares`` and its bad case, held wiring, and the
       goals item of the ECO's sign-off with ``nets_rerouted`` at most 30
       (R23)

8 Release 1.5
=============

The plan of the low-power revision was read before work started, by
working cases through it. The table below gives each case, the answer in
the revision and the test or run that covers it.

.. list-table:: Cases of the release 1.5 plan
   :header-rows: 1
   :widths: 6 32 30 32

   * - Case
     - Finding
     - Answer
     - Test or run
   * - P1
     - The BIST runs on the final netlists print timing-check messages on
       the first stage of the ring bridge's request synchronizer and on a
       scan-data input fed by a lockup latch while ``scan_en`` is low.
       Failing on any message would fail every layout.
     - ``bist-final`` fails on every message except named, counted kinds:
       the first stage of a listed synchronizer (data pin only), the scan
       data of a lockup-fed flop (scan pin only), and, found on 1.0.1,
       the settling before the first clk_core edge (setup and hold checks
       whose edge comes before the second edge at the port).
     - ``bist-final`` on each of the six layouts in ``make signoff``, and
       ``make bist-final-late-bad``, which delays one converter flop's
       data input into its setup window and fails on that flop alone.
       The third kind is not in the plan and is listed as open
   * - P2
     - About 1,690 flip-flops take every edge in a 1.4 idle window, 528 of
       them the capture registers and 230 the bank port registers. Gating
       a capture register on the functional read alone breaks the BIST.
     - The capture registers load one cycle after a functional or BIST
       read, the bank port registers on a write or read request.
     - 1,699 flip-flops on a free clk_core in 1.4 and 128 in 1.5 by
       ``make lp-gated-flops``, the idle power by unit before and after
       (``make lp-power``), ``bist-final`` on the revision and the BIST
       runs of the bench and fault bench on its RTL
   * - P3
     - The bench prints window figures for the virus and the BIST only, a
       value passed with ``-D`` reaches ``from_ns`` as a string, and
       ``bank_fill`` is the virus again.
     - The typical and idle windows are numbers in measurement
       configurations, taken from the port waveform of the random run
       with seed 1.
     - ``make lp-power-windows`` and its bad case, and the three power
       runs of 1.4 and 1.5 in ``make lp-power``
   * - P4
     - The seed queue's 48-bit write data cannot take its enable from a
       register one cycle ahead, since the seed would be lost.
     - Its gate opens on ``seed_valid`` AND the registered ``seed_ready``,
       as the converter's does on the hit port.
     - the lockstep run (1,358 seeds accepted in 200,000 cycles, 0
       differences), and the seed port's setup paths in the worst-path
       excerpt of the revision's sign-off
   * - P5
     - With gates the revision is over the plan's 64,000 placed cells by
       construction, since 1.4 already counted 64,118 with its spares.
     - The size row counts the design's own placed cells against 64,000
       and the spares apart, for 1.4 too.
     - the README's size row
   * - P6
     - With the first engine and solver groups alone the removed clock
       edges give about 5.8 to 11.8 mW against the 9.04 mW needed.
     - The accumulators, current-candidate, result and cosine registers
       join the engine's groups, and the memory ports and the ungated
       units get gates of their own.
     - the virus power against the goal in the revision's sign-off
