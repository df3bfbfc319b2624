Interface
=========

kokyu-fst has three clock domains at its ports. The core clock ``clk``
(137.5 MHz) runs both streams and all frame processing. The AHB fabric clock
``hclk`` (100 MHz, asynchronous to ``clk``) runs the AHB-Lite slave. The
tester clock ``test_clk`` (200 MHz) is used in the scan modes only. Every
port below is synchronous to the clock named in its row.

Ports
-----

========== ============== ===== ===== ========= ====================================
Edge       Port           Width Dir   Clock     Function
========== ============== ===== ===== ========= ====================================
north      clk            1     in              core clock
north      rst_n          1     in    async     core reset, active low
north      meas_valid     1     in    clk       measurement word offered
north      meas_data      48    in    clk       measurement word
north      meas_ready     1     out   clk       measurement word accepted
south      bound_valid    1     out   clk       boundary word offered
south      bound_data     48    out   clk       boundary word
south      bound_ready    1     in    clk       boundary word accepted
west       hclk           1     in              AHB fabric clock
west       hresetn        1     in    hclk      AHB reset, active low, released synchronously
west       hsel           1     in    hclk      AHB-Lite slave select
west       haddr          12    in    hclk      byte address
west       htrans         2     in    hclk      transfer type
west       hwrite         1     in    hclk      write
west       hsize          3     in    hclk      transfer size
west       hwdata         32    in    hclk      write data
west       hready         1     in    hclk      bus ready
west       hreadyout      1     out   hclk      slave ready
west       hresp          1     out   hclk      error response
west       hrdata         32    out   hclk      read data
west       irq            1     out   hclk      interrupt, active high level
east       test_clk       1     in              tester clock
east       test_mode      1     in    static    scan test mode
east       scan_en        1     in    test_clk  scan shift request
east       scan_in        16    in    shift     scan chain inputs
east       scan_out       16    out   shift     scan chain outputs
========== ============== ===== ===== ========= ====================================

Both streams use valid/ready handshakes. A word transfers on a rising edge
of ``clk`` where valid and ready are both high. A source keeps its word and
valid stable until the transfer. The block never lowers ``bound_valid``
without a transfer, except under ``rst_n`` and when CTRL.enable is written 0.

``scan_out`` is low whenever ``test_mode`` is low. ``scan_in`` and
``scan_out`` of chain ``k`` belong to scan group ``k / 4``.

Stream words
------------

Depths are unsigned Q8.8 metres and variances unsigned Q8.8 square metres.

Measurement word (``meas_data``):

======= ======== ================================================
Bits    Field    Meaning
======= ======== ================================================
15:0    depth    measured depth of the free-space boundary, Q8.8 m
31:16   variance measurement variance R, Q8.8 m²
40:32   column   column index, 0 to 479
41      present  the column has a measurement
47:42   reserved ignored
======= ======== ================================================

Boundary word (``bound_data``):

======= ============ ================================================================
Bits    Field        Meaning
======= ============ ================================================================
15:0    depth        smoothed depth, Q8.8 m (see the specification, Output)
22:16   bin          smoothed depth bin, 0 to 95
31:23   reserved     zero
40:32   column       column index, 0 to 479
41      tracked      the column had a posterior (a measurement or a valid prior)
42      measured     the measurement of this column was used in the update
43      first        column 0 of a frame
44      last         column 479 of a frame
47:45   reserved     zero
======= ============ ================================================================

A frame on each stream is exactly 480 words, columns 0 to 479 in order.
The block accepts a frame's 480 words whatever their column fields say. A
word whose column field is not the next expected column sets
``IRQ_STATUS.order`` and is processed as the expected column with no
measurement, so the frame keeps its length and every later column keeps its
place.

Registers
---------

The slave answers word (``hsize`` = 2) transfers at word-aligned addresses.
Other sizes, unaligned or unmapped addresses, writes to read-only registers
and every access while the core is in reset or clearing its state receive a
two-cycle ERROR response and change nothing. Register accesses cross to the
core clock, so each transfer adds wait states (typically 6 to 10 ``hclk``
cycles). ``hreadyout`` is high except during the data phase of a transfer to
this slave, where it is low until the cycle that completes the transfer.

======= ============= ====== =========== ================================================
Address Name          Access Reset       Fields
======= ============= ====== =========== ================================================
0x000   CAPABILITY    RO     see fields  [7:0] lanes L, [15:8] bins (96), [24:16] columns (480)
0x004   CTRL          RW     0x0000_0000 [0] enable
0x008   STATUS        RO     0x0000_0000 [0] clearing, [1] ego_wait, [2] forward, [3] backtrack,
                                         [4] output, [5] ego_pending, [17:16] frame tag
