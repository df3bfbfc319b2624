Integration
===========

kokyu-fst sits between the stereo matcher above it (north) and the
occupancy-fusion block below it (south). This document gives what the SoC
top needs to place and connect it. Ports, words and registers are in the
Interface document.

Outline and pins
----------------

The die is 3,763.68 x 1,073.52 um (3.5:1, long edges north and south),
the outline solved at RTL freeze for 52% starting utilization, which later
netlists keep.

===== =================================================================================
Edge  Pins, in order of increasing x (north, south) or y (west, east)
===== =================================================================================
north meas_data[23:0], meas_valid, clk, rst_n, meas_ready, meas_data[47:24], over the
      gap in the middle of the state macros
south bound_data[47:0], bound_valid, bound_ready, over the gap beside the output buffer
west  hresetn, hsel, haddr, htrans, hwrite, hsize, hwdata, hready, hclk, hreadyout,
      hresp, hrdata, irq, between the middle and the north macro row
east  scan_in[7:0], scan_out[7:0], test_mode, test_clk, scan_en, scan_in[15:8],
      scan_out[15:8], over the core height
===== =================================================================================

Signals use Metal2 to Metal5 inside the block. TopMetal1 carries only the
grid, and TopMetal2 is left to the chip.

Supply
------

The block's supply pins VDD and VSS are its TopMetal1 straps, 10 um wide at a
50 um pitch per net. The chip's TopMetal2 feeds each rail through five taps
on the horizontal centre line, near 0.1, 0.3, 0.5, 0.7 and 0.9 of the width,
each on the TopMetal1 strap nearest that point. Sign-off feeds the block only
at those points (``signoff/kokyu_fst.taps.toml``, written by ``make taps``).
The specification's 24 mV per rail is shared with the chip's own drop, since
the two add.

Power
-----

Power is given at the typical corner (1.2 V, 25 C). On the fifteenth
pass's layout (release 1.2, Sign-off run record) the functional workload
draws 97.66 mW, 45.56 mW of it in the clock network (sign-off's power
check on its extraction). Scan shift with random data in every chain
draws 99.65 mW (the project's own computation, with every scan flop
toggling at 0.5 transitions per shift period and the functional inputs
held), so the two modes need about the same supply. At 1.25 times each
mode's power, fed only at the five taps per rail, the worst static drop
inside the block is 8.64 mV on VDD and 10.35 mV on VSS in functional mode
and 11.55 mV and 14.41 mV in shift. ``make ir-drop`` writes
the node voltages and the maps of both modes and rails
(``build/checks/ir``, Verification document, section "Layout checks"), and
``runs/ir`` keeps the maps of the fifteenth pass. The memories are idle in both
scan modes.

Clocks and resets
-----------------

``clk`` and ``hclk`` enter at the north and west edges and are asynchronous
to each other. ``test_clk`` is used only with ``test_mode`` high, which may
change only while every clock is stopped. ``rst_n`` is asynchronous and is
synchronized inside. ``hresetn`` must be released synchronously to ``hclk``,
as AHB-Lite requires. Both resets need at least 8 cycles of ``clk`` and 8 of
``hclk``.

Clock insertion delay
---------------------

Every port budget counts from the mean clock arrival at the block's
registers, so the top must balance ``clk`` and ``hclk`` to the block's
insertion delay. The table gives the latency at the registers that
launch to an output port or capture from an input port, midway between
early and late arrival, from the clock pin of the block. ``make views``
writes it for the run of record (``kokyu_fst_latency.txt``). The figures
below are the fifteenth pass's layout (release 1.2, ``make signoff`` of
commit 9252fb3, Sign-off run record), on sign-off's parasitics, written by
that make's views step.

=========== ====== ===== ======= ======= ======= =================
Clock       Corner Ports Min     Mean    Max     Mean, every flop
=========== ====== ===== ======= ======= ======= =================
clk         slow   148   4.507   4.722   4.956   4.609
clk         typ    148   2.802   2.940   3.084   2.870
clk         fast   148   1.884   1.976   2.071   1.924
hclk        slow   94    0.784   0.789   0.797   0.789
hclk        typ    94    0.484   0.488   0.494   0.488
hclk        fast   94    0.319   0.322   0.326   0.322
capture_clk slow   273   6.109   6.391   6.706   6.403
capture_clk typ    273   3.847   3.976   4.178   4.007
capture_clk fast   273   2.580   2.658   2.797   2.692
=========== ====== ===== ======= ======= ======= =================

