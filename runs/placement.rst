Placement
=========

Two placements decided the RTL of the backtrack and of the cost lanes. Both
ran ``flow/floorplan.tcl``, ``flow/pdn.tcl`` and ``flow/place.tcl`` on four
threads: timing-driven global placement, ``repair_design`` and legalisation,
then timing at the slow corner with 5% derates on cells and nets, ideal
clocks and the flow's SDC, which holds every mode at once.

First placement
---------------

The first placement ran on the netlist of the RTL at commit 513ba2c with
eight lanes. Functional setup missed by 1.20 ns, TNS -18.5 ns over 74
endpoints. The worst path was the backtrack loop:

.. code-block:: text

   Startpoint: backtrack.select_macro[0]$_SDFF_PP0_
   Endpoint: ptr_0.macro (rising edge-triggered flip-flop clocked by clk)
      0.65    0.65 v backtrack.select_macro[0]$_SDFF_PP0_/Q (sg13g2_sdfrbpq_1)
      1.07    3.55 ^ backtrack._4450_/Y (sg13g2_nor2_1)
      0.00    7.54 ^ ptr_0.macro/A_MEN (RM_IHPSG13_1P_256x64_c2_bm_bist)
     -0.72    6.34   library setup time
             -1.20   slack (VIOLATED)

The pointer select drove the enable of whichever of the six pointer macros
held the next bin, through a fanout of 64 on each select bit and wires along
2.35 mm of macros, and the macro's enable needs 0.72 ns of setup. The next
failures, down to -0.68 ns, were the lanes' data-cost stage: a 16 x 8
product, the shift and the saturation in one cycle.

Fix
---

The backtrack now reads all three pointer macros of the column's parity in
every step, so their enables follow the column counter and come from
registers. The loop runs from the macro pin registers through a one-hot
select decoded a cycle ahead to the bin register. The lane's product is split
into two 16 x 4 products in one stage and the sum and saturation in the next,
within the existing pipeline. Function and cycle counts are unchanged, and
the unit bench and the top-level bench give the same words.

Second placement
----------------

Six lanes, the fixes above and a rebalanced group table (commit 61da991):

=============== ========== ==========
Path group      First      Second
=============== ========== ==========
clk             -1.20      -0.04
hclk            +1.53      +1.61
shift_clk0 to 3 -0.83      +0.53
test_clk        n/a        +2.94
=============== ========== ==========

The worst path is now warp search control (``warp.search.pending_left``, 25
cells, 6.73 ns), within the 5% of the period (0.36 ns) that this stage
allows. The shift figures of the first run included the scan enable, whose
bound from ``test_mode`` was later relaxed to 20 ns in the flow's SDC since
``test_mode`` changes only with the clocks stopped.

Starting utilization was 51.91% on a die of 3,751.2 x 1,073.5 um (3.494:1).
After repair and one tie cell per scan flop's reset pin, placed utilization
was 55.5%. The floorplan check passed every item. The chain lengths waited
for stitching. Placement now stitches the chains after global placement and
shares the tie cells after ``repair_design``, in runs of up to 8 nearby
loads (Floorplan and power grid, Placement), so these two runs' tie cells
and utilization are not those of the present flow.

The placement stage also runs OpenROAD's static drop analysis with sources
only at the five taps per rail, at 1.25 times the plan's estimated power
(29 mW functional, 17 mW shift). These are estimates, not simulated power:

===== ========= =========
Mode  VDD       VSS
===== ========= =========
func  2.42 mV   2.67 mV
shift 1.77 mV   1.94 mV
===== ========= =========

Not run: clock tree, hold, routing and every sign-off check on a routed
database.

Global placement of the window netlist
--------------------------------------

The warp search's window (commits d269ab8 to 3c478c5) and the scan groups
rebalanced for it (6f8d149) gave a netlist of 59,938 cells and
924,047 um² after scan replacement, 52.37% of the outline kept from RTL
freeze. Global placement of that netlist diverged. The second timing-driven
round came at overflow 0.194, and its repair removed 9,553 buffers and
inserted 6,907:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   [INFO GPL-0101]    Iter: 1763, overflow: 0.194, keep resizer changes at: 1, HPWL: 4479265805
        1770 |   0.1921 |  4.379791e+06 |   -2.17% |  1.21e-07 |
        1830 |   0.2551 |  1.415209e+07 |  +21.30% |  5.43e-07 |
        8420 |   0.2858 |  1.455418e+08 |   -0.42% |  1.35e-06 |

The placer's revert on divergence did not fire, so the run went on past
8,000 iterations with the wire length thirty times too long, on four and
on eight threads alike. The netlist of 3c478c5 (before the rebalance) and
release 1.1's netlist had ended at the same point only through that revert
(``Revert to iter: 1627 overflow: 0.194``). Each of the placements below
started from the same power grid of the 6f8d149 netlist, on four threads:

===================================================== ========= ===========
Global placement                                      WNS (ns)  TNS (ns)
===================================================== ========= ===========
default rounds (0.64 and 0.20), no stop               diverged  n/a
stop at 0.2                                           -5.06     -1,274
stop at 0.2, every buffer removed before the repair   -8.84     -5,065
second round at 0.30, no stop                         -5.52     -497
second round at 0.30, stop at 0.2 (flow at 25600b7)   -0.87     -65.5
3c478c5's netlist, default rounds (for comparison)    -0.40     -21.7
===================================================== ========= ===========

With the stop alone, the buffers of the first round (placed at overflow
0.63, 75,222 um²) stay on the nets. Removing every buffer and repairing
electrically leaves fanout chains of ``buf_1`` on the search's window
logic (15.5 ns from ``warp.divide.result_quotient`` to
``warp.search.entry_target``). The flow now takes the second round at
0.30, where it rebuilds those buffers, and stops at 0.2, before the point
where the divergence began. Its worst path runs from
``warp.divide.result_quotient`` through the window's comparisons, and
the bridge and kalman stage paths follow. Not yet run on this placement:
the clock tree, its repairs, routing and sign-off.