0x00C   IRQ_STATUS    W1C    0x0000_0000 [0] frame_done, [1] order, [2] ego_overrun
0x010   IRQ_ENABLE    RW     0x0000_0000 [2:0] enables for the IRQ_STATUS bits
0x014   NEAR          RW     0x0000_0200 [15:0] depth of bin 0, Q8.8 m (2 m)
0x018   STEP          RW     0x0000_0080 [15:0] bin step, Q8.8 m (0.5 m)
0x01C   PENALTY       RW     0x0040_4008 [7:0] P1, [15:8] P2, [23:16] P2_edge
0x020   PROCESS_NOISE RW     0x0000_0040 [15:0] Q, Q8.8 m² added to every prior
0x024   GATE          RW     0x0000_0090 [7:0] gate, Q4.4 (9.0)
0x028   WEIGHT        RW     0x0000_0040 [7:0] data-cost gain
0x02C   EDGE_STEP     RW     0x0000_0200 [15:0] depth step that marks an edge, Q8.8 m (2 m)
0x030   SPAN_CAP      RW     0x0000_0006 [8:0] widest warp span that is filled, in columns
0x040   EGO_COS       RW     0x0000_4000 [15:0] cos(yaw), signed Q1.14
0x044   EGO_SIN       RW     0x0000_0000 [15:0] sin(yaw), signed Q1.14
0x048   EGO_FORWARD   RW     0x0000_0000 [15:0] forward translation, signed Q8.8 m
0x04C   EGO_LATERAL   RW     0x0000_0000 [15:0] lateral translation, signed Q8.8 m
0x050   EGO_COMMIT    WO     none        writing 1 to [0] commits the four EGO registers,
                                         reads as 0
0x800   BEARING[c]    RW     undefined   0x800 + 4c, c = 0 to 479: tan(bearing) of column c,
                                         signed Q2.30
======= ============= ====== =========== ================================================

Bits not named read as zero and ignore writes. STATUS.clearing reads 0,
since accesses during a clear receive ERROR. STATUS.ego_wait is set while a
frame waits for its ego-motion set, which overlaps the forward pass of the
frame before, and the frame tag is that of the frame in, or last in, its
forward pass. Bits 31:16 of the bearing table
must increase strictly with the column, since the warp uses only those bits.
Reads of EGO registers return the shadow set.

The bearing table is accessible only while ``CTRL.enable`` is 0. A bearing
access while enabled, or beyond column 479 (0xF80 to 0xFFC), receives
ERROR. Configuration registers may be written at any time outside a reset
or a state clear. The core samples them when a frame takes its ego-motion
set, so a write acts from the next frame that takes a set. A frame uses the
configuration that it sampled from its warp through its last boundary word.
The output of frame ``n`` is computed with the NEAR and STEP of frame ``n``
even when frame ``n+1`` has already taken its set.

Ego-motion commit
~~~~~~~~~~~~~~~~~

The host writes EGO_COS, EGO_SIN, EGO_FORWARD and EGO_LATERAL (the shadow
set) and then writes 1 to EGO_COMMIT, which copies the shadow set into the
committed set and sets STATUS.ego_pending. Every frame consumes exactly one
committed set, the first frame after enable included, whose warp is skipped.
Frame 0 waits for its set from the end of the state clear, and frame ``n+1``
from the start of the forward pass of frame ``n``. While a frame waits,
STATUS.ego_wait is set. It takes the set as soon as one is pending, which
clears STATUS.ego_pending, and its warp then runs during the forward pass of
frame ``n``. Frame ``n+1`` accepts no measurement word before it has its set
and its warp has ended. Commit ``n`` after enable therefore always belongs
to frame ``n``. A commit while a set is still pending replaces it and sets
IRQ_STATUS.ego_overrun. A commit while CTRL.enable is 0 is ignored.

Interrupt
~~~~~~~~~

``irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set. It is
formed in the core clock domain and passes a two-stage synchronizer to
``hclk``, so it follows a write to IRQ_STATUS or IRQ_ENABLE after 2 to 3
``hclk`` cycles. frame_done is set when the last boundary word of a frame
(column 479) is transferred. Only a write and a core reset clear bits of
IRQ_STATUS and IRQ_ENABLE, so both keep their values across a disable and
the next enable.

