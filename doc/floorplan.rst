Floorplan and power grid
========================

kokyu-fst sits between the stereo matcher to the north and the
occupancy-fusion block to the south, so its outline is 3.5 times as wide as
it is tall, with the measurement stream entering on the north edge and the
boundary stream leaving on the south edge. The data flow runs north to
south through three rows of SRAM macros laid along the long axis. The
floorplan script (``flow/floorplan.tcl``) derives the outline from the cell
area at RTL freeze, the netlist of commit 0dd3825 (59,165 cells with
913,899 um² of standard cells, scan flops included), and keeps it for later
netlists. It derives the bands and rows from the synthesized netlist and
finds the macros, clock multiplexers and pins by query. The figures in this
document are those of the netlist of commit 0dd3825.

Outline
-------

The core holds the standard cells and the 14 macros at a starting
utilization of 52% at RTL freeze. A later netlist must fit the same outline
within 52 +- 0.5%, which the floorplan check holds. The standard-cell area is the sum of the cell areas of
the netlist after the scan flops are in place. The macro area is
1,040,437 um².

.. code-block:: text

   core area  = (913,899 + 1,040,437) / 0.52 = 3,758,338 um²
   die        = W x H, W = 3.5 H, core = (W - 2 m) (H - 2 m), m = 30.24 um
   H          = 1,075.4 um, W = 3,763.7 um before snapping

The core margin ``m`` is 30.24 um, the multiple of both the site width
(0.48 um) and the row height (3.78 um) nearest to 30 um, so rows and tracks
start on the die's grid. The core width is then snapped to the site width
and the core height to the row height.

========================== =================================
Quantity                   Value
========================== =================================
Die                        3,763.68 x 1,073.52 um (3.506:1)
Core                       3,703.20 x 1,013.04 um
Rows                       268 rows of 3.78 um
Starting utilization       52.09%
========================== =================================

Snapping moves the starting utilization by less than 0.3 points, so the
check holds it to 52 +/- 0.5%. Repair and timing buffers added at placement
are reported but not held to it.

Macro rows
----------

Every SRAM has all its signal pins on one long edge, which is its lower
edge in orientation R0. Each macro is turned (R0 for pins facing south, MX
for pins facing north) so that its pins face the logic that uses them, and
its data outputs meet their pin registers right across the keep-out.

The north row is flush with the top of the core and the south row with its
bottom. The middle row divides the remaining height between band N, which
holds the AHB slave, registers, input, frame control, warp and Kalman
units, and band S, which holds the cost array between the two pointer rows,
the backtrack and the output. Each band's share of the height is its units'
share of the synthesized cell area, so that both bands fill to the same
density. The netlist of commit 0dd3825 gives 545,195 um² to band N and
351,339 um² to band S, so band N takes 60.8% of the height.

The plan's split of 43% for band N dated from a warp of about 5,000 cells.
The warp synthesized to 23,700 cells, and in the first routed layout band N
was 67% full at a placement density of 55%, so global placement spread
11,000 warp cells, 1,500 Kalman cells and half the registers into band S.
Their wires then crossed the middle row 534 times and detoured round it
(Routing run record, Detours). With the split by area, the same netlist
places every warp cell in band N and all but 59 Kalman and 56 register
cells, and 75 nets cross the middle row.

Neighbours in a row stand at least 20 um apart, and the pointer macros 60
um apart, so that the wires between the bands have a crossing between each
pair of pointer macros as well as the 100 um crossing gap between BT1 and
BP3, through which the Kalman outputs reach the array. The north pin gap
(60 um) is centred on the die, so the ``clk`` pin and the measurement pins
above it sit over the middle of the state macros. The south row starts at
the west edge with the output buffer, then the 60 um south pin gap, then
the even pointer macros. The odd pointer macros stand directly above the
even ones of the same bin group, so the backtrack loop spans three macro
widths and two 60 um gaps.

