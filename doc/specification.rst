.. ----------------------------------------------------------------------------
.. specification.rst  Arlberg-ICU block specification
.. ----------------------------------------------------------------------------

==========================
Arlberg-ICU specification
==========================

1. Design
=========

Arlberg-ICU is the instanced-draw cull prepass of the geometry front end. The
fetch unit sends it draw headers and per-instance object-to-view transforms.
For every instance the block computes a conservative screen rectangle and a
nearest depth, rejects the instance when it lies outside the view frustum or
behind a 16-bit max-depth pyramid, and sends the IDs of the surviving
instances to attribute fetch in draw and instance order. Draws flagged as
fully visible skip the arithmetic and send every ID.

The block is hardened flat as the single level ``arlberg_icu`` at 1.125 GHz
(889 ps) and signed off at the slow corner (SS, 0.63 V, 100 C). It holds nine
SRAM macros. Settings and counters are reached over an AHB-Lite slave on a
500 MHz fabric clock that is asynchronous to the core clock.

The port list, the register map and the outcome of every access that can
meet another on one resource are given in the interface description
(Arlberg-ICU interface, sections 1 to 5). This document defines the results.

2. Data formats
===============

2.1 Beats
---------

A header and a record each take three beats of ``in_data``. Word k of a beat
is ``in_data[32k+31:32k]``. The first three beats after reset form a header.
A culled draw's header is followed by exactly ``count`` records, and the next
beat after them starts the next header. A bypass header and a header with a
count of 0 are followed directly by the next header.

The table lists the words of each beat.

====  ============================  =============================
Beat  Header words 0, 1, 2, 3       Record words 0, 1, 2, 3
====  ============================  =============================
0     cx, cy, cz, ex                m00, m01, m02, m03
1     ey, ez, s, A                  m10, m11, m12, m13
2     Bs, near, far, control        m20, m21, m22, m23
====  ============================  =============================

Every word except ``control`` is an IEEE 754 binary32 value. (cx, cy, cz) is
the centre and (ex, ey, ez) the half-extent of the mesh's object-space box.
``s`` is the texel scale (the focal length in level-0 texels), A and Bs are the
depth terms, with depth d = A + Bs * s / z, and ``near`` and ``far`` are the
view-space depths of the clip planes. The record is the 3x4 object-to-view
transform, so a view-space point is p'k = mk0 x + mk1 y + mk2 z + mk3.

View space has x to the right, y up and z into the screen, so visible depths
are positive. The control word has these fields.

=======  ==========  ============================================================
Bits     Field       Meaning
=======  ==========  ============================================================
16:0     count       Instance count, 0 to 65,536. Bit 16 set means 65,536,
                     and bits 15:0 are then ignored.
24:17    tag         Draw tag, returned in the draw's beats
30:25    (reserved)  Ignored
31       bypass      1 for a fully visible draw, which carries no records
=======  ==========  ============================================================

The instance ID of a record is its index in the draw, from 0, and is never
sent. A bypass draw of count n has the IDs 0 to n-1.

2.2 Survivor beats
------------------

``surv_data`` carries one beat per surviving instance and one end-of-draw
beat per draw. The two kinds differ in bit 31.

=====  ======================
Bits   ID beat
=====  ======================
31     0
30:24  0
23:16  draw tag
15:0   instance ID
=====  ======================

=====  ================================
Bits   End-of-draw beat
=====  ================================
31     1
30:25  0
24:17  draw tag
16:0   survivor count, 0 to 65,536
=====  ================================

Every draw, including an empty, zero-count or
bypass draw, ends with exactly one end-of-draw beat, after all of its ID
beats. The survivor count is the number of ID beats of that draw.

3. Arithmetic
=============

3.1 Operands
------------

An operand is read from its source, then flushed, then modified. Flushing
replaces a value whose exponent field is 0 by a zero of the same sign. The
modifiers are none, negate (invert the sign bit), absolute value (clear the
sign bit) and seed (replace the value by its reciprocal seed). Every operand
of every operation (a, b and c) takes one modifier.

3.2 Reciprocal seed
-------------------

seed(x) is defined on the flushed value x, with sign bit sgn, exponent field e
and fraction f.

================================  ==============================================
x                                 seed(x)
================================  ==============================================
NaN                               0x7FC00000
zero                              infinity of sign sgn
infinity                          zero of sign sgn
e = 253 or e = 254                zero of sign sgn
otherwise                         sign sgn, exponent field 253 - e, fraction
                                  {T[f[22:17]], 15'b0}
================================  ==============================================

The seed table T holds round(256 (2 / (1 + (i + 0.5) / 64) - 1)) for
i = 0 to 63, with halves rounded up.

.. code-block:: text

   i =  0..7    252  244  237  229  222  215  209  202
   i =  8..15   196  190  184  178  172  167  161  156
   i = 16..23   151  146  141  136  132  127  123  118
   i = 24..31   114  110  106  102   98   94   91   87
   i = 32..39    84   80   77   73   70   67   64   61
   i = 40..47    58   55   52   49   46   43   41   38
   i = 48..55    35   33   30   28   25   23   21   18
   i = 56..63    16   14   11    9    7    5    3    1

One Newton step r = s0 + s0 (1 - z s0), with s0 = seed(z), gives
r = (1 - e^2) / z with e = 1 - z s0 and ``|e|`` below 0.0084, so r lies up to
7e-5 below 1 / z. Operation 11 takes this step for 1 / zmax, and the
one-texel widening of section 5 covers its error in the rectangle.

For 1 / zmin, operation 9 forms the Newton error against 1 + 2^-12 instead
of 1, which adds 2^-12 s0 to r. After the roundings of operations 9 and 13,
r then lies between 1.7e-4 and 2.5e-4 above 1 / zmin, so s / zmin (qn) is
an upper bound. The rectangle uses qn only on the edges where a larger
factor widens it, and with s > 0 and Bs <= 0 (a depth that grows with z)
operation 31 gives a d that lies below the exact depth at the lanes' zmin
by 1.7e-4 to 2.5e-4 of A - d. The depth code D is then never above the
exact code (section 13.1 gives the bound and the depth bias).

The seed of a zmin of 2^126 or more is zero, and so is r, and operation 17
flushes an s / zmin below 2^-126 (section 3.3, rule 5). In both cases qn is
zero and d is A, which lies above the exact depth, so the Hi-Z test passes
an instance whose qn is zero (section 6.4).

3.3 Fused multiply-add
----------------------

An operation computes a * b + c on the modified operands as binary32 with one
rounding. The rules are applied in this order.

1. If a, b or c is a NaN, the result is 0x7FC00000.
2. If a * b is infinity times zero, or a * b and c are infinities of opposite
   signs, the result is 0x7FC00000.
3. If a * b or c is infinite, the result is that infinity.
4. Otherwise v = a * b + c is formed exactly. If v is exactly zero, the
   result is -0 when a * b and c are zeros of negative sign, and +0 in every
   other case. The sign of a zero product is the exclusive OR of the signs of
   a and b.
5. If ``|v|`` < 2^-126 the result is a zero with the sign of v. The flush is
   decided on the exact value, before rounding.
6. Otherwise v is rounded to 24 significant bits, to nearest with ties to
   even. A rounded magnitude of 2^128 or more gives an infinity with the sign
   of v.

NaN results are always 0x7FC00000, whatever the NaN inputs were.

The paired form writes c + a * b to its first destination and c - a * b to
its second, each by the rules above, with the second computed as if b were
negated.

3.4 Half-extent widening
------------------------

The draw table stores each half-extent ek (k = x, y, z) widened as the
header is taken, from ek and the centre ck of the same axis. Both are
flushed first, and ek is then taken by its magnitude, so that a half-extent
of -0 or below widens the box as +0 or ``|ek|`` would. E is the larger of
their exponent fields and g is E less the exponent field of ek. The table
gives the stored value, whose sign bit is always 0.

===================  ===========================================================
Case                 Stored half-extent
===================  ===========================================================
E = 255              ``|ek|``
g > 19               Exponent field E - 18, fraction 0
ek = 0, g <= 19      0x00800000 (2^-126)
otherwise            Magnitude bits of ek plus 2^(g + 4), limited to 0x7F800000
===================  ===========================================================

Adding 2^(g + 4) to the magnitude bits raises the value by at least 2^(g + 4)
units in the last place of ek, that is by 2^(E - 146), and the second case
gives 2^(E - 145), which is more than ek + 2^(E - 146). For a zero ek the
step alone would give a subnormal value of at most 2^-126, which the lanes
would flush as an operand (section 3.1), so the third case stores 2^-126.
No stored value is subnormal. As ``|ck|`` and ek are both below
2^(E - 126), the growth dk is at least 2^-21 (``|ck|`` + ek). The lanes use
the stored values in every operation that reads ex, ey or ez, so the
rectangle only grows.

The widening covers the rounding of operations 0 to 7. With
S = sum ``|m2k ck|`` and ze the exact depth extent of the box as sent,
operations 0 and 2 round partial sums of zc of at most ``|m23|`` + S, which
is at most ``|zc|`` + 2 S, and operation 4 rounds zc. Operations 1, 3 and 5
round three partial sums of at most ze', the depth extent of the widened
box, and operation 7 rounds zmin. Each rounding is at most 2^-24 of the
value rounded. For a box in front of the near plane, ``|zc|`` <= zmin + ze,
so the lanes' zmin lies at most 2^-24 (4 zmin + 6 ze + 4 S + 3 (ze' - ze))
above zc - ze', plus terms of order 2^-48. The widening lowers zc - ze'
below the exact zmin by sum ``|m2k|`` dk >= 2^-21 (S + ze) = 2^-24 (8 S + 8 ze),
so the roundings leave the lanes' zmin at most 2^-22 zmin above the exact
zmin, however far the box lies from its object's origin.

A result whose exact value lies below 2^-126 is flushed to zero instead of
rounded (section 3.3, rule 5), which moves it by less than 2^-126 whatever
its size against zmin. Operations 0 to 5 can each lose that much, six
results in all, and the lanes' zmin of operation 7 is not flushed where the
Hi-Z test reads D. The Hi-Z test passes every instance whose zmin has an
exponent field below 27, that is below 2^-100 (section 6.4). Where it reads
D, the flushes raise zmin by less than 6 x 2^-126, less than 2^-23 of it,
and the lanes' zmin lies at most 2^-21 zmin above the exact zmin. The other
operands of operations 0 to 7 are record and header words, whose flush is
part of the exact box (section 13.1), and the stored half-extents, which
are never subnormal.

4. Lane program
===============

Every instance runs the same 32 operations in one lane context. The context
holds 16 words, w0 to w15. The record is loaded into w0 to w11 in row order
(w0 = m00, w1 = m01, ..., w11 = m23) before operation 0, and w12 to w15 are
undefined then. Header terms come from the instance's draw, with the
half-extents widened by the draw table (section 3.4), and the constants are
+0.0, 1.0, 1 + 2^-12 (0x3F800800), 24.0 and 16.0 (half the level-0 width
and height).

In the table, ``|x|`` is the absolute-value modifier, ``-x`` negation and
``seed(x)`` the seed modifier. ``sel(q : n, p)`` is an operand b that is word n
when operand a is negative (sign bit set) and word p otherwise. A paired
operation lists both destinations.

