Specification
=============

kokyu-fst is the temporal free-space tracker of the stereo vision SoC. Once
per frame it receives a free-space boundary of 480 columns from the stereo
matcher, moves last frame's tracked boundary by the vehicle's ego-motion,
fuses the two column by column in a Kalman update, smooths the result by
dynamic programming over 96 depth bins and sends the smoothed boundary to the
occupancy-fusion block. It is one flat block in IHP SG13G2 with 14 SRAM
macros, timed at 137.5 MHz at the slow corner (1.08 V, 125 C), with full
scan. Ports, words and registers are given in the interface document
(Interface).

This document fixes the arithmetic exactly. The reference model
(``model/fst_model.py``) follows it bit for bit, and the testbench compares
every boundary word with the model.

Notation
--------

All quantities are integers. ``>>>`` is an arithmetic right shift (rounding
towards minus infinity), ``>>`` a logical one. ``sat(x, lo, hi)`` clamps
``x`` to ``[lo, hi]``. ``bitlen(x)`` is the number of bits of ``x`` without
leading zeros (``bitlen(0) = 0``). Frames after enable are counted from 0
as ``n``, and ``tag(n) = n mod 4``.

Tracked state
-------------

The tracked state has two banks, each of 480 entries, stored by column
parity in two 256x48 macros at address ``c >> 1``. Frame ``n`` works in bank
``n mod 2``.

======= ========== ======================================
Bits    Field      Meaning
======= ========== ======================================
15:0    depth      Q8.8 m
31:16   variance   Q8.8 m²
33:32   tag        frame tag of the writer
34      valid      the entry holds a depth
47:35   reserved   written as zero
======= ========== ======================================

An entry of bank ``n mod 2`` is a prior of frame ``n`` when ``valid`` is 1
and ``tag`` equals ``tag(n)``. After every core reset and whenever the
tracker is enabled, all 960 entries are written with ``valid`` = 0 before
``meas_ready`` rises (240 cycles, four macros in parallel).

Warp
----

The warp of frame ``n`` (``n`` >= 1) reads the entries of bank
``(n-1) mod 2`` that carry ``valid`` = 1 and ``tag(n-1)``, moves them by
the ego-motion set of frame ``n`` and writes bank ``n mod 2`` with
``tag(n)``. Frame 0 has no warp and no prior, but still consumes its
ego-motion set.

Let ``T(c)`` be bits 31:16 of BEARING[c] (signed Q2.14), ``C`` and ``S`` the
committed cos and sin (signed Q1.14), ``F`` and ``Lat`` the committed forward
and lateral translations (signed Q8.8). A source column ``s`` with depth
``z`` and variance ``v`` is moved as follows:

.. code-block:: text

   y   = (z * T(s) + 2^13) >>> 14               lateral position, signed Q8.8
   x1  = z - F
   y1  = y - Lat
   X   = (C * x1 + S * y1 + 2^13) >>> 14        new depth
   Y   = (C * y1 - S * x1 + 2^13) >>> 14        new lateral position

The three products are rounded to the nearest step. A column covers the
bearings from the midpoint to its left neighbour to the midpoint to its right
neighbour, and the outer columns extend by half a column beyond their own
bearing. The source is in view when ``0 < X < 65536`` and

.. code-block:: text

   X * (3 T(0) - T(1))  <=  2 Y * 2^14  <=  X * (3 T(479) - T(478))

Its target is then the largest column ``t`` >= 1 with
``X * (T(t-1) + T(t)) <= 2 Y * 2^14``, or column 0 when there is none, and it
is a candidate ``(X, v)`` for column ``t``. With no motion a source ``s``
keeps its column when ``z * (T(s) - T(s-1)) >= 2^14`` and
``z * (T(s+1) - T(s)) > 2^14`` (columns 0 and 479 use their one neighbour
for both). A nearer source can move to another column, because ``y`` is
rounded to Q8.8.

