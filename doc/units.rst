Units
=====

The block is built from the units below, each in its own file under
``rtl/``. All units except ``ahb_slave`` and ``test_clocks`` run on the core
clock. Every unit takes ``clk_group[3:0]`` (the core clock of each scan
group, from ``test_clocks``) and places each of its register banks on one
group through a parameter, so that the four groups can be balanced at the
top. Core state is reset by ``rst`` (synchronous, active high, from the
reset synchronizer). Only control state is reset. Data registers are loaded
before they are used.

================ ===========================================================================
Unit             Function
================ ===========================================================================
kokyu_fst        top: ports, unit instances, macro port selection, group table
ahb_slave        AHB-Lite slave and the hclk half of the register bridge
regs             core half of the bridge, registers, bearing-table access, interrupt source
meas_in          input skid buffer, column count and order check, column issue to kalman
frame_ctrl       frame sequencer, state clear, bank and tag, interlocks, macro owners
warp             reprojection, target search and span fill with the z-test
kalman           gate, update, write-back, edge flag and data-cost weight
cost_array       L lanes of dynamic programming, column minimum, pointer and buffer writes
backtrack        pointer walk at two cycles a column, smoothed-bin writes
bound_out        output-buffer reads and the boundary stream
test_clocks      test clock controller and gates, group clock multiplexers, core reset
                 synchronizer, scan enable
sram_256x48      wrapper of RM_IHPSG13_1P_256x48_c2_bm_bist with the pin register
sram_256x64      wrapper of RM_IHPSG13_1P_256x64_c2_bm_bist with the pin register
sram_256x32      wrapper of RM_IHPSG13_1P_256x32_c2_bm_bist with the pin register
clock_gate       wrapper of sg13g2_slgcp_1, test enable on test_mode
clock_mux        clock multiplexer wrapper (sg13g2_mux2_2)
sync2            two-stage synchronizer wrapper
================ ===========================================================================

Smaller modules sit inside these units: the macro port selections
(``state_select``, ``pointer_select``, ``bearing_select``, ``obuf_select``)
in the top, the lanes and the minimum tree of the cost array (``cost_lane``,
``cost_select``), the multiplier and divider of kalman
(``kalman_multiplier``, ``kalman_divider``), and the warp's stages (section
Warp below) with their multipliers, divider engines and write queues.

Memory wrappers
---------------

Each wrapper has the ports ``clk``, ``test_mode``, ``men``, ``wen``,
``addr[7:0]``, ``din``, ``bm`` and ``dout``. A request is presented in cycle
``t`` (``men`` high, ``wen`` high for a write, ``bm`` the bit mask of a
write). The read data is on ``dout`` in cycle ``t+2``, from a register fed
directly by the macro's outputs, and stays there until the next read. The
wrapper ties A_DLY high and the BIST inputs low, holds A_MEN low while
``test_mode`` is high, and drives A_REN for a read only.

======== ========= ============================================= =============================
Macros   Instance  Contents                                      Owners
======== ========= ============================================= =============================
4 x 48   state_B_P bank B, parity P                              frame_ctrl (clear), warp, kalman
6 x 64   ptr_I     pointer macro I = 3p + g                      cost_array (write),
                                                                 backtrack (read)
2 x 32   bear_P    bearing table, parity P                       regs (disabled), warp (enabled)
2 x 32   obuf_P    output buffer, parity P                       cost_array, backtrack, bound_out
======== ========= ============================================= =============================

Each backtrack step reads all three pointer macros of the column's parity
at once, so the pointer macros' enables never depend on a pointer (design
review, R16).