====  ==========  ===========================================  ====================
Op    Dest        Operation                                    Result
====  ==========  ===========================================  ====================
0     w11         w8 * cx + w11                                centre z, step 1
1     w12         ``|w8|`` * ex + 0                            extent z, step 1
2     w11         w9 * cy + w11                                centre z, step 2
3     w12         ``|w9|`` * ey + w12                          extent z, step 2
4     w11         w10 * cz + w11                               centre z (zc)
5     w12         ``|w10|`` * ez + w12                         extent z (ze)
6     w3          w0 * cx + w3                                 centre x, step 1
7     w8, w9      w11 +/- w12 * 1.0                            zmax, zmin
8     w13         ``|w0|`` * ex + 0                            extent x, step 1
9     w10         -w9 * seed(w9) + (1 + 2^-12)                 Newton error, zmin
10    w3          w1 * cy + w3                                 centre x, step 2
11    w11         -w8 * seed(w8) + 1.0                         Newton error, zmax
12    w13         ``|w1|`` * ey + w13                          extent x, step 2
13    w10         seed(w9) * w10 + seed(w9)                    1 / zmin
14    w3          w2 * cz + w3                                 centre x (xc)
15    w11         seed(w8) * w11 + seed(w8)                    1 / zmax
16    w13         ``|w2|`` * ez + w13                          extent x (xe)
17    w10         w10 * s + 0                                  s / zmin (qn)
18    w7          w4 * cx + w7                                 centre y, step 1
19    w11         w11 * s + 0                                  s / zmax (qf)
20    w14         ``|w4|`` * ex + 0                            extent y, step 1
21    w0, w1      w3 +/- w13 * 1.0                             xhi, xlo
22    w7          w5 * cy + w7                                 centre y, step 2
23    w14         ``|w5|`` * ey + w14                          extent y, step 2
24    w7          w6 * cz + w7                                 centre y (yc)
25    w14         ``|w6|`` * ez + w14                          extent y (ye)
26    w2          w1 * sel(w1 : w10, w11) + 24.0               ulo
27    w4, w5      w7 +/- w14 * 1.0                             yhi, ylo
28    w3          w0 * sel(w0 : w11, w10) + 24.0               uhi
29    w6          w5 * sel(w5 : w10, w11) + 16.0               vlo
30    w12         w4 * sel(w4 : w11, w10) + 16.0               vhi
31    w15         Bs * w10 + A                                 d, nearest depth
====  ==========  ===========================================  ====================

At the end the context holds zmax in w8, zmin in w9, ulo in w2, uhi in w3,
vlo in w6, vhi in w12 and d in w15. No operation reads the result of the
operation just before it in the same context (section 9.4 gives the reason),
no word of w12 to w15 is read before it is written, and operation 31 writes
none of w0 to w11, because the next instance's record is loaded before
operation 31's result is written. The reference model checks these rules on
the table.

The texel coordinates are u = 24 + s x / z and v = 16 + s y / z, so level-0
texel (0, 0) lies at the lower left of the viewport and u grows to the right
and v upwards. A left edge with a negative x takes the larger factor s / zmin
and one with a positive x the smaller s / zmax, and the right and upper edges
the reverse, so the rectangle covers the box over its whole depth range.

5. Cull rules
=============

5.1 Verdict
-----------

An instance is visible unless a rule below culls it. The rules are taken in
order, and the first that applies decides. Comparisons are IEEE comparisons
on binary32 values (-0 equals +0, and any comparison with a NaN is false).
``near`` and ``far`` are compared as sent, without a flush. The settings are those sampled with the
draw's header (section 8).

1. ``cull_disable`` is 1: visible.
2. Any of zmax, zmin, ulo, uhi, vlo, vhi and d is a NaN: visible.
3. zmin < near: culled when ``frustum_enable`` is 1 and zmax < near, and
   visible otherwise. A box that crosses the near plane is always visible.
4. ``frustum_enable`` is 1 and zmin > far: culled.
5. ``frustum_enable`` is 1 and the widened rectangle (5.2) lies outside the
   viewport, that is xh < 0, xl > 47, yh < 0 or yl > 31: culled.
6. ``hiz_enable`` is 1 and the Hi-Z test (section 6.4) culls: culled.
7. Otherwise visible.

5.2 Widened rectangle
---------------------

For a value u, F(u) is floor(u) limited to the range -2 to 64, with
F(-infinity) = -2 and F(+infinity) = 64. The widened rectangle in level-0
texels is xl = F(ulo) - 1, xh = F(uhi) + 1, yl = F(vlo) - 1 and
yh = F(vhi) + 1.

5.3 Depth
---------

The nearest depth is converted to 16 bits as D = 0 for d <= 0 (either zero
included), D = 65,535 for d >= 1.0, and D = floor(65,536 d) otherwise.

6. Hi-Z pyramid
===============

6.1 Levels
----------

The pyramid holds 16-bit maximum depths in four levels. Level 0 covers the
viewport at 48 x 32 texels, and each level halves both sizes. Level 3 is
stored 8 texels wide, and its columns 6 and 7 are loaded but never read.

=====  ==========  ============  ===============  =========
Level  Texels      Stored width  Words per bank   Base word
=====  ==========  ============  ===============  =========
0      48 x 32     48            192              0
1      24 x 16     24            48               192
2      12 x 8      12            12               240
3      6 x 4       8             4                252
=====  ==========  ============  ===============  =========

6.2 Banks and words
-------------------

Texel (x, y) of level L lies in bank 2 (y mod 2) + (x mod 2), in word
base(L) + (y div 2) (W(L) / 4) + (x div 4), where W(L) is the stored width,
and in bits 15:0 of the word when (x div 2) is even and bits 31:16 when it is
odd. Any 2 x 2 footprint therefore reads each bank once.

6.3 Loading
-----------

A load is 512 beats on the Hi-Z stream. Each beat carries four horizontally
adjacent texels x = 4k to 4k + 3 of one row, texel 4k + j in
``hz_data[16j+15:16j]``. Beats run through level 0, then 1, 2 and 3, each
level in rows y = 0 upwards and each row from x = 0. A beat writes one full
word into each of the two banks of its row's parity: {texel 4k+2, texel 4k}
into bank 2 (y mod 2) and {texel 4k+3, texel 4k+1} into bank 2 (y mod 2) + 1.

``hz_last`` marks the last beat of a load. The beat index counts from 0 and
restarts after every beat that carries ``hz_last``, and after a core reset.
Beat index 0 clears the pyramid-valid flag. A beat with ``hz_last`` and index
511 sets it, and a beat with ``hz_last`` at any other index leaves it clear.
Beats with an index of 512 or more are accepted and not written, and the
index stays at 512 until ``hz_last``. A core reset
clears the flag and keeps the pyramid contents.

6.4 Test
--------

The test uses the widened rectangle, limited to the viewport:
x0 = max(xl, 0), x1 = min(xh, 47), y0 = max(yl, 0) and y1 = min(yh, 31). The
instance passes as visible when x0 > x1 or y0 > y1, when no level fits,
when the exponent field of zmin is below 27 (zmin below 2^-100, section
3.4), when qn is zero (section 3.2), or when the pyramid-valid flag is
clear in the cycle of the test's read.

The level is the smallest L from 0 to 3 for which
(x1 >> L) - (x0 >> L) <= 1 and (y1 >> L) - (y0 >> L) <= 1. The footprint is
the four texels (xb + i, yb + j) for i, j in 0 and 1, with
xb = min(x0 >> L, 48 / 2^L - 2) and yb = min(y0 >> L, 32 / 2^L - 2). The
instance is culled when D > M + depth_bias, where M is the largest of the
four texels and the sum is formed without overflow.

The order of a load and the instance stream is free. A test that reads in the
same cycle as a load write takes the banks, and the write waits.

7. Survivor stream
==================

7.1 Order
---------

The survivor stream holds, for each draw in the order of the headers, the IDs
of its visible instances in increasing order, then its end-of-draw beat. A
bypass draw sends every ID from 0 to count - 1. A draw with a count of 0 sends
only its end-of-draw beat, with a survivor count of 0.

7.2 Bypass latency
------------------

The bypass latency of a bypass draw with a count of at least 1 is counted
from the later of two cycles: the cycle in which the last beat of its header
is in the input register (the cycle after the beat's transfer on
``in_data``), and the cycle after the previous draw's end-of-draw beat
transfers on the survivor port. It ends in the cycle in which the draw's
first ID beat is valid on ``surv_data``. With ``surv_ready`` held high it is
at most 7 cycles. The implementation gives 4 after an idle port and less
after a draw (testbench run ``bypass``).

7.3 Throughput
--------------

With ``LANES`` lanes the block retires one instance every 32 / ``LANES``
cycles when draws have enough instances, ``surv_ready`` is high and the input
keeps pace. A draw holds one of the four draw-table slots from its header
until its last instance has retired, so back-to-back draws of few instances
run slower, as section 9.3 states.

8. Settings and counters
========================

Settings are written over AHB-Lite in the fabric domain and cross to the core
by a request and acknowledge handshake with the data held. They are sampled
into the draw table with each header, so a setting changes results from a
draw boundary on. Which draw first sees a new setting is free.

Counters count in the core domain and are read over AHB-Lite as a snapshot
that a counter read requests. The register map is in the interface
description.

9. Implementation
=================

9.1 Units
---------

The block is one in-order pipeline. Headers go to a four-slot draw table and
records to a 256-record buffer. Issue starts each instance in a lane context,
the lanes run the program, the cull unit and the Hi-Z unit decide, retire
groups the verdicts by four, and the compactor packs the survivors into the
survivor buffer, from which replay sends them.

The table lists the units and their storage.

=====================  ===========================  ============================
Unit                   Modules                      Storage
=====================  ===========================  ============================
Input parser           icu_input                    Port register and skid
Record buffer          icu_record_buffer            3 x fakeram_256x128
Draw table             icu_draw_table               Flops, 4 slots
Issue                  icu_issue                    Phase and decision registers
Lanes (x LANES)        icu_lane, icu_fma,           Flops, 4 contexts x 16 words
                       icu_seed, icu_program
Cull unit              icu_cull                     Pipeline registers
Hi-Z unit              icu_hiz                      4 x fakeram7_256x32
Retire and bypass      icu_retire                   Group register
Compactor              icu_compactor                Two staging words
Survivor buffer        icu_survivor_buffer,         2 x fakeram_256x64
and replay             icu_replay, icu_eod_queue
Registers              icu_regs, icu_counters,      Settings, counters,
                       icu_settings_sync            snapshot
=====================  ===========================  ============================

9.2 Issue and lane timing
-------------------------

A lane holds four contexts and issues, in cycle t, the next operation of
context (t mod 4). An instance whose operation 0 issues in cycle t is
decided in cycle t-3, reads its record from the three record macros in cycle
t-2, and loads the record into context words w0 to w11 at the end of cycle
t-1. Operation k issues in cycle t + 4k and writes its destination at the end
of cycle t + 4k + 4. The context is free again for an instance whose
operation 0 issues in cycle t + 128.

The results leave through two ports. Port A presents zmax, zmin, ulo, uhi,
vlo, vhi and the exponent field of qn (w10) in cycle t + 127, before a
following instance's record load overwrites w0 to w11 at the end of that
cycle. Port B presents d in cycle t + 129, after operation 31 has written
w15. Every instance has the same latency and at most one instance starts
per cycle, so at most one result reaches the cull unit per cycle, in issue
order.

9.3 Rate against draw size
--------------------------

A draw holds its slot from its header until its last verdict has been
grouped, about 128 + 32/``LANES`` (n - 1) + 15 cycles for n instances, and
a slot freed in one cycle takes a new header two cycles later. Four slots
therefore keep the full rate for draws of about eight instances and more.
Draws through the lanes never run faster than the full rate of 32/``LANES``
cycles per instance (32/3 = 10.67 at the chosen three lanes), whatever their
size, because each instance holds one of the 4 x ``LANES`` lane contexts for
128 cycles.

9.4 Lane pipeline
-----------------

The lane has five stages: operand select with the seed, two multiplier
stages, the add, and normalize with round and write. An operation's result is
written one cycle after the same context's next operation has read its
operands, so the program never reads the result of the operation just before
it in a context, and the lane has no forwarding, hazard logic or stall.

Every register of a lane is clocked through a clock gate. The lane's
control gate is open while any control register is set, while a record load
arrives and in reset. The operand registers and the multiplier inputs load
only in a cycle with an issue, and the read context and the fetch registers
hold between issues, so the read multiplexer stays still while a lane runs
below its full rate. Bypass draws never reach a lane. The other gates of a
lane take the core clock directly rather than hang below the control gate.
Below that gate, the tree builder gave one lane 169 buffers for 136 sinks,
and the lanes' clock power at full load rose by 0.85 mW, more than the
stopped branch saved at half load.