==== ==================== ====== ===== ========== ========= ==========
Role Instance             Row    Pins  Orient     x (um)    y (um)
==== ==================== ====== ===== ========== ========= ==========
BT0  bear_0.macro         north  south R0            30.24    922.32
S0E  state_0_0.macro      north  south R0           638.40    922.32
S0O  state_0_1.macro      north  south R0         1,255.20    922.32
S1E  state_1_0.macro      north  south R0         1,911.84    922.32
S1O  state_1_1.macro      north  south R0         2,528.64    922.32
BT1  bear_1.macro         middle north MX           426.72    404.46
BP3  ptr_3.macro          middle south R0           943.68    404.46
BP4  ptr_4.macro          middle south R0         1,788.48    404.46
BP5  ptr_5.macro          middle south R0         2,633.28    404.46
OB0  obuf_0.macro         south  north MX            30.24     30.24
OB1  obuf_1.macro         south  north MX           467.04     30.24
BP0  ptr_0.macro          south  north MX           943.68     30.24
BP1  ptr_1.macro          south  north MX         1,788.48     30.24
BP2  ptr_2.macro          south  north MX         2,633.28     30.24
==== ==================== ====== ===== ========== ========= ==========

Positions are lower-left corners, on the site grid in x and on a row
boundary in y. Band N is 399.1 um tall and band S 255.4 um.

Keep-outs and channels
----------------------

Each macro carries a hard placement blockage. On its pin edge the keep-out
is 6 um, enough for the pin wires, so that the pin registers sit right
against it. On the other edges it is 10 um, which closes the 20 um spaces
between neighbours. Rows are cut at the keep-outs.

Spaces between macros of one row that are up to 120 um wide get a soft
blockage over their free part: the two pin gaps and the four spaces between
pointer memories (40 um each after the keep-outs) and the crossing gap
(80 um). Global placement otherwise fills them with
logic, and routing then overflows at their mouths. The legaliser may still
use them. Wider spaces, such as the one between BT0 and S0E, stay open.

Pins
----

Pins are placed by the script in a fixed order, evenly spaced over the
range below, on Metal4 on the north and south edges and on Metal3 on the
west and east edges. An empty slot is left on each side of ``clk``, so that
its wider wire keeps clear of the neighbouring pins.

====== ===================================================== =====================================
Edge   Ports, in order along the edge                        Range
====== ===================================================== =====================================
north  meas_data[23:0], meas_valid, clk, rst_n, meas_ready,  over the north pin gap
       meas_data[47:24]
south  bound_data[47:0], bound_valid, bound_ready            over the south pin gap
west   hresetn, hsel, haddr, htrans, hwrite, hsize, hwdata,  band N, bottom to top
       hready, hclk, hreadyout, hresp, hrdata, irq
east   scan_in[7:0], scan_out[7:0], test_mode, test_clk,     core height, bottom to top
       scan_en, scan_in[15:8], scan_out[15:8]
====== ===================================================== =====================================

Clock multiplexers and test controller
--------------------------------------

The four ``clk`` group multiplexers are the cells with an input on the
``clk`` port, and the ``hclk`` multiplexer the one cell on the ``hclk``
port. The first stand side by side in the free row nearest the die centre,
below the ``clk`` pin, and the second at the west edge of band N beside the
AHB logic, so neither functional clock detours to the east edge. The test
controller (the cells clocked by ``test_clk``: its registers and the four
group test clock gates) stands at the east edge at mid-height, in rows of
four cells. All of these are fixed for global placement. Placement then
releases them, since repair may resize them, and the clock-tree stage fixes
every cell of ``test_clocks`` again before the tree is built.

Power grid
----------

The grid has three layers in the core and one over each SRAM.

============ =========== ============ ========================================= =========
Layer        Direction   Width        Pitch per net                             Role
============ =========== ============ ========================================= =========
Metal1       horizontal  0.44 um      7.56 um (follow-pins)                     cell rails
Metal5       horizontal  1.0 um       52.92 um, VDD and VSS 3 rows apart        spreading
TopMetal1    vertical    10.0 um      50 um, VDD and VSS 25 um apart            pins
Metal5       horizontal  2.0 um       20 um, over each SRAM                     SRAM supply
============ =========== ============ ========================================= =========

