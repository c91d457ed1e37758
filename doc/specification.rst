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

Accepted hits are converted and then wait in a four-entry buffer ahead of
pairing. At most four accepted hits are in the conversion pipeline and the
buffer together, and the comparison above is made when the first hit of a
group reaches the head of the buffer. The first hit of a group is accepted only
while a seed is stored that pairing has not yet taken, as the hit port sees
it. The port sees a seed two cycles after it is accepted and sees pairing take
the last stored seed three cycles after the take, so a first hit accepted in
the two cycles after that take waits at the head of the buffer for the next
seed. The rest of the group is accepted without that condition.

A seed whose hit group never arrives is resolved only when the first hit of a
later group reaches the head of the buffer. Until then its segment, and every
later segment, waits. A stale group is counted once in STALE_GROUPS, when its
first hit is compared, and none of its hits count as dropped.

Hits beyond the eighth of a candidate are discarded up to and including the
one with the last-hit flag, and each of them counts once in DROPPED_HITS. The
candidate is complete with its eighth hit, so its segment may leave before
the discarded hits arrive.

A 12-bit ID wraps after 4096 candidates, so the 256-entry seed queue and the
hit banks can never hold two candidates with equal IDs.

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
   drop, and its chi-square differs from that of pass p - 1 by no more than
   the settle tolerance.
4. Otherwise the worst hit of a pass with a drop is removed from the mask, and
   pass p + 1 starts with the line solved in pass p.

The settle test compares the 24-bit chi-square values of section 4.3, after
their saturation at 2^24 - 1, and never the 16-bit segment field. A hit is
never dropped below three hits, so a fit that starts with three or more hits
never runs short of them. Release 1.4 raises the count of rule 2 to five
(section 15.1).

2.5 The segment
---------------

A fitted candidate reports the line solved from the sums of its last pass,
converted to the chamber frame, together with that pass's hit mask and
chi-square. The line therefore rests on exactly the hits in the reported mask.
The chi-square is measured against the line that entered the last pass, with
the same tangent points and mask. It is not the chi-square of the reported
line and can differ from it widely, in either direction, even in a settled
fit. A closed form for the reported line's own chi-square was rejected,
because its cancellation needs about 2^-31 of precision.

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
     - 4 bits, w = 2^-k for k up to 8, codes 9 to 14 act as 8, and 15 masks
       the hit
   * - cos, sin
     - 16-bit, 14 fraction bits (sin signed)
   * - Chi-square
     - 24-bit unsigned inside, LSB 1/256 mm^2 at unit weight, and 16 bits in
       the segment word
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

4.6 Range of the solve's shifts
-------------------------------

With ``L = bitlen(vD) - 2``, the position of the leading one of vD, the shift
of b' is ``5 - eB - gB + L + eD`` and that of a' is ``17 - eA - gA + L + eD``.
For any hits the first is at least -16 and the second at least -20, so the
solver's clamps of these shifts at -16 and -20 never act. The bound follows
from the widths of section 4.3 alone.

1. Every tangent point has ``|ty|, |tz| < 3 * 2^16``, since ``4y`` and ``4z``
   are below 2^17 in magnitude and ``(r * c) >> 14`` and ``(r * s) >> 14``
   below 2^16. With ``W <= 256`` and at most eight hits, ``Sw <= 2^11`` and
   ``Syy = sum W*ty*ty < 2^46.2``.
2. ``norm(x) = (m, e)`` leaves ``x = m * 2^e + p`` with ``0 <= p < 2^e`` and
   ``|m| <= 2^17``, and ``|x| >= 2^(16 + e)`` when ``e > 0``.
3. ``Sz^2 <= Sw * Szz`` and ``Szy^2 <= Szz * Syy`` (Cauchy-Schwarz). With
   ``Szz < 2^(17 + ezz)`` the first gives ``2 ez <= ezz - 5`` when
   ``ez > 0``, so ``eD = ezz``, and the second gives ``ezy < 15.6 + eD / 2``.
   With ``ey <= 12`` it follows that ``eB < 15.6 + eD / 2`` and
   ``eA < 15.6 + eD``.
4. The truncations of item 2 and the alignment in ``sub`` move ``vD * 2^eD``
   from ``D = Sw*Szz - Sz^2`` by less than ``2^13 * 2^eD``, ``vB * 2^eB``
   from ``Nb = Sw*Szy - Sz*Sy`` by less than ``2^18.1 * 2^eB`` and
   ``vA * 2^eA`` from ``Na = Szz*Sy - Sz*Szy`` by less than
   ``2^19.1 * 2^eA``. Because ``vD < 2^(L + 1)``, ``D < 2^(L + 13.1 + eD)``.
5. D, Nb and ``Dyy = Sw*Syy - Sy^2`` are sums over pairs of hits of
   ``Wi * Wj`` times the squared z difference, the product of the z and y
   differences and the squared y difference. Hence ``Nb^2 <= D * Dyy`` with
   ``Dyy <= Sw * Syy < 2^57.2``, so ``|Nb| < 2^(35.2 + (L + eD) / 2)``.
   ``Na = (Sy * D - Sz * Nb) / Sw`` gives ``|Na| < 2^17.6 * (D + |Nb|)``.
6. A shift of b' below -16 needs ``eB + gB >= 22 + L + eD``. ``gB = 0`` is
   ruled out by item 3. ``gB > 0`` needs ``|vB| * 2^eB >= 2^(38 + L + eD)``,
   but items 3 to 5 bound it by
   ``2^(35.2 + (L + eD) / 2) + 2^(33.7 + eD / 2) < 2^(38 + L + eD)``.
7. A shift of a' below -20 needs ``eA + gA >= 38 + L + eD``. ``gA = 0`` is
   ruled out by item 3. ``gA > 0`` needs ``|vA| * 2^eA >= 2^(54 + L + eD)``,
   but items 3 to 5 bound it by
   ``2^(30.7 + L + eD) + 2^(52.8 + (L + eD) / 2) + 2^(34.7 + eD)``, which is
   smaller.

5 Throughput and latency
========================

5.1 The iteration loop
----------------------

A pass runs on a beat of 32 cycles, counted from cycle 0, in which the engine
issues its first hit-bank read. The line solved in the pass is in the
engine's line register at the end of cycle 30, and the next pass issues its
first read in cycle 0 of the following beat. Each engine keeps its own beat,
offset from that of engine 0 by ``e * floor(32 / ENGINES)`` cycles (0 and 16
with two engines, 0, 10 and 20 with three). The shared solver takes the sums
of an engine in cycle 16 of that engine's beat, so two solves are at least ten
cycles apart and never meet in one solver stage or multiplier.

The loop budget below gives the last cycle of each step. A register that a
step fills is written at the end of that cycle.

.. list-table:: Pass budget, counted from the first bank read
   :header-rows: 1

   * - Step
     - Cycles
     - Ends at cycle
   * - Eight bank reads issued, one per cycle
     - 8
     - 7
   * - Read data in the capture register at the engine
     - 2
     - 9
   * - b * z, distance, side and tangent point, products, accumulation of the
       sums
     - 6
     - 15
   * - Normalization, determinant and numerators
     - 5
     - 20
   * - Reciprocal (seed table and one Newton step)
     - 5
     - 25
   * - Slope and intercept
     - 2
     - 27
   * - Margin
     - 2
     - 29
   * - Broadcast of the new line into the engine's line register
     - 1
     - 30

The steps below run beside the loop. Each is given by the cycle at whose end
its register is written.

.. list-table:: Steps beside the loop
   :header-rows: 1

   * - Step
     - Written at the end of cycle
   * - Worst hit of the pass
     - 14
   * - Chi-square of the pass
     - 16
   * - Singular flag (valid from cycle 21)
     - 20
   * - Stop, drop and settle decision
     - 24
   * - Cosine of the new line
     - 1 of the next pass
   * - Sine of the new line
     - 3 of the next pass

The cosine table is read in cycle 31, and the interpolation and the sine
product take cycles 0 to 3 of the next pass. The sine product uses the
engine's shared multiplier in cycle 2, one cycle before the first b * z
product. The first hit needs the cosine and sine in cycle 5, so one cycle
remains.

5.2 Throughput
--------------

An engine reads the slot 0 word and the seed of its next candidate during the
passes of the current one. It starts the next candidate in cycle 30 of the
last pass, the cycle in which that pass finishes, when the read-ahead is done
and the segment output has taken the previous result. A candidate of four
passes therefore occupies its engine for exactly 128 cycles. A candidate that
is not fitted for lack of hits takes one pass (32 cycles), and one that is
singular ends with the pass in which the solve failed.

With ``ENGINES`` engines the steady state gives one four-pass candidate every
128 / ``ENGINES`` cycles, so two engines deliver one every 64 cycles. The
steady state begins once the fit bank of every engine holds 32 candidates.
Before that a bank swap can cost a beat (section 5.3). A bench of the datapath
alone measured 63.76 cycles per candidate with two engines. The figure of the
whole block is the ``cycles_per_candidate`` figure of the testbench's
power_virus run (``+test=power_virus``), which measures it over the last 112
of its 128 segments. That window begins while the fit banks are still short,
so the power_virus figure holds for input without gaps.

5.3 Queueing bound
------------------

The latency of a candidate runs from the cycle in which its seed is accepted
(``seed_valid`` and ``seed_ready`` high) to the cycle in which its segment is
transferred (``seg_valid`` and ``seg_ready`` high). It is bounded while
``seg_ready`` is held high and the hits of every accepted seed are offered
without gaps, in seed order, in groups of at most eight hits and with no
stale group. The latency is unbounded while ``seg_ready`` is held low,
because the segment memory fills and the engines then stop. It is also
unbounded when the hit group of a seed never arrives, because that seed and
every later one wait for the first hit of a later group (section 2.1).

The seed queue accepts a seed only while fewer than 256 accepted seeds have
not had their segments written into the segment memory, so at most 255
candidates are ahead of a new one. The candidates are dealt to the engines in
turn, and at most ``ceil(256 / ENGINES)`` of these 256 fall to one engine.
Each engine's two hit banks of 32 candidates hold those that wait for it, and
the seed queue holds the rest. A seeder that offers candidates faster than the
block fits them is held off by ``seed_ready`` and ``hit_ready``.

A candidate runs at most four passes. It starts only in cycle 30 of its
engine's beat, once the read-ahead of its slot 0 word and seed is done and
the result before the previous one has been collected. The first candidate of
a new fit bank waits for the bank swap, which waits while a candidate is being
written into the fill bank, and a candidate that stops early frees its bank
entry only in cycle 25 of its last pass. Either case can cost one beat, so
successive starts on one engine are at most 160 cycles apart. With
``seg_ready`` high the segment memory passes one segment every 5 cycles, and
only the results of the other engines can be ahead of a new one.

The bound with two engines is derived in the table below, in cycles of
``clk_core``.

.. list-table:: Latency bound with two engines
   :header-rows: 1

   * - Part
     - Cycles
     - Derivation
   * - Entry into an idle engine
     - 80
     - first hit accepted 2 cycles after the seed and at the head of the hit
       buffer 9 cycles later, eighth hit written 14 cycles after the first
       through the four credits, bank swap 2, read-ahead at most 22, start in
       cycle 30 of the beat at most 31 cycles later
   * - Hit group dealt to the other engine just before
     - 22
     - eight hits through the four credits
   * - Earlier candidates of the engine
     - 20,320
     - 127 candidates, 160 cycles from start to start
   * - Own fit
     - 128
     - four passes of 32 cycles
   * - Output
     - 14
     - result word 3, segment memory write 1, read 3 and output register 1,
       and the other engine's result ahead 6
   * - Bound
     - 20,564
     - 146.9 us at 7.142 ns

The read-ahead allows up to 9 cycles for the pass reads to leave the bank
port, 11 for the two reads and the seed load, and 2 behind other engines at
the seed port. With ``ENGINES`` engines the bound is
``80 + 28 * (ENGINES - 1) + 160 * (ceil(256 / ENGINES) - 1) + 136`` cycles,
which is 41,016 cycles with one engine and 13,872 with three.