9.5 Clocks, resets and modes
----------------------------

``core_clk`` (889 ps) clocks everything except the AHB-Lite slave and its
registers, which run on ``fab_clk`` (2.0 ns). The clocks are asynchronous.
Settings cross by a request and acknowledge handshake with the data held,
and counters cross back as a snapshot. Every crossing uses a two-flop
synchronizer.

Each reset is asserted asynchronously and released by a two-flop
synchronizer in its own domain. The crossing endpoints of each domain are
reset by a third pair of synchronizers fed by both reset pins, so they stay in
reset while either domain is. A reset must reach both sides of every
crossing. The slower clock takes two cycles to pass it through a
synchronizer and one more for the logic behind it, and one cycle is allowed
for the asynchronous input's sampling, so the minimum length is four
``fab_clk`` cycles, 8 ns. The same 8 ns holds nine ``core_clk`` cycles.

In ``shift`` mode the tester drives ``core_clk`` and ``fab_clk`` from one
edge at 200 MHz, so the two clocks are in phase and the paths between them
are timed. ``scan_en`` and ``test_mode`` are 1, every clock gate of the
logic is enabled through its test input and the synchronized resets are held
inactive. The SRAM clock gates of release 1.1 are the exception (section
11.3). Eight
chains cover every flop except the reset synchronizers and the spare flops
of release 1.2 (section 12.3). Chain 7 starts with
the fabric flops and goes on into core flops through a lockup latch, which is
transparent while ``fab_clk`` is low. The core flop behind it therefore takes
the fabric flop's data half a period after its launch, which gives that
crossing 2.5 ns of hold against the skew between the two trees. The
functional crossings end on data inputs that are unused while the chains
shift, so they keep the functional mode's bound of one core period.

Each ``scan_out`` bit leaves through an AND with ``scan_en``. Most chains end
on flops without a reset, whose value after reset is unknown, and a chain
that had to end on a flop with a reset would tie the chain order to the few
such flops near each port. The gate costs one cell per chain, holds every
``scan_out`` bit low outside shift, and adds no flop to the shift path.

9.6 Size and lane count
-----------------------

The first synthesis of the full design counted 73,465 cells at four lanes,
against 50,000 in the requirements, with a lane at about 14,600 cells and the
rest at about 15,000. Three lanes gave 57,722 cells, the nearest value to
50,000 in the accepted range of three to five, so ``LANES`` is 3 and the
block retires an instance every 10.67 cycles. The table gives the cells of
each unit from a synthesis that keeps the hierarchy, which adds about 10% to
the flat count.

=====================  ===========  ===========
Unit                   Cells        Area (um2)
=====================  ===========  ===========
Lane (each of 3)       16,220       2,400
Draw table             5,342        845
Survivor back end      2,711        1,792
Cull and Hi-Z units    2,654        1,748
Registers              2,146        315
Input parser           824          126
Issue                  318          41
Record buffer          169          4,149
Top-level glue         257          22
=====================  ===========  ===========

Areas include the macros of each unit. A lane's cost is about two thirds
context words, their write multiplexers and the operand and result reads,
and one third the FMA, of which the paired second result takes about 1,800
cells.

9.7 Timing budgets
------------------

At the slow corner a register-to-register path has 889 ps less 27 ps of
uncertainty, about 91 ps of scan-flop clock-to-output and setup together with
their 5% derate, which leaves about 685 ps of logic. A clock-gate enable has
about 630 ps, because the gate's setup is about 60 ps and its clock arrives
early. A macro read leaves about 550 ps after the 218 ps clock-to-output of
its typical view and the 10% that sign-off adds, and the design keeps at
least 100 ps of that as margin, since the silicon delay may be near 310 ps.

The port budgets count from the mean clock arrival at the port registers.

==================  ==========  ===========  ============
Interface           Clock       Input delay  Output delay
==================  ==========  ===========  ============
Instance stream     core_clk    356 ps       356 ps
Hi-Z load           core_clk    489 ps       489 ps
Survivor port       core_clk    400 ps       400 ps
AHB-Lite            fab_clk     1.0 ns       1.0 ns
Scan (shift only)   both        1.0 ns       1.0 ns
==================  ==========  ===========  ============

Every port is registered next to its pins. The only logic between a port
register and its pin is the AND of ``in_ready``, ``hz_ready`` and
``surv_valid`` with the synchronized core reset. Crossings between the
clocks and the asynchronous reset inputs are bounded by one core period,
without a hold check.

9.8 RTL freeze
--------------

The RTL was frozen at commit 08d1266, whose routed layout passed the whole
sign-off, with mutants and coverage of the testbench over it. A later RTL
change needs a reason from a report, a review or a failing test, and the
outline stays as derived in section 10.1.

The table lists the changes since the freeze.

==========  ============================================  ====================
Commit      Change                                        Reason
==========  ============================================  ====================
96c48c7     Lane read path held between issues, every     Half-load power run
            lane gate below the control gate, a gate      record, breakdown
            for each event counter                        by unit
3b1a20c     Lane gates back on the core clock; gates on   Closure run record,
            the data registers of retire and replay       section 5
==========  ============================================  ====================

10. Floorplan
=============

10.1 Outline
------------

The outline was derived once, from the netlist synthesized at RTL freeze,
and is fixed in the flow's settings since then, so that a later netlist
change cannot move the die. The core holds the cells and macros at 52%
utilization and is 1.4 times as wide as tall, in whole rows and sites. The
margins of 8 rows and 56 sites give the die the same ratio.

The derivation is given in the following table.

==========================  ====================  =====================
Item                        Value                 Derivation
==========================  ====================  =====================
Cell area                   9,150.1 um2           freeze synthesis
Macro area                  7,022.4 um2           nine fakerams
Core area needed            31,101 um2            (cells + macros) / 0.52
Core height                 149.310 um            553 rows of 0.27 um
Core width                  209.034 um            3,871 sites of 0.054 um
Die                         215.082 x 153.630 um  core + 2 x (3.024, 2.160)
Die area                    33,043 um2            limit 33,100 um2
==========================  ====================  =====================

10.2 Macros and regions
-----------------------

Every fakeram has its pins on one long edge, which faces west in the R0
orientation. The macros are placed from the data flow, each pin edge facing
the logic that uses it.

================  ===========================================================
Region            Placement
================  ===========================================================
West              Record macros 0 (MY) and 1 (R0) face each other across a
                  24 um column for the parser and the draw table. Macro 2
                  (MY) stands back to back with macro 1 and faces the issue
                  unit and the lanes. ``in_*`` pins on the west edge below
                  them.
Centre            The lanes, west to east, fed by the record broadcast.
North             Pyramid banks at the top edge in two mirrored pairs, each
                  pair facing a shared 8 um pin channel; ``hz_*`` pins
                  between the pairs.
East              Survivor macros at the east edge, pins west, with the
                  ``surv_*`` pins below them.
South             AHB-Lite, scan and test pins, clocks and resets.
================  ===========================================================

10.3 Routing layers and the M7 reservation
------------------------------------------

Signals use M1 to M7. A third of the M7 tracks is left to the top level as
seven vertical bands of 161 tracks (10.30 um), spread evenly over the width,
which carry no wire, via or pin of the block and stay open in the LEF
abstract. Pins sit on M4 on the west and east edges and on M5 on the north
and south edges.

10.4 Power grid
---------------

The grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps with
the supply pins on M9. M6 and M8 are both horizontal, so the M8 straps lie
over the M6 straps at the same pitch and join them by via stacks through M7
pads outside the reserved bands. There are no M7 straps. The static drop
limit is 3% per rail, with 1.5 mW for each 256x128 macro, 0.8 mW for each
256x64 and 0.5 mW for each 256x32.

10.5 Clock tree
---------------

The core clock enters at the south edge. Clock gates sit at the leaves of
the tree, and the macro clock pins are sinks of the register tree, balanced
with the flops around them, so that hold into the macros is met by a few
cells near their pins rather than by a separate macro tree.

11. SRAM clock gates (release 1.1)
==================================

Release 1.1 puts a clock gate in front of each of the nine SRAM macros. The
macros' view charges 1.345 pJ on every clock edge, whether or not the macro
is accessed, so in release 1.0 they drew 28.4 mW at full load and the same
at idle, 91% of the block's idle power. The change is made as an ECO on the
routed release 1.0 layout. The RTL change is a patch to the three macro
wrappers, and the release 1.0 RTL, flow and layout stay as they are.

11.1 Gate and enable
--------------------

Each wrapper (``icu_ram_record``, ``icu_ram_pyramid``,
``icu_ram_survivor``) clocks its macro through the project's clock-gate
wrapper ``icu_clock_gate``. The gate's enable is the wrapper's ``ce``, the
access enable of the cycle that also drives the macro's ``ce_in``, so the
macro receives a clock edge exactly in the cycles in which it reads or
writes. No other logic changes, and every macro pin other than ``clk`` keeps
its net. An assertion in each wrapper fails on a macro clock edge in a cycle
whose ``ce`` is 0.

The table lists the access enable of each macro.

=================  ====================================================
Macros             ``ce`` (access enable)
=================  ====================================================
Record, row k      A read of the issue side, or a write of row k
Pyramid, bank b    A Hi-Z test read, or a pyramid load into bank b
Survivor, even     A write of an even word, or a granted read of one
Survivor, odd      A write of an odd word, or a granted read of one
=================  ====================================================

The clock-gate wrapper holds ICGx1, as at every other gate of the design.
In the layout each of the nine gates is ICGx8DC in SLVT, the strongest gate
of the library, because it drives the macro's 25 fF clock pin directly. The
ECO places that cell in place of the wrapper's, as the layout sizes any
cell, and the equivalence checks compare gates as enables, whatever their
size.

11.2 Enable timing
------------------

The table gives the gate's figures at SS with a 20 ps input edge and the
macro's clock pin as its load.

=====================  ==================  ===============
Gate                   Clock to output     Enable setup
=====================  ==================  ===============
ICGx8DC, SLVT          26 to 32 ps         49 to 89 ps
ICGx8DC, RVT           39 to 52 ps         108 to 125 ps
ICGx1, RVT             about 176 ps        not used
=====================  ==================  ===============

The gate's latch closes at the rising edge of the gate's own clock pin. With
the clock buffer one level up the tree (section 11.6) that pin sees the
edge earlier than the macro's clock pin did in release 1.0, by the removed
level (35 to 45 ps) and the lighter load on the moved buffer (10 to 34 ps).
Together with the gate's setup against the macro's 50 ps, the enable is
needed 56 to 118 ps earlier than ``ce_in`` was. Every ``ce_in`` path of the
routed release 1.0 layout has at least 167 ps of setup slack at SS, so every
enable is early enough as it stands and none is taken from registers a
cycle earlier. The sign-off of the ECO layout times each gate's enable as a
clock-gating check. Should a later change leave a gate's enable without
setup slack, that enable must be computed a cycle ahead and registered.

11.3 Shift mode
---------------

The macros are on no scan chain and hold no state that a chain loads or
unloads, so each macro gate's test enable is tied low, unlike the other
clock gates of section 9.5. In ``shift`` mode the gate follows the access
enable as in functional mode, and a macro is clocked only in a shift cycle
whose scan state happens to assert its ``ce``, as release 1.0 wrote it in
such cycles. The memories' contents are undefined after a scan test in both
releases. A test enable held high would clock every macro in every shift
cycle and give nothing in return.

11.4 Reset
----------

The gates have no reset. While the core reset is asserted every ``ce`` is
low once the registers that drive it are reset, so the macros receive no
clock. In the first core cycle, before those registers are cleared, an
enable may be unknown in simulation, and the gate may pass one edge with an
unknown ``ce_in``, which leaves the memory unwritten. A reset in mid-traffic
lets the edge of an access already decided complete, and the read-data
valid flags that the reset clears drop its data. The first access after
reset ends is clocked like any other.

11.5 Read data after a cycle without access
-------------------------------------------

