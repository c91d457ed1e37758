=====================================================
Segment fitter station block: specification
=====================================================

1 Design
========

The segment fitter takes drift-tube hits and Hough seeds from the seeder,
fits one straight-line segment to the hits of each seed and sends the segment
to the track fitter. It is a flat block named ``segment_fitter`` in IHP SG13G2,
clocked at 140 MHz. The sector trigger chip carries three copies, one per
chamber station.

Data flows west to east. The input conversion unit pairs each seed with its
hit group by candidate ID, corrects the drift time, interpolates the radius and
looks up the tube centre. Converted hits are written into the hit banks of the
fit engine that owns the candidate. Each engine iterates over its candidate
with the shared solver until chi-square settles or four passes have run. The
result is written into the segment FIFO and leaves on the east edge in seed
order.

The block contains two fit engines (parameter ``ENGINES``, 1 to 3) and twelve
single-port SRAM macros. The ports, the register ring and the register map are
given in the interface specification.

2 Function
==========

2.1 Pairing
-----------

Candidate IDs are 12 bits wide in both input words. They increase by one from
seed to seed, modulo 4096. The segment word carries the low eight bits. Hits of
one candidate arrive contiguously, carry their seed's ID, and the last hit of a
group has its last-hit flag set. The two input streams are independent, and a
seed may arrive before or after its hits.

The converter compares the ID of the oldest unpaired seed (S) with the ID of the
next hit group (H). The difference ``(S - H) mod 4096`` decides the outcome.

.. list-table:: Outcome of pairing
   :header-rows: 1

   * - ``(S - H) mod 4096``
     - Outcome
   * - 0
     - The group is paired with the seed and becomes a candidate.
   * - 1 to 2047
     - The group is older than the seed. All its hits are discarded, and the
       stale-group counter counts one.
   * - 2048 to 4095
     - The seed is older than the group. The seed becomes a candidate with no
       hits, and the next seed is compared with the same group.

A hit waits at the port, with ``hit_ready`` low, while no unpaired seed is
stored. Hits beyond the eighth of a candidate are discarded up to and
including the one with the last-hit flag, and each counts once in the
dropped-hit counter. A 12-bit ID wraps after 4096 candidates, so the 256-entry
seed queue and the hit banks can never hold two candidates with equal IDs.

Every seed produces exactly one segment, in seed order, unless a core reset or
a BIST start (section 6) drops it.

2.2 Conversion
--------------

Each hit selects its multilayer's tables by its multilayer bit, and the
address ``{layer, tube}`` in the t0 and geometry tables. The corrected time is
``tc = max(0, 16 * drift - t0)`` (14 bits), its bin is ``tc[13:6]`` and its
fraction ``tc[5:0]``. The r(t) word at the bin gives the value ``r0`` and slope
``rs``, and the radius is

.. code-block:: none

   radius = clamp(r0 + ((rs * fraction) >>> 6), 0, 65535)

The weight code ``k`` is the entry of the weight table at bin
``min(radius >> 7, 15)`` (2 mm bins). The geometry word gives the tube centre
(y, z) in the chamber frame.