The trigger latency budget of the requirements allows four iterations of at
most 32 cycles, each from the hit-bank read to the updated line at the engine
input. One pass of this block is one iteration. It issues its first bank
read in cycle 0 of its beat and has the new line in the line register at the
end of cycle 30 (section 5.1), so an iteration takes 31 cycles. A candidate
runs at most four passes on successive beats, so its fit takes at most 128
cycles and meets the budget. The rest of the bound is outside the budget.
With two engines, 20,320 cycles are the wait for the candidates ahead on the
engine and 116 cycles the entry and output paths.

The testbench measures the latency of every candidate in its power_virus and
bank_fill runs, and a run fails when one latency exceeds the bound of its
engine count. The bank_fill run sends 480 candidates of the virus templates
without gaps, so that both banks of each engine fill and the seed queue holds
256 seeds. The bench confirms the full banks at the hit port. A hit stall of
64 cycles marks a full fill bank, and two such stalls 32 candidates of one
engine apart leave no bank swap between them, so the fit bank still holds 32
candidates. The results of run R07 with two engines are given below.

.. list-table:: Measured latency of run R07, ENGINES = 2
   :header-rows: 1

   * - Run
     - Candidates
     - Worst (cycles)
     - Mean (cycles)
   * - power_virus
     - 128
     - 8,027
     - 4,121.2
   * - bank_fill
     - 480
     - 16,420
     - 11,960.1

The worst latency of the bank_fill run is 36 cycles above that of 256
candidates at the steady 64 cycles each. The margin of the bound is mainly the
beat that it allows before every earlier candidate. With one and three engines
(``make check-engines`` at commit 3dc2757) the bank_fill run reaches 32,771
and 10,959 cycles against bounds of 41,016 and 13,872.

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
time, with the clock gates of the engines and the solver off. Its six
elements over the 256 words of a macro are a write of 0, then read 0 and
write 1, and read 1 and write 0, both at ascending addresses, the same two at
descending addresses, and a read of 0. The first and the last element may
take either address order.

8 Floorplan
===========

8.1 Outline
-----------

The core holds the standard cells and the twelve macros at 53% utilization,
with an aspect of 1.3:1 and the long side north-south. The standard-cell
area is that of the synthesized netlist, with every flop counted at the area
of the scan flop that replaces it. The outline is derived again from the
netlist at every floorplan, so it follows the cell area at the same
utilization and aspect. The derivation in the final run (R04) is given
below. The die area is 3,125,587 um2.

.. list-table:: Outline derivation
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Standard cells
     - 741,271 um2
     - 54,798 cells of the synthesized netlist
   * - Scan flop increase
     - 83,564 um2
     - 5,757 flops at the area of their scan flops
   * - Macros
     - 790,961 um2
     - twelve SRAM macros
   * - Area at the floorplan
     - 1,615,796 um2
     - sum of the three above
   * - Core area
     - 3,048,672 um2
     - 1,615,796 / 0.53
   * - Core width
     - 1531.20 um
     - sqrt(3,048,672 / 1.3) = 1531.4 um, rounded to 3190 sites of 0.48 um
   * - Core height
     - 1992.06 um
     - 1.3 x 1531.20 = 1990.6 um, rounded to 527 rows of 3.78 um
   * - Utilization
     - 53.0%
     - 1,615,796 / (1531.20 x 1992.06) = 52.97%
   * - Die
     - 1551.36 x 2014.74 um
     - core plus 10.08 um (21 sites) east and west and 11.34 um (three rows)
       north and south

8.2 Macros
----------

The macros are placed by rule along the data flow, before any standard cell,
and are fixed. Each has a 40 um halo without rows, so facing macros are at
least 80 um apart. The floorplan stops with an error when a macro would leave
the core or enter another macro's halo. Every SRAM has its signal pins on one
long edge, and the orientation turns that edge toward the logic it serves.

The west column holds the six tables with their long side east-west, against
the west core edge. The multilayer 1 tables stand north of a pipeline band
at mid-height (y = 1007.37 um) with their pins facing south, and the
multilayer 0 tables are mirrored south of it with their pins facing north.
The band is planned at 40 um and is 43.1 um wide once the tables are snapped
to rows. Each gap in the stack holds eight rows (30.24 um) between the two halos for
the tables' capture registers. Without them the read data of the outer table
ran 300 to 450 um to its first cell, beyond the load limit of the SRAM
outputs. The seed memory closes the column at its north end.

The centre column holds the hit banks as north-south strips, engine 0 south
and engine 1 north of mid-height. Each engine's bank A stands west of its
multiplier column with its pins east, and bank B east of it with its pins
west. The multiplier column between their halos is 197.2 um wide. The east
column holds the segment memory at mid-height with its pins east, toward the
segment pins. Beside the segment memory the rows are 232.7 um wide between
the B banks' halos and its own, and 47.6 um wide east of it.

The positions in the final run (R04) are listed below.

.. list-table:: Macro placement
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower-left corner (um)
     - Pins face
   * - ``t0_ml1``
     - R0
     - 10.08, 1530.90
     - south
   * - ``geom_ml1``
     - R0
     - 10.08, 1300.32
     - south
   * - ``rt_ml1``
     - R0
     - 10.08, 1069.74
     - south
   * - ``rt_ml0``
     - MX
     - 10.08, 827.82
     - north
   * - ``geom_ml0``
     - MX
     - 10.08, 597.24
     - north
   * - ``t0_ml0``
     - MX
     - 10.08, 366.66
     - north
   * - ``seed_mem``
     - R0
     - 10.08, 1882.44
     - south
   * - ``bank_a``, engine 0
     - R90
     - 506.88, 151.20
     - east
   * - ``bank_b``, engine 0
     - R270
     - 902.88, 151.20
     - west
   * - ``bank_a``, engine 1
     - R90
     - 506.88, 1016.82
     - east
   * - ``bank_b``, engine 1
     - R270
     - 902.88, 1016.82
     - west
   * - ``segment_mem``
     - R90
     - 1334.40, 612.36
     - east

The standard cells are not fenced. In the placed run 72% of the registers of
engine 0 lie in its multiplier column, but 86% of those of engine 1 lie east
of its B bank, in the east column. The solver's registers lie in the east
column too, 92% of them in its southern half.

8.3 Pins
--------

Each port group has an edge and a span, within which the placer orders the
pins. Pins are on Metal3 on the west and east edges and on Metal2 on the
south edge. The spans are given below.

.. list-table:: Pin edges
   :header-rows: 1

   * - Ports
     - Edge
     - Span
   * - ``hit_*``, ``seed_*``
     - west
     - middle 30% of the die height (705.2 to 1309.6 um)
   * - ``seg_*``
     - east
     - middle 30% of the die height (705.2 to 1309.6 um)
   * - ``clk_core``
     - south
     - fixed at x = 8.16 um, beside the south-west corner
   * - ``test_clk``, ``clk_ring``, ``rst_core_n``, ``rst_ring_n``,
       ``test_mode``, ``scan_en``
     - south
     - 3% to 25% of the die width (46.5 to 387.8 um)
   * - ``ring_*``, ``scan_in``, ``scan_out``
     - south
     - 25% to 50% of the die width (387.8 to 775.7 um)

Signals route on Metal2 to Metal5. TopMetal1 carries the supply grid, and
TopMetal2 belongs to the chip.

9 Power grid
============

The grid has Metal1 rails along the rows, TopMetal1 straps running
north-south and Metal5 straps running east-west. TopMetal1 carries the bulk
current and reaches every rail through via stacks. Metal5 spreads the current
across the width and lies in the gaps between rails, clear of those stacks.
The grid is the same over the multiplier columns as elsewhere. Its layers are
given below.

.. list-table:: Core grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Placement
   * - Metal1
     - east-west
     - 0.44 um
     - one rail on every row boundary (3.78 um), VDD and VSS alternating
   * - Metal5
     - east-west
     - 2.0 um
     - one VDD and one VSS strap every 14 rows (52.92 um), 7 rows apart
   * - Metal5, tap bands
     - east-west
     - 2.0 um
     - one regular pair widened to eight straps at a one-row pitch, near the
       south edge, at mid-height and near the north edge
   * - TopMetal1
     - north-south
     - 5.0 um
     - VDD and VSS alternating every 30 um, 60 um apart on one net

Each macro gets a grid by its orientation. A macro lying east-west (the
tables and the seed memory) has upright Metal4 supply pins, and Metal5 straps
of 2.0 um at a 10 um pitch cross them and join them to TopMetal1. A macro
standing north-south (the hit banks and the segment memory) has east-west
Metal4 pins, which the TopMetal1 straps cross and reach through via stacks.
The macros obstruct only Metal1 to Metal4, so these stacks pass Metal5.

The chip feeds each net from TopMetal2 at five taps, one near each corner and
one at the centre. Each tap is a 10 um pin of the block on the nearest
full-height TopMetal1 strap of its net. The corner taps lie 10% of the core's
shorter side (153 um) in from the core corner. These ten pins are the only
supply sources of the block, and nothing of the block is drawn on TopMetal2.
Their positions in the final run (R04) are listed below.

.. list-table:: Supply pins
   :header-rows: 1

   * - Tap
     - VDD pin (um)
     - VSS pin (um)
   * - south-west
     - 160.08, 164.46
     - 190.08, 164.46
   * - south-east
     - 1360.08, 164.46
     - 1390.08, 164.46
   * - north-west
     - 160.08, 1850.28
     - 190.08, 1850.28
   * - north-east
     - 1360.08, 1850.28
     - 1390.08, 1850.28
   * - centre
     - 760.08, 1007.37
     - 790.08, 1007.37

The static IR drop limit is 2% per rail at 1.25 times the power-virus power,
or 1.6% at the virus power (19.2 mV at 1.2 V). It is checked at sign-off with
the activity of the power_virus run over its steady window, at the typical
corner, with these ten pins as the only sources.

The power_virus run meets the workload's definition. Both engines run four
passes on every candidate, with the residual cut at its maximum and a settle
tolerance of zero, and the input streams are never stalled, so the tables and
hit banks are accessed at the rate the input sustains. Every hit changes its
left-right side from each pass to the next. The run fails when any hit keeps
its side in a pass, and prints ``virus_sign_flip_share`` (1.000). Its 128
candidates repeat four templates, one per tube column, each found by a hill
climb of 20,000 steps with the reference model over the template's tube
geometry, drift times and seed, from a seed that reaches the full share.

A side change of every hit is reached only by steep lines. The wider search
of ``make virus-search`` (48 starts of 20,000 steps) reached it from 6
starts, all with a seed slope of 2.68 or more (70 degrees or more from the
normal to the layers), and reached a mean share of 0.593 over all starts. A
hill climb of 1,500 steps from the run's own generator gave a share of
0.406. The power of the workload hardly depends on the share, since the
clock tree and the registers take most of it. On the same layout the share
of 0.406 gave 58.43 mW and the full share 58.14 mW.

The results of the final run (R05) are given below.

.. list-table:: Static drop of the final run
   :header-rows: 1

   * - Workload
     - Power
     - Worst VDD tile
     - Worst VSS tile
   * - power_virus, steady window
     - 58.1 mW
     - 5.91 mV (0.492%)
     - 5.75 mV (0.479%)
   * - bist, March test
     - 32.1 mW
     - 4.06 mV (0.338%)
     - 3.89 mV (0.325%)

The worst tiles lie between the engine 1 bank B column and the segment
memory, farthest from the pins. The static drop scales with the power at a
fixed distribution of the current, so the worst VDD tile would reach the
1.6% limit at 189 mW, 3.25 times the virus power, and at 1.25 times the
virus power (72.7 mW) it is 0.62% against the 2% of the requirement.

10 Clock trees and scan chains
==============================

10.1 Clocks
-----------

``clk_core`` enters on Metal2 at the south-west corner and passes its clock
mux, which the placer puts at the corner. A trunk of ``sg13g2_buf_16``
buffers, at most 300 um apart, runs east along the mux's row to the die's
north-south centre line and then north to the die centre. Its nets have
double width and spacing, and neither the tree builder nor the timing repair
may change them. In the final run (R04) the trunk has five buffers over
1388 um and ends at (775.7, 1007.4) um.

