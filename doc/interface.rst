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

``hit_ready`` and ``seed_ready`` are low while the core reset is active, while
the configured bit is clear, and while a BIST run is in progress.
``seg_valid`` is low while the core reset is active.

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
other length is passed on unchanged and not performed.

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
whose hop count is 0 on entry is addressed to this node, and a node performs a
packet only when it is addressed to it, its command is 0 or 1, and both
flags are clear on entry. The outcome is marked in the leaving packet.

.. list-table:: Outcome of an addressed packet
   :header-rows: 1

   * - Condition on entry
     - Outcome
   * - bridge idle, core out of reset
     - performed; a read returns the register in bytes 3 and 4
   * - bridge busy with an earlier packet
     - not performed; not-accepted flag set
   * - core reset active, or core reset during the transfer
     - not performed; error flag set
   * - reserved command, or a flag set on entry
     - not performed; passed on unchanged but for the hop count

The bridge is busy from the fifth byte of a performed packet until its
four-phase handshake has returned to idle. The minimum spacing between two
packets addressed to one node is 16 ``clk_ring`` cycles, header to header. A
packet sent earlier than that can meet a busy bridge and is then marked not
accepted, so the ring master can send it again.

3.2 Bridge
----------

The bridge carries a command from ``clk_ring`` to ``clk_core`` and its response
back by a four-phase request and acknowledge. The command (address, data and
read or write) and the response are held in registers while their strobe
crosses through a two-stage synchronizer. A reset of either side returns its
half to idle, and no command is ever performed twice or without a request. A
core half that leaves reset while a request is still high waits for the
request to fall and does not perform it.

4 Registers
===========

4.1 Map
-------

Addresses are 16 bits and registers 16 bits. An address not listed reads as 0
and ignores writes.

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

The tables are 32-bit words where two addresses are given per entry. A write
to the even address is held in a staging register, and a write to the odd
address writes the whole word with the staged half. A read returns the
addressed half. Table accesses are not performed while BIST is running, and
their reads then return 0.

4.2 Macro numbers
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

5 Shared resources
==================

Where two requests can meet on one address or resource, the outcome is fixed
as follows.

.. list-table:: Arbitration
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Table macros
     - ring access and hit lookup
     - The ring access enters the conversion pipeline in place of a hit, with
       ``hit_ready`` low for that cycle, and reaches its table at the stage
       where a hit would. A hit accepted before it sees the old value, and a
       hit accepted after it sees the new one.
   * - Seed memory
     - engine start read, pairing read, seed write
     - Engine start read first, then pairing read, then seed write.
       ``seed_ready`` is low while an accepted seed waits to be written.
   * - Hit banks
     - converter write, engine read
     - Never both on one bank. A bank is either the fill bank or the fit bank,
       and the roles swap only when the engine has finished every candidate
       of the fit bank, the fill bank holds at least one complete candidate,
       and no candidate is being written into it.
   * - Segment memory
     - segment write, output prefetch read
     - The segment write goes first.
   * - Solver
     - engines
     - Fixed slots, engine e at offset e * 32 / ENGINES cycles. Never shared in
       one cycle.
   * - Macros
     - BIST and function
     - BIST owns every macro from its start until it ends. The BIST enable of
       the macros changes only with every macro enable low in the cycle before
       and the cycle after.
   * - Ring bridge
     - two packets
     - The second packet meets a busy bridge and is marked not accepted.

6 Resets and BIST start
=======================

No port accepts a transfer while the logic behind it is in reset.

.. list-table:: Effect of a reset
   :header-rows: 1

   * - Event
     - Effect
   * - Core reset alone
     - Every queue, bank and FIFO is emptied and every candidate in flight is
       dropped. The registers return to their reset values, so the configured
       bit is clear and the input ports stay closed until the ring sets it.
       The tables keep their contents, except after a reset during BIST. A
       BIST run in progress stops, and the BIST enable of the macros falls
       only after every macro enable has been low for one cycle. A ring
       packet that meets the core in reset is answered with the error flag.
   * - Ring reset alone
     - The packet inside the node is dropped, ``ring_out_valid`` is low until
       new packets pass, and the ring half of the bridge returns to idle. The
       node ignores input bytes until it sees a cycle with
       ``ring_in_valid`` low. The core is untouched.
   * - BIST start
     - Both input ports close at once. Every candidate in flight, every stored
       seed and hit and every segment not yet sent is dropped, as at a core
       reset, so that the start can never wait on input that cannot enter.
       The configured bit is cleared, and the macros are handed to the BIST
       controller. After BIST the tables hold test patterns and must be
       loaded again before the configured bit is set.