A macro that is not accessed receives no edge, so its read data hold the
value of its last access. Every consumer reads ``rd_out`` only in the cycle
after a read (the lane operand load after ``record_read``, the Hi-Z texels
on ``read_q``, the replay slots on ``read_valid``), so the held value is
never used. The simulation models give unknown read data after an edge
without access. With the gate such an edge no longer reaches them, and they
hold their last read data as the macro does. A read in the first cycle
after one or more idle cycles is clocked by that cycle's edge and returns
its data in the next cycle, as in release 1.0.

11.6 Clock arrival
------------------

Each macro clock pin has a buffer of its own, a copy of the nearest leaf
buffer of the register tree on that leaf's input net (section 10.5). The
gate is placed beside the macro's clock pin and is driven by that buffer.
The gate alone would make the macro's clock later by its delay, which the
read-data paths lose at SS and the macro inputs' hold loses at FF. The
macro's clock buffer therefore moves one level up the tree, onto the input
net of the tree buffer that fed it. That level and the lighter load on the
buffer give back about the gate's delay, so each macro is clocked at about
the time of release 1.0. Where a macro is clocked earlier, hold into it and
its read-data setup gain, and the setup of its inputs (address, write data,
write enable, ``ce_in``) loses. Where it is clocked later, the reverse
holds. Every SRAM input must keep at least 10 ps of hold slack at FF, and
the ECO's run record gives each macro's clock arrival at both corners
beside release 1.0's. The other sinks of the upper tree net see the moved
buffer's input as a few picoseconds of added delay, which the repair on the
routed database takes into account.

11.7 Power
----------

With the gates, a macro draws clock power only in the cycles in which it is
accessed, and its leakage (0.129 mW each, 1.16 mW for nine) stays. The
ECO's target for the macros' power at idle is at most 1.5 mW, from the
routed ECO netlist at the slow corner with the activity of the idle run, an
estimate of the macros' typical-only view. Their power at full and half
load is reported beside release 1.0's. The gates add nine cells and change
no flop, so the share of gated flops and the standard-cell power ratios of
the requirements stay met as in release 1.0.

12. Spare cells (release 1.2)
=============================

Release 1.2 adds groups of spare cells to the base layers, so that a fault
found later can be corrected by a revision of the metal layers alone. The
change is an ECO on the routed release 1.1 layout. The spares are placed in
sites that hold no logic cell in release 1.1, are connected only to their
own group's tie cells, and add no function.

12.1 Group contents
-------------------

Each group holds 13 cells, chosen from the changes that a metal fix of this
design would need: an inverted or gated decode, a changed constant, one more
bit of state and a hold fix. The table lists the cells of one group with the
type name that the instance names use.

=====  ============  ======  ====================================================
Cells  Cell          Type    Use in a metal fix
=====  ============  ======  ====================================================
3      INVx2         inv     Inverted decode, changed polarity of a stored bit
1      BUFx2         buf     Repeater on a longer new connection
1      NAND2x1       nand2   Gated decode, a constant combined with a select
1      NOR2x1        nor2    Gated decode, a constant combined with a select
1      AOI21x1       aoi21   Set or clear one bit of a multiplexer output
1      OAI21x1       oai21   Set or clear one bit of a multiplexer output
1      XOR2x1        xor2    Conditional inversion, a compare or parity bit
1      HB4xp67       delay   Delay cell for a hold fix
1      DFFASRHQNx1   flop    One more bit of state, with asynchronous set and
                             reset pins
1      TIEHIx1       tiehi   Tie for the flop's set input
1      TIELOx1       tielo   Tie for every other input
=====  ============  ======  ====================================================

A group is kept this small so that groups can stand close together. A fix
that needs more cells of one type than a group holds takes them from the
next group, which section 12.2 places within a few tens of microns.

Every spare is an RVT cell, the lowest-leakage of the kit's three threshold
voltages (RVT, LVT and SLVT), because a spare leaks whether or not a fix
ever uses it. Every type of the table exists in RVT.

12.2 Placement
--------------

The groups are placed by a query of the routed release 1.1 placement. The
standard cells' centres are counted in bins of 2 um, and each bin is given a
reach that shrinks from 18 um where the logic is sparsest to 14 um where it
is densest, measured as the cell count of the 20 um square around the bin.
Groups are then added one at a time, each at the bin that brings the most
cells within their bins' reach, until every cell is within reach. Dense
logic (the lanes, the issue logic, the cull unit and the registers) so gets
more groups than sparse logic. Each group is anchored on the cell nearest
its bin, so that it lies in the standard-cell area. The fill cells within
4 um sideways and 1.1 um up and down of that point are removed, the cells
of the group go into the nearest free sites with every other cell locked,
and fill is placed again once the tie nets are routed. The reach leaves 2 um of the 20 um limit for the
spread of a group. The spares are meant to come to about 1% to 2% of the
block's cell count, and every standard cell must lie within 20 um
(Manhattan distance) of a group's outline.

The table gives the figures of the placed spares in run ``spares_1``, as
``make check-spares`` reports them. Leakage is the mean over the Liberty
states at the slow corner.

============================  ====================================
Item                          Value
============================  ====================================
Groups                        97
Spare cells                   1,261 (1.77% of the standard cells)
Largest distance to a group   17.36 um
Area                          135.77 um2
Leakage, slow corner          1.924 uW
============================  ====================================

12.3 Connection
---------------

Every input of a spare is tied through a tie cell of its own group. The
flop's SETN pin goes to the TIEHI cell. Their CLK, D and RESETN pins go to a
TIELO cell, so the spare flop is held in reset with a known state. The
inputs of the other cells are tied low as well, and every output is left
open.

The instances are named ``spare_g<NN>_<type>_<k>``, where NN is the group
number in two digits, ``<type>`` the type name of the table in section 12.1,
and k numbers the cells of one type within the group from 0 (for example
``spare_g07_inv_2``). The tie nets are ``spare_g<NN>_low`` and
``spare_g<NN>_high``. Every spare is marked don't-touch, so that no
later repair or resize of the flow takes or changes it. No spare is on a
scan chain.

12.4 Use by a metal change
--------------------------

A metal change uses a spare by cutting its inputs from the tie cell and
joining its inputs and output by metal to the nets of the change.

A spare flop is clocked by disconnecting its CLK from the tie and joining it
by metal to the nearest leaf net of its domain's clock tree (``core_clk`` or
``fab_clk``), which adds one sink to that leaf's buffer. Its RESETN is
joined to the domain's synchronized reset or tied high. The flop stays off
the scan chains and is listed as an unscanned flop.

The project's checks count the spare flops as the table gives.

=============  ===============================================================
Check          Spare flops
=============  ===============================================================
Clock gating   Counted apart as unclocked flops, outside the gated fraction
Scan           Listed as off the chains by design
Power          Leakage included in the standard-cell power
=============  ===============================================================

12.5 Frozen layout and targets
------------------------------

The ECO changes none of the routed release 1.1 layout's ports, pins, pin
order, outline, placement, logic or clock tree. The spare cells are new
cells, and each spare flop is an added register and clock-tree sink, so the
spares are excepted from the frozen logic and clock-tree items by name
(``spare_*``) with that reason. Their mix, ties and open outputs are checked
by ``make check-spares`` instead. Every limit of release 1.1 applies
unchanged. With this exception the whole sign-off of release 1.2 gives
SIGNOFF PASS (run ``signoff_spares_3``).

13. DEPTH_BIAS reset and layout revision (release 1.2.1)
========================================================

Release 1.2.1 is a metal-only revision of the routed release 1.2 layout.
DEPTH_BIAS and the core's copy of the settings reset to 5 instead of 0, and
the low byte of ID, which holds the layout revision, changes from 0x01 to
0x02. The RTL change is a patch to ``icu_settings_sync`` and ``icu_regs``.

13.1 Depth bias rule
--------------------

DEPTH_BIAS may hold any value from 5 to 65,535 and may be written at any
time. The register does not check the value written. CONTROL resets with
``hiz_enable`` set, so the reset value of 5 is the bias of every draw until
software writes another.

With any such bias, with 0 < ``near`` < ``far``, s > 0 and Bs <= 0, the Hi-Z
test culls no instance whose exact nearest depth lies in front of the
largest texel of its footprint. The exact nearest depth is that of the box
as the lanes read its words, with a subnormal word as zero (section 3.1)
and each half-extent by its magnitude. Where the Hi-Z test reads D, section
3.4 keeps the lanes' zmin within 2^-21 of zmin above the exact zmin,
wherever the box lies from its object's origin and whatever its scale,
which moves the depth by at most (A - d) / 32 codes, and qn is not zero.
Section 3.2 then puts d below the exact depth at the lanes' zmin by at
least 1.7e-4 (A - d), which is 11 (A - d) codes, against at most
(A - d) / 256 + 1/512 code of rounding in operations 17 and 31. D is
therefore less than one code above 65,536 times the exact depth, so a
culled instance's exact depth lies behind the texel, with any bias and
without one.

The reference model's case has near 1.0, far 2.0 and s 32, with a cube of
half-size 1/64 on the view axis whose near face lies at z = 1.01562727. Its
exact depth is 2,016.78 codes, and the lanes give D = 1,994. Against a
pyramid with every texel at 2,017 the instance is kept with a
``depth_bias`` of 5, and also with 0. The testbench's far-origin case has a
cube of half-size 1/64 whose centre lies 6,839 units along z from its
object's origin, in a view turned about y, with the same near, far and s.
Its exact depth is 1,981.77 codes and the lanes give D = 1,383, so it is kept
against a pyramid with every texel at 1,982.

Five further cases of the testbench are kept at a bias of 5, each against a
pyramid with every texel one code behind its exact depth. The first lies
near 1e-35, with near 2^-116 and far 2^-115, and its depth extent
``|m22|`` ez lies just below 2^-126 (exact depth 1,937.02 codes). The second
is flat in x and z, with its centre below 2^-108 under x and z columns near
2^125, so that ex and ez are stored as 2^-126 (72.95 codes). The third has
ez = -0 and lies 100 units along z from its object's origin (1,981.58
codes). The fourth has near 2^126 and far 2^127, so that the seed of its
zmin is zero, and the fifth near 1.5 x 2^106 and far 3 x 2^106 with s
2^-20, so that operation 17 flushes qn (1,981.51 and 1,981.50 codes). The
reference model's tests hold the words of all five.

13.2 Register values
--------------------

The table gives the values that change.

==================================  ====================  =================
Value                               Releases 1.0 to 1.2   Release 1.2.1
==================================  ====================  =================
ID                                  0x49435501            0x49435502
DEPTH_BIAS after reset              0x00000000            0x00000005
``depth_bias`` of the core's copy   0                     5
after reset
==================================  ====================  =================

Bits 31:8 of ID stay 0x494355, and bits 7:0 give the revision seen at the
registers: 0x01 for releases 1.0 to 1.2, whose registers behave alike, and
0x02 from release 1.2.1. DEPTH_BIAS reads 5 after a fabric reset, alone or
with the core reset. After a core reset alone it keeps its value, and the
core's copy holds 5 until that value has crossed again (interface
description, section 5). CONTROL keeps its reset value of 0x3.

13.3 Implementation
-------------------

The layout's registers keep their zero reset, and the RTL describes the same
structure, so that the equivalence check pairs each register with its
layout flop and the same reset state. Bits 0 and 2 of ``depth_bias`` are
held inverted in the fabric settings register (``fab_settings``), in the
held copy (``send_data``) and in the core's copy (``settings``). With the
registers reset to zero, these two bits read as 1 and the bias as 5. In the
RTL the reset values and every write are taken exclusive-OR with the mask
0x0005, and the module's settings outputs undo it. The six flops so hold
the inverted bits on the scan chains as well, while the draw table's copies
hold the true bits.

The table lists the changes in the layout.

=====================  ======================================================
Path                   Change
=====================  ======================================================
Write                  An inverter on ``hwdata[0]`` and on ``hwdata[2]``
                       into the two ``fab_settings`` bits. The CONTROL bits
                       taken from the same data bits keep their connection.