Enable and disable
~~~~~~~~~~~~~~~~~~

Writing CTRL.enable from 0 to 1 starts the state clear (STATUS.clearing, 240
core cycles) and then the first frame. The next measurement word taken is
column 0 of frame 0, whatever its column field, including a word held since
before the disable or reset. A measurement source that was stopped in
mid-frame must be reset with the block, or the frames that follow are
misaligned and set IRQ_STATUS.order.

Writing CTRL.enable to 0 stops the block. ``meas_ready`` and ``bound_valid``
are low before the response to the CTRL write completes. The frame in
progress is abandoned, a word already offered on the boundary stream is
withdrawn and a pending ego-motion set is dropped.

Resets
------

======== =========================================== ==================================
Reset    Resets                                      Minimum length
======== =========================================== ==================================
rst_n    core clock domain (through a synchronizer)  8 ``clk`` and 8 ``hclk`` cycles
hresetn  AHB slave (directly, synchronous to hclk)   8 ``clk`` and 8 ``hclk`` cycles
======== =========================================== ==================================

The minimum lengths cover the two-stage synchronizer of the reset, the
two-stage reset indication in the other domain, and the return of the
bridge acknowledge to the requesting side.

``rst_n`` alone resets every core register to the values above, so
CTRL.enable returns to 0 and the tracker stops. ``rst_n`` reaches the core
through a two-stage synchronizer, and the reset takes effect in the core 2
to 3 ``clk`` cycles after the port falls. ``meas_ready`` and ``bound_valid``
fall within 4 ``clk`` cycles after ``rst_n`` falls and stay low until
CTRL.enable is written 1 again.

An access that the core has not completed when its reset takes effect
receives ERROR and changes no register. One that it completed before is
answered normally, and a written value then holds until the reset clears
it. After ``rst_n`` rises the core clears its state for 240 ``clk`` cycles
and holds the reset indication to the AHB slave high until the clear ends.
The first access after the indication falls, including one in its first
``hclk`` cycle, completes normally.

``hresetn`` alone resets the AHB slave. The core keeps its configuration,
its frame in progress and both streams. An access interrupted by
``hresetn`` either completed in the core or changed nothing. After
``hresetn`` rises, a transfer in the first ``hclk`` cycle completes
normally.

Requests that meet
------------------

======================================= ==============================================================
Case                                    Outcome
======================================= ==============================================================
register access and ``rst_n``           ERROR unless the core completed it before its reset took
                                        effect (Resets)
register access and ``hresetn``         the slave abandons it; the core side either completed it
                                        before the reset or never sees it
two commits before a frame takes a set  the later set is used, IRQ_STATUS.ego_overrun is set
commit in the cycle a frame takes a set the frame takes the earlier set, and the new set stays
                                        pending for the next frame without setting
                                        IRQ_STATUS.ego_overrun
bearing access while enabled            ERROR, table unchanged
output buffer: cost_array write and     cost_array wins; bound_out reads in the next cycle. The
bound_out read in one cycle             input is held not ready while accepting column c would let
                                        cost_array overwrite entry c before bound_out has read it
output buffer: backtrack                backtrack owns both output-buffer macros from its start to
                                        column 0; bound_out starts after column 0 is written
state macros: warp and kalman           never in one cycle: the warp of frame n+1 writes bank n+1
                                        and reads a column pair of bank n only after the kalman of
                                        frame n has written it back, in a cycle that the kalman
                                        leaves free
state macros: clear                     the clear owns all four macros and ends before any frame
back pointers                           cost_array writes during the forward pass, backtrack reads
                                        afterwards; the next forward pass waits for the backtrack
======================================= ==============================================================

Test modes
----------

======== ========= ======= =====================================================
Mode     test_mode scan_en Clocks
======== ========= ======= =====================================================
func     0         0       clk, hclk
shift    1         1       four 50 MHz shift clocks from test_clk, 5 ns apart
capture  1         0       one common 50 MHz capture pulse from test_clk
======== ========= ======= =====================================================

``test_mode`` changes only while ``clk``, ``hclk`` and ``test_clk`` are
stopped. ``scan_en`` is sampled by the test clock controller once every four
``test_clk`` cycles, at the rising edge that sets its count to 3, and the
scan enable of the flops follows it only between pulses, so a tester may
change ``scan_en`` at any time. The first shift pulse after ``scan_en``
rises and the capture pulse after it falls each come at least one 20 ns
period later. Capture pulses then follow once a period for as long as the
sampled ``scan_en`` stays low.
