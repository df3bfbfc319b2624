Clocks and modes
================

The block has three clocks at its ports and three modes. In functional mode
``clk`` runs the core and ``hclk`` the AHB slave. In the two scan modes both
are replaced by pulses derived from ``test_clk``.

============= =========== ============ ========= ============================================
SDC name      Source      Period       Modes     Notes
============= =========== ============ ========= ============================================
clk           port clk    7.272 ns     func      137.5 MHz
hclk          port hclk   10 ns        func      asynchronous to clk
test_clk      port        5 ns         test      200 MHz
shift_clk0-3  gate k      20 ns        shift     rising edges at 0, 5, 10 and 15 ns
capture_clk   gates 0-3   20 ns        capture   one pulse for every group at count 0
============= =========== ============ ========= ============================================

Setup uncertainty is 3% of each period and hold uncertainty 50 ps, as the
specification requires. This gives 218 ps on ``clk``, 300 ps on ``hclk``,
150 ps on ``test_clk`` and 600 ps on the 20 ns test clocks.

Clock structure
---------------

Every flop belongs to one of four scan groups. Each group has its own copy
of the core clock, made by a clock multiplexer that passes ``clk`` when
``test_mode`` is low and the group's gated test clock when it is high. The
AHB slave's flops belong to one group as well, and their multiplexer passes
``hclk`` in functional mode. Units then gate their group clocks with their
own clock gates, whose test enable is ``test_mode``, so that every gate is
transparent in both scan modes.

The gated test clocks come from a controller on ``test_clk`` at the east
edge. It counts ``test_clk`` cycles modulo 4 and is cleared while
``test_mode`` is low, so its phase is known when the tester raises
``test_mode``. At the rising edge that sets the count to 3 it samples
``scan_en``, and the sample decides the next four cycles:

============================== =============================================================
Next period                    Pulses
============================== =============================================================
shift                          group k in count k, giving shift_clk0 to shift_clk3
empty (after the last shift)   none; the flops' scan enable falls
capture                        every group in count 0, giving capture_clk
empty (after a capture)        none; the flops' scan enable rises
============================== =============================================================

A change of ``scan_en`` therefore always costs one empty 20 ns period. The
flops' scan enable comes from a controller register and changes only in an
empty period, so no group ever sees a pulse while its scan enable moves.
Every functional path is timed over 20 ns in capture mode, and each group's
shift paths over 20 ns in shift mode.

The gates are clock gates (sg13g2_slgcp_1) whose enables come from
controller registers one ``test_clk`` cycle ahead of the pulse, so the
enable is stable while the gate's latch is open. A plain multiplexer on
divided clocks is not used, since a change of ``scan_en`` between its edges
would give a group an extra edge (design review, R4).

Placement
---------

The four ``clk`` multiplexers stand at the die centre below the ``clk`` pin
and the ``hclk`` multiplexer beside the AHB logic at the west edge, so the
functional clocks do not detour through the east edge (design review, R9).
The gated test clocks have 20 ns periods and run from the controller at the
east edge to the multiplexers. Their distribution is balanced, because
capture mode times paths between groups on one edge.

Clock trees
-----------

The tree builder makes one tree for each group below its multiplexer, one
below every unit clock gate, one for ``hclk`` below its multiplexer and one
for ``test_clk`` at the east edge. Leaf clusters hold at most 8 sinks, the
kit's fanout limit, and trunk buffers stand at most 100 um apart. The test
controller, the test clock gates and the multiplexers are fixed, so that
the builder neither moves nor clones them. It may move and clone the unit
clock gates.

The builder balances each group's trees in functional mode only, so a
second step (``flow/cts_balance.tcl``) balances them for the scan modes,
with the shift clocks of ``constraints/shift.sdc`` propagated:

#. Leaves whose registers span more than 400 um, or whose driver stands
   more than 200 um from them, are split into clusters of at most 100 um,
   each behind a new buffer at its centre. The builder's leaves of the
   gated lane trees (each lane's 150 registers run along the cost array's
   whole width) stood up to 1,030 um from their driver or spanned up to
   1,750 um, and gave their registers the worst clock slew of the fourth
   pass (348 ps at the typical corner).