Via stacks join every Metal1 rail to each TopMetal1 strap that crosses it,
and vias join Metal5 and TopMetal1 at every crossing. The block's supply
pins are its TopMetal1 straps. Over each SRAM, Metal5 straps cross the
macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``), which
join VDD, VDD and VSS, and meet the TopMetal1 straps above. TopMetal2 is
not used.

The Metal5 straps of the core run midway between two Metal1 rails. A strap
over a rail, or one closer than about 1 um to a rail of its own net, blocks
that rail's via stacks to TopMetal1, so the core straps are 1 um wide.

Taps
~~~~

The chip feeds each rail from TopMetal2 through five taps on the horizontal
centre line of the block. Each tap lands on the TopMetal1 strap of its net
nearest to 0.1, 0.3, 0.5, 0.7 and 0.9 of the width. The power grid script
writes the points to ``taps_VDD.loc`` and ``taps_VSS.loc`` in the build
folder, and ``make taps`` copies them into the sign-off configuration
(``signoff/kokyu_fst.taps.toml``), from which the table is taken.

==== ============================================== ============
Net  x (um)                                         y (um)
==== ============================================== ============
VDD  362.74, 1,112.74, 1,862.74, 2,612.74, 3,362.74 536.76
VSS  387.74, 1,137.74, 1,887.74, 2,637.74, 3,387.74 536.76
==== ============================================== ============

Sizing
~~~~~~

The specification allows a static drop of 2% of 1.2 V (24 mV) per rail at
1.25 times the power of each mode. Until the workload's power is simulated,
the grid is sized from the estimates of the plan, which are estimates and
not measurements: 29 mW in functional mode, of which the SRAMs draw 44 pJ a
cycle at 137.5 MHz (6.05 mW), and 17 mW in shift. Functional is the larger,
so each rail carries 1.25 x 29 mW / 1.2 V = 30.2 mA, or 6.0 mA a tap.

Current spreads along the long axis on Metal5 and on the Metal1 rails, and
across the short axis on TopMetal1. Per net, these give sheet resistances
of

.. code-block:: text

   TopMetal1   R_y = 0.021 x 50 / 10             = 0.105 ohm/sq
   Metal5      0.103 x 52.92 / 1.0               = 5.45 ohm/sq
   Metal1      0.135 x 7.56 / 0.44               = 2.32 ohm/sq
   along x     R_x = 5.45 || 2.32                = 1.63 ohm/sq

Each tap serves a section a fifth of the width (753 um) and the full core
height H. Carrying the section's current to the tap along x, and then
gathering it into the tap's strap, drops about

.. code-block:: text

   along x      (I/2) (R_x / H) (a / 4)                   = 0.9 mV
   at the tap   I sqrt(R_x R_y) / (2 pi) ln(300 um / 10 um) = 1.4 mV

with I = 6.0 mA, a = 753 um and H = 1,017 um. Via stacks and rail segments
add less than 0.1 mV. The estimate of about 2.3 mV leaves the grid able to
carry several times the estimated power within the limit. The widths
are set by two other rules. TopMetal1 at 10 um on a 25 um pitch covers 40%
of the layer, inside its density window of 25 to 70%, so the layer needs
no fill. Metal5 at 1 um every 14 rows keeps about 5% of the Metal5 signal
tracks.

OpenROAD's ``analyze_power_grid`` runs after placement with the five taps
per rail as the only sources, the kit's layer resistances, and the
estimated power spread over the cells by area (and the SRAM share over the
14 macros). The timer adds its own activity-based power to every instance
in this analysis, so the placement script takes each mode's drop as the
difference from a run with the timer's power alone.

===== ==== ======================= ============
Mode  Net  Worst drop (estimate)   Limit
===== ==== ======================= ============
func  VDD  2.53 mV (0.21%)         24 mV (2%)
func  VSS  3.41 mV (0.28%)         24 mV (2%)
shift VDD  1.86 mV (0.15%)         24 mV (2%)
shift VSS  2.50 mV (0.21%)         24 mV (2%)
===== ==== ======================= ============

The worst cells lie at the east end of the core, beyond the outer taps,
where the current runs furthest along the long axis.