Macro ports are chosen in the top. The clear owns every state macro while
it runs. Otherwise the running warp owns the two macros of its destination
bank, and the kalman's bank takes the kalman's requests and the warp's
source reads, which the warp issues only in cycles that the kalman leaves
free (``kalman.access_next``) and only for pairs that the kalman has written
back (``frame_ctrl.source_pairs``). The bearing macros
belong to regs while CTRL.enable is 0 and to the warp otherwise. A pointer
macro takes the cost_array write when it is requested and the backtrack read
otherwise. An output-buffer macro takes, in order of priority, the
backtrack, the cost_array write and the bound_out read, and bound_out is told
when its read was not taken. Each selection asserts that no two owners
request the same macro in one cycle, except the output-buffer case.

Handshakes between units
------------------------

All pulses below last one core cycle.

=============== ============== =============================================================
From            To             Signals
=============== ============== =============================================================
regs            all            frame configuration (copied at ``frame_begin``), ``enable``
regs            kalman         forward copy of Q, GATE, WEIGHT and EDGE_STEP (``forward_start``)
regs            frame_ctrl     ``ego_pending``
frame_ctrl      regs, warp     ``frame_begin`` (takes the pending ego-motion set)
frame_ctrl      regs,          ``forward_start`` (the frame's forward pass opens; the array
                cost_array     copies NEAR, STEP and PENALTY)