The tree builder starts the ``clk_core`` tree at the trunk's end, with
clusters of at most eight sinks, ``sg13g2_buf_8`` and ``sg13g2_buf_16``
buffers only and a skew target of 0.3 ns. The clock pins of the macros are sinks of the same tree as the
registers, and the clock gates are nodes of it. Clock nets route on Metal4
and Metal5.

``clk_ring`` passes its own mux beside that of ``clk_core`` and feeds a small
tree local to the south band. In the placed run the ring node and the bridge
lie within x = 10 to 368 um and y = 42 to 363 um. ``test_clk`` feeds only the
test inputs of the two muxes, so in shift and capture both trees run from
``test_clk`` through their muxes.

The limits of the ``clk_core`` tree are given below. They hold over every
register and macro clock pin at each corner, and the clock check measures
them on the routed layout with extracted parasitics.

.. list-table:: Clock tree limits
   :header-rows: 1

   * - Quantity
     - Limit
   * - Insertion delay
     - 3.0 ns
   * - Skew
     - 0.6 ns

The first full layout pass built the tree of every buffer size with a
buffer at least every 200 um, which gave 25 levels and an insertion delay of
3.033 ns at the slow corner, over the limit. With the two largest buffers
alone the tree has 14 levels. On the routed layout of the second pass the
clock check measured an insertion delay of 2.327 ns and a skew of 0.127 ns at
the slow corner, and 0.967 ns and 0.068 ns at the fast corner.

10.2 Scan chains
----------------

Every flop is replaced by its mux-scan flop after the floorplan, and the
chains are stitched by location after a first global placement. Each chain
begins and ends on ``clk_core`` flops. The ``clk_ring`` flops join one chain
as a block, with a lockup latch (``sg13g2_dllrq_1``, open while the launching
clock is low) at each change of tree. ``scan_en`` is driven by a buffer tree
of at most eight loads per buffer.

In the placed run the 5,757 flops form five chains of 720 and three of 719,
with two lockup latches, and the ``scan_en`` tree has four levels below its
port buffer.

11 Chi-square ceiling (release 1.1)
===================================

Release 1.1 holds back segments of poor quality, since the track fitter
rejects them at once and its load is set by the segments that it receives.
The change is made as an ECO on the routed layout of release 1.0.1. The
RTL, model and testbench of 1.0 stay in place, and the changes of 1.1 are
patches in ``eco/`` that the build applies to a copy.

11.1 Function
-------------

A segment whose chi-square (bits 47:32 of the segment word) is above the
register CHI_CEILING is not sent on ``seg_data``. It is counted in the
register SUPPRESSED instead of SEGMENTS. The ceiling resets to 0xFFFF, with
which every segment is sent, exactly as in 1.0. A candidate that was not
fitted reports chi-square 0xFFFF, so it is held back by any ceiling below
0xFFFF. The registers are given in the interface specification, sections 4.1
and 4.6.

Both registers are reset by the core reset, as the other cuts and counters
are. Segments that are sent keep their seed order. A held-back segment
frees its entry of the segment memory as a sent one does, and the seed
credit of its candidate is returned at the segment memory write, as in 1.0.
The valid and ready rules of the segment stream do not change.

A held-back segment leaves a gap in the candidate IDs on the port. Only ID
bits 7:0 are sent, so a run of 256 or more held-back segments makes the IDs
on either side of the gap alias. The rule of section 2.1 that every seed
produces exactly one segment is amended for 1.1: every seed produces exactly
one segment or one count in SUPPRESSED, in seed order, unless a core reset or
a BIST start drops it.

11.2 Timing of the decision
---------------------------

In 1.0 the output register takes a segment from the read data of the segment
memory in the third cycle after its read. In 1.1 it still does, and the
segment waits in the output register for one judgement cycle with
``seg_valid`` low. In that cycle its chi-square is compared with CHI_CEILING
as the register stands in that cycle. If it is at most the ceiling,
``seg_valid`` rises at the end of the cycle. Otherwise ``seg_valid`` stays
low, SUPPRESSED counts the segment, and the output register is free. The
compare therefore starts at a register and never lies on the memory's read
path.

The next read of the segment memory starts once the output register is
empty, no read is in flight and no segment is being judged. With
``seg_ready`` high a sent segment then takes 6 cycles of the memory, against
5 in 1.0, and a held-back one takes 5. A segment is therefore one cycle
later on the port than in 1.0, and one more for each sent segment ahead of
it in the segment memory. The latency bound of section 5.3 grows by one
cycle for the candidate's own output and one for each other engine's result
ahead of it, to ``80 + 29 * (ENGINES - 1) + 160 * (ceil(256 / ENGINES) - 1)
+ 137`` cycles. That is 20,566 cycles with two engines, and 41,017 and
13,875 with one and three. A held-back segment never leaves the block, so
it has no latency. A segment already offered on the port is always sent,
since ``seg_valid`` is held until the transfer.

11.3 Register access
--------------------

When a ring write to CHI_CEILING takes effect, and what SUPPRESSED and
SEGMENTS read while a segment is being judged, is given in the interface
specification, section 4.6.

11.4 Size
---------

The change adds 33 flip-flops (the ceiling, the count and the judgement
flag), a 16-bit comparator, a 16-bit incrementer and the decode and
read-back of the two addresses. The ECO of run R10 added 561 cells and
removed 254, against the limit of 600 added cells, since the changed cones
are copied from a new synthesis and the repair buffers the new paths. The
new flip-flops are scan flip-flops on the test clock's control. Four join each
of the five chains of 720 and of two chains of 719, and five join the third
chain of 719, so the chains become six of 724 and two of 723.

11.5 Verification
-----------------

The testbench of the patched copy keeps the twelve runs of the sign-off
list, which is full, with the stimulus of 1.0. Every run starts with the
ceiling at its reset value, sends every segment of 1.0 and reads SUPPRESSED
as 0, and the new cases follow as phases of existing runs, as the table
below gives. The model holds both registers and judges every segment.

.. list-table:: Ceiling cases of the patched testbench
   :header-rows: 1

   * - Run
     - Case
   * - random, seed 1
     - ceiling 0 over 280 candidates in a row, then a candidate of
       chi-square 0, which is sent, with its ID checked after the gap, then
       runs of exactly 255 and 256 seeds without hits, which show two equal
       IDs and two consecutive IDs
   * - random, seed 2
     - a ceiling at the median chi-square, which holds back about half the
       run, and 16 ceiling writes during traffic judged at their packets'
       windows (interface, section 4.6). Each write follows a judged
       segment while the port is held, with a value that turns the verdict
       of a segment on each side of the window, and one segment passes
       inside the window
   * - random, seed 3
     - a lower ceiling written while a segment is offered under a low
       ``seg_ready``, in three rounds, with the counters read while it waits
   * - ring
     - reset values and read-back of both registers, writes to SUPPRESSED
       ignored
   * - bist
     - BIST starts with BIST_MASK 0 and a segment offered, with a transfer,
       a held-back segment and a segment to be sent in the first cycle of the
       flush (interface, section 6)
   * - resets, seeds 1 and 2
     - both registers after a core reset, read in the first ring cycle after
       it ends

Sent segments are judged at their exact judgement cycle, the cycle before
``seg_valid`` rises. A held-back segment shows at no port, so it is placed
between the last transfer and the next segment offered, and the bench reads
SUPPRESSED at the end of each phase until it equals the model's count.

The first cycle of a BIST start's flush shows at the ports only where the
flush drops an offered segment. The bench finds it in a first start with
``seg_ready`` low, measured from the fall of ``seed_ready``, and every later
drop must show the same distance. The other starts raise ``seg_ready`` at
that cycle or before it, and the bench predicts the transfers and both
counters from the timing of section 11.2.

12 160 MHz grade (release 1.2)
==============================

Release 1.2 adds a second grade of the 1.1 design with ``clk_core`` at
6.25 ns (160 MHz), laid out anew on the footprint of 1.1, so that the chip
can take either grade into the same place. A fit of four iterations then
takes 800 ns against 914 ns at 140 MHz. The RTL is that of 1.1 (the patched
copy of section 11), and every cycle figure of this specification holds as
it is. The latency bound of section 11.2, 20,566 cycles with two engines,
is 128.5 us at 6.25 ns. The 1.0.1 and 1.1 layouts stay as released.

12.1 Targets
------------

The grade's limits are those of the block with ``clk_core`` at 6.25 ns in
func and bist. The port budgets stay in nanoseconds, since the seeder's and
the track fitter's distance sets them, so the block keeps 3.14 ns for the
hit and seed ports and 2.44 ns for the segment ports. The scan ports keep
0.45 of the core period (2.81 ns). ``clk_ring`` (20 MHz), ``test_clk``
(25 MHz), the clock tree limits of section 10.1, the hold-buffer share, the
drop limit of 1.6% per rail, DRC, LVS and the scan chains are unchanged. The
grade's constraints are the block's, with the core period and the reset
bound of one core period at 6.25 ns, and no other line changed.

12.2 Where the time goes
------------------------

The released layouts were timed at 6.25 ns with the layout's timer, the slow
corner, the hand-off parasitics of each layout and 5% OCV (``make
period-timing``, run R12). The table below gives the misses by unit. At
7.142 ns the same runs give +0.509 ns (1.0.1) and +0.264 ns (1.1), within
2 ps of the sign-off's figures.

.. list-table:: Setup misses of the released layouts at 6.25 ns
   :header-rows: 1

   * - Unit
     - 1.0.1 endpoints
     - 1.0.1 worst (ns)
     - 1.1 endpoints
     - 1.1 worst (ns)
   * - Engine datapaths
     - 232
     - -0.383
     - 233
     - -0.392
   * - Solver
     - 148
     - -0.300
     - 148
     - -0.300
   * - Hit-bank read registers
     - 98
     - -0.366
     - 98
     - -0.365
   * - Seed-queue read registers
     - 25
     - -0.362
     - 25
     - -0.361
   * - Converter
     - 16
     - -0.294
     - 16
     - -0.303
   * - Hit-bank macro inputs
     - 6
     - -0.034
     - 6
     - -0.052
   * - Sequencer
     - 2
     - -0.261
     - 2
     - -0.447
   * - Configuration registers
     - 0
     -
     - 4
     - -0.628
   * - Total
     - 527
     - -0.383
     - 532
     - -0.628

No port path misses. The engine and solver misses lie on logic synthesized
for 7.142 ns, such as the 40-gate alignment adder from ``align_a1`` to
``diff_a``. The SRAM reads are bound by the macros. Their clock-to-output is
5.15 to 5.57 ns at the slow corner before OCV (5.41 to 5.85 ns with it), and
the read register, a scan flip-flop, needs 0.32 to 0.35 ns of setup. Of
6.25 ns less 0.21 ns of uncertainty a read therefore keeps 0.1 to 0.3 ns for
the wire and the clock. Every failing bank read of 1.0.1 passes a
minimum-size buffer that the load repair placed after the macro output
(0.42 ns), and each macro's late clock arrival lies 0.21 ns after the early
arrival at its read registers, of which reconvergence gives back 0.17 ns.
The next stage, from the read register into the multiplier, fails by up to
0.35 ns as well, so a later clock at the read registers alone would only
move the miss.

12.3 Synthesis and repair
-------------------------

The grade's netlist is synthesized against the grade's constraints at the
high effort of the synthesis tool. Its estimate at 6.25 ns is -1.31 ns
before layout, against -1.27 ns for 1.1 at 7.142 ns at the default effort,
for 739,600 um2 of cells against 741,700 um2. The estimate counts wires by
fanout and is pessimistic, so it sets no target of its own.

The repairs after the clock tree and at global route keep 0.15 ns of setup
slack in hand, and the ECO of the routed layout keeps 0.1 ns. Without the
first margin a trial reached global route at -0.008 ns and the routed layout
at -0.265 ns. Without the second the ECO's repair reached +0.005 ns, and the
nets that it routed again brought the solver's multiplier select back to
-0.102 ns (run R14).

12.4 Floorplan
--------------