#. A tree buffer fed from more than 300 um away is fed instead from a net
   of the same clock (the same multiplexer and unit gate) whose driver
   stands within 200 um and arrives no later and at most 0.2 ns earlier
   than the old feed; a feed left without a load goes. The builder had
   joined some leaves to a tap up to 1,180 um away: three group 3 leaves
   behind one tap took 0.58 ns from the tap's output to their own, against
   0.27 ns for a near leaf, and were their group's latest registers. With
   no bound on how much earlier the new feed may be, branches moved up to
   0.6 ns earlier onto the trunks and the trim below left 1.9 ns of skew.
#. Each memory's clock pin moves up its chain of tree buffers to the first
   net that arrives 0.5 ns or more before the mean of its group's flops.
   The builder had padded the memories to the latency of the flops or
   beyond, which costs the read path setup and the memories' inputs hold
   (0.84 ns of hold time at the slow corner).
#. The AHB slave's flops join group 0 in test mode through the ``hclk``
   multiplexer at the west edge, whose tree is about 3 ns shorter than
   group 0's. Buffers on that multiplexer's test input make up the
   difference and delay only the test clock.
#. Gated branches and leaf drivers whose flops arrive early are trimmed
   in rounds of one buffer against targets taken before the first round:
   a gate whose flops arrive 0.15 ns or more before the group's ungated
   flops gets a buffer ahead of its clock pin, which also gives its enable
   more time, and a leaf whose earliest flop is 0.4 ns or more before the
   group's latest gets one ahead of its input. On the fifth pass's tree
   the first two steps took the estimated shift skew from 0.37 to 0.62 ns
   to 0.30 to 0.40 ns, with 201 trim buffers instead of 343.
#. Buffers on the test inputs of the group multiplexers bring the four
   groups to one mean latency in test mode, since capture times paths
   between groups on one edge.