frame_ctrl      warp           ``warp_start``, ``warp_tag``, ``source_pairs`` (pairs written
                               back in the kalman's bank)
kalman          warp           ``access_next`` (the kalman uses its bank in the next cycle)
warp            frame_ctrl     ``warp_done``
frame_ctrl      meas_in        ``accept`` (forward pass open)
bound_out       meas_in        ``read_count`` (0 to 480, 480 when idle)
meas_in         kalman         ``column_valid``, ``column``, ``zm``, ``r``, ``present``
kalman          meas_in        ``column_ready``
kalman          cost_array     ``post_valid``, ``column``, ``z``, ``w``, ``edge``,
                               ``tracked``, ``measured``
cost_array      kalman         ``post_ready`` (one column each 96/L cycles)
kalman          frame_ctrl     odd-column write-backs, ``kalman_done`` (column 479 written
                               back)
cost_array      frame_ctrl     ``array_done`` (column 479 and best(479) stored)
frame_ctrl      backtrack      ``backtrack_start``
backtrack       frame_ctrl     ``backtrack_done`` (column 0 written)
frame_ctrl      bound_out      ``output_start``
bound_out       regs           ``frame_sent`` (column 479 transferred)
meas_in         regs           ``order_error``
meas_in         frame_ctrl     ``frame_accepted`` (column 479 taken)
cost_array      backtrack      ``last_best`` (best(479))
top             bound_out      ``obuf_e_refused``, ``obuf_o_refused`` (read not taken)
=============== ============== =============================================================

meas_in, warp, kalman and bound_out have no enable of their own. The top
holds them in reset while CTRL.enable is 0, so a disable abandons their work
at once. cost_array and backtrack take ``enable`` directly. The warp of frame
``n+1`` runs with that frame's tag (``warp_tag``), and the top maps its
destination ports to bank ``n+1`` and its source ports to bank ``n``.

Warp
----

The warp is a pipeline of six stages, each in its own file. Sources enter in
column order and leave as z-tested writes to the destination bank.

============= ================= ===========================================================
Stage         Clock group       Work
============= ================= ===========================================================
warp_source   GROUP_WARP_FETCH  reads a source pair and its bearings every second cycle at
                                most, once the kalman has written the pair back and in a
                                cycle that the kalman leaves free, keeps valid entries of
                                the previous tag, queue of 4
warp_project  gated arithmetic  y, x1, y1 and the rotation, one source every two cycles on
                                two 17x19 multipliers
warp_divide   gated arithmetic  ``2Y*2^14 / X`` and the in-view limits, four radix-4 engines
                                of eight cycles in turn
warp_search   GROUP_WARP_SEARCH target from a window of 16 bearing sums, else by bisection,
                                four records in flight
warp_fill     GROUP_WARP_FILL   span test and the interior columns, one candidate a cycle
warp_merge    GROUP_WARP_MERGE  read, z-test and write per parity, write queues of 2
============= ================= ===========================================================

The projection and the divider run on their own clock gate (``advance_gate``)
from the arithmetic group's clock. The gate is closed while the divider
holds a result that the search cannot take yet (its queue is full, or its
stage register still holds the record before), so both stages stand still
and no record is lost. Both conditions are registers. Reset and ``start`` open it. The source stage is not
gated and stops issuing while the gate is closed.

The search finds the target ``t``, the largest column whose midpoint
``M(t) = T(t-1) + T(t)`` does not exceed the record's quotient. It keeps
the midpoints of 16 consecutive columns from an even column ``b`` in a
window, read from eight bearing pairs, with ``T(b+15)`` for the next pair's
first midpoint. A record from the divider takes a free queue entry and
waits one cycle in a stage register. As it arrives it is tested against
the outer edges, the first three cached midpoints (two steps of the
bisection below) and the window's group heads ``M(b+4)``, ``M(b+8)`` and
``M(b+12)``, as the window will stand in the stage cycle. In the stage its
quotient is tested against the three sums inside that group, the window's
ends and the cached midpoint of the third step. A record whose quotient lies
between ``M(b)`` and ``M(b+15)`` takes its target there. A record less than
half a window above the window, judged by the slope across it, is held in
the stage if no search is under way. The search then takes no further
record, and the window slides up one pair a read until the held record
lies inside it; since the table increases strictly with the column, it
then lies in the window's top group. Any other record is searched by
bisection.

The bisection holds the midpoints of columns 64, 128, 192, 256, 320, 384
and 448, the first three levels of a bisection of columns 1 to 479, read at
the start together with the outer pairs. A record takes its first three
target bits from them and the other six (five at or above ``M(448)``) from
bearing probes, one read of each macro a probe. A search asks for its next
probe in the cycle in which the data of the last one arrives, three cycles
after the grant. Each of the four queue entries is a search, so the port
can probe in every cycle, and records leave in order.

Each frame's window starts at column 2, since the sources come from column
0 upwards. It follows the newest target found upwards, in cycles that
nothing else wants, and keeps that target at most four columns above its
lowest. When the target leaves the window downwards or runs more than two
columns above it, the window is filled anew around it in nine reads, once
two targets in a row lie within eight columns and at most once in eight
records. The table loads have the bearing port first, then the source
fetches, then a fill, then the probes, then the slides. A source thus
costs the port at most six probes, or the slides that it waits for, and
with one fill in eight records and the fetches at most about 7.6 cycles a
source in every scene. With a bearing table whose steps change little over
16 columns, a waiting record takes at most about four slides.

The merge accepts a candidate for a state macro while at most two earlier
candidates of that macro wait for their write. The newest of three is then
still in the read pipeline when the oldest write leaves, so the write queue
of two entries never overflows.

The warp of frame ``n+1`` follows the kalman of frame ``n`` at one column
every 96/L cycles. It keeps pace while the search (at most about 7.6 cycles
a source), the projection (two cycles a source) and the fill (one cycle for
a source and one for each column inside its span, at most SPAN_CAP) each
stay within 96/L cycles a source, and then ends shortly after the last
write-back (Specification, Frame schedule). A warp whose set is committed
late runs mostly alone. Along a street it takes about two cycles a source,
bound by the merge (999 cycles for the curbs scene of the warp unit bench,
a street after 2.5 m of forward motion). Where the targets jump it takes
up to about 3,700 cycles (1,363 for the scattered scene, 2,852 for targets
alternating across the field).

The overhead is the frame time less 480 x 96/L. In the bench runs the
longest frame is 8,672 cycles (overhead 992) wherever the output is not
stalled, the avenue frames of the workload run included, whose sets are
committed in the last 100 cycles of the forward pass before, and its jumps
frames. The backpressure run's longest frame comes from its output stall,
not from the warp.