Readback               The two bits are read from the flops' inverted output
                       (QN) directly.
Held copy              No change, since ``send_data`` copies the stored form.
Core consumers         A second inverter after the existing one on each of
                       the two bits, into ``draw_settings`` of each of the
                       four draw-table slots.
ID bits 1:0            Bit 0 from 1 to 0 and bit 1 from 0 to 1 in the
                       read-data path, with spare NOR2, AOI21 and INV cells.
=====================  ======================================================

13.4 Metal-only rules
---------------------

The revision changes metal and via layers only. No cell is added, removed,
moved or resized, fill included, and timing is repaired with spare cells
alone. Against the routed release 1.2 layout, the ports, pins, pin order,
outline, placement, base layers and clock tree stay exactly as they are, and
so do the metal and via layers that the change leaves untouched. The change
is routed on M1 to M6 with the vias V1 to V5, which are its eleven masks.
V0, V6, M7, V7, M8, V8, M9 and V9 stay as they are (run ``metal_1``). Every
limit of release 1.1 applies unchanged.

14. 1.2 GHz speed grade (release 1.3)
=====================================

Release 1.3 is a speed grade of the block with the core clock at 1.2 GHz
(833 ps). It keeps the function, the outline and the pins of release 1.2.1,
and everything inside the outline is implemented anew from synthesis.
Figures of the grade's first full run are given as run ``grade_1``.

14.1 Purpose and what changes
-----------------------------

The grade synthesizes the RTL of release 1.2.1 without change, the release
1.0 RTL with the patches of releases 1.1 and 1.2.1 applied to a copy. The
registers behave as in release 1.2.1, so ID reads 0x49435502 (section 13.2).
The die (215.082 x 153.630 um), the core (3.024, 2.160 to 212.058, 151.470
um), the ports, the pin shapes and the pin order are those of release
1.2.1's final layout.

The 1.125 GHz layout does not meet the faster clock. Release 1.2.1's routed
database, timed at 833 ps with the grade's constraints and the flow's
extracted parasitics at SS (run ``grade_0``, ``make grade-late-paths``), has
a worst setup slack of -54.9 ps, a total negative slack of -4.85 ns and 235
failing endpoints. All but eight lie in
the lanes' fused multiply-add. The table gives the main groups.

==================================  ============  ===========
Paths                               Endpoints     Worst slack
==================================  ============  ===========
FMA s2 to s3, partial sums          about 65      -54.9 ps
FMA s3 to s4, add                   about 90      -47.7 ps
FMA s1 to s2, exponent and shift    about 48      -40.7 ps
Cull unit (``s2_zmin_beyond_far``)  4             -36.7 ps
==================================  ============  ===========

The partial-sum paths run from ``s2_mantissa_a`` and the radix-4 digits to
``s3_partial_sum`` and ``s3_partial_carry`` through an AO32, an XNOR2 and
five or six full adders (FAx1, about 70 ps each at SS). The rest are a few
s5 leading-zero registers, one counter (-10 ps) and one pyramid write-data
input.

Synthesis and every repair of the 1.125 GHz flow may choose SLVT, and of the
layout's 71,103 standard cells 54,507 are RVT, 10,014 LVT and 6,582 SLVT
(9.26%). The SLVT purchase of section 14.4, tried on the same database with
a target of 0 ps in the same run, swapped 404 cells for 15.0 uW and left
-15.8 ps, since
most stages of the worst paths were SLVT already. Threshold voltage alone
cannot close the old netlist, so the grade is synthesized for 833 ps.

14.2 Limits and constraints
---------------------------

The grade is signed off against the limits of the 1.2 GHz grade. The port
budgets, for input and output delay alike, keep their share of the core
period, and the macro power of the IR-drop analysis scales with the clock by
1.2/1.125. The table gives every limit that differs.

==================================  ==============  ==============
Limit                               1.125 GHz part  1.2 GHz grade
==================================  ==============  ==============
Core clock period                   889 ps          833 ps
Instance stream, 40% of the period  356 ps          334 ps
Hi-Z load, 55% of the period        489 ps          458 ps
Survivor port, 45% of the period    400 ps          375 ps
Crossings and asynchronous inputs   889 ps          833 ps
Port skew at port registers, 5%     44.5 ps         41.7 ps
Macro power, 256x128                1.5 mW          1.6 mW
Macro power, 256x64                 0.8 mW          0.853 mW
Macro power, 256x32                 0.5 mW          0.533 mW
==================================  ==============  ==============

The uncertainty (27 ps setup, 8 ps hold), the fabric clock with its 1.0 ns
AHB-Lite budgets, scan shift at 200 MHz in eight chains, the static drop of
3% per rail, the routing layers, the outline goal, the throughput in cycles
per instance and the bypass latency of 7 cycles are unchanged.

Both parts are constrained from one source. The functional and the shift
constraints each begin with a short grade table of the core period and the
port budgets, selected by the environment variable ``ICU_GRADE`` (1200mhz
for the grade, 1125mhz or no value for the 1.125 GHz part). Any other value
stops with an error, and every other line is shared. The 1.125 GHz values
are those of section 9.7, so the earlier releases rebuild to the same
databases. The grade's sign-off configuration sets ``ICU_GRADE`` for each
mode, and synthesis and the flow take it from the environment.

Ports that idle in a mode keep a budget there, so that their paths stay
timed. In functional mode the scan ports are held to half a core period,
416 ps in the grade and 444 ps in the 1.125 GHz part, and in shift mode the
functional ports keep the budgets of the table. The sign-off configuration
judges the same budgets, and the scan ports keep 1.0 ns in shift mode.

14.3 Floorplan
--------------

The outline and the pins are fixed, and the floorplan step is that of the
1.125 GHz part. The pin positions follow the macro places of section 10.2,
so the macros keep their places and orientations too. Nothing argues for
moving them, because the failing paths of section 14.1 lie inside the lanes'
FMA, between registers a few microns apart, and not between macros and pins.

The lanes are left to the placer, as in the 1.125 GHz part, since regions
that held each lane in a column of its own were worse than free placement
(runs ``place_2`` to ``place_4``, recorded in Lane columns as placement
regions). The grade's netlist fills more of the fixed core. In run
``grade_1`` the design area after the tree is 18,177 um2, 58% of the core,
where release 1.2.1's flow started at 51.8%.

14.4 Threshold voltages
-----------------------

Synthesis and every stock repair of the grade use RVT and LVT only. The SLVT
libraries stay loaded for the SRAM clock gates and the purchase below, but
every SLVT cell is marked don't-use for the stock steps. Synthesis maps
flops and clock buffers to RVT, and the repairs may size a flop to LVT. Synthesis for 833 ps gives 59,219 cells, 16,124
um2 and an estimated slack of -47 ps with the trees (run ``grade_1``), and
with SLVT allowed 58,122 cells, 16,032 um2 and -5 ps (comparison run
``grade_stock``).

SLVT is bought path by path, with its leakage counted, by a step of the
grade's flow after the repair that follows the clock tree. Each round takes
the worst path to every endpoint below the target slack, up to 2,000
endpoints, and moves the slowest stage of each path that is not yet SLVT to
its SLVT twin of the same size and footprint, so placement does not change.
The leakage that each move adds is read from the timer at SS as the
instance's power and written to a table of the moves. Buying stops at a
target slack of 25 ps after the tree, which leaves room for routing, or when
the added leakage reaches the budget of 200 uW at SS.

The budget is set by the half-load ratio. At release 1.2.1's figures (run
``release_1_2_1``, standard cells, SS, routed netlist) full load is
F = 23.364 mW, half load H is 59.3% of F and idle 11.6%. Added leakage dL
enters both loads.

.. code-block:: text

   r     = (H + dL) / (F + dL)
   dr/dL = (1 - r) / F = 0.407 / 23.364 mW = 1.74 points per mW

That is about 0.17 points per 0.1 mW. The 0.7 points between 59.3% and the
limit of 60% are used by about 0.40 mW, and the budget takes about 0.35 of
them. The idle ratio rises by 3.8 points per mW against a margin of 3.4
points, which holds about 0.9 mW. The faster clock raises the dynamic power
of both loads by 889/833 = 1.067 and leaves leakage as it is, so leakage is
a smaller share and the ratio falls a little. The estimate leaves out the
grade's larger LVT share, which the measured power includes.

In run ``grade_1`` the repair after the tree left +2.6 ps in RVT and LVT.
The purchase bought 720 cells in 11 rounds for 33.8 uW at SS, about 0.06
points of the half-load ratio, and reached +25.0 ps. After routing and its
repair the flow read +8.6 ps setup and +11.1 ps hold. Later repairs resized
some bought cells back to RVT or LVT. Before the spare cells the layout
holds 50,264 RVT, 19,482 LVT and 523 SLVT cells of 70,269. The final
layout (run ``grade_3``) holds 71,919 cells with its 1,352 spares, 530 of
them SLVT (0.74%, against a limit of 25%), where release 1.2.1 has 71,103
cells with its 1,261 spares.

14.5 Clock tree
---------------

The tree is built with the settings of the 1.125 GHz flow: BUFx4, BUFx8 and
BUFx12f in the tree, BUFx16f at the root, the non-default routing rule on
half of the tree's levels, a skew bound of 30 ps, and clock wires estimated
from the extraction rules. The register tree starts from ``core_clk`` at the
south edge, with the lane clock gates at its leaves.

The SRAM clock gates of release 1.1 are in the RTL, where each macro wrapper
clocks its macro through ``icu_clock_gate`` with its ``ce`` as enable and
the test enable tied low (sections 11.1 and 11.3). In the layout each gate
is ICGx8DC in SLVT, the strongest gate, because it drives the macro's clock
pin alone, and the gate placement of section 14.6 swaps that cell in. The
gate is a sink of the register tree, and the macro's clock pin is its only
load. Releases 1.0 and 1.1 hung each macro clock pin on a copy of a leaf
buffer instead (section 11.6), and the tree step now leaves a pin that a
clock gate drives where it is.

14.6 SRAM clock gate placement
------------------------------

The gates are placed after the power grid and before global placement, and
stay fixed (FIRM) for the rest of the flow. For each macro the step reads
the clock pin's box on the placed macro, so a mirrored (MY) macro has its
pin on the east edge. It takes the macro edge nearest the pin and puts the
gate in the first free row sites outside the macro's 1.08 um halo on that
edge, in the row of the pin. In run ``grade_1`` the nine gates are 2.50 to
2.66 um from their pins.

Release 1.1 placed each gate at the pin less the gate's width, which assumes
a pin on the west edge. On the mirrored pyramid banks 0 and 2 that spot lay
inside the macro, and legalization moved the gates 16 um and 81 um from
their pins, which added a 32 ps wire at SS to bank 2's clock (ECO runs of
release 1.1, section 5).

14.7 Spare cells
----------------

The grade carries the spare cells of release 1.2, 13 RVT cells a group with
the mix and connection of sections 12.1 and 12.3. The grade's flow places
them into fill space after routing, with release 1.2's scripts unchanged on
the grade's routed placement and a reach of 18 um where the logic is
sparsest to 14 um where it is densest (section 12.2). Every standard cell
must lie within 20 um of a group, and every group must hold every type. The
number of groups follows from the grade's placement.

14.8 Targets
------------

Every target of the 1.125 GHz part holds at 833 ps with the limits of
section 14.2. The table lists each target with the check that measures it,
either a check of the grade's sign-off configuration or one of the project's
own make targets on the grade's routed layout.

======================  ========================  ==============================
Target                  Limit                     Check
======================  ========================  ==============================
Setup at SS with OCV    833 ps, slack >= 0        Sign-off, timing
Hold at FF              slack >= 0, and >= 10 ps  Sign-off, timing
                        at SRAM inputs
Port budgets            section 14.2, port skew   Sign-off, timing and clocks
Slew, load, fanout      Liberty and SDC limits    Sign-off, electrical
Fabric and shift clock  2.0 ns, 5 ns in shift     Sign-off, timing
Outline and pins        as release 1.2.1          Sign-off, frozen
Static IR drop          <= 3% per rail, and the   Sign-off, IR drop
                        block's share of the
                        chip's drop (1.73% VDD,
                        2.06% VSS)