A third step (``flow/cts_func.tcl``) balances the groups in functional
mode, with ``constraints/func.sdc``. There ``clk`` reaches the four group
multiplexers at the die centre directly, so each group's latency is that
of its own tree below the multiplexer, and the trees differ in depth. Data
cross between groups (the cost array's lanes lie in several), and on the
second pass the worst setup path ran from a group 3 register clocked at
4.86 ns to a group 0 register clocked at 3.95 ns; the hold repair had then
put 4.2 ns of delay cells into that path to cover the same skew at the
fast corner. Buffers on each multiplexer's functional input (A0) bring
every group's mean flop latency up to the latest group's. They delay
``clk`` alone, and the scan modes' balance acts on the test input A1, so
the two modes are balanced independently.

Setup is then repaired at the slow corner against ``flow.sdc``, and hold
in one session for each mode, since sign-off times each mode on its own:

* functional mode with the slow and fast corners loaded together, so that
  the repair leaves a hold buffer out where it would break setup at the
  slow corner. A hold repair with the fast corner alone cannot see setup
  there: on the first tree it put 662 delay cells into paths between the
  cost array's base registers and its lanes, which then missed setup by
  2.06 ns at the slow corner.
* shift and capture with the fast corner alone. With both corners loaded
  the timer gives the generated scan clocks the slow corner's latency up
  to their gates at the fast corner too. On the third pass that read
  capture-mode hold at -0.97 ns (TNS -986 ns) where the fast corner alone
  read -0.40 ns (TNS -50 ns); the second pass, repaired in one two-corner
  session with ``flow.sdc``, ended with 6.3% of its cell area in hold
  buffers. The scan modes' own setup has more than 3 ns to spare.

The ECO stage (``flow/eco.tcl``, ``flow/eco_route.tcl``, ``make eco``)
repairs the routed design against parasitics extracted from its wires
(``flow/extract.tcl``), one session a mode and corner, as sign-off times
it. A first session makes the structural fixes that the estimates of the
earlier stages missed: a buffer at the sinks of a clock leaf whose driver
stands more than 300 um away, a split of clock nets over the fanout limit,
a buffer at each port that meets logic, and a strong buffer on nets that
``repair_design`` leaves too slow or too loaded. A functional session then
lists the nets with less than 0.8 ns of setup slack at the slow corner,
which the hold repairs of capture and shift, at the slow and then the fast
corner alone, leave alone. Ahead of that list, a shift-mode session at
the slow corner balances the groups again on the routed tree: routed, the
fifth pass's groups spread 0.45 to 0.67 ns where the placement estimates
had given 0.30 to 0.40 ns. It brings the AHB slave's mean arrival back to
group 0's by taking make-up buffers off the ``hclk`` multiplexer's test
input (it arrived 0.32 ns late) and puts buffers ahead of every leaf whose
earliest register arrives more than 0.42 ns before its group's latest, as
many as keep the leaf's own latest register half a buffer inside it. The
last session repairs functional setup and
hold with both corners loaded and every hold buffer held. Each session
legalizes only the cells that it adds or resizes and removes the wires of
the nets it changed; every net that a session creates or changes carries
a placement estimate under the extracted parasitics. The route session
then routes the whole design again (global route, antenna diodes, fill,
detailed route), since the detailed router cannot read back some of its
own wires (Routing run record). The touch-up below takes the ECO's
database, and the final stage gives every port's net the port's name. On
the fourth pass the ECO's clock leaf buffers widened the shift skew at
the slow corner (0.632 to 0.987 ns against 0.600 to 0.755 ns before it on
the same placement): the scan-mode balance ran before them, and the ECO
had no skew session.

The ECO route moves single paths by a few tens of picoseconds against the
sessions' view, and single clock leaves by a few tenths of a nanosecond,
so a touch-up stage (``flow/eco_touch.tcl``, ``make touch``) repairs what
is left on the routed design without routing it again. Its first session
times shift mode at the slow corner on the SPEF that the ECO route wrote.
In a shift group that spreads over more than 0.5 ns it sizes up the
clock buffers above leaves that arrive more than 0.225 ns after the
group's mean (the leaf, its driver and the driver's driver, each tried
and the best kept), then puts sg13g2_buf_2 cells ahead of the highest
clock cell whose registers all arrive more than 0.45 ns before the
group's latest: a tree buffer, a unit clock gate, or the test clock input
of the AHB slave's multiplexer, which leaves the functional ``hclk``
untouched. Cells above a memory's clock are left alone. On the eighth
pass's ECO database the late leaves were three buffers of the cost array's
lane 3 fed over 850 um of wire, and the early registers the AHB slave and
lane 4's history gate. The session then extracts the design, without the
nets it changed, and every later session reads that SPEF over placement
estimates. The next session sizes up the cells of failing functional
setup paths (each candidate is tried, and the one that gains most without
costing design slack is kept) until each endpoint has 0.05 ns on the
session's view. Three sessions at the fast corner, in functional mode,
shift and capture, put a delay cell in front of each register or memory
input with less than 0.06 ns of hold on their view (one cell a
functional input over all sessions, two a scan input). The margins
cover the gap between the sessions' view and sign-off's extraction, and
the kit's Liberty, with which the sessions time, against sign-off's,
whose input capacitances have no range (Sign-off run record, twelfth
pass). Where the input's net has less than 0.8 ns of functional setup
slack at the slow corner, the input still takes a delay cell when its
own paths have that slack, a longer one for a deeper miss, and else a
plain buffer. Where the net has less than 0.3 ns, the cell goes on the
nearest net up the failing path with more, or is left out; cells there
add up, as many as that net's setup slack allows at about 0.12 ns a
buffer and 0.3 ns a delay cell at the slow corner, and at most four.
Each session then times its edits again, up to four rounds, and gives a
touch-up cell that drives a still failing input alone the next longer
delay (sg13g2_buf_1, then sg13g2_dlygate4sd1_1 to sd3_1), as far as the
input's functional setup slack allows: sd3_1 from 1.2 ns and at a scan
input, which takes no functional path, sd2_1 from 0.8 ns or on a net
that is not held, sd1_1 from 0.5 ns. The functional
session mends the scan inputs whose clock the skew session delayed. The
last session routes only the nets that changed. The final
stage takes its database.