The die, core, pins, pin order and the ten TopMetal1 supply pins are those of
1.1. The floorplan sets the die and core and places each signal pin at its
place in the routed DEF of 1.1, so the io placer has none to place. With the
grade's netlist the macros and standard cells fill 52.94% of the core at the
floorplan, inside the window of 53 +- 1%. The window leaves the grade
between 28,700 um2 less and 32,300 um2 more cell area than it has.

The macros stand where the block's plan puts them (section 8.2). A placement
region for each engine around its own banks, with the solver and sequencer
between the engines, was tried at global route and rejected (run R13). In
the flat netlist only registers keep their unit's name, so the regions held
about 1,500 registers of each engine but none of their logic, the wire
length rose from 5.07 m to 9.42 m and global routing overflowed over 26.5%
of the die. The trial rejects regions by register names. Regions whose
members are found by logic cone, or a synthesis that keeps the engines'
hierarchy, were not tried. The boxes were sized at 0.29 mm2 an engine
against about 0.23 mm2 of its cells, 80% full against the 53% of the core.

The synthesis ties every mask pin of the SRAMs to two shared tie cells, and
the block's flow keeps them, so the timing repair spreads those constant
nets over the die as buffer trees. Sign-off times slew on those nets, which
the layout's timer does not, and in the first trial five SRAM mask pins saw
0.684 ns against their limit of 0.595 ns. After the floorplan the tied SRAM
pins therefore leave the shared nets for tie cells of their own, 144 cells
of at most eight pins along one edge, which the placement's tie repair then
splits to one a pin. Each tied SRAM pin ends with its own tie cell beyond
the halo, 40 to 125 um away.

The pins stand where 1.1 has them, but the placer pulls each port buffer
toward the logic that it feeds, which left the hit inputs up to 1 mm of
wire before their buffers and 0.33 pF at a port in the slow Liberty view
(1.1: up to 0.26 pF). After global placement each data port's buffer
therefore moves to the core edge at its pin, and detailed placement
legalizes it there. In the grade's layout 188 port buffers moved, no port
cell stands more than 143 um from its pin, and the largest port
capacitance of the slow view is 0.031 pF.

12.5 Clock tree
---------------

The tree is built as for the block (section 10.1). After it is built, each
SRAM clock pin whose leaf buffer drives that SRAM alone takes the buffer's
input net, and the buffer is removed, unless the parent net would then
drive more than eight pins. In the grade's layout 22 of the 24 SRAM clock
pins moved, and those of ``rt_ml0`` kept their leaf buffer. An SRAM's clock
then arrives 0.12 to 0.15 ns before its read registers' (late arrivals,
``make period-timing``), which adds that time to each read path, less what
OCV takes from the part of the tree that they do not share. The read
registers keep the clock of their tree, since the next stage has no time to
give. The skew that the earlier SRAM clock adds counts in the clock check,
which measures every register and SRAM clock pin of each clock.

12.6 SRAM read and write paths
------------------------------

On the read side, after global placement, each register that an SRAM
output drives alone moves to the first rows beyond the halo, opposite its
output pin, and detailed placement legalizes it there. In the grade's
layout 419 of the 528 outputs were moved. The 109 kept are outputs with
other loads, such as those of the seed memory, whose read passes a pair of
inverters. After the repairs 18 of the 528 read bits pass a repeater, and
every read meets timing. The closest are the reads of ``geom_ml0``, whose
32 read registers and the logic around them fill the eight rows between its
halo and that of ``rt_ml0``: +0.030 ns in the layout's timer and +0.005 ns
in the sign-off (runs R14 and R15).

On the write side the inputs have less time to spare than the block's plan
assumed. The BIST data register feeds the data pins of every macro through
a chain of buffers, with about 0.3 ns of setup slack at the slow corner, and
the earlier SRAM clock takes 0.1 ns of it. Hold into the SRAM inputs gains
that time, and a read's own hold keeps over 1.7 ns, since the macros'
clock-to-output is 1.77 ns at the fast corner. The delay cells that hold
repair adds count in the hold-buffer share.

12.7 Power and the ring crossing
--------------------------------

The virus power rises with the clock, to about 58.45 mW x 160 / 140 =
66.8 mW, since leakage is about 0.03 mW and the bench runs the same cycles
at either period. The worst tile's drop of 1.1 (0.494%) scales to about
0.57%, 35% of the 1.6% limit. The sign-off measured 66.2 mW and a worst
tile of 0.535% on VDD for the grade's layout (run R15).

Up to release 1.1 the testbench's ring clock ran at exactly 50 ns, eight
periods of 6.25 ns, so at the grade's period every ring edge fell 4.425 ns
after a core rising edge and the bench met the crossing at that one phase.
Since release 1.2 its period wanders as section 13.1 gives, and every run
meets every phase at any core period. The crossing's function does not
depend on the phase, since the ring bridge holds its words while the
request or acknowledge crosses two synchronizer stages (section 6), and its
timing rests on the constraints' bound of one core period on every path
between the two clocks. ``make grade-ring-phases`` runs the bench's three
ring runs at 6.17, 6.33 and 10.0 ns besides, and 10.0 ns, like 6.25 ns,
divides the ring's nominal period exactly.

12.8 Placement by unit
----------------------

In the grade's layout engine 1 fills the centre column from its own banks
down past engine 0's, and the rows west of its banks. Engine 0 lies east of
its B bank and up the east column beside the segment memory, and the solver
holds the north-east corner. In 1.0.1, by contrast, 72% of engine 0's
registers lay between its own banks. The line broadcast reaches both
engines alike: the solver's line registers feed engine 0's and engine 1's
line registers with 1.09 and 1.18 ns of slack, and their frame conversion
with 0.69 and 0.66 ns (layout's timer, slow corner, hand-off parasitics of
run R15). The picture
is ``runs/segment_fitter_160_units_r15.png``.

13 Verification
===============

13.1 Testbench clocks
---------------------

The testbench drives the three clocks as the table below gives. The core
period is 7.142 ns unless a run sets another with ``+period_ns``.

.. list-table:: Testbench clocks
   :header-rows: 1

   * - Clock
     - Period
     - First rising edge
   * - clk_core
     - ``+period_ns`` (7.142 ns)
     - half a period
   * - clk_ring
     - 50 ns nominal, wandering from 49.975 to 50.025 ns
     - 26.3 ns
   * - test_clk
     - 40 ns
     - 20 ns

The ring clock models a free-running oscillator. Its period rises in equal
steps from 49.975 ns to 50.025 ns over 2,000 ring cycles and falls back
over the next 2,000, so that its mean is exactly 50 ns and it drifts by up
to 500 ppm. Within one ramp the ring edges move against any core clock by
at least 25 ps x 2,000 / 4 = 12.5 ns, whatever the core period. Each run prints the share of 32 equal bins of
the core period in which a ring rising edge fell. The shortest run of the
sign-off list, power_virus, takes 3,273 ring cycles at 6.25 ns, and a model
of the clock reaches every bin within 3,000 ring cycles at every core
period from 4.000 to 12.000 ns in steps of 1 ps. Edge times are kept in
femtoseconds and placed on the simulator's picosecond grid, so that both
simulators place them alike.

13.2 Table reads
----------------

The bench's register model knows which table entries a write has loaded.
A ring read of an entry that no write has loaded returns whatever the SRAM
holds, so such a read stops the run with the bench error "ring read of
table entry ADDR, which no write has loaded". No run of the bench reads
such an entry on purpose. The r(t) bin of a hit is computed in signed
arithmetic, and a hit whose drift time lies below the tube's t0 takes
bin 0.

13.3 Random draws
-----------------

The two simulators evaluate the arguments of a call, and the operands of
an expression, in opposite orders. The sign-off's simulator takes the last
argument first, and the project's takes the first first. Every call and
expression of the bench that took two random values now draws them in
separate statements, in the order of the sign-off's simulator, so that the
sign-off draws the values it drew before and the project's simulator draws
the same. The patch of release 1.1 adds three calls that still draw the
intercept and slope of a hitless seed as two arguments. At 6.25 ns the run
random with seed 2 of the patched bench still differs between the two
simulators, in the ceiling phase alone, whose choice of ceiling appends to
a queue inside a loop over that queue. That loop is the likely cause, and
it was not traced further.

14 Compact derivative (release 1.3)
===================================

Release 1.3 adds a compact derivative of release 1.1 at 140 MHz, laid out
anew in an outline derived at 65% utilization. The RTL, clocks, modes,
ports, testbench and cycle figures are those of 1.1 (section 11). The
chip places the derivative as a new macro, with the pins on the same edges
and in the same order as 1.1. Releases 1.0.1, 1.1 and 1.2 stay as released.

14.1 Targets
------------

Every limit of the block holds at 7.142 ns, except the die area, which is
at most 2,580,000 um2 (1.0.1: 3,125,587 um2). The derivative's limits
set the starting utilization at 65% in place of the block's 53%. The
outline is derived from the synthesized netlist of 1.1 exactly as in
section 8.1, at 65 +- 1%. The derivation is given below.

.. list-table:: Outline derivation of the derivative
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Standard cells
     - 741,939 um2
     - 54,921 cells of the synthesized netlist of 1.1
   * - Scan flop increase
     - 84,043 um2
     - flops at the area of their scan flops
   * - Macros
     - 790,961 um2
     - twelve SRAM macros
   * - Area at the floorplan
     - 1,616,943 um2
     - sum of the three above
   * - Core area
     - 2,487,604 um2
     - 1,616,943 / 0.65
   * - Core width
     - 1383.36 um
     - sqrt(2,487,604 / 1.3), rounded to 2882 sites of 0.48 um
   * - Core height
     - 1799.28 um
     - 1.3 x 1383.36 um, rounded to 476 rows of 3.78 um
   * - Utilization
     - 64.96%
     - after rounding
   * - Die
     - 1403.52 x 1821.96 um
     - core plus 10.08 um east and west and 11.34 um north and south,
       2,557,157 um2

The die area leaves 0.9% to its limit, so about 15,000 um2 more area at
the floorplan would cross it. The routed layout has about 63,000 cells
against the limit of 64,000.

14.2 Arrangement
----------------

The arrangement of section 8.2 carries over, with the halo and the widths
derived for the smaller core. The banks stand north-south, each engine's
bank A west and bank B east of one engine column, engine 0 south and
engine 1 north. The engine column holds both engines, the solver and the
sequencer, so no bank lies between an engine and the solver, and the
solver's line broadcast reaches both engines alike. The
tables stack in the west column around a pipeline band at mid-height, as
in 1.0.1, and the seed memory closes that column at its north end. The
segment memory stands east at mid-height with its pins east, toward the
segment pins.

Banks lying east-west do not fit. Two side by side need 1,569 um of the
1,383 um core width, and four in one stack would wall the solver off from
the engines behind a side channel that must carry about 405 nets on 212 to
297 tracks. Two banks stacked north-south take 2 x 784.48 + 24 =
1,593 um of the 1,799 um core height at 12 um halos (1,649 um at 40 um).
The seed memory (596.48 um wide) reaches past the tables into the A banks'
column, so the banks stand as far south as the halo allows, and engine 1's
banks end 69.8 um below the seed memory, which leaves 45.8 um of rows
between the halos. These rows carry the solver's and the seed queue's
wires westward. With the seed memory in the column, the A banks' column
would need 1,889 um at 40 um halos, more than the core's height.

Across the core at the banks' rows the widths are derived as the table
below gives. The engine column takes what the other columns leave. At the
seed memory's rows the first column is the seed memory (596.48 um) and
its halo, and the rows east of it reach the B banks' column.

.. list-table:: Widths across the core at 12 um halos
   :header-rows: 1

   * - Column
     - Width
     - Reason
   * - Tables and seed memory
     - 416.64 um
     - the 256x32 tables; the 256x16 tables leave 180 um of rows beside them
   * - West channel
     - 24 + 40 um
     - two halos and 40 um of rows for the converter's bank writes and the
       seed reads, which run north-south past the tables
   * - Bank A
     - 118.78 um
     - 256x64 standing, pins east
   * - Engine column
     - 445.7 um of rows
     - what the others leave, between the A and B banks' halos
   * - Bank B
     - 118.78 um
     - pins west
   * - Channel
     - 24 um
     - two halos, no rows
   * - Segment memory
     - 118.78 um
     - pins east
   * - Segment output
     - 12 + 40 um
     - halo and 40 um of rows for the segment output and the seg_* port
       buffers