DRC and LVS             clean                     Sign-off, DRC and LVS
Throughput              <= 32.4 cycles per        Sign-off, bench ``workload``
                        instance x lanes
Bypass latency          <= 7 cycles               Sign-off, bench ``bypass``
Equivalence             proved against the        Sign-off, ``make equivalence``
                        synthesized patched RTL
SLVT, gated flops       <= 25% of cells, >= 92%   ``make check-gating``
Power ratios            idle <= 15%, half load    ``make check-power-routed``
                        <= 60% of full load
Macro power at idle     <= 1.5 mW (estimate)      ``make check-power-routed``
Power figures           full, half and idle       ``make check-power-routed``
                        beside release 1.2.1
Macro clock edges       none without access, RTL  ``make check-macro-clocks``,
                        and routed netlist        ``check-macro-clocks-netlist``
Quiet lanes             no operand gate open in   ``make check-quiet-lanes``,
                        idle or bypass, RTL and   ``check-quiet-lanes-netlist``
                        routed netlist
Control outputs, reset  none unknown, routed      ``make check-reset-x-routed``
                        netlist
Scan                    8 chains, every pattern   ``make check-scan``
                        intact
Spare cells             20 um, every type in      ``make check-spares``
                        every group
M7 reservation          a third of M7 free        ``make check-m7``
Floorplan               pin sides, orientation,   ``make check-floorplan``
                        keep-outs
======================  ========================  ==============================

Two figures are reported and are not targets of the grade. The 100 ps
margin on macro read paths of section 9.7 was not met by releases 1.0 and
1.1 (66.8 and 85.9 ps) and is reported for the grade beside them. Three
inputs pass logic before their first register (``surv_ready``,
``hz_valid`` and ``in_valid``, the last into a clock gate's enable), and
their setup slack is reported, since they are the port paths with the least
margin at 833 ps.

15. Power recovery (release 1.4)
================================

Release 1.4 is the 1.125 GHz part implemented anew from synthesis for lower
power. It synthesizes release 1.2.1's RTL as its patches leave it, so
function, ID (0x49435502) and testbench are those of release 1.2.1, and it
keeps release 1.2.1's die, core, ports, pin shapes and pin order, so that it
takes release 1.2.1's place on the chip with the same abstract. The limits
are those of the 1.125 GHz part (section 9.7), and the method is the grade's
(section 14) at 889 ps.

15.1 Power of release 1.2.1
---------------------------

The breakdown below comes from ``make power-breakdown`` on release 1.2.1's
routed netlist (run ``release_1_2_1``'s layout) with the activity of its
routed power check, at SS. Clock is the clock buffers and gates with their
nets, and the flops' own clock pins count as sequential. The table gives the
standard-cell power at full load (mW).

======================  =======  ==========  =============  =======  =======
Unit                    Clock    Sequential  Combinational  Leakage  Total
======================  =======  ==========  =============  =======  =======
Lanes 0 to 2            2.279    5.972       12.331         0.477    21.060
Cull and Hi-Z           0.092    0.126       0.113          0.027    0.357
Issue, retire, buffer   0.067    0.094       0.038          0.006    0.205
Rest                    0.344    0.465       0.360          0.057    1.227
Shared clock tree       0.515    0.000       0.000          0.000    0.515
Sum                     3.298    6.657       12.842         0.567    23.365
======================  =======  ==========  =============  =======  =======

The same netlist gives these totals at each load (mW).

======  =======  ==========  =============  =======  =======  ========
Load    Clock    Sequential  Combinational  Leakage  Total    Ratio
======  =======  ==========  =============  =======  =======  ========
Full    3.298    6.657       12.842         0.567    23.365   100%
Half    2.486    3.693       7.082          0.594    13.856   59.3%
Idle    1.650    0.380       0.031          0.642    2.703    11.6%
======  =======  ==========  =============  =======  =======  ========

The lanes draw 90% of full-load power, mostly in the FMA datapath. Clock
power is 14% of full load and 61% of idle, and leakage a quarter of idle.
The macros draw 3.310, 2.267 and 1.160 mW at full, half and idle load, of
which 1.160 mW is their leakage. Their dynamic power follows their accesses,
which the RTL decides, so it is not a subject of the recovery.

15.2 Activity with timing
-------------------------

Every power ratio above comes from zero-delay simulation, which leaves out
glitches. The routed netlists of release 1.2.1, the grade and release 1.4
are also simulated with the timing of their layouts at SS: an SDF written by
the timer from the layout's extracted parasitics, with the SRAM macros timed
at their pins, in the same bench runs and windows. The bench must pass in
each run. Power from that activity is reported beside the zero-delay figures
with toggle counts by unit (``make check-power-timed``). The targets below
are judged on zero-delay activity, as for every earlier release, and a timed
figure that breaks a limit is listed as a miss of its release.

15.3 Measures
-------------

The estimate starts from the grade's measured power scaled to 889 ps, with
its dynamic power times 833/889 and its leakage unchanged, window by
window. That gives 22.08 mW at full load, 57.7% at half load and 8.8% at
idle, 1.28 mW under release 1.2.1 and only 0.12 mW under the target. The
grade's figure already holds its SLVT purchase, its tree with the SRAM
gates at their pins and the sizing of its repairs, so the target needs a
saving beyond the grade's method, which the clock tree gives.

Leakage is read in the idle window, where it is highest, since it depends on
the state of the cells. Release 1.2.1 leaks 0.567, 0.594 and 0.642 mW in
the full, half and idle windows, and the grade 0.295, 0.312 and 0.345 mW.

The runs below judged each measure on the routed layout with ``make
check-power-routed`` (mW, standard cells, SS). Leakage is that of the idle
window, which the first runs give to about 1% through the spare cells'
share, and Clock is the timer's clock group at full load.

============  ==============================================  =======  =====  =====  =======  =======
Run           Change                                          Full     Half   Idle   Leakage  Clock
============  ==============================================  =======  =====  =====  =======  =======
lowpower_1    the grade's flow at 889 ps                      22.552   58.1%  9.9%   0.325    3.310
lowpower_2    SRAM gates alone at their pins, macro read      23.026   57.9%  10.7%  0.359    3.404
              derate, BUFx4 tree roots, power recovery
lowpower_3    BUFx16f roots again, leaf slew aim of 60 ps     22.125   57.3%  9.4%   0.296    2.945
lp3c          lowpower_3 without the macro read derate        22.238   58.5%  9.6%   0.345    2.912
lowpower_4    lowpower_3 without the power recovery step      22.125   57.3%  9.4%   0.296    2.945
============  ==============================================  =======  =====  =====  =======  =======

Clock tree. The tree builder aims at about 40 ps of slew at the registers
by default and built 1,803 to 1,832 buffers on release 1.4's placement,
against 1,320 on the grade's. Trials on one placement, timed with the
workload's and the idle window's activity, gave the tree's power for each
setting. A BUFx4 root took 12% at full load but raised idle power on the
routed layout of run ``lowpower_2``. A leaf slew aim of 60 ps built 1,349
buffers and took 27% at full load and 45% at idle, with the flops' own power
unchanged within 0.1%, and 80 ps gave no more. Release 1.4 builds its tree
with a leaf slew aim of 60 ps and the 1.125 GHz part's other settings.

SRAM clock gates. The tree builder put a BUFx16f between each SRAM gate
and its macro in run ``lowpower_1``, so record macro 1 was clocked 43 ps
after the mean register arrival. The macro clock pins leave their gates'
nets while the tree is built and join them again after it, and the flow
stops if a macro clock pin has any other driver.

Macro read margin. The record macros' read data lost their buffers in the
repairs of run ``lowpower_1``, and the worst read path kept +24.9 ps, where
release 1.2.1 keeps +85.8 ps at sign-off (section 9.7 asks 100 ps). Every
session of release 1.4's flow sees the macros' late delay 1.5 times as
long as their views give, 327 against 218 ps, which stands for a slow
silicon read. Run ``lp3c`` without the derate drew more, not less, so the
derate costs no power that the runs can resolve.

Power recovery. ``repair_timing -recover_power`` after the tree, before
or after the SLVT purchase, took back every change in the flow's own
sessions (runs ``lowpower_2`` to ``lowpower_4``), because the worst slack
lay within the repair's allowance for wires of its margin. A trial in a
session of its own resized 7,384 cells for 0.2% of power at the timer's
default activity. Release 1.4 has no recovery step.

Synthesis and threshold voltages are those of the grade (section 14.4) at
889 ps, and the spare cells come from the grade's spare stage (section
14.7). Scan, the power grid, the floorplan and the tree's other settings
are those of release 1.2.1.

15.4 Targets
------------

Release 1.4 is measured as release 1.2.1 is: routed netlist, SS, the
bench's workload, half and idle runs, ``make check-power-routed``. Every
other target of the 1.125 GHz part holds at 889 ps with the checks of
section 14.8 and the limits of section 9.7.

======================  ========================================  ==========================
Target                  Limit                                     Check
======================  ========================================  ==========================
Standard-cell power     <= 22.2 mW at full load, 5% under         ``make check-power-routed``
                        release 1.2.1's 23.364 mW
Standard-cell leakage   <= 0.35 mW at SS, in the idle window      ``make check-power-routed``
Power ratios            half load <= 58.5%, idle <= 10%           ``make check-power-routed``
Macro power             full, half and idle not above release     ``make check-power-routed``
                        1.2.1's 3.310, 2.267 and 1.160 mW
Timed activity          the three figures on release 1.2.1 and    ``make check-power-timed``
                        release 1.4, reported
======================  ========================================  ==========================

The read margin of the macros is reported beside release 1.2.1's +85.8 ps
and the 100 ps of section 9.7.

If three different, well-founded attempts miss a power target, the best
figure and what limits it stay open. A larger saving needs the RTL: the
lanes start their contexts about 21 cycles apart at half load, so two lanes
run at 75% of their full rate with their control registers clocked in every
cycle, and the multiply-add logic toggles more for each operation (closure
record, section 5). That excess is 0.8 mW over a line from idle to full
load. Starting a lane's contexts in step would remove most of it.

16. Compact outline (release 1.5)
=================================

Release 1.5 is release 1.4 in a smaller outline, so that the eight copies
on the chip give area back. It implements release 1.2.1's RTL as its patches
leave it, with release 1.2.1's function, ID, testbench, mutants and
coverage, and release 1.4's flow: RVT and LVT synthesis at 889 ps, SLVT
bought path by path after the tree, the tree's leaf slew aim of 60 ps, each
SRAM gate driving its macro alone, the macro late derate of 1.5 in every
flow session, the repair on the routed layout, and the spare groups as the
last stage. Clocks, port budgets, layers, the drop limit and the macro
power for the drop analysis are those of section 9.7 and section 10. The
die area limit is 28,100 um2, 15% under the 33,043 um2 of releases 1.0 to
1.4. The ports, their edges and their order along each edge stay those of
release 1.4, so that the chip's routes to the block keep their order and
only their coordinates change.

16.1 Outline
------------

The core keeps the 1.4:1 ratio in whole rows and sites, and the die keeps
the margins of 8 rows and 56 sites that hold the pins and the ends of the
supply straps. The largest such die under the limit is derived in the
following table. Cell area is that of release 1.4's netlist, which release
1.5 synthesizes from the same RTL and settings.

==========================  ====================  ===========================
Item                        Value                 Derivation
==========================  ====================  ===========================
Cell area                   9,195 um2             synthesis at 889 ps
Cell area, floorplan        9,220 um2             with tie cells, as placed
Macro area                  7,022.4 um2           nine fakerams
Die                         198.072 x 141.480 um  3,668 sites by 524 rows
Die area                    28,023 um2            limit 28,100 um2
Core                        192.024 x 137.160 um  die less 2 x (3.024, 2.160)
Core area                   26,338 um2            84.4% of release 1.4's
Starting utilization        61.6%                 (cells + macros) / core
Free area for cells         about 18,700 um2      core less macros and halos
==========================  ====================  ===========================

Release 1.4 grew from 52% at the start to 58% after the tree and 59% when
routed, so release 1.5 is planned for about 68% after the tree and 70%
routed. The flow reads 61.7% at the start, since it counts the tie cells.
The cells fill about 49% of the free area at the start, where release 1.4's
filled 40%, so the placement density goes from 0.52 to 0.60.

16.2 Macros and channels
------------------------

The data flow is that of section 10.2. Records enter in the west, go to
the record macros and from there to the four lanes as a 384-bit broadcast;
the lanes' cull results go north to the Hi-Z test and its four banks, and
the survivors go east to the compactor and the survivor macros. The core
shrinks by 17 um in width and 12 um in height, almost all of it in the
lane area between the macro groups, so the groups keep their edges and
orientations and the channels are derived again from the new core.

================================  ===========  ===========  ================================
Channel                           Release 1.4  Release 1.5  Use
================================  ===========  ===========  ================================
Record column (macros 0 and 1)    24.0 um      24.0 um      parser and draw table, both
                                                            macros' pins
Record row to the south edge      65.3 um      53.2 um      input unit, ``in_*`` pins
Record macro 2 to pyramid pair 0  12.0 um      12.0 um      issue unit, macro 2's pins
Pyramid pair channels             8.0 um       8.0 um       two banks' pins each
Between the pyramid pairs         14.0 um      14.0 um      ``hz_*`` pins and the loader
Pyramid to survivor macros        42.7 um      25.7 um      compactor, survivor pins
Survivor macros to north edge     31.6 um      25.6 um      replay, ``surv_*`` control
================================  ===========  ===========  ================================

The pyramid's west edge is set by the 12 um channel to record macro 2 in
both outlines, because the centred position (55% of the core width) would
put it closer. The survivor macros stay centred on the east edge with the
2.16 um gap between them. The 4 um soft blockage at the south-east corner
of the record row stays, since the record broadcast turns east there.

16.3 Pins
---------

Pins keep their edges, layers, pitch and order (section 10.3): four M4
tracks (0.192 um) apart on the west and east edges, four M5 tracks apart on
the north and south edges, with the clock and reset 1 um apart. The pin
rows take the following parts of the shorter edges.

=====  =======  =============  ==========  ======================================
Edge   Pins     Span           Edge        Position
=====  =======  =============  ==========  ======================================
West   130      25.0 um        141.48 um   centred in the 53.2 um below the record
                                           macros, 16.3 to 41.1 um
North  67       12.9 um        198.07 um   between the pyramid pairs, 114.9 to
                                           127.6 um
East   34       6.5 um         141.48 um   below the survivor macros, 20.1 to
                                           26.4 um
South  108      21.0 um        198.07 um   scan at 18.4 um, clock and reset at
                                           99.0 um, AHB-Lite from 133.6 um
=====  =======  =============  ==========  ======================================

No edge is short of tracks. The north row is the tightest, with 0.31 um
between its last pin and the east pair's west bank, as in release 1.4.

16.4 M7 reservation, power grid and spares
------------------------------------------

The die is 3,095 M7 tracks wide. Seven bands of 148 tracks (9.47 um) every
28.3 um leave 1,036 tracks, 33.5%, to the top level, against seven bands of
161 tracks in release 1.4. The grid keeps its layers and pitches (section
10.4): M5 straps every 5.4 um, M6 and M8 every 10.8 um, M9 every 21.6 um,
with the M6 to M8 stacks through M7 pads in the gaps between the bands.
The macros keep their power of 1.5, 0.8 and 0.5 mW, and the cells draw
about what they drew in release 1.4 over 84% of the core, so the current
per strap rises by about a fifth (1 / 0.844). Release 1.4's drop of 0.77%
(VDD) and 0.83% (VSS) then becomes about 0.9% and 1.0%, against the 3%
limit.

The spare groups are placed by the same script, which covers every cell
within 18 um (14 um in dense areas). A core of 84% of release 1.4's needs
about 81 groups in place of 96, about 1,050 cells or 1.5% of the cells,
inside the 1% to 2% of section 12.

16.5 Routing
------------

The record buffer's read data leaves the record row eastward as 384 wires.
Macro 2's 128 bits leave its east pin edge directly, while macros 0 and 1
read into the record column, so their 256 bits and the column's other
wires must cross macros 1 and 2, where only M6 runs east, or pass below the
record row. That cut binds. All 12.15 um of lost core height comes out of
the 53.2 um below the row, and it offers about 1,480 M2, 1,110 M4 and
830 M6 tracks, of which the rails, the M6 straps and the 10% reserve take
about a sixth. Over macro 2's read pins (36.6 um) only M6 crosses, about
570 tracks. The cut through the lanes below the pyramid, about 95 um tall,
offers about 2,600 M2, 2,000 M4 and 1,500 M6 tracks and is far from full.

The Hi-Z test reads and writes the four banks through their pair channels.
Each bank has an 8-bit address, a 32-bit write word, a 32-bit read word
and two enables, so each 8 um channel carries 148 wires against about 220
M3 and 170 M5 tracks, and M7 band 3 covers 6.25 um of pair 0's channel.
The channels are about 40% loaded.

The demand elsewhere is the lanes' own logic, whose wire length changes
little while the supply falls with the core. Release 1.4 used 26.6% of
the global routing resources (34.8% on M4) with 3 overflowing edges. The
resources fall to 0.82 of release 1.4's (0.80 on M4), so release 1.5 needs
about 32.5% (43% on M4).

Congestion will sit on the record row's south-east corner and over macro
2's pin edge, where the crossing wires come down from M6, and on M4, the
lowest layer over the macros. The floorplan keeps the channels of section
16.2 at their full width, the corner blockage and the routing reserve of
10%. A trial of release 1.4's floorplan in this outline (run
``compact_1``) used 32.1% of the resources, 42.7% on M4, with 8
overflowing tracks and no edge short of tracks. Its tightest area was over
macro 2's pin edge at 121% of what detailed routing can fill, with 8.4% of
the die above 100% (3.0% in release 1.4), and it routed without a
violation. Below the row, the trial's wires take 777 of the M2, 641 of
the M4 and 588 of the M6 tracks (release 1.4: 571, 625 and 573 in 65.3 um),
and over macro 2's read pins 271 M6 tracks (release 1.4: 133).

