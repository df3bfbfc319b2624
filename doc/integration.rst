Integration
===========

kokyu-fst sits between the stereo matcher above it (north) and the
occupancy-fusion block below it (south). This document gives what the SoC
top needs to place and connect it. Ports, words and registers are in the
Interface document.

Outline and pins
----------------

The die is about 3,764 x 1,074 um (3.5:1, long edges north and south),
computed by the floorplan script from 52% starting utilization. The exact
figures follow each synthesis and are printed in the floorplan log.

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

Clocks and resets
-----------------

``clk`` and ``hclk`` enter at the north and west edges and are asynchronous
to each other. ``test_clk`` is used only with ``test_mode`` high, which may
change only while every clock is stopped. ``rst_n`` is asynchronous and is
synchronized inside. ``hresetn`` must be released synchronously to ``hclk``,
as AHB-Lite requires. Both resets need at least 8 cycles of ``clk`` and 8 of
``hclk``.

Hand-off views
--------------

``make views`` writes the views of the block from the final database
(``build/kokyu_fst/6_final.odb``) into ``build/kokyu_fst/views/``. The GDS
is ``build/kokyu_fst/6_final.gds`` from ``make final``, and the IR maps of
functional and shift mode come from ``make ir-drop``. ``make -j 4 views``
runs the abstract and the three timing models side by side, one thread each.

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
``kokyu_fst.spef``           Parasitics extracted with the kit's nominal rules, for
                             flat timing at every corner
``kokyu_fst_func.sdc``       Constraints of the functional mode
``kokyu_fst_shift.sdc``      Constraints of scan shift
``kokyu_fst_capture.sdc``    Constraints of scan capture
``kokyu_fst_scan.txt``       Scan chains, for pattern generation and scan simulation
                             at the top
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
flops take the clock of group 0 in test mode, through
``test_clocks.ahb_clock_select``.

Each timing model is written in a session of its own, with propagated clocks
and parasitics extracted in that session. With several corners loaded, the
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

Every SDC sources ``/opt/signoff/sdc.tcl``, which sets the port budgets
against the mean clock arrival at the port registers. A timer that reads
these files needs that script, or the budgets written as plain delays.

``make views`` fails when a file is missing or empty, when a signal pin is
not on exactly one edge of the die, or when the abstract does not read back
as a block of the die's size with every pin, with its supply pins on
TopMetal1 alone and with obstructions on Metal1 to TopMetal1. It prints the
slowest clock-to-output arc and the largest setup arc of each model, and it
fails unless every clock-to-output delay falls from the slow to the typical
and from the typical to the fast model.

On the ninth-pass layout (``make signoff`` of commit eb4c5f0,
runs/signoff.rst) the three models gave these arcs, at the smallest load of
each table (the slowest clock-to-output and the largest setup arc of the
slow model, and the hold arc of the same pin):

===== ======================= ===================== =========== ====== =====
Model clk to bound_valid      setup hresetn to hclk hold, same  Arcs   Holds
===== ======================= ===================== =========== ====== =====
slow  6.317 ns                3.012 ns              -1.107 ns   274    97
typ   3.873 ns                1.873 ns              -0.687 ns   274    97
fast  2.535 ns                1.225 ns              -0.455 ns   274    97
===== ======================= ===================== =========== ====== =====

The clock-to-output figures include the block's clock insertion delay
from the ``clk`` pin. Every clock-to-output entry falls from the slow to
the typical and from the typical to the fast model (2,044 entries
compared). The layout these views describe ended ``SIGNOFF PASS``.