Within a candidate, positions are kept relative to the tube centre of its
first stored hit (the reference, y0 and z0). Hit slot 0 stores the reference
itself, and its relative position is (0, 0) by definition. Slots 1 to 7 store
``y - y0`` and ``z - z0`` (16-bit two's complement). The line is kept in the
same frame during the fit and converted to the chamber frame only at seed load
and at segment output. This keeps the solver's sums small, so that 18-bit
normalization loses no significant bits on hits that lie far from the chamber
centre.

2.3 The pass
------------

A candidate is fitted in passes of 32 clock cycles. A pass takes the line that
enters it (slope ``b``, relative intercept ``a``) and the pass's hit mask. For
each hit in the mask it computes the signed distance of the tube centre from
the line, chooses the side of the line (left-right choice) from the sign of
that distance, forms the tangent point of the drift circle and the residual,
and adds the weighted tangent point to the sums of a straight-line fit. The
solver then solves the 2x2 system for the next line. The residuals of the pass
give its chi-square, and the hit with the largest residual above the residual
cut is the pass's worst hit. Section 4 gives every step to the bit.

The first pass uses the seed line and the mask of all stored hits whose weight
code is not 15. A candidate with fewer than three such hits is not fitted.

2.4 Drop, settle and stop
-------------------------

After pass p the following rules are applied in order.

1. If the solve of pass p is singular, the candidate is not fitted.
2. The pass has a drop when a worst hit exists and at least four hits are in
   the mask.
3. The candidate stops when p is 4, or when p is at least 2, the pass has no
   drop, and chi-square differs from that of pass p - 1 by no more than the
   settle tolerance.
4. Otherwise the worst hit of a pass with a drop is removed from the mask, and
   pass p + 1 starts with the line solved in pass p.

A hit is never dropped below three hits, so a fit that starts with three or
more hits never runs short of them.

2.5 The segment
---------------

A fitted candidate reports the line solved from the sums of its last pass,
converted to the chamber frame, together with that pass's hit mask and
chi-square. The line therefore rests on exactly the hits in the reported mask.
The chi-square is measured against the line that entered the last pass, with
the same tangent points and mask. Because the solved line minimizes the
weighted sum over those points, the reported chi-square is an upper bound on
that of the reported line, and the two agree once the fit has settled. A
closed form for the reported line's own chi-square was rejected, because its
cancellation needs about 2^-31 of precision.

Chi-square saturates at 0xFFFE in the segment word. The code 0xFFFF marks a
candidate that was not fitted (fewer than three hits, or a singular solve in
any pass). Such a candidate returns its seed's slope and intercept unchanged
and an empty hit mask.

Bit i of the hit mask stands for the i-th stored hit of the candidate, in
arrival order.

3 Number formats
================

The following formats are used inside the block. F stands for the fine unit of
1/64 mm, P for the position unit of 1/16 mm.

.. list-table:: Number formats
   :header-rows: 1

   * - Quantity
     - Format
   * - Tube centre (y, z), seed and segment intercept
     - 16-bit signed, P, origin at the chamber centre
   * - Relative tube position
     - 16-bit signed, P, relative to the candidate's first hit
   * - Radius
     - 16-bit unsigned, F
   * - Residual, distance, tangent point
     - signed, F, widths in section 4
   * - Relative intercept ``a``
     - 20-bit signed, F
   * - Slope
     - 16-bit signed, 12 fraction bits
   * - t0
     - 16-bit unsigned, 1/16 TDC count
   * - Corrected time
     - 14-bit unsigned, 1/16 TDC count
   * - r(t) value and slope
     - 16-bit unsigned F, 16-bit signed F per bin
   * - Weight code k
     - 4 bits, w = 2^-k for k up to 8; codes 9 to 14 act as 8; 15 masks the hit
   * - cos, sin
     - 16-bit, 14 fraction bits (sin signed)
   * - Chi-square
     - 24-bit unsigned inside, LSB 1/256 mm^2 at unit weight; 16 bits in the
       segment word
   * - Residual cut
     - 16-bit unsigned, F
   * - Settle tolerance
     - 16-bit unsigned, chi-square LSB

Weight codes 9 to 14 act as 8 so that the weighted sums stay exact integers.
The relative intercept has four more integer bits than an intercept in P,
because the reference tube can lie up to 1900 mm from the line's origin.

4 Arithmetic
============

This section defines the fit to the bit. The reference model and the RTL both
follow it. All values are integers, ``>>>`` is an arithmetic shift right
(floor), ``sat_n(x)`` clamps x to the n-bit signed range, and a shift by a
negative amount is a shift the other way.

4.1 Cosine and sine
-------------------

The cosine of the slope's angle comes from a table of 129 entries over
``|b|``, with linear interpolation.

.. code-block:: none

   C[j]  = floor(16384 / sqrt(1 + (j / 16)^2) + 0.5)      j = 0 .. 128
   m     = |b|                                            0 .. 32768
   j     = m >> 8
   f     = m & 255
   c     = (j == 128) ? C[128] : C[j] + (((C[j+1] - C[j]) * f) >>> 8)
   s     = (b * c) >>> 12

4.2 Seed load
-------------

A seed with slope b and intercept A (P) enters the relative frame of its
candidate as

.. code-block:: none

   a = sat_20(4 * (A - y0) + ((b * z0) >>> 10))

4.3 One hit in a pass
---------------------

For hit i in the mask, with relative position (y, z), radius r and weight code
k, and the line (b, a) with its cosine c and sine s:

.. code-block:: none

   u    = 4 * y - a - ((b * z) >>> 10)
   d    = (c * u) >>> 14
   g    = (d >= 0) ? +1 : -1
   res  = d - g * r
   ty   = 4 * y - g * ((r * c) >>> 14)
   tz   = 4 * z + g * ((r * s) >>> 14)
   W    = 2^(8 - min(k, 8))
   q    = (min(|res|, 65535)^2 * W) >> 12

The sums of the pass are ``Sw = sum W``, ``Sz = sum W*tz``, ``Sy = sum W*ty``,
``Szz = sum W*tz*tz``, ``Szy = sum W*tz*ty``, and its chi-square is
``min(sum q, 2^24 - 1)``. Over eight hits ``Sz`` and ``Sy`` fit 30 bits and
``Szz`` and ``Szy`` 48 bits, signed.

The worst hit of the pass is the hit in the mask with the largest
``min(|res|, 65535)`` above the residual cut. Of equal candidates the one with
the lowest slot number is the worst.

4.4 The solve
-------------

Every multiplication in the solver takes operands of at most 18 significant
bits. ``bitlen(x)`` is the smallest n with ``-2^(n-1) <= x < 2^(n-1)``.

.. code-block:: none

   norm(x)          = (x >>> e, e)   with e = max(0, bitlen(x) - 18)
   mul(x, y)        = (mx * my, ex + ey)
   sub((p1,e1),(p2,e2)) = ((p1 >>> (e - e1)) - (p2 >>> (e - e2)), e),  e = max(e1, e2)

   (vD, eD) = sub(mul(Sw,  Szz), mul(Sz, Sz))
   (vB, eB) = sub(mul(Sw,  Szy), mul(Sz, Sy))
   (vA, eA) = sub(mul(Szz, Sy),  mul(Sz, Szy))

The solve is singular when ``vD <= 0``. Otherwise the determinant is
normalized into ``[2^16, 2^17)`` and its reciprocal is formed from a 64-entry
seed table and one Newton step.

.. code-block:: none

   n    = bitlen(vD) - 18
   mD   = vD >> n                       (a left shift where n < 0)
   T[j] = floor(2^33 / (65536 + 1024 * j + 512) + 0.5)     j = 0 .. 63
   r0   = T[(mD >> 10) & 63]
   t    = (2^34 - mD * r0) >> 17
   R    = (r0 * t) >> 16

   (mB, gB) = norm(vB)
   b'   = sat_16((mB * R) >>> (21 - eB - gB + n + eD))
   (mA, gA) = norm(vA)
   a'   = sat_20((mA * R) >>> (33 - eA - gA + n + eD))

A shift is applied to the exact product before saturation. The pair (b', a')
is the line solved in the pass.

4.5 Segment output
------------------

A fitted candidate's line is returned to the chamber frame as

.. code-block:: none

   intercept = sat_16((a + 4 * y0 - ((b * z0) >>> 10)) >>> 2)

5 Throughput and latency
========================

5.1 The iteration loop
----------------------

The loop runs from the first hit-bank read of a pass to the new line at the
engine's input and closes in 32 cycles, so four passes take 128 cycles. Each
engine runs on a fixed 32-cycle beat, and the shared solver accepts one solve
every 32 / ENGINES cycles. Engine e's solver slot is offset by
e * 32 / ENGINES cycles, so two engines never contend for it.

.. list-table:: Pass budget, counted from the first bank read
   :header-rows: 1

   * - Step
     - Cycles
     - Ends at cycle
   * - Eight bank reads issued, one per cycle
     - 8
     - 7
   * - Read data registered at the engine
     - 2
     - 9
   * - Distance, side, tangent point, products, accumulation
     - 9
     - 18
   * - Determinant and numerators
     - 3
     - 21
   * - Reciprocal
     - 6
     - 27
   * - Slope and intercept
     - 2
     - 29
   * - Broadcast register at the engine input
     - 1
     - 30

The cosine and sine of the new line take three cycles and are ready one cycle
before the next pass's first distance multiply. Chi-square, the drop and the
settle test run beside the reciprocal.

5.2 Throughput
--------------

With two engines the block sustains one eight-hit candidate every 64 cycles
when every candidate runs four passes. The next candidate's seed is read
during the current candidate's passes, so an engine starts a new candidate on
the beat after its last pass.

5.3 Queueing bound
------------------

Each engine owns two hit banks of 32 candidates, one being filled and one being
fitted. A candidate waits at most for the candidates ahead of it in its
engine's two banks, which is 63 candidates of at most 128 cycles each, or 8064
cycles, plus its own fit. The trigger latency budget limits the passes, not
this queueing, and a seeder that offers candidates faster than the block fits
them is held off by ``seed_ready`` and ``hit_ready``.

6 Clocks, resets and modes
==========================

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - clk_core
     - 7.142 ns (140 MHz)
     - chip spine, south-west corner
     - datapath, memories, configuration, BIST
   * - clk_ring
     - 50 ns (20 MHz), asynchronous to clk_core
     - chip ring clock
     - ring node and its half of the bridge
   * - test_clk
     - 40 ns (25 MHz)
     - test pin
     - every register in shift and capture

Each functional clock passes a clock mux at the south-west corner, which
selects ``test_clk`` while ``test_mode`` is high.

.. list-table:: Sign-off modes
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks timed
   * - func
     - test_mode = 0, scan_en = 0
     - clk_core, clk_ring
   * - bist
     - test_mode = 0, scan_en = 0, BIST select = 1
     - clk_core, clk_ring
   * - shift
     - test_mode = 1, scan_en = 1
     - test_clk
   * - capture
     - test_mode = 1, scan_en = 0
     - test_clk

The BIST select register is live in func, so that its own fan-out is timed.

Each reset input passes a two-stage reset synchronizer in its own domain and
then acts synchronously. During shift and capture the synchronized resets are
held inactive from ``test_mode``. The effect of each reset alone and of a BIST
start is given in the interface specification, section 6.

The only clock crossings are the ring bridge's request and acknowledge, each
through a two-stage synchronizer with its command and response words held
while they cross, and the two reset synchronizers.

7 Test
======

Every register is a mux-scan flip-flop in one of eight chains, balanced to
within one flip-flop. A chain that passes between the clk_ring and clk_core
trees has a lockup latch, and no chain ends on a synchronizer's first stage.
Clock gates are ``sg13g2_slgcp_1`` cells with their test enable on
``scan_en``. The block has no internal tristates.

Memory BIST runs March C- at 140 MHz through the BIST ports of one macro at a
time, with the engines' clock gates off.