The macro plan (``compact/macros.tcl``) places the macros as listed below.
It stops with an error when a macro would leave the core, two macros would
come closer than two halos, or the engine column would be narrower than
five halos.

.. list-table:: Macro placement of the derivative
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower-left corner (um)
     - Pins face
   * - ``t0_ml1``
     - R0
     - 10.08, 1311.66
     - south
   * - ``geom_ml1``
     - R0
     - 10.08, 1137.78
     - south
   * - ``rt_ml1``
     - R0
     - 10.08, 963.90
     - south
   * - ``rt_ml0``
     - MX
     - 10.08, 737.10
     - north
   * - ``geom_ml0``
     - MX
     - 10.08, 563.22
     - north
   * - ``t0_ml0``
     - MX
     - 10.08, 389.34
     - north
   * - ``seed_mem``
     - R0
     - 10.08, 1689.66
     - south
   * - ``bank_a``, engine 0
     - R90
     - 491.04, 26.46
     - east
   * - ``bank_b``, engine 0
     - R270
     - 1079.52, 26.46
     - west
   * - ``bank_a``, engine 1
     - R90
     - 491.04, 835.38
     - east
   * - ``bank_b``, engine 1
     - R270
     - 1079.52, 835.38
     - west
   * - ``segment_mem``
     - R90
     - 1222.56, 517.86
     - east

The standard cells are not fenced. In run R20 the solver holds the north
end of the engine column and the rows above engine 1's banks, engine 1 the
middle of the column and engine 0 its south half and the rows east of
engine 1, so the solver does not sit at mid-height between the engines as
planned. The broadcast reaches engine 0's line registers with 3.114 ns and
engine 1's with 3.001 ns of setup slack (``make compact-broadcast-slack``,
slow corner, 5% OCV). The picture is ``runs/segment_fitter_compact_units_r20.png``.

The pipeline band between the two table stacks is planned at 80 um of rows
between the halos and is 84.0 um once the tables are snapped to rows, wide
enough for the west pins (section 14.5) and the port
buffers beside them. Each other gap in the stack holds eight rows for the
tables' capture registers, as in 1.0.1.

14.3 Halos and density
----------------------

The halo is 12 um around every macro, derived from the SRAMs' pin access,
the registers at their pins and the channels, not taken from 1.0.1. The
core height bounds it from above (section 14.2).

* Pin access. A 256x64 macro has 346 signal pins on its 784.48 um long
  edge, 2.27 um apart. A standing bank's pins leave east or west on Metal3,
  whose tracks are 0.42 um apart, so five tracks serve each pin, and the
  router reaches a track within a few microns of the edge.
* Registers. After global placement each read register that an SRAM
  output drives alone moves to the first row beyond the halo, opposite
  its pin (section 12.6), and the hold buffers of the inputs stand there
  too. A halo of 12 um keeps these wires 28 um shorter than 40 um would.