The tree grows deeper in the smaller core. The trial's tree has 10 levels
and a latency of 407 to 435 ps, where release 1.4's has 9 levels and 348 to
379 ps, and setup at sign-off falls from +32.6 ps to +18.1 ps, with the
worst path in the lanes. If a later run loses setup, the tree's root and
its leaf slew aim are the first settings to revisit.

16.6 Targets
------------

Every target of release 1.4 holds at 889 ps in the new outline, measured by
the same checks (sections 14.8 and 15.4). The targets that change or are
new are given in the following table.

======================  ========================================  ==========================
Target                  Limit                                     Check
======================  ========================================  ==========================
Die                     <= 28,100 um2, 1.4:1                      sign-off goal
Starting utilization    61.6% +- 1%, reported with the placed     ``make check-floorplan``
                        and post-tree figures
Standard-cell power     <= 22.2 mW at full load                   ``make check-power-routed``
Standard-cell leakage   <= 0.35 mW at SS, in the idle window      ``make check-power-routed``
Power ratios            half load <= 58.5%, idle <= 10%           ``make check-power-routed``
Macro power             not above release 1.2.1's 3.310, 2.267    ``make check-power-routed``
                        and 1.160 mW
Timed activity          beside release 1.4's, reported            ``make check-power-timed``
Macro read margin       reported for releases 1.4 and 1.5 from    ``make report-macro-margins``
                        the sign-off run's extraction, beside
                        the 100 ps of section 9.7
======================  ========================================  ==========================

The ports and their order along each edge must equal release 1.4's, and
the sign-off configuration holds them so. If three different, well-founded
floorplans miss a target, the best figure and what limits it stay open.

17. Wide record store (release 1.6)
===================================

Release 1.6 is release 1.5 with the 256 instance records held in one
256x256 macro (``fakeram7_256x256``) and one 256x128 macro in place of three
256x128 macros, so that the block carries eight macros instead of nine. It
has release 1.5's outline, pins, clocks, port budgets, layers and targets,
and release 1.2.1's function, ID and DEPTH_BIAS reset. Attribute fetch and
the fetch unit see the same block. The 256x256 macro is 33.25 x 84.0 um,
has every pin on one 84 um edge and has no write mask. The sign-off limits
take it at 3.0 mW for the drop analysis.

The RTL change is confined to the record buffer and its memory wrappers,
with ``scan_en`` passed to the record buffer's instance for the held row's
clock gate, and is applied to a copy of release 1.2.1's RTL as a patch. The flow is release
1.5's, with the record row laid out anew.

17.1 Record store
-----------------

Rows 0 and 1 of a record are stored as one 256-bit word of the wide macro,
row 0 in bits 0 to 127, and row 2 in the 256x128 macro, both at the record's
entry. Since the wide macro has no write mask, row 0 is captured in a
128-bit held row and written into the wide macro together with row 1. The
held row is a register without reset, clocked through its own clock gate,
which opens on every accepted row 0 beat and, like the block's other
register gates, in shift.

The table gives each macro's enables.

==================  ==============================  ===========================
Macro               Write (``ce`` and ``we``)       Read (``ce``)
==================  ==============================  ===========================
256x256, rows 0-1   Accepted row 1 beat, word       Issue's record read, at
                    {row 1, held row} at the        the read pointer
                    write pointer
256x128, row 2      Accepted row 2 beat, at the     Issue's record read, at
                    write pointer                   the read pointer
Held row            Accepted row 0 beat             Not a macro
==================  ==============================  ===========================

The acceptance rule, the pointers, the fill level and both flags are those
of section 9 and stay as release 1.2.1 has them. A beat is accepted only in
a cycle without a record read, and a row 0 beat also waits while all 256
entries hold unread records. Rows 0, 1 and 2 arrive in that order, because
the input unit counts them from 0 after every reset. A read returns rows 0
and 1 from the wide macro and row 2 from the other in the cycle after the
read, which is when release 1.2.1 returned them from its three macros. Every
port, ``in_ready`` included, therefore behaves cycle for cycle as in release
1.2.1. A record now costs four macro accesses where it cost six: one write
and one read of each macro.

The following cases were worked through the design. Each case but scan
shift has a test in the side-by-side simulation of section 17.7, and the
chains are flushed on the routed netlist by the project's scan check.

=================================  =============================================
Case                               Outcome
=================================  =============================================
Rows of a record arrive with       The held row keeps row 0 until row 1 is
gaps while issue reads records     accepted. Reads proceed meanwhile. A read
                                   never addresses the entry being filled,
                                   since that entry is free
Row 0 when the buffer is full      Row 0 waits in the input skid, as in release
                                   1.2.1, and nothing is held. The buffer
                                   cannot fill while a row is held, because the
                                   level rises only when row 2 is accepted
Record read and row 1 beat in      The read goes first. Row 1 waits a cycle in
the same cycle                     the skid and the held row stays loaded, so
                                   the pair write follows in a cycle without a
                                   read
Core reset between rows            Pointers, level and beat count return to 0.
                                   The held row keeps its stale value, which
                                   the next row 0 overwrites before any pair
                                   write, so the partial record is lost as in
                                   release 1.2.1
Fabric reset in mid-record         No effect on the record store
Header between records             Headers go to the draw table, so the held
                                   row is untouched
Scan shift                         The held row's flops are on the chains, and
                                   its gate is open in shift. The macros are on
                                   none, and their gates follow ``ce`` as in
                                   section 11.3, so a shift cycle whose scan
                                   state asserts a pair write writes the wide
                                   macro, whose contents are undefined after a
                                   scan test in every release
=================================  =============================================

17.2 Area and utilization
-------------------------

