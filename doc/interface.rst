=====================================================
Segment fitter station block: interface
=====================================================

1 Ports
=======

The block has the ports below. Every data port is synchronous to the clock
named in its row.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
   * - ``clk_core``
     - in
     - 1
     -
     - south-west corner
   * - ``clk_ring``, ``test_clk``
     - in
     - 1
     -
     - south
   * - ``rst_core_n``, ``rst_ring_n``
     - in
     - 1
     - asynchronous, active low
     - south
   * - ``hit_valid``, ``hit_data``
     - in
     - 1, 32
     - clk_core
     - west
   * - ``hit_ready``
     - out
     - 1
     - clk_core
     - west
   * - ``seed_valid``, ``seed_data``
     - in
     - 1, 48
     - clk_core
     - west
   * - ``seed_ready``
     - out
     - 1
     - clk_core
     - west
   * - ``seg_valid``, ``seg_data``
     - out
     - 1, 64
     - clk_core
     - east
   * - ``seg_ready``
     - in
     - 1
     - clk_core
     - east
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - clk_ring
     - south
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - clk_ring
     - south
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test_clk
     - south
   * - ``scan_in``
     - in
     - 8
     - test_clk
     - south
   * - ``scan_out``
     - out
     - 8
     - test_clk
     - south

``test_mode`` and ``scan_en`` must be low in functional use. The scan outputs
are driven low in the RTL and become the chain outputs once the chains are
stitched.

2 Streams
=========

2.1 Handshake
-------------

The hit, seed and segment ports are valid/ready streams. A word transfers in
every cycle in which both valid and ready are high at the rising edge of
``clk_core``. A sender holds valid and the word until the transfer. Ready may
change in any cycle and does not wait for valid.

``hit_ready`` and ``seed_ready`` are low while the core reset is active and
while the configured bit is clear, which includes every BIST run. They are
also low in the cases listed below.

.. list-table:: Further cases of ready low
   :header-rows: 1

   * - Port
     - Ready is low
   * - ``hit_ready``
     - while four accepted hits have not yet been written to a hit bank or
       discarded (conversion pipeline and the four-entry buffer ahead of
       pairing)
   * - ``hit_ready``
     - in the cycle in which a ring table access enters the conversion
       pipeline
   * - ``hit_ready``
     - for the first hit of a group, while no seed is stored that pairing has
       not yet taken, as the port sees it. The port sees a seed two cycles
       after it is accepted and sees pairing take the last stored seed three
       cycles after the take, so a first hit accepted in the two cycles after
       that take waits at the head of the buffer for the next seed.
   * - ``seed_ready``
     - while 256 accepted seeds have not yet had their segments written into
       the segment memory
   * - ``seed_ready``
     - while an accepted seed waits for the seed memory port

``seg_valid`` is low while the core reset is active. It falls without a
transfer only at a core reset or a BIST start, which drop the segment it
offers.

2.2 Words
---------

The input and output words are laid out as follows.

.. list-table:: hit_data
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - drift time, TDC counts
   * - 15:10
     - tube
   * - 17:16
     - layer
   * - 18
     - multilayer
   * - 22:19
     - candidate ID, bits 11:8
   * - 30:23
     - candidate ID, bits 7:0
   * - 31
     - last hit of the candidate

.. list-table:: seed_data
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - slope, 12 fraction bits
   * - 31:16
     - intercept, 1/16 mm
   * - 39:32
     - candidate ID, bits 7:0
   * - 43:40
     - candidate ID, bits 11:8
   * - 47:44
     - reserved, ignored

.. list-table:: seg_data
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - slope, 12 fraction bits
   * - 31:16
     - intercept, 1/16 mm
   * - 47:32
     - chi-square (0xFFFF: not fitted)
   * - 55:48
     - hit mask, bit i for the i-th hit of the candidate
   * - 63:56
     - candidate ID, bits 7:0

3 Register ring
===============

3.1 Packets
-----------

The register ring is a byte-wide daisy chain on ``clk_ring``. A packet is five
bytes on five consecutive cycles with ``ring_in_valid`` high, and packets are
separated by at least one cycle with ``ring_in_valid`` low. A valid run of
other length is passed on unchanged, 16 ``clk_ring`` cycles later, and not
performed.

.. list-table:: Packet bytes
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - header: bits 3:0 hop count, bits 5:4 command (0 write, 1 read, 2 and 3
       reserved), bit 6 error flag, bit 7 not-accepted flag
   * - 1
     - register address, bits 15:8
   * - 2
     - register address, bits 7:0
   * - 3
     - data, bits 15:8
   * - 4
     - data, bits 7:0