* Channels. Facing macros are two halos (24 um) apart and the channel
  has no rows. A channel carries only the wires along it, on the two
  layers of its direction: about 50 tracks each on Metal2 and Metal4
  between the B banks and the segment memory, and 57 each on Metal3 and
  Metal5 between the two engines' banks. The flows that cross a column
  (the converter's bank writes, the seed reads, the segment output) get
  rows of their own: the west channel, the pipeline band, the rows above
  engine 1's banks and the segment output rows. The macros block Metal1 to
  Metal4, so only Metal5 crosses them.

The halos and the row cuts at the macros take 198,200 um2 of the core and
leave 1,499,900 um2 of rows. 1.1 holds about 904,600 um2 of cells after
repair, so the rows are 60% full. The density of each column after the
halos is given below, as the floorplan check reports it on the placed
layout of run R20 (``make compact-check-floorplan``). The west column
runs to the east edge of the A banks and the east column from the west
edge of the B banks, so that each row counts once. None may exceed 70%.
The limit holds per column: in windows of 100 x 100 um the density
reached 83% in run R19, in the segment output rows and beside engine 0's
A bank.

.. list-table:: Density by column after the halos (run R20, placed)
   :header-rows: 1

   * - Column
     - Rows
     - Cells
     - Density
   * - West, to the A banks' east edge (x 10.08 to 621.82 um)
     - 460,122 um2
     - 229,232 um2
     - 49.8%
   * - Engine, between the A and B banks (x 621.82 to 1067.52 um)
     - 801,517 um2
     - 511,684 um2
     - 63.8%
   * - East, from the B banks' west edge (x 1067.52 to 1393.44 um)
     - 238,216 um2
     - 128,645 um2
     - 54.0%

At the global route of trial T2 of run R19 the two engines took 259,300 and 247,300 um2, the
solver 164,200 um2 and the sequencer 9,200 um2, each logic cell counted
with the unit that most of its nearest registers belong to, as the unit
picture counts them. Together they would fill the engine column's rows to
85%, so by plan part of the solver and of engine 1 lies in the rows above
the banks, east of the B banks and in the west column's north end, which
the density figures above include.

14.4 Read and write paths
-------------------------

At 7.142 ns the slowest SRAM read keeps 0.73 ns at the slow corner for the
wire and the clock: 7.142 ns less 0.21 ns of uncertainty, 5.85 ns of
clock-to-output with 5% OCV and 0.35 ns of setup. After global placement
each read register that an SRAM output drives alone moves to the first
rows beyond the halo, opposite its pin, as in section 12.6. In run R20 the
step moved 214 of the 528 read registers. The other 314 outputs already
drove a buffer or more than one load, which the repair inside global
placement had inserted, and their registers stand where the placer put
them, up to 200 um from the macro. Every read meets timing, the closest
being those of ``geom_ml1`` (+0.297 ns in run R19).

The writes into the banks come from the converter in the west column and
cross the A banks on Metal5 or pass through the west channel. Hold into
the SRAM inputs is repaired with the block's margin of 0.1 ns, and the
SRAMs keep the clock of the block's tree.

14.5 Pins and supply pins
-------------------------

The pins keep the edges and the order that each edge has in the routed
layout of 1.1 (``compact/pins.tcl`` reads them from 1.1's final DEF). The
west edge interleaves ``hit_data`` with the seed pins, an order that a new
placement would not repeat, and the grade's absolute positions would put
the 66 ``seg_*`` pins outside the smaller die. The pins move as follows.

.. list-table:: Pin places of the derivative
   :header-rows: 1

   * - Edge
     - Pins
     - Places
   * - west (Metal3)
     - 84 ``hit_*`` and ``seed_*``
     - the spacing of 1.1 (0.84 um and more), the run centred on the
       pipeline band at mid-height (872.8 to 949.2 um)
   * - east (Metal3)
     - 66 ``seg_*``
     - 1.1's places times 1821.96 / 2014.74 along the edge, on the
       0.42 um tracks and at least 0.84 um apart (913.5 to 1176.8 um)
   * - south (Metal2)
     - 41 ``clk_core``, ``ring_*``, ``rst_*``, ``scan_*``, ``test_*``,
       ``clk_ring``
     - 1.1's places times 1403.52 / 1551.36 along the edge, on the 0.48 um
       tracks and at least 0.96 um apart (7.2 to 701.3 um), ``clk_core``
       first

Where spacing moves a run of pins on past the place of its last pin, the
run moves back until that pin stands at its place, so that each group ends
where it ends in 1.1. The south edge's groups of section 8.3 hold on the
smaller die: ``clk_ring``, the last of the test group, stands at 350.88 um
(25.0% of the side) and ``scan_in[4]``, the last pin, at 701.28 um
(49.97%). The floorplan check holds each edge's groups to their spans.
The sign-off compares the ports and the pin order of each edge with 1.1's
final DEF ([frozen] with ``ports`` and ``pin_order``). The pin table for the
integration notes is written from the derivative's LEF view to a file of
its own (``doc/integration_pins_compact.rst``).

The chip feeds each rail at five taps, one 10% of the core's shorter side
(138.3 um) in from each core corner and one at the centre, and each tap
becomes a 10 um TopMetal1 pin on the nearest full-height strap of its net,
as in section 9. The drop check's sources are these ten pins of the
derivative's floorplan, listed below, and the floorplan check matches each
source to a supply pin of its net.

.. list-table:: Supply pins of the derivative
   :header-rows: 1

   * - Tap
     - VDD pin (um)
     - VSS pin (um)
   * - south-west
     - 160.08, 149.68
     - 130.08, 149.68
   * - south-east
     - 1240.08, 149.68
     - 1270.08, 149.68
   * - north-west
     - 160.08, 1672.28
     - 130.08, 1672.28
   * - north-east
     - 1240.08, 1672.28
     - 1270.08, 1672.28
   * - centre
     - 700.08, 910.98
     - 730.08, 910.98

14.6 Power grid
---------------

The grid is that of section 9 on the new outline. 1.1's virus power is
about 58.5 mW. The die has 82% of 1.0.1's area, so the current density
rises by 1 / 0.82 while the distances from the taps shrink by about 0.9.
For a sheet fed at points, whose drop scales with the current density
times the square of the distance, that gave an estimate near 1.1's
0.494%. The grid is no such sheet: the Metal1 rails and the core's Metal5
straps stop at the standing banks, so between the banks' ends only the
straps in the gap between the two engines' banks and the TopMetal1 straps
carry current across the bank columns to the engine column, the densest
region. The first routed trial (run R19) measured 0.703% on VDD and 0.794%
on VSS at 57.7 mW, 1.4 to 1.6 times the estimate, and run R20 0.678% and
0.740% at 57.8 mW, under half the 1.6% limit. The worst tiles lie in
engine 0's rows between (900, 200) and (1040, 300) um, farthest from the
taps across the bank columns.

The Metal5 straps keep a pitch of 14 rows (52.92 um). Straps over the
engines' multiplier columns take tracks that the buses need, the known
risk of section 9. In the first trial Metal5 carried 24.8% of its capacity
after derating, against 40% to 42% on Metal2 to Metal4, but it is the only
layer that crosses the banks, and 379 and 552 wires cross engine 0's and
engine 1's A banks on it. Straps over the banks would lower the drop that
is already under half the limit and take those tracks, so the banks get
none, and the pitch stays, since the measured drop leaves more than half
the limit.

Each of the three tap bands fills with six straps the gap between
regular straps that holds its tap's row (``compact/pdn.tcl``), so that the
band of eight alternating straps lies across the tap's pin: above the
straps in rows 31.5, 234.5 and 437.5 from the core's south edge, for the
taps at 138.3, 899.6 and 1660.9 um. The first trial's rule took the
nearest strap period, which put the centre band half a period off its tap.

14.7 Clock
----------

The ``clk_core`` trunk of section 10.1 runs from the core clock's mux to
the die centre (701.8, 911.0 um). In run R20 it has five
``sg13g2_buf_16`` over 1,272 um, against 1,388 um in 1.0.1. The trees
below it, of ``clk_ring`` and of ``test_clk`` are built as in section
10.1, and the clock check measured them on the routed layout of run R20,
as the table below gives. As in 1.1, the clock mux stands beside
``test_clk``'s pin, about 313 um east of ``clk_core``'s, so the port net
runs that far before the mux.

.. list-table:: Clock insertion delay and skew of the derivative, run R20
   :header-rows: 1

   * - Clock
     - Slow insertion, skew
     - Fast insertion, skew
   * - ``clk_core``
     - 2.408 ns, 0.114 ns
     - 1.083 ns, 0.062 ns
   * - ``clk_ring``
     - 1.100 ns, 0.079 ns
     - 0.469 ns, 0.030 ns
   * - ``test_clk``
     - 2.507 ns, 0.159 ns
     - 1.128 ns, 0.088 ns

The limits are 3.0 ns and 0.6 ns. The check measures one clock pin of each
SRAM (12 of the 24 clock pins of the macros), and the sign-off's clock
items time every clock pin.

14.8 Congestion budget
----------------------

Global routing is expected to be tightest where the vertical layers carry
the west column's traffic: in the west channel between the tables and the
A banks, where the seed memory's read data and the converter's bank writes
run north-south past the tables, at the west pins, and at the banks' pins.
The macros leave only Metal5 to cross them, so the band at mid-height and
the rows above engine 1's banks take the east-west traffic.

The router's capacity after the layer adjustments of the block (0.5 on
Metal2 and Metal3, 0.1 above) is the budget. In the first routed trial
(trial T3 of run R19) the global route left 141 gcell edges over that
adjusted capacity by 168 tracks, all with free tracks on the layer, so no
edge lacked real tracks. The tightest area, (662.4, 950.4) to
(691.2, 979.2) um, was filled to 108% of what detailed routing can fill,
and 0.3% of the die lay above 100%. The detailed router then left no
violation. The first trial (T1), with the west pins scaled with the side
behind ``geom_ml1`` and no west channel, left 332 edges over by
633 tracks, in the gap between the tables and the A banks and along the
west edge.

The worst cuts of trial T3, counted from its route guides in gcells of
7.2 um, are given below against the adjusted capacity. The west channel
is tight on Metal2. Two of the three tap bands (section 14.6) lie in the
pipeline band and in the rows above engine 1's banks, and their straps
are counted in the Metal5 capacity there.

.. list-table:: Worst cuts of the global route (run R19, trial T3)
   :header-rows: 1

   * - Cut
     - Wires
     - Adjusted capacity
   * - West channel, at y 964.8 um
     - 68 on Metal2, 101 on Metal4
     - 67 on Metal2, 121 on Metal4
   * - Pipeline band, at x 432 um
     - 88 on Metal3, 78 on Metal5
     - about 228 on both
   * - Channel between the B banks and the segment memory
     - 19 on Metal2, 26 on Metal4
     - 70 on both
   * - Rows above engine 1's banks
     - 74 on Metal3, 91 on Metal5
     - 83 on Metal3, about 108 on Metal5
   * - Over the A banks on Metal5, at x 547 um
     - 379 over engine 0's, 552 over engine 1's
     - the Metal5 tracks over each bank

14.9 Fixes carried from the grade
---------------------------------

The fixes of the 160 MHz grade that hold for any fresh layout of this
netlist are applied as in section 12.4 and 12.6: after the floorplan each
tied SRAM pin gets a tie cell of its own group (sign-off times the slew on
those nets, which the layout's timer does not), and after global placement
the port buffers move beside their pins and the SRAM read registers to
the first rows beyond the halo. The SRAM clocks are not moved up the tree
as in the grade, since at 7.142 ns the reads have time to spare.

14.10 Build
-----------

The derivative builds in ``build/compact`` with its own settings
(``compact/config.mk``) and the block's scripts, which find the macros by
query and take their sizes from the outline. Its own scripts are the macro
plan, the pins and the grid. The released constraint files and every file
that the 1.0.1, 1.1 and grade builds hash are unchanged, so their stages
are not redone, and their final DEFs stay byte for byte as released.

15 Release 1.4
==============

Release 1.4 changes the drop rule of the fit, since the track fitter's
resolution model takes at least four hits on a segment. The change is a
functional ECO on top of release 1.1, for the compact derivative of
section 14. As for 1.1, the RTL, model and testbench stay in place, and
the change is a patch that the build applies to the copy after those of
1.1.

15.1 Drop rule
--------------

Rule 2 of section 2.4 reads as follows from release 1.4 on.

2. The pass has a drop when a worst hit exists and at least five hits are
   in the mask.

A hit is therefore never dropped below four. The rule is the same in every
engine, and the other rules of section 2.4 are unchanged. The table below
gives the most drops of a candidate by its usable hits at the start, where
drops can follow passes 1 to 3 only.

.. list-table:: Most drops of a candidate
   :header-rows: 1

   * - Usable hits at the start
     - Releases 1.1 to 1.3
     - Release 1.4
   * - 0 to 2
     - not fitted (0xFFFF)
     - not fitted (0xFFFF)
   * - 3
     - 0
     - 0
   * - 4
     - 1
     - 0
   * - 5
     - 2
     - 1
   * - 6
     - 3
     - 2
   * - 7 or 8
     - 3
     - 3

A candidate that starts with three or four usable hits is fitted with no
drop. A pass still takes 32 cycles and a candidate at most four passes, so
the 64 cycles a candidate, the latency bound of section 11.2, the ports and
the registers are those of 1.1. DROPPED_HITS counts the hits beyond the
eighth of a group and no drops of the fit, so it does not change. What the
segment port shows is given in the interface specification, section 4.7.

15.2 Verification
-----------------

The model takes the same rule, and can still fit with the rule of 1.1 to
give the segment that a candidate had before. A directed case sends a
candidate of four usable hits and one of five, each with one hit far
above the residual cut, under a CHI_CEILING between the chi-square of the
four-hit candidate cut to three hits and its chi-square with all four.
The four-hit candidate must keep its four hits and be held back, and the
five-hit candidate must drop that hit and be sent. SUPPRESSED and
SEGMENTS are read over the ring before and after, and each must rise by
one. The sign-off takes at most twelve runs, and the list is full, so the
case runs as the last phase of the edge run and alone as the run
drop_floor. On the RTL of 1.1 the run fails, since the four-hit candidate
is sent with three hits.

15.3 Spare cells
----------------

The base of release 1.4 is the compact derivative of section 14 laid out
anew with spare cells in its rows, so that a later fix can be made in the
metal and via masks alone. The RTL, the synthesized netlist, the outline,
the macro plan, the pins and every target of section 14 are unchanged.
The spares are not in the netlist that sizes the outline, since 18,000 um2
more at the derivation of section 14.1 give a 1411.20 x 1829.52 um die,
over the limit of 2,580,000 um2.

A cluster holds the cells that typical logic fixes need, as listed in the
table below. Its inputs are tied low and its outputs are open. Each tie
cell drives at most eight inputs, the kit's fanout limit, as the macro ties
of section 14.9 do. The flip-flop's clock, data, scan data, scan enable and
reset are tied, so an unused spare draws no clock power and holds 0. A
spare NAND2 or NOR2 with its inputs joined serves as a second inverter, so
one inverter a cluster suffices.

.. list-table:: Cells of one spare cluster
   :header-rows: 1

   * - Instance
     - Cell
     - Inputs
     - Area
   * - ``spare_NN_inv``
     - sg13g2_inv_1
     - 1
     - 5.44 um2
   * - ``spare_NN_nand2``, ``spare_NN_nor2``
     - sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - 7.26 um2 each
   * - ``spare_NN_aoi21``, ``spare_NN_oai21``
     - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 3 each
     - 9.07 um2 each
   * - ``spare_NN_mux2``
     - sg13g2_mux2_1
     - 3
     - 18.14 um2
   * - ``spare_NN_xor2``, ``spare_NN_xnor2``
     - sg13g2_xor2_1, sg13g2_xnor2_1
     - 2 each
     - 14.52 um2 each
   * - ``spare_NN_buf4``
     - sg13g2_buf_4, for hold and drive fixes
     - 1
     - 14.52 um2
   * - ``spare_NN_dff``
     - sg13g2_sdfrbpq_1, a register with reset
     - 5
     - 63.50 um2
   * - ``spare_NN_diode``
     - sg13g2_antennanp, for antenna repair
     - open
     - 5.44 um2
   * - ``spare_NN_tie0`` to ``spare_NN_tie2``
     - sg13g2_tielo, nets ``spare_NN_low0`` to ``spare_NN_low2``
     - none
     - 7.26 um2 each

A cluster is 14 cells and 190.5 um2 on two rows, 25.4 um wide. Every spare
is named ``spare_NN_TYPE`` with the cluster number NN, and the floorplan
check, the chain trace and the spare count find them by that pattern.

Every row should lie within about 100 um of a cluster, and the count is
held to about 1,100 cells, so that the placed total stays under 64,000.
The cluster centres are placed by k-means over samples of the rows, every
fourth row line at 20 um steps, starting from the farthest-point choice,
so that the distance from a row to its cluster is as even as the count
allows. Samples within 100 um of a register of the control logic
(sequencer, segment output, ring node and bridge, configuration registers
and BIST) weigh three times, since late fixes gather there, which draws
clusters to it. Each centre then takes the nearest two adjacent rows with
a free span of 25.4 um. The figures below are those of the floorplan check
on the placed base of trial T1, whose layout make signoff rebuilds.

.. list-table:: Spare cells of the base (trial T1, placed)
   :header-rows: 1

   * - Quantity
     - Value
   * - Clusters
     - 76: 30 in the west column, 31 in the engine column, 15 in the east
   * - Spare cells
     - 1,064 (14,479 um2, 0.58% of the core), apart from 61,211 other cells
   * - Utilization at the outline derivation
     - 64.96% without spares, 65.54% with them
   * - Rows within 100 um of a cluster
     - 95.2% of 5,115 samples, the farthest 139.9 um away
   * - Clusters near the control logic
     - 32 over 1,817 samples (0.0176 a sample), against 44 over 3,298
       (0.0133) elsewhere
   * - Tie cells over eight inputs
     - none

The 4.8% of samples beyond 100 um lie along the edges of the engine column
and the die, where the rows run beside the banks and the k-means centres
stand inward. Their farthest distance is under 140 um. The density after
the halos with the spares is given below.

.. list-table:: Density by column after the halos with spares (trial T1, placed)
   :header-rows: 1

   * - Column
     - Rows
     - Cells
     - Density
   * - West (x 10.08 to 621.82 um)
     - 460,122 um2
     - 234,647 um2
     - 51.0%
   * - Engine (x 621.82 to 1067.52 um)
     - 801,517 um2
     - 515,461 um2
     - 64.3%
   * - East (x 1067.52 to 1393.44 um)
     - 238,216 um2
     - 134,026 um2
     - 56.3%

The spares are placed by a step of the flow (``compact/spares.tcl``,
PRE_GLOBAL_PLACE_TCL), after the outline is derived, after the first
global placement and the scan stitch, and before the main global
placement. It finds the rows, and so the halos, by query. The clusters are
fixed in place (FIRM), so the global placement and the legalizer work
round them and no later step moves them. dont_touch is set on the
combinational spares and the tie cells, so that the repairs leave them as
they are. The spare flip-flops are left free, since a dont_touch flop
stops the clock tree builder, and their tied clock keeps them out of every
tree.

The spare flip-flops are the one exception to full scan. They stand off
the chains, because the stitch would take every scan flop and string
lockup latches around the tied clocks, and each chain would then shift a
constant. The chain trace counts them apart and checks that their clock
and scan enable come from spare tie cells. The base's chains are those of
1.3: eight chains of 723 and 724 flops.

15.4 Room for the change
------------------------

Before the base is frozen, the change of section 15.1 is mapped onto the
spare cell types, and the spares near the logic that it changes must hold
it at least twice over. ``make compact-spare-check`` finds each engine's
drop net in the base's final netlist (section 15.5) and counts the spares
of each type within 150 um of the cell that drives it. It then
synthesizes the new drop over the spare types with at most half of each
type's count, so that the spares there could take the change twice. The
check does not size the kit to this change, which the plan of section 15.3
does not know. The figures below are those of the base of trial T1.

.. list-table:: Spares within 150 um of the drop logic (trial T1)
   :header-rows: 1

   * - Engine
     - Drop net, driver place
     - Spares near, of each type
     - Mapping within half of them
   * - 0
     - ``_011074_``, (1244.2, 389.3) um
     - 3
     - 4 gates: AOI21, MUX2, NAND2, OAI21
   * - 1
     - ``_024369_``, (963.8, 597.2) um
     - 4
     - 4 gates: AOI21, NOR2, two MUX2

15.5 Metal-only ECO
-------------------

The change is made on the base's routed database with spare cells and
wiring alone. No cell is added, removed, resized or moved, the fill
included. The flow writes the result as its ``spare_eco`` variant, and the
level ``segment_fitter_compact_eco`` signs it off (its configuration is
``eco/segment_fitter_compact_eco.toml``).

Mapping. The flat netlist names its registers but not its gates, so each
engine's drop net is found by its function. Every pattern of the
engine's 17 registers that reach the drop (mask, usable and
``worst_found``), 131,072 in all, is simulated through the gates that
depend on them alone, and the net that equals the drop or its inverse is
the cut. Engine 0's cut carries the inverted drop, engine 1's the drop. No
net of either cone equals a bit of the hit count, since synthesis built it
from carry-save groups. The new drop is synthesized from the nets of the
cut's cone over the spare types by an exact synthesis, which proves three
gates too few and finds four for each engine. The circuit is checked on
every pattern, and the 18 register inputs behind the moved loads are
proved equal to those of the resynthesized patched RTL
(``eco/spare_map.py``, ``make compact-eco-map``).

Binding. Each new gate takes the nearest free spare of its type. A spare
whose open output lies under another net's Metal2 wire or Via1 cut is
passed over, since the router could reach that pin only by moving the
other net. dont_touch is cleared on each bound spare, its inputs leave the
tie nets, and the cut's loads move to the new drop net. The wires of every
touched net are destroyed (``eco/spare_route.tcl``).

Routing. The router moves neighbouring nets and the clock trunks when it
routes on a finished database, so every other net is held. A scratch
session reads the patched DEF, makes each other routed net special with
its shapes as special wires, and routes only the changed nets, on Metal2
and Metal3. Their wiring is spliced into the patched DEF, which becomes
the variant's fill stage (``eco/spare_hold.tcl``, ``eco/def_splice.py``,
``eco/spare_read.tcl``). The flow's final report and GDS merge follow.

