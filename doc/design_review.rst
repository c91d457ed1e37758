=====================================================
Segment fitter station block: design review
=====================================================

1 Scope
=======

The plan was reviewed against the requirements before design work started.
Each finding below was shown with a concrete failing case, and the plan was
changed as its row says. A second reading of the plan added the cases R1 to
R5. The last column names the bench run, check or flow run that covers the
case. Runs are those of the top-level testbench (``+test=NAME``).

2 Findings
==========

The table lists every finding with its severity and its fix.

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
     - Roles swap only when the fit bank is finished, the fill bank holds a
       complete candidate and none is being written (interface, section 5).
     - ``random`` runs with gaps between hits; bench assertion on bank users
   * - O2
     - At the fourth pass the segment carried line 4 with the chi-square and
       mask measured against line 3.
     - serious
     - The segment's line, mask and chi-square all belong to the last pass
       (specification, section 2.5; see also R2).
     - ``edge`` run, candidates stopping at four passes
   * - O3
     - Table writes every five ring cycles overrun the four-phase handshake and
       the second write was lost silently.
     - serious
     - Minimum spacing of 16 ring cycles per node; a packet that meets a busy
       bridge is marked not accepted (interface, section 3.1).
     - ``ring`` run, back-to-back packets and retry
   * - O4
     - Two noise hits saturate a 16-bit chi-square, the fit settles with a
       noise hit, and 0xFFFF also meant not fitted.
     - serious
     - Chi-square is 24 bits inside, a pass with a drop never settles, the
       output saturates at 0xFFFE and 0xFFFF means not fitted.
     - ``edge`` run, far noise hits and unfittable candidates
   * - O5
     - Cosine and sine four cycles after the line met the first distance
       multiply with no slack.
     - minor
     - Cosine and sine in three cycles (specification, section 5.1).
     - placed timing of the loop at the slow corner
   * - O6
     - Dispatch by candidate ID modulo three sends two candidates to one
       engine at the ID wrap.
     - minor
     - Dispatch and collection by an internal modulo-ENGINES counter.
     - ``random`` runs over more than 256 candidates
   * - O7
     - An intercept of 1053 mm does not fit 16 bits at 1/32 mm.
     - minor
     - Positions and intercept at 1/16 mm, origin at the chamber centre.
     - ``edge`` run, outermost tubes at steep slopes
   * - L1
     - After a core reset in mid-candidate, pairing by arrival order fits
       every later candidate with the wrong seed.
     - serious
     - Pairing by candidate ID, stale groups discarded and counted, a seed
       without hits becomes an unfittable candidate.
     - ``resets`` run, first-cycle access after reset; ``edge`` run
   * - L2
     - After BIST or a core reset the block fits with test patterns or default
       cuts, and a reset during BIST dropped the BIST enable with the macro
       enables.
     - serious
     - Configured bit gates both inputs, cleared by reset and BIST start; the
       BIST enable changes only with every macro enable low around it.
     - ``bist`` run, including a core reset during BIST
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
     - ``edge`` run, nine hits
   * - B1
     - The multiplier inventory gives far more than 32,000 cells.
     - serious
     - Inventory counted, solver operands of 18 bits, size set by the trial
       synthesis at ENGINES = 1, 2 and 3.
     - trial synthesis record in runs/
   * - B2
     - The west column cannot hold the seed memory, and banks laid east-west
       leave no east column.
     - serious
     - Banks stand north-south around the engines, rotated macros are joined
       by TopMetal1 via stacks, 40 um halos.
     - floorplan check script; sign-off grid and macros checks
   * - B3
     - BIST on five macros at once draws six times the virus's macro current.
     - serious
     - BIST tests one macro at a time with the engines gated.
     - IR run on the BIST workload beside the virus run
   * - B4
     - A candidate can wait about 4,096 cycles behind a full bank.
     - not accepted
     - The requirements fix 32-candidate banks and limit passes, not
       queueing. The bound is stated (specification, section 5.3).
     - ``random`` runs, latency figures
   * - B5
     - Hold repair on every macro input pin takes about 7% of the cell area.
     - minor
     - Shared write-data, address and BIST registers, so hold is repaired
       once per net.
     - hold-buffer share script
   * - B6
     - Counted from the bank read, the loop took exactly 32 cycles.
     - minor
     - Accumulators are the solver's input registers, one cycle of margin.
     - placed timing; bench throughput figure
   * - R1
     - After a core reset under a full seed queue, 8-bit IDs pair new seeds
       with hit groups 256 candidates old.
     - serious
     - Candidate IDs are 12 bits in both input words and compared in full; the
       seed queue and banks hold far fewer than 2048 candidates.
     - ``resets`` run, reset under saturated load
   * - R2
     - At the four-pass stop the reported line still contained the hit that
       the mask says was dropped.
     - serious
     - The segment reports the line solved from the last pass's sums, which
       rest on exactly the reported mask. Its chi-square is the last pass's,
       an upper bound on that of the reported line (specification, 2.5).
     - ``edge`` run, three hits beyond the cut
   * - R3
     - A BIST start in mid-traffic waited for a drain that could never end.
     - serious
     - A BIST start drops every candidate, seed and hit in flight, as a core
       reset does, and does not wait (interface, section 6).
     - ``bist`` run, start in mid-traffic
   * - R4
     - A ring table access that wins the port corrupts the lookup of a hit
       already in the pipeline.
     - serious
     - The ring access travels down the conversion pipeline in place of a hit
       and reaches its table at a hit's stage (interface, section 5).
     - ``ring_traffic`` run
   * - R5
     - Sums in the chamber frame lose their low bits at 18-bit normalization,
       so a flat line far from the centre gets a wrong slope.
     - serious
     - Positions and the line are kept relative to the candidate's first hit
       and converted only at seed load and output (specification, 2.2).
     - ``edge`` run, three hits on a flat line at y = 875 mm