Two sources ``s-1`` and ``s`` that are both in view, with targets ``t0`` and
``t1`` and depths ``z0`` and ``z1``, form a span. A span is filled when
``1 < t1 - t0 <= SPAN_CAP`` and ``|z1 - z0| <= EDGE_STEP`` (the new depths).
Each column ``t`` with ``t0 < t < t1`` then receives the candidate of the
nearer end, ``(z0, v0)`` when ``t - t0 <= t1 - t`` and ``(z1, v1)``
otherwise. A span that runs backwards (``t1 < t0``) is the back of a surface
that has turned away and is never filled. Neither is a span wider than the
cap, nor one across a depth edge, so disoccluded columns stay empty.

The warped prior of column ``t`` is the least of its candidates, ordered by
depth and then by variance, written with ``valid`` = 1 and ``tag(n)``. A
column with no candidate keeps its old entry, which cannot be a prior since
its tag is ``tag(n-2)`` or it is not valid. The result does not depend on the
order in which the hardware visits sources and targets.

Kalman update
-------------

For each column ``c`` of frame ``n`` the measurement ``(zm, R, present)``
meets the entry of bank ``n mod 2``. ``present`` is 0 for a word with a
column order error.

.. code-block:: text

   Pp   = min(65535, Pprior + Q)                 prior variance with process noise
   S    = Pp + R                                 17 bits
   d    = zm - zprior                            signed
   gate = d*d > (GATE * S) << 4                  reject the measurement
   K    = S == 0 ? 0 : min(65535, (Pp << 16) / S)   gain, Q0.16, truncated
   z    = sat(zprior + ((K * d) >>> 16), 0, 65535)
   P    = Pp - ((K * Pp) >> 16)

======= ====================== ========================== ============ ========
Prior   Measurement            Posterior (z, P)           tracked      measured
======= ====================== ========================== ============ ========
valid   present, not gated     (z, P) above               1            1
valid   present, gated         (zprior, Pp)               1            0
valid   absent                 (zprior, Pp)               1            0
none    present                (zm, R)                    1            1
none    absent                 none                       0            0
======= ====================== ========================== ============ ========

The posterior is written back to the same entry with ``tag(n)`` and
``valid`` = tracked. The entry is written in every frame, so the oldest entry
in a bank is two frames old.

The edge flag of column ``c`` is set when ``c > 0``, the columns ``c-1`` and
``c`` both have a prior, and their prior depths differ by more than
EDGE_STEP. The data-cost weight is

.. code-block:: text

   w = tracked ? WEIGHT >> min(7, bitlen(P >> 8)) : 0

Cost aggregation
----------------

Bin ``b`` (0 to 95) has the centre ``centre(b) = NEAR + b * STEP``, computed
without overflow. The data cost of bin ``b`` in column ``c`` is

.. code-block:: text

   D(c,b) = min(255, (min(65535, |z - centre(b)|) * w) >> 8)

which is 0 in every bin of an untracked column. Costs are 10 bits. With
``C(-1,b) = 0`` and ``m(-1) = 0``:

.. code-block:: text

   jump(c) = edge(c) ? P2_edge : P2
   C(c,b)  = min(1023, D(c,b) + min(C(c-1,b), C(c-1,b-1) + P1, C(c-1,b+1) + P1,
                                    m(c-1) + jump(c)) - m(c-1))
   m(c)    = min over b of C(c,b)
   best(c) = the lowest b with C(c,b) = m(c)

A candidate outside bins 0 to 95 is absent. The back pointer of bin ``b`` is
the first candidate, in the order above, that equals the minimum: 0 for the
same bin, 1 for ``b-1``, 2 for ``b+1`` and 3 for the jump. All pointers of
column 0 are 0.

Pointers are stored as three 64-bit words per column. Word ``g`` holds bins
``32g`` to ``32g+31``, bin ``b`` at bits ``2(b mod 32)+1 : 2(b mod 32)``, in
macro ``3p+g`` at address ``c >> 1``, where ``p = c mod 2``.

Backtrack
---------

The smoothed bin of column 479 is ``best(479)``. For ``c`` from 479 down to
1, with ``b`` the smoothed bin of column ``c`` and ``q`` its pointer, the
smoothed bin of column ``c-1`` is ``b`` for ``q`` = 0, ``b-1`` for 1, ``b+1``
for 2 and ``best(c-1)`` for 3.