Every packet leaves ``ring_out`` exactly 16 ``clk_ring`` cycles after it
entered ``ring_in``, with its hop count decremented by one, modulo 16. A packet
whose hop count is 0 on entry is addressed to this node, and a node starts a
packet only when it is addressed to it, its command is 0 or 1, and both
flags are clear on entry. The node decides in the cycle after the fifth byte,
and the outcome is marked in the leaving packet.

.. list-table:: Outcome of an addressed packet
   :header-rows: 1

   * - Condition on entry
     - Outcome
   * - bridge idle, core answers in time
     - Performed with both flags clear. A read returns the register in bytes
       3 and 4.
   * - bridge busy with an earlier packet
     - Not performed, and the not-accepted flag is set.
   * - bridge idle, no answer from the core in time
     - Error flag set, bytes 3 and 4 unchanged. A write may have taken
       effect.
   * - reserved command, or a flag set on entry
     - Not performed, and passed on unchanged but for the hop count.

The bridge is busy from the decision on a started packet until the last byte
of that packet leaves the node and its four-phase handshake has returned to
idle. The minimum spacing between two packets addressed to one node is 16
``clk_ring`` cycles, header to header. A packet whose header follows that of a
started packet by 14 cycles or fewer meets a busy bridge. At 15 cycles the
packet is performed only if the handshake has already returned to idle, which
the ports do not show, so the ring master must allow for either outcome. A
packet that meets a busy bridge is marked not accepted, so the ring master can
send it again.

The answer to a started packet is due when its header reaches the last stage
of the node, nine ``clk_ring`` cycles after the decision. A register or table
access takes a fixed number of ``clk_core`` cycles, so with the core out of
reset the answer, with its two synchronizer crossings, always comes in time.
An answer that has not arrived by then sets the error flag. This happens when
the core reset is active, when the core leaves reset while the request is
high, and when the core is reset before it answers. A read with the error
flag returns no data. A write with the error flag may or may not have been
performed. A register write is undone by the core reset in either case, but a
table write can have reached its table, so the ring master repeats it.

3.2 Bridge
----------

The bridge carries a command from ``clk_ring`` to ``clk_core`` and its response
back by a four-phase request and acknowledge. The command (address, data and
read or write) and the response are held in registers while their strobe
crosses through a two-stage synchronizer. A reset of either side returns its
half to idle, and no command is ever performed twice or without a request.
The response register keeps its value over a core reset, so a read answered
before a core reset returns the register as it stood then. A core half that
leaves reset while a request is still high waits for the request to fall and
does not perform it. A ring reset drops the packet in the
node, but a command whose request the core has already seen is still
performed. The ring half then starts no new command until the acknowledge of
the core has fallen, and an addressed packet that arrives meanwhile is marked
not accepted. After a ring reset the ring master reads back what it last
wrote, and sends the even half of an unfinished table word again before its
odd half, because a read never shows the staging register.

4 Registers
===========

4.1 Map
-------

Addresses are 16 bits and registers 16 bits. An address not listed reads as 0
and ignores writes. Bits that a register's row does not name read 0 and ignore
writes, except that BIST_MASK stores all 16 bits (section 4.5).

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000 to 0x00FF
     - T0_ML0
     - rw
     - kept
     - t0 of multilayer 0, index {layer, tube}
   * - 0x0100 to 0x01FF
     - T0_ML1
     - rw
     - kept
     - t0 of multilayer 1
   * - 0x0200 to 0x03FF
     - RT_ML0
     - rw
     - kept
     - r(t) word of bin n at 0x0200 + 2n (value) and 0x0201 + 2n (slope)
   * - 0x0400 to 0x05FF
     - RT_ML1
     - rw
     - kept
     - as RT_ML0 for multilayer 1
   * - 0x0600 to 0x07FF
     - GEOM_ML0
     - rw
     - kept
     - tube centre of index n at 0x0600 + 2n (y) and 0x0601 + 2n (z)
   * - 0x0800 to 0x09FF
     - GEOM_ML1
     - rw
     - kept
     - as GEOM_ML0 for multilayer 1
   * - 0x1000
     - CONTROL
     - rw
     - 0x0000
     - bit 0 configured, bit 1 BIST start (reads 0)
   * - 0x1001
     - BIST_MASK
     - rw
     - 0xFFFF
     - one bit per macro, 1 = tested
   * - 0x1002
     - RESIDUAL_CUT
     - rw
     - 0x0140
     - residual cut, F (5 mm)
   * - 0x1003
     - SETTLE_TOL
     - rw
     - 0x0040
     - settle tolerance, chi-square LSB
   * - 0x1004 to 0x1007
     - WEIGHT_0 to WEIGHT_3
     - rw
     - 0x0000
     - weight codes, bin 4m + i of WEIGHT_m in bits 4i+3:4i
   * - 0x1010
     - STATUS
     - ro
     - 0x0000
     - bit 0 configured, bit 1 BIST running, bit 2 BIST done, bit 3 BIST
       failed
   * - 0x1011
     - BIST_FAIL
     - ro
     - 0x0000
     - one bit per macro, 1 = failed in the last run
   * - 0x1012
     - STALE_GROUPS
     - ro
     - 0x0000
     - hit groups discarded as stale, saturating
   * - 0x1013
     - DROPPED_HITS
     - ro
     - 0x0000
     - hits discarded beyond the eighth, saturating
   * - 0x1014
     - SEGMENTS
     - ro
     - 0x0000
     - segments sent, modulo 2^16