Sign-off feeds the rails at the same points with the workload's simulated
power and holds the drop to 1.6%, which is the same limit. The figures
above rest on estimated power. The layout check of the static drop repeats
the analysis on the final database with sign-off's functional power and
the computed shift power (Verification, Layout checks).

Placement
---------

Global placement is timing-driven and routability-driven at a target
density of 0.55, with signals on Metal2 to Metal5 and a global-routing
adjustment of 0.3 on those layers. The tracks of Metal1 to Metal5 follow
the cells' grid (0.48 um in x, 0.42 um in y). The scan chains are stitched
next (Scan chains), and ``repair_design``, the sharing of tie cells and
legalisation follow. Timing is reported at the slow corner with 5% derates
on cells and nets. The placement script stops with an error on an illegal
macro or an unconnected supply pin before it writes its database, and on
an unconstrained endpoint after writing it.

The floorplan gives every tie load its own tie cell
(``repair_tie_fanout``), which leaves thousands of ``sg13g2_tiehi`` on the
reset pins of the scan flops that have no reset. After ``repair_design``,
``flow/ties.tcl`` takes the tie cells of each 40 um square in rows and
joins them in runs of up to 8 loads, the Liberty fanout limit. The first
cell of a run moves to the run's centre and drives every load of the run,
and the others are removed. A tie cell that drives a port or more than one
load is left as it is, and the script stops if a tie cell ends with more
than 8 loads. A tie net is a constant and carries no timing. The sharing
must follow the repair, because ``repair_design`` crashed on removed tie
cells that the resizer still listed from timing-driven placement.

Routing
-------

Signals use Metal2 to Metal5. Global routing reduces the capacity of
Metal2 by 65%, of Metal3 by 50% and of the upper layers by 15%, because the
cells' pins crowd the lower layers, and must end without overflow. Slew and
capacitance are repaired once more on the global routes, and antennas are
repaired with the kit's diode. Fill cells (no decap cells) go in before
detailed routing, so that the router sees them. The first routed layout
showed nets that detour round the middle macro row and long nets with weak
drivers (Routing run record, Detours). The ECO stage and its touch-up then
repair the routed design on its extracted parasitics, and the final stage
always starts from the touch-up's database (``5_touch.odb``).

Scan chains
-----------

The chains are stitched right after global placement, while the flops
already sit where their logic pulls them. Each group's flops are sorted
by height into eight bands of equal count. The bands are joined into one
path, westward through the even bands and eastward through the odd ones,
and the path is cut into the group's four chains, so chain ``4g+c`` runs
from its ``scan_in`` pin on the east edge through bands ``2c`` and
``2c+1`` and back to its ``scan_out`` pin. A synchronizer's second stage
always follows its first stage, so the first stage drives nothing else and
no chain ends on it. ``scan_out`` takes the last flop of its chain through
an AND gate with ``test_mode``, which keeps the port low in functional
mode. The chains hold 436 to 448 flops (2.8%).

Checks
------

``scripts/check_floorplan.tcl`` (``make check``) reads the placed database
and exits with 1 on any miss.

==================== ================================================================
Item                 Rule
==================== ================================================================
utilization          starting utilization 52 +/- 0.5%
aspect               die width over height 3.5 +/- 2%
macros               all 14 found by role
orientation          signal pins of each macro on the side the table above gives
rows                 north above middle above south, BP(g+3) over BP(g)
keep-out             a hard keep-out of 5 um or more on each inner side, no cell in it
pins                 every port on its edge
clock-mux            clk multiplexers within 100 um of the die centre, the hclk
                     multiplexer and the controller within 100 um of the west and east
                     core edges
layers               nothing above TopMetal1, no signal pin above Metal5, signal
                     routing limited to Metal5, no tracks above Metal5
groups               each scan group 23 to 27% of the scan flops, chains of a quarter
                     group within 5% of each other, the group report's total equal to
                     the scan flops placed
chains               16 chains within 5% of each other holding every scan flop
chain_ends           no chain ends on a synchronizer's first stage
==================== ================================================================