Times are in ns from the ``clk``, ``hclk`` or ``test_clk`` pin. The four
shift clocks are within 0.11 ns of ``capture_clk`` at each corner and are
listed in the file. The timing models carry the same delay as clock tree
path arcs, so a top that builds its trees from the models sees it.

The top must deliver ``clk`` to the block's pin earlier than to the
neighbours' registers by the block's mean (4.72 ns at the slow corner),
for example from a tap of its trunk ahead of the neighbours' leaves.
``hclk`` needs only 0.79 ns. With the two balanced, the stereo matcher has
2.9 ns of the 7.272 ns period from its register to the block's stream
inputs, and the occupancy-fusion block has 2.9 ns from the block's stream
outputs to its register, top wires and the top's skew included. The AHB
fabric has 5.5 ns of the 10 ns ``hclk`` period at each side. An imbalance
at the top comes off these budgets one for one. The block's mean falls by
a factor of 1.61 from the slow to the typical corner and 1.49 from the
typical to the fast corner. A top tree that scales otherwise leaves a
different imbalance at each corner, so the balance must be timed at every
corner, and hold at the fast corner flat or with the fast model.

Test
----

Every flop of the block is a mux-D scan flop on one of 16 chains, except
the registers of the test clock controller, which ``test_mode`` low clears
and which are not scanned. The chains of group ``k`` (``scan_in`` and
``scan_out`` ``4k`` to ``4k+3``) shift on the group's own clock. Of the
three clocks the tester drives only ``test_clk``, besides ``test_mode``,
``scan_en``, the scan ports and the pattern's values on the functional
inputs. The block's test clock controller makes the group clocks from
``test_clk`` (Clocks and modes document, section "Clock structure").
``make views`` writes the chains from the final database into
``kokyu_fst_scan.txt``, which the gate-level scan simulation of ``make
scan-sim`` reads, so the two cannot disagree.

======================= ===============================================================
Item                    Value
======================= ===============================================================
test_clk                200 MHz (5 ns), free-running while ``test_mode`` is high
shift                   each group 50 MHz, one pulse in four ``test_clk`` cycles, group
                        ``k`` in count ``k``, so the four groups are 5 ns apart
capture                 one pulse to every group in count 0 of each 20 ns period
                        for which the sampled ``scan_en`` is low
scan_en                 sampled once a period, at the ``test_clk`` edge that sets the
                        count to 3; it may change at any time
empty periods           one 20 ns period without pulses after the last shift and one
                        after the capture, in which the flops' scan enable moves
chains                  16, of 448 to 460 flops (fifteenth pass; the lengths of the run of
                        record are in ``kokyu_fst_scan.txt``)
scan_in                 may change from 0 to 9 ns after the group's pulse
scan_out                valid from 11 ns after the group's pulse to the next pulse
pulse times             counted from the group's mean register clock arrival, 6.3 to
                        6.5 ns after the ``test_clk`` edge at the slow corner
======================= ===============================================================

A pattern is applied as follows:

1. Stop ``clk``, ``hclk`` and ``test_clk`` and hold them low. Hold ``rst_n``
   high. Raise ``test_mode``, which selects the test clocks at every group
   clock multiplexer. ``test_mode`` stays high until the clocks are
   stopped again.
2. Raise ``scan_en`` and start ``test_clk``. The first shift pulse comes at
   least one empty period after the sampling edge. Shift the longest chain's
   length, applying ``scan_in`` of each group for that group's pulse and
   strobing ``scan_out`` before it.
3. Lower ``scan_en``. After the empty period every group captures at once.
   ``scan_en`` may rise again at any time after the sampling edge that saw
   it low. If it is still low at the sampling edge after the capture pulse,
   the groups capture again in the next period. The functional inputs
   (``hresetn`` included) carry the pattern's values and are held from
   before the empty period to after the capture pulse. The functional
   outputs may be strobed after the capture, at the scan ports' timing.
4. Raise ``scan_en`` again to unload. Unloading and loading the next pattern
   overlap.