Output
------

Columns leave in order 0 to 479. The depth of a boundary word is the
posterior depth when the column is tracked and its smoothed bin equals
``best(c)``, and ``min(65535, centre(bin))`` otherwise. Bin, column and
flags are as in the interface document (Stream words).

The output buffer holds one 32-bit entry per column, by parity in two 256x32
macros at address ``c >> 1``:

======= ============ ======================================
Bits    Field        Writer
======= ============ ======================================
15:0    depth        cost_array (posterior depth)
22:16   best         cost_array
29:23   smoothed     backtrack (masked write)
30      tracked      cost_array
31      measured     cost_array
======= ============ ======================================

Frame schedule
--------------

A frame passes through these phases:

============== ================================ ===================================================
Phase          Cycles (L = 8)                   Work
============== ================================ ===================================================
ego wait       until a set is committed         none, from the forward start of the frame before
warp           behind the kalman of the frame   warp reads bank n-1, writes bank n
               before
forward pass   480 x 96/L = 5,760               meas_in, kalman on bank n, cost_array, one column
                                                each 96/L cycles
drain          about 40                         last column through kalman, the lanes and the
                                                minimum
backtrack      960                              two cycles a column
output         480 or more                      bound_out, overlapping the next frame
============== ================================ ===================================================

The block is built with L = 6 (the ``LANES`` parameter of ``kokyu_fst``),
where the forward pass takes 480 x 16 = 7,680 cycles.

Frame ``n+1`` waits for its ego-motion set from the forward start of frame
``n`` and takes it as soon as one is pending. Its warp reads each column
pair of bank ``n`` once the kalman of frame ``n`` has written it back, in a
cycle that the kalman leaves free, and writes bank ``n+1``, which frame
``n`` does not use. The warp's target search keeps a window of 16 bearing
sums that follows the targets (Units, Warp). A source whose target lies in
the window takes no bearing read, and any other takes at most six. With the
window's fills and the source fetches, a source costs the bearing port at
most about 7.6 cycles, whatever the scene and the motion. The span fill
takes one cycle for each source and each column inside a filled span, so a
source costs the fill at most SPAN_CAP cycles. While SPAN_CAP is at most
96/L (16 at L = 6, 8 at L = 12, reset value 6), every stage of the warp
keeps pace with the kalman, and the warp ends shortly after the last kalman
write-back, inside the drain and the backtrack. A wider SPAN_CAP lets a
scene with many wide spans delay the warp by the columns of those spans
beyond 96/L.

A set committed late in the forward pass of frame ``n`` starts the warp
that late, and the warp then runs mostly on its own. Where consecutive
targets lie a few columns apart, as along a street, and the bearing table's
steps change little over 16 columns, as a lens gives, nearly every target is
in the window and the warp takes about two cycles a source, so it still
ends inside the drain and the backtrack, even for a set committed in the
last cycles of the forward pass. Where targets jump far from one source to
the next, or the table's steps change much within 16 columns, most sources
are searched, and a warp that starts at the end of the forward pass takes
up to about 3,700 cycles. The next forward pass then
starts up to about 3,700 cycles after the last column, in place of about
990.

The forward pass of frame ``n+1`` starts when its warp has ended and the
output of frame ``n`` has started. ``meas_ready`` is low during the clear,
while a frame waits for its set, its warp or the backtrack of the frame
before, and while accepting column ``c`` would let the array overwrite
output-buffer entry ``c`` before bound_out has read it for the previous
frame. Without backpressure, with SPAN_CAP at most 96/L and with each set
committed before the forward pass of the frame before ends, a frame takes
480 x 96/L + about 990 cycles (6,750 at L = 8) in scenes whose consecutive
targets lie a few columns apart, with such a bearing table. In other scenes,
or with other tables, it does so when the set is committed early enough for
the warp to follow the kalman. The latency
from the last column accepted to the first boundary word is about 1,070
cycles.