Release 1.1 adds the two registers below (section 4.6). In 1.0 their
addresses read as 0 and ignore writes.

.. list-table:: Registers added in release 1.1
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x1008
     - CHI_CEILING
     - rw
     - 0xFFFF
     - highest chi-square of a segment that is sent
   * - 0x1015
     - SUPPRESSED
     - ro
     - 0x0000
     - segments held back, modulo 2^16

4.2 Tables
----------

The r(t) and geometry tables hold one 32-bit word per entry at two
addresses. The even address is bits 15:0 of the word (r(t) value, tube y), and
the odd address is bits 31:16 (r(t) slope, tube z). A write to an even address
goes to one staging register, shared by all these tables, and leaves the
table unchanged. A write to an odd address writes the whole word, with bits
15:0 from the staging register. A read returns the addressed half of the
stored word, never the staging register. An odd write and a BIST start leave
the staging register unchanged. A core reset leaves the staging register
unchanged, as it leaves the tables.

Table accesses are not performed while BIST is busy, and their reads then
return 0. A write to an even address is still staged during BIST.

A table read or write takes one ``clk_core`` cycle of the conversion pipeline,
its access slot, in which ``hit_ready`` is low and no hit is accepted. The
slot lies after the node's decision on the packet and before the answer is
due (section 3.1). A write to an even address takes no slot, because it changes
no table. From its slot on, the access passes the pipeline as a hit would
from its acceptance and reaches each table at the edge at which a hit reads
it, as the table below gives.

.. list-table:: Table reads of a hit and of an access
   :header-rows: 1

   * - Table
     - Rising edge of ``clk_core`` that reads or writes it, counted from the
       edge that accepts the hit or ends the slot
   * - t0
     - 1
   * - r(t)
     - 4
   * - geometry
     - 6

Hits therefore see a table write in the order of the hit port. Every hit
accepted before the slot converts with the old entry and every hit accepted
after it with the new one, in all three tables. A geometry or r(t) write
replaces the whole 32-bit word, so no hit sees one half changed. A t0 write
also moves the hits after the slot to the r(t) bin of their new corrected
time. Where ``hit_ready`` is low in more cycles between the decision and the
answer, the port does not show which of them is the slot, but the order holds
for that one cycle.

4.3 Control and BIST
--------------------

A write to CONTROL with bit 1 set starts a BIST run and clears the configured
bit, whatever bit 0 holds. While BIST is busy (from the start until STATUS
shows it done), a write to CONTROL starts nothing and leaves the configured
bit clear, so the configured bit can be set only after the run. A run ends
with the configured bit clear and the tested tables holding test patterns.

A run tests the macros whose BIST_MASK bit is 1, one at a time in macro
number order. BIST_MASK is read as each macro's turn comes, so a write to it
during a run applies to the macros not yet reached. STATUS bit 2 stays set and
BIST_FAIL keeps its bits until the next start or core reset. STATUS bit 3 is
set when any BIST_FAIL bit is set.

4.4 Status counters
-------------------

STALE_GROUPS counts a stale hit group once, when its first hit is compared
with a seed, and its hits do not count in DROPPED_HITS. DROPPED_HITS counts
every hit after the eighth of a paired group, up to and including the one with
the last-hit flag. SEGMENTS counts transfers on the segment port. A read
returns the counter as it stood before any increment in the cycle of the
read.