The controller counts from 0 once ``test_mode`` is high, so its phase is
known from the first ``test_clk`` edge. Its first sampling edge is the
third rising edge of ``test_clk``, and with ``scan_en`` low there the
groups capture from the next period on, without an empty period. ``rst_n``
must stay high in both scan modes. The reset synchronizer's flops are on
the chains, so the pattern sets the core's reset state. The synchronizer's
first stage captures ``rst_n`` like any functional input, and the patterns
take it as high. During shift the functional inputs must be held steady,
and the functional outputs carry no meaning. ``scan_out`` is low whenever
``test_mode`` is low. After the test, stop ``test_clk``, lower
``test_mode`` and reset the block with ``rst_n`` and ``hresetn`` before
functional use.

Memories
--------

The 14 SRAMs are not tested by the block's scan. Scan reaches the
registers around each macro: the pin registers that capture its read data
and the registers that drive its address, data, mask and enables. The
macro itself is a black box to the patterns. The wrappers hold each
macro's enable low while ``test_mode`` is high, so no read or write takes
place in the scan modes, and the captured read data is whatever the macro
last read. ATPG must treat the macros' outputs as unknown.

The arrays, the macros' address decode and their sense amplifiers are
therefore not covered. The macros' BIST ports (``A_BIST_EN``,
``A_BIST_CLK``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``,
``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN``) are tied inactive in
the wrappers and do not reach the block's ports. A chip-level memory test
needs a March test of every macro (256 words of 32, 48 or 64 bits) and
therefore a later revision of the block: either a BIST controller inside
the block on the macros' BIST ports, started and read through test ports
or the AHB registers, or the BIST ports brought out to the chip's memory
test controller. The functional bench writes and reads every macro, but a
frame does not visit every bit of every word, so functional patterns are
no substitute.

Hand-off views
--------------

``make views`` writes the views of the block from the final database
(``build/kokyu_fst/6_final.odb``) into ``build/kokyu_fst/views/``. It reads
the parasitics that sign-off extracted, so it follows ``make
signoff-command``, and ``make signoff`` runs it after that command. The GDS
is ``build/kokyu_fst/6_final.gds`` from ``make final``, and the IR maps of
functional and shift mode, with the worst drop of each rail at 1.25 times
each mode's power, come from ``make ir-drop`` (``build/checks/ir``).
``make -j 4 views`` runs the abstract and the three timing models side by
side, one thread each.

============================ ========================================================
File                         Content and use
============================ ========================================================
``kokyu_fst.lef``            Abstract for placement and routing at the top: outline,
                             signal pins, TopMetal1 supply pins and obstructions
``pin_order.txt``            Edge, index along the edge, name, layer and centre (um)
                             of every signal pin, for the top's floorplan
``kokyu_fst_slow.lib``       Timing model, functional mode, slow corner (1.08 V,
                             125 C), for setup
``kokyu_fst_typ.lib``        Timing model, functional mode, typical corner (1.2 V,
                             25 C)
``kokyu_fst_fast.lib``       Timing model, functional mode, fast corner (1.32 V,
                             -40 C, memories -55 C), for hold
``kokyu_fst.v``              Final netlist without fill cells, for flat timing,
                             gate-level simulation and LVS at the top
``kokyu_fst_slow.spef``      Parasitics of the slow corner as sign-off extracted and
                             timed them, for flat timing at the top
``kokyu_fst_typ.spef``       Parasitics of the typical corner, likewise
``kokyu_fst_fast.spef``      Parasitics of the fast corner, likewise
``kokyu_fst_func.sdc``       Constraints of the functional mode
``kokyu_fst_shift.sdc``      Constraints of scan shift
``kokyu_fst_capture.sdc``    Constraints of scan capture
``kokyu_fst_scan.txt``       Scan chains, for pattern generation and scan simulation
                             at the top
``kokyu_fst_latency.txt``    Clock insertion delay at the port registers, per clock
                             and corner (section "Clock insertion delay")
============================ ========================================================

The abstract covers Metal1 to TopMetal1 whole, because the chip routes over
the block only on TopMetal2. Signal pins lie on the die edge, on Metal4 at
the north and south edges and on Metal3 at the west and east edges. Indices
in ``pin_order.txt`` count from the west end of the north and south edges
and from the south end of the west and east edges.