Timing exceptions
-----------------

================================= ===================================================================
Exception                         Reason
================================= ===================================================================
clk to hclk and back              the register bridge holds address, data and read data stable
                                  while the toggle crosses, so these paths are bounded by one
                                  destination period with set_max_delay and have no hold check
hresetn into the core             it reaches the core only through the reset indication's
                                  synchronizer and must arrive there no later than the change of
                                  the request toggle that it clears at the next ``hclk`` edge, so
                                  it is bounded by one ``hclk`` period (10 ns, the AHB input delay
                                  included) and has no hold check. A synchronizer can still resolve
                                  the toggle one ``clk`` edge ahead of the indication, and the core
                                  drops an access accepted in that cycle, so no access acts twice
rst_n                             asynchronous at the port, bounded into the first synchronizer stage
between different shift clocks    no chain crosses a group and scan_en selects the scan input, so
                                  a functional path between groups is never captured in shift (R8)
scan enable register (flow only)  it falls at the edge that ends count 1 of the empty period,
                                  10 ns after group 3's last shift pulse (the period's first edge)
                                  and 15 ns before the capture pulse, and rises 25 ns after a
                                  capture pulse and 15 ns before the next shift pulse. The flow
                                  bounds it by 10 ns with no hold check, because the last pulse
                                  before either move is 10 ns or more earlier, against 4 to 6 ns
                                  of group clock latency. Sign-off's scan modes hold it constant,
                                  and the control unit bench and the gate-level scan_en test move
                                  scan_en at every phase
shift clocks and capture (flow)   separate modes, kept apart as logically exclusive groups
================================= ===================================================================

The kit's scan flop checks setup and hold on D without a condition, so case
analysis on the scan enable does not remove the functional paths in shift.
They are timed at 20 ns inside each group and declared false between
groups.

Constraints
-----------

Each mode has its own SDC (``constraints/func.sdc``, ``shift.sdc`` and
``capture.sdc``), and sign-off times each mode on its own. The flow times
all modes at once with a merged SDC (``constraints/flow.sdc``), because
placement, the tree and the route-stage repairs run in one session. Every
clock, port budget, environment setting and exception is written once, as
a procedure in ``constraints/common.sdc``, and each of the four files calls
the procedures that apply to it, so the flow cannot close against another
bound than sign-off's.

================================= ====== ======= ======= ======
Procedure                         func   shift   capture flow
================================= ====== ======= ======= ======
functional clocks (clk, hclk)     yes                    yes
test clock (test_clk)             yes    yes     yes     yes
shift clocks on the test gates           yes             yes
capture clock on the test gates                  yes     after the tree
drivers, loads and derates        yes    yes     yes     yes
stream and AHB budgets            yes                    yes
scan port budgets                        yes             yes
rst_n bound                       yes    yes     yes     yes
clk and hclk crossings, hresetn   yes                    yes
between shift clocks                     yes             yes
================================= ====== ======= ======= ======

What the mode files add on their own is their case analysis (``test_mode``,
``scan_en``, ``scan_in`` and the scan enable register's output) and, in the
scan modes, the budgets of the functional ports at the scan ports' timing.
The capture file sets the scan ports' budgets itself, against the capture
clock.
The flow file leaves ``test_mode`` and ``scan_en`` free, so the group clock
multiplexers pass both clock sets. It keeps them apart with two logically
exclusive clock groups, and it adds what only a free ``scan_en`` needs: the
bounds on ``test_mode``, ``scan_en`` and the scan enable register. On the
paths of ``clk`` and ``hclk`` the flow SDC and the functional SDC therefore
set the same constraints, and the final stage reports functional mode with
the functional SDC. The hand-off SDCs are written from the mode files
(Integration document, section "Hand-off views").

Resets
------

``rst_n`` is asynchronous at the port and enters a two-stage synchronizer,
whose output is the synchronous reset of the core. ``hresetn`` is released
synchronously by the fabric and resets the AHB slave directly, timed like
the other AHB inputs. A synchronized copy of each reset reaches the other
domain as a reset indication.