Masks. ``make compact-eco-masks`` XORs the base's and the ECO's GDS layer
by layer. Every front-end and contact layer must be equal, and the metal
and via layers that differ are the ECO's masks. Metal4 and Via3 change
only where two rerouted nets lose shapes that they had in the base. The
spares used are counted by ``make compact-eco-spares``, which also fails
on any cell added, removed, resized or moved.

.. list-table:: The ECO (trial T2)
   :header-rows: 1

   * - Figure
     - Value
   * - Gates, spares used
     - 8 (4 for each engine): 5 MUX2, 3 AOI21
   * - Loads moved
     - 6 (3 for each engine)
   * - Nets rerouted
     - 30: 8 new, 12 that gain a spare input, 2 cuts, 8 tie nets
   * - Masks
     - Metal2, Metal3, Metal4, Via1, Via2, Via3
   * - Cells added, removed, resized, moved
     - none

Sign-off. The ECO's configuration includes the derivative's limits, and
its ``[frozen]`` table starts from the base's final DEF and keeps
``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``, with
Via4 to TopMetal2 unchanged. Its goal bounds ``nets_rerouted`` by the 30
nets of the mapped change, since the held wiring keeps every other net.
``cells_added`` cannot fail under ``base_layers`` and is no goal.
``files.synth`` is the patched RTL's resynthesis, against which ``equiv``
proves the final netlist. The bench, coverage and mutants are those of
the patched copy with the directed case of section 15.2.

15.6 Build
----------

``make compact-final`` lays out the base, ``make compact-eco-final`` maps,
binds and routes the ECO on it, and ``make compact-signoff`` and ``make
compact-eco-signoff`` sign them off with every own step of the block: the
floorplan check counting spares, the spare check of section 15.4, the clock
check of the three clocks, hold buffers, the chain trace, scan shift with
and without routed delays, the four-state reset check, the BIST run on the
final netlist at both corners, drop maps at the virus and BIST workloads,
views with their read-backs, worst paths and the placement by unit with
the spares drawn. The ECO adds the spare count, the mask list, its
equivalence and their bad cases. ``make signoff`` builds and signs off
the five layouts of releases 1.0.1, 1.1, 1.2 and 1.4. Release 1.3 is built
from its tag, and its final DEF's sum is kept in
``runs/final_defs_v1_3.sha256``.

16 Low-power revision (release 1.5)
===================================

Release 1.5 is a low-power revision of the 1.4 block that the chip drops
in where 1.4 sits, three times, one block per chamber station. Its
function is exactly that of release 1.4: every output port in every cycle
from reset on equals that of the 1.4 RTL. Its outline, ports and pins are
those of the 1.4 base's final layout, and every mask is new. The spare
plan of section 15.3 applies unchanged. The RTL is the 1.4 copy with one
more patch, ``lowpower/power.patch``, which adds clock gates, and the
layout takes the compact base's flow settings with the base's outline
and pins (``lowpower/``).

16.1 Targets
------------

The targets are those of the compact derivative and of 1.4, with a power
goal. The table below gives the new ones.

.. list-table:: Targets of the revision
   :header-rows: 1

   * - Target
     - Value
   * - Power at the virus workload, 140 MHz, window of the virus figures
     - at most 49.0 mW (1.4 base: 58.04 mW in R26)
   * - Power at the idle workload
     - at most half of 1.4's
   * - Power at the typical workload
     - reported against 1.4's
   * - Outline, ports, pins, pin order
     - those of the 1.4 base's final DEF
   * - Placed cells
     - the design's own at most 64,000, spares counted apart

The drop is judged at the virus power, as before, so the revision's lower
power also lowers its drop.

16.2 Workloads
--------------

The virus workload is the power_virus run between its FIGUREs
``virus_start_ns`` and ``virus_end_ns``, as in the compact configuration.
The bench prints no window for other stretches, and a value given with
``-D`` reaches the power item as a figure name, so the typical and idle
windows are numbers in measurement configurations of their own
(``signoff/segment_fitter_compact_typical.toml``, ``..._idle.toml`` and
the revision's pair). Both come from the port waveform of the random run
with seed 1 (``make lp-power-windows``), which is the same in 1.4 and 1.5
since their outputs are equal in every cycle.

.. list-table:: Windows of the power runs
   :header-rows: 1

   * - Workload
     - Run
     - Window
     - What runs
   * - virus
     - power_virus
     - 115,311.2 to 165,633.7 ns
     - four templates back to back, both engines in four passes
   * - typical
     - random, seed 1
     - 274,400 to 622,100 ns
     - from the first transfer on the hit, seed or segment port to the
       last, with the traffic's gaps (4,550 hits, 1,113 seeds, 304
       segments)
   * - idle
     - random, seed 1
     - 623,100 to 627,700 ns
     - from 1 us after the last transfer to 1 us before the run's end,
       while the bench reads the counters over the ring (645 clk_core
       edges, tables loaded, no hit, seed or segment transfer)

16.3 Where the power goes in 1.4
--------------------------------