The scan chain description is traced from the connectivity of the final
database (``flow/views_scan.tcl``), so it includes every buffer and delay
cell that the later stages put on the scan paths. Each chain starts with a
line ``chain <index> group <group> scan_in <port> scan_out <port> length
<flops>``, followed by one line per flop from ``scan_in`` to ``scan_out``
(``<position> <instance> <scan data pin> <output pin>``, position 0 next to
``scan_in``). Instance names are those of the final netlist without the
Verilog escape. The file ends with ``total <flops>``, and its head comment
repeats the format. Chain ``c`` shifts on the clock of group ``c / 4``, and
``scan_out`` is the last flop's output ANDed with ``test_mode``. The script
stops with an error, and writes no file, if a scan path forks into two scan
data inputs, reaches a flop twice, ends at another chain's ``scan_out`` or
without one, or passes a flop whose clock does not come from the chain's
group clock multiplexer (``test_clocks.group[k].clock_select``), or if the
chains do not hold every scan flop (``sg13g2_sdfrbpq``). The AHB slave's
flops take their group's test clock through ``test_clocks.ahb_clock_select``.

Each timing model is written in a session of its own, with propagated clocks
and that corner's parasitics from sign-off. Its library ``comment`` names the
standard-cell Liberty that it was timed with and that file's revision: the
kit's own, revision 0.1.4, for every corner (for example ``timed with the
standard-cell Liberty sg13g2_stdcell_fast_1p32V_m40C.lib, revision 0.1.4,
and the memories' Liberty of the kit``). Sign-off times with revision
0.1.3 (below). With several corners loaded, the
fast model would take the slow corner's clock-to-output delays and hide hold
at the top. The models are written from the functional constraints without
``set_driving_cell``, since the driver of ``clk`` would otherwise be added
to every arc. The clock-to-output arcs therefore start at the ``clk`` and
``hclk`` pins and include the block's clock insertion delay, which the
models also give as clock tree path arcs. Ports that are constant or unused
in the functional mode carry no arcs. These are the reserved bits
``bound_data[31:23]`` and ``bound_data[47:45]`` (tied low),
``meas_data[47:42]``, ``htrans[0]``, ``scan_in``, ``scan_out``,
``scan_en`` and ``test_mode``. ``VDD``
and ``VSS`` appear in the models as inputs without arcs, and their use is
given by the abstract. Scan shift and capture have no model and are timed
flat, with the netlist, the SPEF and the mode's constraints.

The three SDC files are plain SDC and stand alone. They source nothing and
define no procedures. Each is written by OpenSTA (``write_sdc``) from the
project's mode SDC on the final layout at the slow corner, with propagated
clocks. The project's mode SDCs set the port budgets against the mean clock
arrival at the registers. The hand-off files keep these budgets as ordinary
``set_input_delay`` and ``set_output_delay`` commands against a named clock,
with ``-reference_pin`` naming the clock pin of a register, so a port
budget counts from that pin's clock arrival. The mode SDC picks the register
nearest the mean at the corner that its session loads, which may be a
different register at each corner. The hand-off file names the register
whose early and late arrivals are nearest those of the mode SDC's pick at
the slow and at the fast corner (the largest of the four distances is
least), each corner timed in a session of its own (with both corners in one
session the timer mixes the generated clocks' latencies). Written with the
slow corner's pick alone, the functional clock's register was 11.9 ps off
the fast corner's pick on the twelfth pass's layout, and the check below
failed; with the pick at both corners the largest distance on that layout
is 5.0 ps (``shift_clk0``, late, fast corner) and every mode and corner of
the check is within 1.1 ps (views of this change on the twelfth pass's
database). On release 1.2's layout (fifteenth pass) the largest
distance is 7.3 ps (``shift_clk1``, late, slow corner) and the check
agrees within 4.2 ps (capture hold at the slow corner, +0.1488 ns with
the mode SDC and +0.1446 ns with the hand-off SDC). The head of each
file states this, and the file starts with ``set_units -time ns
-capacitance pF``. The register names are those of ``kokyu_fst.v``.

``make views`` times each hand-off SDC with OpenSTA alone, reading only
``kokyu_fst.v``, the kit's Liberty (standard cells at revision 0.1.4,
which each result line names with its file), the corner's SPEF and the
SDC, in a work folder where no path of the project resolves. In that session
``source`` is refused, as is any file under ``/opt/signoff``. The same
Liberty and SPEF are then timed with the project's mode SDC in a second
session, in OpenROAD on the final database, as sign-off times it. OpenSTA
cannot clear the constraints of a session, so two sessions are needed.
Each mode is checked at the slow and the fast corner, one corner a
session. The check fails when the hand-off SDC sources a file, defines a
procedure or names the sign-off installation, when reading it gives an
error or a warning, when a worst slack is missing, or when the worst setup
or hold slack differs by more than 5 ps from that of the mode SDC. ``make
views-sdc-fault`` removes the first generated clock from a copy of the
shift SDC and passes only when the check fails on that copy.