The held row adds 128 scan flops and a clock gate, and the record buffer
loses one macro clock gate. The macro area is almost unchanged, since the
wide macro is as large as two 256x128 macros less 16 um2, but only two
record macros need halos. The table gives the figures against release 1.5.

==========================  ===========  ===========  ============================
Item                        Release 1.5  Release 1.6  Derivation
==========================  ===========  ===========  ============================
Held row                    none         46.7 um2     128 x SDFHx1 (0.3645 um2)
Record macro clock gates    3            2            one per macro
Cell area, synthesis        9,195 um2    9,261 um2    release 1.6's netlist, which
                                                      also differs by synthesis
                                                      noise of about 20 um2
Hold cells                  1,177        1,629        inserted by the tree stage
                                                      of ``compact_1`` and of
                                                      ``wide_record_4``
Record macros               4,213 um2    4,197 um2    33.25 x 84 + 16.72 x 84
All macros                  7,022 um2    7,006 um2    eight macros
Record macro halos          3            2            1.08 um, row cut
Starting utilization        61.6%        61.8%        (cells + macros) / 26,338 um2
==========================  ===========  ===========  ============================

The flow counts the tie cells too and reads 61.9% at the start, as it read
61.7% for release 1.5, and the hold cells come after the tree.

Release 1.5 grew to 68.4% after the tree and 69.8% when routed, and release
1.6 is planned for about the same, with the placement density of 0.60.

17.3 Record row
---------------

The record broadcast now leaves two pin edges: 256 bits from the wide macro
and 128 bits from the 256x128 macro. The wide macro therefore faces the
lanes. It is placed in MY with its pin edge to the east, at the top of the
core, and the 256x128 macro stands at the west edge of the core in MY with
its pins facing a column between the two. The wide macro's 256 read pins
span 36.7 um at the bottom of its pin edge, below the pyramid, so its read
data leaves directly into the lane area. Its 256 write pins (39.7 to
76.5 um) face the channel beside the pyramid, where the held row's flops
belong.

The pyramid keeps its position, and the pins keep theirs. The column now
faces a single pin edge of 267 pins and is 12 um wide, as release 1.5's
channel in front of macro 2 was for the same pin edge. The channel in front
of the wide macro, which faces twice the pins of release 1.5's macro 2,
takes the rest of the row's width. The table gives the channels.

================================  ===========  ===========  ===================================
Channel                           Release 1.5  Release 1.6  Use
================================  ===========  ===========  ===================================
Record column                     24.0 um      12.0 um      256x128 macro's pins, input unit
Record row to the south edge      53.2 um      53.2 um      input unit, ``in_*`` pins
East record macro to pyramid      12.0 um      24.2 um      wide macro's write pins, held row,
                                                            issue unit
================================  ===========  ===========  ===================================

The wide macro's read bits that feed lane cells south of the row turn down
at its south-east corner, so that corner must not lie under an M7 band,
where the vertical wires have only M3 and M5. M7 band 2 spans 65.97 to
75.44 um. A 12 um column puts the corner at 65.0 um, 1 um west of the band.
A 16 um column would put it at 69.0 um, inside the band, and a 24 um column
at 77.0 um, east of it, with only a 12.2 um channel in front of the wide
macro. The three were tried at global routing (section 17.4).

The 4 um soft blockage stays at the row's south-east corner, now the wide
macro's. The pyramid pairs, the survivor macros, the pins, the M7 bands and
the grid stay as in section 16.

Three placement constraints keep the record row's data flow short. The
input unit's port register, skid and their gates stand in a region of 12 x
38 um beside the ``in_*`` pins, since the write pins of both record macros
otherwise pulled them up to 127 um from their pins. The held row and its
gate stand in a region of 8.9 x 22 um in front of the wide macro's row 0
write pins, since the held row otherwise went into the column and its 128
outputs crossed the wide macro. The column itself is a soft placement
blockage, so that global placement puts no lane or draw-table cell there
whose wires would cross the wide macro on M6, and only the cells that
repair adds at the 256x128 macro's pins stand in it.

The wide macro's pins stand 0.144 um apart, every third M4 track, where the
256x128 macro's stand 0.288 um apart. Each pin is reached on its own M4
track from the east, and the first vias to M5 (0.048 um pitch) have three
tracks a pin to stagger in, so pin access is not expected to bind.

17.4 Routing
------------

In release 1.5 the cut that bound was the 256 read bits of macros 0 and 1,
which crossed macros 1 and 2 on M6 or passed below the record row (section
16.5). In release 1.6 the wide macro's 256 bits leave its pin edge into the
lane area, and only row 2's 128 bits cross. They cross the wide macro on
M6, the only horizontal layer free over it, or pass below the row. The
table gives supply and demand across the record row, from release 1.5's
trial and the change in crossing wires.

===============================  ================  ================  ====================  ==================
Cut                              Tracks            Release 1.5 used  Release 1.6 estimate  ``wide_record_4``
===============================  ================  ================  ====================  ==================
Below the row, 53.2 um, 1 um     1,182 M2, 1,108   2,037 in all      about 130 fewer       370, 721, 429:
east of it                       M4, 831 M6                                                1,520
Over the crossed macro's read    570 M6            271 (macro 2)     about 140 (wide       157
pins, 36.6 um                                                        macro)
Column, 12 um, at its foot       333 M3, 250 M5,   (24 um column,    about 300             90
                                 187 M7            two pin edges)
East channel, 24.2 um, below     672 M3, 504 M5,   (12 um channel)   about 280             269, 327, 116:
the pyramid                      230 M7                                                    712
===============================  ================  ================  ====================  ==================

M2 has seven tracks in each 0.27 um row, one of them under the rail. The
column lies between M7 bands 0 and 1 and keeps all its M7 tracks, and band
2 covers 9.5 um of the east channel. The counts of ``wide_record_4`` are
the routed wires that cross each cut, from its final DEF. Below the row
they are 517 fewer than release 1.5's, where about 130 were estimated,
because the soft blockage keeps lane and draw-table logic out of the
column, so that far fewer lane wires pass under the row, and the channel
in front of the wide macro carries about three times the estimate for the
same reason.

The wide macro's read bits that feed lane cells south of the
row turn down at its south-east corner, which therefore takes over from the
column as the place where the demand gathers. Release 1.5 used 32.1% of
the global routing resources (42.7% on M4) with 8 overflowing tracks, and
release 1.6 was expected near 31.5% with fewer overflowing tracks, since
about 130 wires no longer cross the row.

The floorplan was judged at global routing in the runs of the following
table, each on release 1.6's netlist of its time. The first three have the
held row without its clock gate, as the plan's first RTL had it (review
finding W-1). Setup is the flow's at global routing.

==================  ==========================================  ============  ========  ==========  ==========
Run                 Floorplan                                   Usage (M4)    Overflow  Above 100%  Setup
==================  ==========================================  ============  ========  ==========  ==========
``wide_record_1``   16 um column, corner at 69.0 um in band 2   31.2% (41.2)  1         1.2%        +27.9 ps
``wide_record_t2``  24 um column, corner at 77.0 um             32.0% (42.1)  5         7.8%        +30.0 ps
``wide_record_t3``  12 um column, corner at 65.0 um             30.3% (39.6)  0         2.4%        +13.9 ps
``wide_record_2``   as ``wide_record_t3``, held row gated       30.5%         2         6.4%        +9.7 ps
``wide_record_t5``  as ``wide_record_2``, input register        32.0% (41.1)  5         8.2%        +5.4 ps
                    region, wide macro in R180
``wide_record_t6``  as ``wide_record_2``, input and held-row    31.3% (41.7)  5         6.7%        +10.7 ps
                    regions
``wide_record_t8``  as ``wide_record_t6``, column a soft        29.6% (41.3)  0         3.1%        +12.0 ps
                    placement blockage
``wide_record_4``   as ``wide_record_t8``, chain 7's fabric     29.7% (41.5)  0         3.4%        +18.0 ps
                    part not ending on a synchronizer
==================  ==========================================  ============  ========  ==========  ==========

The 16 um column put the corner where the read bits turn down under M7
band 2, and its one overflowing track was an M5 track there. With the held
row gated and the input registers at their pins, the remaining overflow was
on M6 at the wide macro's west edge, carried by lane and draw-table nets
from the column and by row 2's read bits, and it went once the column held
no placed logic. Turning the wide macro by 180 degrees brings its write pins
down towards the input unit but sends its read bits into the channel beside
the pyramid, and it was worse. The release layout ``wide_record_4`` differs
from ``wide_record_t8`` only in the order of scan chain 7, whose fabric part
had ended on a synchronizer's first stage in front of the lockup latch,
which sign-off's crossing check rejects.

17.5 Power grid, drop, scan and spares
--------------------------------------

The grid is that of section 16.4. The record row's macros draw 3.0 + 1.5 mW
in the drop analysis, as release 1.5's three drew 3 x 1.5 mW, but the wide
macro concentrates 3.0 mW under 33.25 um of M5 straps where two 256x128
macros spread it over 33.44 um. The drop is therefore expected near release
1.5's 0.94% (VDD) and 0.92% (VSS), against the 3% limit.

The 128 held-row flops join the eight scan chains, which the stitching
balances on placement, so each chain grows by about 16 flops. The spare
groups are placed by release 1.5's script in the same core, about 81 groups
of 13 cells.

17.6 Power
----------

The kit's macros draw the same energy per access at every size: 1.345 on
each clock edge in the kit's Liberty, 2.72 pJ an access in release 1.5's
full-load window with the data pins included. Macro power is therefore
estimated from the accesses. In release 1.5's full-load window the record
macros took 24,201 accesses, the pyramid 6,760 and the survivor macros 344,
and the record macros take two thirds of theirs in release 1.6. Idle power
is the macros' leakage, 128.9 uW each. The table gives the estimate.

======  ===========================  ============  ========================
Load    Release 1.5, measured        Release 1.6   Change
======  ===========================  ============  ========================
Full    3.310 mW                     2.63 mW       a third of the record
                                                   macros' accesses
Half    2.267 mW                     1.85 mW       as at full load
Idle    1.160 mW                     1.03 mW       one macro's leakage
======  ===========================  ============  ========================

This is an estimate from the kit's views. A real 256x256 macro would draw
about twice a 256x128's energy per access, and the record store would then
cost about what three 256x128 macros cost. The held row is clocked once a
record, and with its data and gate it adds about 0.04 mW at full load and
0.5 uW of leakage, against the 0.139 mW and 0.026 mW that release 1.5 has in
hand of the 22.2 mW and 0.35 mW targets.

17.7 Verification
-----------------

Release 1.6 runs release 1.2.1's testbench, cases and runs unchanged, on its
RTL and on its synthesized and routed netlists, with mutants and coverage
at the sign-off thresholds. A side-by-side simulation runs release 1.2.1's
RTL and release 1.6's RTL on the same inputs and compares every output port
in every cycle: on every case of the testbench and on random traffic with
gaps, backpressure and resets of both domains. It counts the cases of
section 17.1 and the macro accesses of each record, and fails when a case
was not reached. Mutants of the changed record buffer are run through it.

17.8 Targets
------------

Every target of release 1.5 holds at 889 ps, measured by the same checks
(sections 14.8, 15.4 and 16.6). The targets that change or are new are
given in the following table.

======================  ========================================  ==========================
Target                  Limit                                     Check
======================  ========================================  ==========================
Outline and pins        equal to release 1.5's, 28,023 um2        sign-off frozen
                        against 28,100 um2
Starting utilization    61.8% +- 1%, reported with the placed     ``make check-floorplan``
                        and post-tree figures
Global routing          no overflowing track, share of the die    global route report
                        above 100% beside release 1.5's 8.4%
Macro power             not above release 1.5's 3.310, 2.267      ``make check-power-routed``
                        and 1.160 mW
Port behaviour          equal to release 1.2.1's in every cycle   ``make side-by-side``
Macro read margin       reported beside release 1.5's +100.2 ps   ``make report-macro-margins``
                        and the 100 ps of section 9.7
======================  ========================================  ==========================

If three different, well-founded floorplans miss a target, the best figure
and what limits it stay open.