4.5 Macro numbers
-----------------

BIST_MASK and BIST_FAIL number the macros as follows.

.. list-table:: Macro numbers
   :header-rows: 1

   * - Bit
     - Macro
   * - 0, 1
     - t0 tables, multilayer 0 and 1
   * - 2, 3
     - r(t) tables
   * - 4, 5
     - geometry tables
   * - 6
     - seed memory
   * - 7
     - segment memory
   * - 8 + 2e, 9 + 2e
     - hit banks A and B of engine e

A BIST_MASK bit without a macro, such as bits 12 to 15 with two engines, is
stored and read back and selects nothing, and its BIST_FAIL bit reads 0.

4.6 Chi-square ceiling (release 1.1)
------------------------------------

A segment is judged in the fourth cycle after its read from the segment
memory starts, the cycle after the output register takes it, with
``seg_valid`` low. If its chi-square is above
CHI_CEILING as the register stands in that cycle, the segment is not sent,
SUPPRESSED counts it and the output register is free again. Otherwise
``seg_valid`` rises at the end of the cycle, and the segment is sent as in
1.0. A segment with chi-square 0 is therefore sent at any ceiling. A segment
offered on the port is always sent, whatever CHI_CEILING is written to while
it waits for ``seg_ready``.

A ring write to CHI_CEILING changes the register at the edge that ends its
register cycle in the core, which lies between the node's decision on the
packet and the answer (section 3.1). Every segment judged after that edge
meets the new value and every segment judged before it the old one. A write
whose register cycle is c therefore applies to every segment whose read
starts in cycle c - 3 or later, and to none read earlier. The ports do not
show the edge, so a segment judged between the last byte of the packet on
``ring_in`` and the answer on ``ring_out`` may meet either value. Its
outcome changes once, in seed order.

SUPPRESSED counts a held-back segment at the end of its judgement cycle, and
SEGMENTS counts a sent segment at the end of the cycle after its transfer. A
read in cycle r therefore returns in SUPPRESSED the segments held back in
cycles before r, and in SEGMENTS the segments transferred at edges up to the
start of cycle r - 1. A segment that is being judged, or offered and not yet
taken, is in neither count.

A held-back segment leaves a gap in the candidate IDs on ``seg_data``, whose
bits 63:56 are ID bits 7:0. The number of segments held back between two
sent ones is (ID after - ID before - 1) modulo 256, which is exact for
fewer than 256. A run of 255 shows two equal IDs in a row, and a run of 256
looks like no gap. SUPPRESSED gives the total.

4.7 Drop floor (release 1.4)
----------------------------

In release 1.4 a pass drops a hit only with at least five hits in its mask
(specification, section 15.1), so the mask of a fitted segment holds at
least four hits, or three where the candidate had no more usable hits.
The segment word, the registers and the counters' timing (sections 4.4
and 4.6) are unchanged. DROPPED_HITS counts the hits beyond the eighth of a group,
and no drops of the fit.

A segment differs from that of 1.3 only where a pass of its candidate had
exactly four hits in the mask and a hit above the residual cut, which 1.3
dropped. That takes four to six usable hits at the start. The table below
gives the outcome of a four-hit candidate with one hit above the cut,
under a CHI_CEILING between the chi-square of its three hits and that of
all four.

.. list-table:: Four-hit candidate with one hit above the residual cut
   :header-rows: 1

   * - Release
     - Hits in the mask
     - Chi-square
     - At the segment port
   * - 1.1 to 1.3
     - three
     - of the three hits
     - sent, counted in SEGMENTS
   * - 1.4
     - four
     - of all four hits, higher
     - held back, counted in SUPPRESSED, with a gap in the IDs

The held-back segment leaves the gap in the IDs on ``seg_data`` that
section 4.6 describes. Under the reset ceiling 0xFFFF every segment is
sent, and 1.4 differs from 1.3 only in the mask, line and chi-square of
such segments.

5 Shared resources
==================

Where two requests can meet on one address or resource, the outcome is fixed
as follows, or the table says that the order is free.