``make views`` fails when a file is missing or empty, when a signal pin is
not on exactly one edge of the die, or when the abstract does not read back
as a block of the die's size with every pin, with its supply pins on
TopMetal1 alone and with obstructions on Metal1 to TopMetal1. It prints the
slowest clock-to-output arc and the largest setup arc of each model, and it
fails unless every clock-to-output delay falls from the slow to the typical
and from the typical to the fast model.

On release 1.2's layout (the fifteenth pass, ``make signoff`` of commit
9252fb3, Sign-off run record, whose views step wrote them) the three
models gave these arcs, at the smallest load of each table (the slowest
clock-to-output and the largest setup arc of the slow model, and the hold
arc of the same pin):

===== ======================= ===================== =========== ====== =====
Model clk to bound_data[32]   setup hresetn to hclk hold, same  Arcs   Holds
===== ======================= ===================== =========== ====== =====
slow  5.877 ns                2.973 ns              -1.117 ns   274    97
typ   3.640 ns                1.850 ns              -0.695 ns   274    97
fast  2.421 ns                1.202 ns              -0.451 ns   274    97
===== ======================= ===================== =========== ====== =====

The clock-to-output figures include the block's clock insertion delay
from the ``clk`` pin. Every clock-to-output entry falls from the slow to
the typical and from the typical to the fast model (2,044 entries
compared). The layout these views describe ended ``SIGNOFF PASS``
(Sign-off run record, fifteenth pass), and its hand-off SDC check passed
in every mode and corner.

The views and the flow use the kit's standard-cell Liberty, revision
0.1.4. Sign-off times the standard cells with the OpenROAD platform's copy
of the same library, revision 0.1.3. The two have the same delay tables,
but revision 0.1.4 gives every cell input a capacitance range of about
10% either side of its nominal value, which OpenSTA applies low on early
paths and high on late ones; revision 0.1.3 gives the nominal value alone.
With 0.1.4 the block's long clock paths arrive earlier as launch clocks and
later as capture clocks, so both setup and hold are thinner than
sign-off reads them (Sign-off run record, twelfth pass). ``make
kit-timing`` times the final database in every mode at the slow and fast
corner with revision 0.1.4 on sign-off's parasitics and fails on a
negative slack. On release 1.2's layout (the fifteenth pass) it gives,
beside sign-off's figures with revision 0.1.3:

============= ========= ========= ========= =========
Mode, corner  Setup     Setup     Hold      Hold
\              0.1.3     0.1.4     0.1.3     0.1.4
============= ========= ========= ========= =========
func, slow    +0.263    +0.125    +0.167    +0.089
func, fast    +2.619    +2.575    +0.056    +0.0104
shift, slow   +3.001    +2.945    +0.225    +0.170
shift, fast   +4.128    +4.086    +0.073    +0.045
capture, slow +3.001    +2.945    +0.225    +0.149
capture, fast +4.128    +4.086    +0.073    +0.0134
============= ========= ========= ========= =========

A top timed flat with either revision sees no violation inside the
block. With revision 0.1.3 every hold is at least +0.056 ns. With
revision 0.1.4 two holds at the fast corner are thinner than the +0.03 ns
that the block aims to keep: functional hold, +0.0104 ns from
``warp.merge.even_queue.entry_variance[0][14]`` into ``state_0_0``'s
``A_DIN[30]``, and capture hold, +0.0134 ns from
``cost_array.lanes[1].unit.candidate[4]`` into
``cost_array.quad_candidate[4]``. Both paths lie inside the block, so the
top's clock balance does not change them.