The 1.4 base was rebuilt (its final DEF equals R26's) and measured by the
sign-off's power item, each workload in a run of its own (trial T1). The
table below gives the item's classes.

.. list-table:: Power of the 1.4 base by class (mW, trial T1)
   :header-rows: 1

   * - Class
     - Virus
     - Typical
     - Idle
   * - Clock tree
     - 17.57
     - 16.59
     - 7.08
   * - Sequential
     - 30.00
     - 26.39
     - 10.61
   * - Combinational
     - 8.20
     - 6.75
     - 0.17
   * - SRAM macros
     - 2.28
     - 2.90
     - 0.35
   * - Leakage
     - 0.01
     - 0.01
     - 0.01
   * - Total
     - 58.04
     - 52.63
     - 18.22

``make lp-power`` sums ``power/instances.tsv`` by instance prefix. The
synthesized logic carries no unit in its names, so it is a row of its own,
as are the clock tree, the clock gates and the cells that the flow adds.
The by-unit figures of 1.4 stand beside the revision's in section 16.8,
where the last two columns count the flip-flops whose clock pin toggles
on every clk_core edge in the idle window.

At the virus workload the clock tree and the flip-flops draw 47.6 of the
58.0 mW. Both engines' unit gates are open in 99.8% of the cycles, so
their 2,506 flip-flops take every edge, while a pass stage takes a valid
hit in about a quarter of them. In the idle window 1,699 flip-flops still
take every edge: 528 capture registers of the SRAM wrappers, 230 port
registers of the hit banks, the tables' and cuts' registers, the seed
queue, the segment output, the sequencer, the BIST controller and the
ring bridge's core side. The engines and the solver draw nothing there,
since their unit gates are closed.

16.4 Levers
-----------

Of the 9.04 mW that the goal asks, the engines' groups alone can give
most: a flip-flop of the engines draws about 6.2 uW at the virus workload,
most of it on its clock pin, and gating each pass stage on its valid hit
and each register group on its load removes 79% of the engines' clock
edges (counted in simulation of the virus window). That is about 9 to 11
mW with the tree's leaves behind the gates, near the need, so the other
levers were taken too. The table below gives each lever in the order that
the breakdown gives, with the power of its units before and after.

.. list-table:: Levers at the virus workload, 1.4 base against 1.5 (mW, run R29)
   :header-rows: 1

   * - Lever
     - Units
     - 1.4
     - 1.5
   * - Gates inside the engines
     - both fit engines
     - 15.56
     - 4.44
   * - Solver per stage
     - fit solver
     - 3.73
     - 1.12
   * - Memory ports
     - hit banks (with four wrappers)
     - 3.75
     - 1.73
   * - Ungated rest
     - converter, configuration, segment output, seed queue, BIST
       controller, ring bridge, sequencer
     - 9.19
     - 3.47
   * - Clock tree behind the gates
     - tree and gates
     - 17.61
     - 7.83
   * - Logic behind registers that now hold (no lever of its own)
     - logic and repair buffers
     - 8.00
     - 5.29

Two levers were not taken. The solver at mid-height between the engines
and engine 0 in one piece, which section 14 leaves open, and the
downsizing of cells with setup slack to spare were not tried, since the
gates alone took the virus power to 24.12 mW, 24.9 mW below
the goal, and either would move the timing that the revision holds. The
macro enables are registered from an access already, and the idle
multipliers' inputs are held registers, so neither is a lever.

16.5 Clock gates
----------------

Every new gate is a ``clock_gate`` instance with ``scan_en`` on its test
enable, so every gated clock is controllable from the test clock in shift
and capture and full scan holds. Every enable is ``!rst_n || load``: the
unit's synchronous reset opens the gate, so a reset reaches every gated
register as it does today. A register that drives an output port
directly, or whose gate opens on more than its load, keeps its own
``if``, since a load during reset would show at the port. Each enable
comes from a register or from state one cycle ahead, or is a port's valid
AND the registered ready, as the seed queue's write data and the segment
output's result register take it. The groups of the engines and the
solver take their clock from the unit's gate, so that idle and BIST stop
them as before, and two gates stand in series on their clock path.

.. list-table:: Clock gates by unit
   :header-rows: 1

   * - Unit
     - Gates
     - Flip-flops behind them
     - Enables
   * - Fit engine (each of two)
     - 20
     - 1,224 of 1,270
     - pass stages s1 to s6 on the stage's valid hit, the shared
       multiplier on any pick, sums on stage 5, chi-square on stage 6,
       line, next, current, finish, result and cosine registers on their
       loads; current, finish and line from a register of the last phase
   * - Fit solver
     - 12
     - 818 of 841
     - each of stages 0 to 5, 7, 9 and 11 on its stage bit, each shared
       multiplier on the stages that use it
   * - SRAM wrappers (twelve)
     - 12
     - 528
     - the macro's functional or BIST read, registered
   * - Hit banks (each of two)
     - 2
     - 106
     - port registers on a write or read request, roles and counts on a
       fill, take, release or a fill in flight
   * - Configuration registers
     - 4
     - 269
     - table word on a table write, settings on a register write, answer
       on a command, counters on their four increments
   * - Converter
     - 3
     - 148
     - control and table ports on the pipeline's enable, answer and fill
       registers on their registered conditions
   * - Seed queue
     - 2
     - 75
     - pointers on a hold, pop or retire, write data on valid AND ready
   * - Segment output
     - 3
     - 148
     - pointers, result and output registers on their transfers
   * - Iteration sequencer (each of two)
     - 1
     - 46
     - a running candidate or the beat's last phase
   * - BIST controller
     - 1
     - 64
     - a start or a state other than idle
   * - Ring bridge, core side
     - 2
     - 49
     - command on the synchronized request in idle, response on the done
       command

The netlist holds 91 clock gates, 85 more than 1.4's six
unit gates. Of its 5,804 flip-flops (spares left out) 4,819 (83.0%) sit
behind a gate other than a unit's, 773 (13.3%) behind a unit gate alone and
212 (3.7%) on a free clock (128 on clk_core, 84 on clk_ring), against
69.2% behind a unit gate and 1,783 on a free clock in 1.4 (``make
lp-gated-flops``).

16.6 Clock tree
---------------

The tree is built from each gate's output, balanced over the gated
branches, and the placer puts each gate by its sinks. Each gate sits in
the module of the registers that it drives, so no gate's sinks span two
units and none is cloned. Smaller tree cells saved 1.5 to 3.0 mW
at the virus workload, but with two gates in series the test clock then
reached its last register 2.97 to 3.05 ns late, at or over the 3.0 ns
limit. The revision keeps the block's tree cells and trunk, which give
2.77 ns. The table below gives the trials.

.. list-table:: Clock tree trials
   :header-rows: 1

   * - Trial
     - RTL
     - Tree cells, sinks a cluster, trunk
     - Virus power
     - Latest register, slow
   * - T2
     - 1.4
     - buf_2 to buf_8, 24, buf_8
     - 51.02 mW (tree 11.13)
     - 2.82 ns by the tree builder
   * - T3
     - 1.5
     - buf_2 to buf_8, 24, buf_8
     - 21.14 mW
     - 3.10 ns by the tree builder
   * - T4, T5
     - 1.5
     - buf_4 to buf_16, 16, buf_8
     - 22.42 mW
     - test_clk 3.050 ns, over the limit (T5)
   * - T7
     - 1.5
     - buf_4 to buf_16, 12, buf_16
     - 22.67 mW
     - test_clk 2.967 ns
   * - T6, R28
     - 1.5
     - buf_8 and buf_16, 8, buf_16 (the block's)
     - 24.12 mW
     - test_clk 2.768 ns, clk_core 2.693 ns

16.7 Function
-------------

The revision's outputs equal 1.4's in every cycle. Three checks cover it.
The bench of 1.4 runs on the revision's RTL and final netlist (twelve
runs, the directed case of section 15.2 and the fault bench). A lockstep
run of the project's own (``make lp-lockstep``) holds the 1.4 RTL and the
revision's RTL side by side, driven alike by the bench's generator with
random and directed traffic, back-pressure on the segment port, table and
register writes in mid-traffic, two resets of each domain in mid-traffic
and a BIST of all twelve macros, over 200,000 clk_core cycles, and stops
at the first output bit that differs. A planted gate that misses the
segment output pick of the shared multiplier stops it at cycle 6031. The
equivalence checker proves netlists against their RTL register by
register, and the gates change what some registers hold while their
values are not used, so it cannot prove the two RTLs equal at their
outputs. It was not run on them, and the lockstep run stands.

16.8 Results
------------

Run R28 signed the revision off with ``--record`` and every own step, and
run R29 measured the 1.4 base and the revision at the three workloads.
The tables below give the power by class and by unit.

.. list-table:: Power by class, 1.4 base against 1.5 (mW, run R29)
   :header-rows: 1

   * - Class
     - 1.4 virus
     - 1.5 virus
     - 1.4 typical
     - 1.5 typical
     - 1.4 idle
     - 1.5 idle
   * - Clock tree
     - 17.57
     - 7.77
     - 16.59
     - 7.65
     - 7.08
     - 3.02
   * - Sequential
     - 30.00
     - 8.58
     - 26.39
     - 7.88
     - 10.61
     - 1.08
   * - Combinational
     - 8.20
     - 5.55
     - 6.75
     - 4.55
     - 0.17
     - 0.15
   * - SRAM macros
     - 2.28
     - 2.22
     - 2.90
     - 2.83
     - 0.35
     - 0.34
   * - Leakage
     - 0.01
     - 0.01
     - 0.01
     - 0.01
     - 0.01
     - 0.01
   * - Total
     - 58.04
     - 24.12
     - 52.63
     - 22.91
     - 18.22
     - 4.58

.. list-table:: Power by unit (mW) and flip-flops on every clk_core edge, run R29
   :header-rows: 1

   * - Unit
     - 1.4 virus
     - 1.5 virus
     - 1.4 typical
     - 1.5 typical
     - 1.4 idle
     - 1.5 idle
     - Every edge, 1.4 idle
     - Every edge, 1.5 idle
   * - Clock tree
     - 17.58
     - 7.54
     - 16.60
     - 7.42
     - 7.11
     - 2.99
     - 0
     - 0
   * - Fit engine 0
     - 7.75
     - 2.23
     - 6.54
     - 1.84
     - 0.01
     - 0.02
     - 0
     - 1
   * - Fit engine 1
     - 7.81
     - 2.21
     - 6.66
     - 1.83
     - 0.02
     - 0.02
     - 0
     - 1
   * - Fit solver
     - 3.73
     - 1.12
     - 3.13
     - 0.91
     - 0.00
     - 0.00
     - 0
     - 0
   * - Hit bank 0
     - 1.86
     - 0.86
     - 1.87
     - 0.95
     - 1.51
     - 0.09
     - 243
     - 11
   * - Hit bank 1
     - 1.89
     - 0.87
     - 1.87
     - 0.94
     - 1.52
     - 0.09
     - 243
     - 11
   * - Converter
     - 3.59
     - 1.97
     - 3.66
     - 2.39
     - 2.29
     - 0.45
     - 335
     - 33
   * - Configuration registers
     - 1.65
     - 0.04
     - 1.54
     - 0.04
     - 1.66
     - 0.03
     - 274
     - 5
   * - Segment output
     - 1.54
     - 0.43
     - 1.48
     - 0.55
     - 1.44
     - 0.16
     - 230
     - 19
   * - Seed queue
     - 1.05
     - 0.38
     - 1.21
     - 0.64
     - 0.97
     - 0.23
     - 153
     - 31
   * - Iteration sequencer
     - 0.57
     - 0.55
     - 0.53
     - 0.47
     - 0.60
     - 0.06
     - 97
     - 5
   * - BIST controller
     - 0.40
     - 0.01
     - 0.40
     - 0.01
     - 0.39
     - 0.01
     - 65
     - 1
   * - Ring bridge
     - 0.39
     - 0.10
     - 0.35
     - 0.09
     - 0.38
     - 0.10
     - 57
     - 8
   * - Ring node
     - 0.02
     - 0.02
     - 0.04
     - 0.04
     - 0.15
     - 0.15
     - 0
     - 0
   * - Clock gates
     - 0.03
     - 0.30
     - 0.03
     - 0.29
     - 0.01
     - 0.08
     - 0
     - 0
   * - Logic without a unit name
     - 6.56
     - 4.24
     - 5.17
     - 3.29
     - 0.05
     - 0.06
     - 0
     - 0
   * - Buffers of the repair
     - 1.44
     - 1.05
     - 1.42
     - 1.04
     - 0.07
     - 0.02
     - 0
     - 0
   * - Other cells
     - 0.17
     - 0.21
     - 0.15
     - 0.18
     - 0.04
     - 0.03
     - 2
     - 2
   * - Total
     - 58.04
     - 24.12
     - 52.63
     - 22.91
     - 18.22
     - 4.58
     - 1699
     - 128

The virus power is 24.12 mW, 58.4% below 1.4's and 24.9 mW below the
goal. The typical power is 22.91 mW against 52.63 mW. The idle power is
4.58 mW, 25% of 1.4's 18.22 mW and under the target of half. In the idle
window 128 flip-flops still take every clk_core edge: 33 in the converter,
31 in the seed queue, 22 in the hit banks, 19 in the segment output, 8 in
the ring bridge, 5 each in the configuration registers and the
sequencers, 2 in the engines, 2 in the reset synchronizer and 1 in the
BIST controller. They are the read registers that open the SRAM wrappers'
gates, the units' state and valid bits, and the registers whose reset
value is not their idle value. The drop at the virus workload is
VDD 0.305% and VSS 0.355%, against 0.693% and 0.774% in 1.4.

The worst hold of the 1.4 base, +0.019 ns from ``u_config.table_wdata``
to ``geom_ml0``'s data input at the fast corner, came from a register on
the free clock with a short wire to a macro whose hold time is 0.258 ns.
In the revision that register sits behind the table gate, whose cell adds
0.12 ns to its clock, and the same path has +0.120 ns in the layout's
timer with 5% derate. The revision's worst hold is +0.049 ns, on the
segment memory's data input from its own write data register.

16.9 Build
----------

``make lp-layout`` lays out the revision after the 1.4 base, and ``make
lp-signoff`` signs it off with every own step of the 1.4 base: the
floorplan check counting spares, the clock check of the three clocks,
hold buffers, the chain trace, scan shift with and without routed
delays, the four-state reset check, the BIST run on the final netlist at
both corners, drop maps at the virus and BIST workloads, views with their
read-backs, worst paths and the placement by unit with the spares drawn.
``make lp-power`` measures 1.4 and 1.5 at the three workloads. ``make
signoff`` builds and signs off the six layouts of releases 1.0.1, 1.1,
1.2, 1.4 (base and ECO) and 1.5.

17 Core-reset repair (releases 1.4.1 and 1.5.1)
===============================================

Releases 1.4.1 and 1.5.1 are the 1.4 block and the 1.5 revision with two
registers that keep their values over a core reset. Their function is
otherwise that of 1.4 and 1.5, and every cycle figure of this
specification holds for them. Both drop in where the 1.4 block sits, with
the outline, ports and pins of the 1.4 base's final layout, and every mask
is new.

17.1 Registers kept over a core reset
-------------------------------------

The response register of the ring bridge has no reset. It loads only in
the core state that waits for the answer, with the acknowledge low, and
holds while the ring half takes it in the two ``clk_ring`` cycles after
the acknowledge, so the qualified crossing holds in a core reset too. A
read that meets a core reset therefore returns the register as it stood
before the reset, or the error flag (interface specification, section
3.2). In 1.5.1 the response's clock gate opens on that load alone.

The staging register of the tables has no reset either, so an odd write
after a core reset completes the word whose even half was written before
it (interface specification, section 4.2). The tables keep their contents
over a core reset, and the staging register is part of the word that they
receive.

The command travels the other way beside the request. The core takes it
at most three ``clk_core`` cycles after the request rises, and the ring
half changes it, at a new command or a ring reset, no sooner than one
``clk_ring`` period after that rise, which is seven ``clk_core`` periods
at the clocks of section 6. The held command is therefore stable whenever
the core takes it, and its registers keep their ring reset.

17.2 Verification
-----------------

A directed case of the testbench reads RESIDUAL_CUT (set to 0x0123) and a
GEOM_ML0 entry (0x1357) with a core reset of 4 to 8 cycles at each of the
78 ``clk_core`` cycles from the node's decision to its answer. Each answer
must be the value before the reset, the value after it or the error flag.
Two table sequences follow, an even half written before a core reset with
its odd half after it, and an odd half refused in reset and repeated. The
case is the last phase of both reset runs and a run of its own (``make
repair-core-reset``, ``lp-repair-core-reset``). On the RTL of 1.4 and 1.5
it fails with 26 of 156 reads returned as performed with 0x0000 and with
both table words read back with bits 15:0 at 0 (``make
repair-core-reset-bad``, ``lp-repair-core-reset-bad``). A lockstep run
compares 1.5.1 with 1.4.1 over 200,000 cycles (``make
lp-repair-lockstep``).

17.3 Build
----------

The RTL of 1.4.1 is the 1.4 copy with ``repair/core_reset.patch`` on top,
and that of 1.5.1 is the 1.5 copy with ``repair/core_reset_lp.patch``,
since the power patch moved both registers behind clock gates. The bench
patch ``repair/core_reset_tb.patch`` joins both. ``make repair-layout``
and ``lp-repair-layout`` lay out both anew with the flow settings of 1.5
(``repair/config.mk`` for 1.4.1), on the 1.4 base's outline and pins
with its spare plan, and ``make repair-signoff`` and ``lp-repair-signoff``
sign them off with every own step of 1.5. The spare-cell ECO of section
15.5 is not used by either, and ``make signoff`` no longer builds it.