.. list-table:: Arbitration
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Table macros
     - ring access and hit lookup
     - The ring access enters the conversion pipeline in a slot of its own,
       and a hit accepted before the slot sees the old entry, a hit accepted
       after it the new one (section 4.2).
   * - Table macros
     - ring access and BIST
     - The ring access is not performed and a read returns 0 (section 4.2).
   * - Seed memory
     - start reads of two engines
     - The lower-numbered engine reads first, and the other waits one cycle.
   * - Seed memory
     - engine start read, pairing read, seed write
     - Engine start read first, then pairing read, then seed write.
       ``seed_ready`` is low while an accepted seed waits to be written.
   * - Hit banks
     - converter write, engine read
     - Never both on one bank. A bank is either the fill bank or the fit bank.
       The roles swap only when the engine has issued the last pass read of
       every candidate of the fit bank, the fill bank holds at least one
       complete candidate, and no candidate is being written into it.
   * - Hit banks
     - pass reads and the read ahead of the next candidate
     - The pass reads own cycles 0 to 7 of the engine's beat. The read of the
       next candidate's slot 0 is issued only in another cycle.
   * - Segment memory
     - segment write, output prefetch read
     - The segment write goes first, and the read follows in a later cycle.
   * - Segment output
     - results of the engines
     - Collected in dispatch order. An engine whose result has not been taken
       starts no new candidate.
   * - Solver
     - engines
     - Fixed slots, engine e in cycle 16 of its beat, which is offset by
       ``e * floor(32 / ENGINES)`` cycles. Never shared in one cycle.
   * - Macros
     - BIST and function
     - BIST owns every macro from its start until it ends. The BIST enable of
       the macros changes only with every macro enable low in the cycle before
       and the cycle after.
   * - RESIDUAL_CUT, SETTLE_TOL, WEIGHT_0 to WEIGHT_3
     - ring write and candidates in flight
     - Order free. The cut is read at every pass, the tolerance at every
       decision and the weights at every hit's conversion, so candidates in
       flight can see either value. These registers are written while the
       configured bit is clear and the block is empty.
   * - Status counters
     - ring read and increment
     - The read returns the count before an increment in the same cycle.
   * - CHI_CEILING (release 1.1)
     - ring write and segment judgement
     - A judgement after the write's edge uses the new value
       (section 4.6).
   * - CONTROL
     - ring write and BIST run
     - The run wins, as section 4.3 gives.
   * - BIST_MASK
     - ring write and BIST run
     - The write applies to macros not yet reached (section 4.3).
   * - Ring bridge
     - two packets
     - The second packet meets a busy bridge and is marked not accepted.
   * - Ring bridge
     - packet and core reset
     - The packet returns with the error flag (section 3.1).

6 Resets and BIST start
=======================

No port accepts a transfer while the logic behind it is in reset. A word that
a sender still holds on a closed port transfers as new input when the port
opens, and the first hit accepted after a core reset or a BIST flush starts a
group. The rest of a group cut by the reset or the flush is therefore compared
as a group of its own.

.. list-table:: Effect of a reset
   :header-rows: 1

   * - Event
     - Effect
   * - Core reset alone
     - Every queue, bank and FIFO is emptied and every candidate in flight is
       dropped. The registers return to their reset values, so the configured
       bit is clear and the input ports stay closed until the ring sets it.
       The tables keep their contents, except after a reset during BIST. A
       BIST run in progress stops without a result, so STATUS and BIST_FAIL
       read 0, and the tables hold what the run had written until they are
       loaded again. The BIST enable of the macros falls only after every
       macro enable has been low for one cycle. A ring packet that meets the
       core in reset is answered with the error flag.
   * - Ring reset alone
     - The packet inside the node is dropped, ``ring_out_valid`` is low until
       new packets pass, and the ring half of the bridge returns to idle. The
       node ignores input bytes until it sees a cycle with ``ring_in_valid``
       low after its synchronized reset has ended, and cycles during the
       reset do not count. The core is untouched.
   * - BIST start
     - Both input ports close within two cycles of the write to CONTROL, and
       a word they accept in those cycles is dropped with the rest. A
       two-cycle flush then empties the datapath as a core reset does. Every
       candidate in flight, every stored seed and hit and every segment not
       yet sent is dropped, and no segment is sent for a dropped seed. The
       start therefore never waits on input that cannot enter. The
       configuration registers and the status counters keep their values,
       the configured bit is cleared, and the macros are handed to the BIST
       controller at the end of the flush. After BIST the tables hold test
       patterns and must be loaded again before the configured bit is set.
       A segment transferred in the first cycle of the flush is not counted
       in SEGMENTS. In release 1.1 a segment judged in that cycle is dropped,
       and counted in SUPPRESSED if it is held back.
