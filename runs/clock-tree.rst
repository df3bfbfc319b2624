Clock tree and repair run record
================================

Five runs of the clock-tree stages decided the scripts ``flow/cts.tcl``,
``flow/cts_balance.tcl`` and ``flow/cts_repair.tcl`` and one line of
``constraints/flow.sdc``. The first three ran on the placed database of the
RTL at commit 00d38f5, the last two on that of commit 0dd3825 (faster warp,
bridge toggles of design review R18). Arrival times are the late arrivals
at the slow corner on placement parasitics, with the shift constraints and
propagated clocks, unless a line says otherwise.

First tree: cloned test gates and a short AHB tree
--------------------------------------------------

The tree builder moved and cloned clock gates whose sinks lay apart,
including the test clock gate of group 1, whose clone carried no generated
clock:

.. code-block:: text

   [WARNING STA-1062] generated clock shift_clk1 source pin
     clone_1_test_clocks.group\[1\].test_gate.gate/GCLK missing paths from master clock test_clk.

The test controller, its gates and the multiplexers are now fixed before
the tree is built, which the builder respects. The tree then balanced each
group in functional mode, but in test mode the AHB slave's flops, which
reach group 0 through the ``hclk`` multiplexer at the west edge, arrived
3.06 ns before the rest of the group, and the groups' skews ranged up to
0.72 ns. ``cts_balance.tcl`` was written for test mode: buffers on the
``hclk`` multiplexer's test input and trimming of early branches.

Trimming against a moving target
--------------------------------

The first trimming loop took the group's latest arrival afresh in every
round. It added 2,900 buffers in twelve rounds, 254 in each of the last
eight, without converging: 254 leaves each took a chain of 11 or 12
buffers. With the targets taken once before the first round the same tree
took 625 buffers in four rounds.

Memories and groups
-------------------

The tree builder had padded the memories' clocks to the flops' latency or
beyond (state_1_0 at 4.78 ns against its launching flop at 3.75 ns), which
left 0.93 ns of hold to repair at the memory inputs, whose hold time is
0.84 ns. Each memory's clock pin now moves up its buffer chain to 0.5 ns
before its group's mean. In test mode the four groups' latencies lay 1.2 to
1.8 ns apart, which capture times on one edge, and buffers on the
multiplexers' test inputs now bring them to one mean.

======================== ===================== ===================== =================
Shift skew (ns)          first tree            after balancing,      after balancing,
                         (00d38f5)             slow (0dd3825)        fast (0dd3825)
======================== ===================== ===================== =================
shift_clk0               3.2 (AHB early)       0.400                 0.542
shift_clk1               0.39                  0.371                 0.238
shift_clk2               0.39                  0.517                 0.450
shift_clk3               0.72                  0.411                 0.304
test-mode group means    1.2 to 1.8 apart      within 0.10           within 0.19
======================== ===================== ===================== =================

Hold repair
-----------

Hold repair with ``flow.sdc`` found 9,315 endpoints, nearly all scan enable
pins, 4.5 ns short: the scan enable register on ``test_clk`` (0.3 ns of
latency) feeds every flop, which the group clocks reach 4 to 6 ns later.
The register moves only in an empty period, so ``flow.sdc`` now bounds it
by 10 ns with no hold check (Clocks and modes, Timing exceptions); sign-off's
scan modes hold it constant.

With both corners loaded in one session the repair then found 2,876
endpoints up to 1.01 ns short at the fast corner, mostly paths between
groups in capture. The timer had given the generated clocks the slow
corner's latency up to the test clock gates (0.71 ns through the gate of
group 0 at the "fast" corner, 0.25 ns through that of group 3), while the
groups' means at the fast corner alone lie within 0.19 ns. Setup is now
repaired with the slow corner alone and hold with each corner alone:

================================ ============ ============
After the repairs (0dd3825)      slow         fast
================================ ============ ============
worst setup slack                +0.02 ns     +1.28 ns
worst hold slack                 +0.03 ns     +0.03 ns
hold buffers added               306          647
hold buffers, share of cell area 0.45%        1.38%
================================ ============ ============

Not checked here: parasitics after routing, and the skew and latency at
the typical corner.

Third pass: functional balance and hold one mode a session (5125234)
--------------------------------------------------------------------

Run in a build folder of its own from the second pass's netlist (commit
1055727) with the flow of commit 5125234, six threads; figures from the
stage logs and from one-corner timing sessions on the stage databases,
placement estimates.

The second pass's worst setup path (sign-off, -1.51 ns) ran from a
group 3 register clocked at 4.86 ns to a group 0 register clocked at
3.95 ns, through 4.2 ns of delay cells that the hold repair had put there
for the same skew at the fast corner. ``flow/cts_func.tcl`` now brings the
groups' mean functional latency together with buffers on the functional
input of each clock multiplexer:

======= ======================== ======================== ============
Group   before (ns)              after (ns)               buffers
======= ======================== ======================== ============
0       4.399 to 4.791, 4.523    4.519 to 4.911, 4.643    1
1       4.089 to 4.489, 4.183    4.463 to 4.862, 4.557    3
2       4.521 to 4.920, 4.605    4.636 to 5.035, 4.720    1
3       4.569 to 4.969, 4.656    4.567 to 4.966, 4.653    0
======= ======================== ======================== ============

(arrival at the group's flops, earliest to latest, and mean; slow corner.)
The step's estimate of a buffer's delay overshot group 2 by 64 ps.

Hold, one mode a session:

=========================================== ========== ========== =========
Session (flow of 5125234)                   hold in    hold out   buffers
=========================================== ========== ========== =========
setup, slow, flow.sdc (also hold at slow)   -0.32      +0.03      257
shift, fast alone                           -0.20      +0.01      217
capture, fast alone                         -0.34      +0.01      408
func, both corners, setup then hold         -0.09      +0.03      211
=========================================== ========== ========== =========

The capture session alone read -0.34 ns where a two-corner session read
-0.97 ns (TNS -986 ns) on the same database. The scan-mode sessions took
functional setup at the slow corner to -0.98 ns; the functional session
repaired it to +0.05 ns (2 buffers removed, 6 inserted, 40 cells resized)
before its hold repair. Two other orders were tried on the same database:
functional hold before the scan modes (functional setup -0.98 ns at the
end), and that order with the nets of less than 0.5 ns (then 1.5 ns) of
functional setup slack held untouched in the scan-mode sessions (-0.98
and -0.44 ns). After the last session, with the fast corner alone, shift
hold read -0.13 ns (TNS -0.53 ns) and capture hold -0.32 ns (TNS
-3.1 ns): the functional session's setup repair gives back part of the
scan modes' hold. Hold buffers: 1.58% of the cell area, against 6.27% in
the second pass; the four repair sessions took about 4 minutes in all,
against 25 minutes for the second pass's two-corner session.

Fifth pass: far leaves and far branches (e69f475)
-------------------------------------------------

The placement and tree of the clean-checkout run of commit 1e545e3 (eight
threads) were read before the balance. Of 1,115 clock leaves (nets whose
loads are all registers), 24 stood more than 300 um from their driver, up
to 1,032 um, all of them leaves of the gated lane trees: each lane's 150
registers run along the cost array's whole width (x from about 400 to
3,500 um in a band 200 um high), and some of the builder's leaves spanned
1,100 to 1,750 um. Of 2,474 tree buffers, 103 were fed from more than
300 um away; three group 3 leaves hung on one level-5 tap 980 to 1,180 um
from them and carried the group's latest registers (``ptr_3.dout``,
``ptr_4.dout``), 0.58 ns from the tap's output to the leaf's against
0.27 ns for a near leaf.

``flow/cts_balance.tcl`` now splits such leaves and feeds such branches
from a near net of the same clock before it measures anything. Three
settings were run on the same tree; the figures are the balance stage's
own, on placement estimates, shift mode, slow corner:

================================================ ============================= =============
Balance                                          skew per group (ns)           trim buffers
================================================ ============================= =============
as committed before (1e545e3)                    0.400, 0.383, 0.370, 0.617    343
leaves over 120 um or 150 um from the driver     stopped: 431 leaves split,    n/a
split into 60 um clusters                        1,104 buffers
leaves over 400 um or 200 um split (80 leaves,   0.399, 0.400, 0.395, 0.613    948
137 buffers), no new feeds
the same, then far branches fed anew, any        0.323, 0.920, 0.579, 1.902    over 700, 12
earlier feed (127 branches)                                                    rounds not enough
the same, new feed at most 0.2 ns earlier        0.301, 0.333, 0.398, 0.399    201
(89 branches, 19 feeding buffers removed)
================================================ ============================= =============

The first setting split ordinary leaves (eight registers over 120 to
300 um are the builder's usual leaves) and was stopped. Splitting alone
made the split leaves later by a buffer, and the trim then delayed every
other branch to them. Feeding branches from any earlier net moved some up
to 0.6 ns earlier onto the trunks. The last setting is the committed one.

Routed (the stage's detailed route, own extraction, ``scripts/clock_skew.tcl``),
the same placement gave, at the slow and fast corners:

=================================== ================================ ================================
Database                            shift skew, slow (ns)            shift skew, fast (ns)
=================================== ================================ ================================
5_route, tree of 1e545e3            0.600, 0.389, 0.755, 0.565       0.245, 0.163, 0.250, 0.261
5_route, tree of e69f475            0.672, 0.447, 0.618, 0.501       0.268, 0.174, 0.241, 0.233
5_eco, e69f475 (ECO skew session)   0.465, 0.463, 0.569, 0.519       0.183, 0.184, 0.211, 0.243
=================================== ================================ ================================

Routed, the groups spread 0.15 to 0.37 ns wider than the estimates: the
ECO's skew session (``flow/eco.tcl``) trims them again on the extracted
wires. On the routed tree of e69f475 the AHB slave's registers arrived
0.41 ns after the mean of group 0's other registers in shift mode (the
make-up of the balance stage rests on estimates), and were group 0's
latest; the session took four make-up buffers off and put 320 buffers
ahead of 271 early leaves, leaving 0.42 to 0.44 ns in each group with the
changed nets estimated. The ECO's fresh route then gave the figures of
the last row. The AHB change came back in capture mode, where the port
registers of all four groups are timed against one mean: the four groups'
test clocks, balanced on placement estimates, are far apart on the routed
tree (mean register arrival in capture mode, slow corner, own extraction):

=================================== ======= ======= ======= ======= =======
Database                            group 0 group 1 group 2 group 3 AHB
=================================== ======= ======= ======= ======= =======
5_route, tree of 1e545e3            5.949   6.771   6.859   6.918   6.155
5_eco, e69f475                      6.148   6.744   7.190   6.836   5.864
=================================== ======= ======= ======= ======= =======

Group 0 arrives 0.8 ns before the others on both trees; before the skew
session the AHB registers' lateness within group 0 had put them near the
capture mean, and with four make-up buffers fewer they stand up to 0.82 ns
before it (Sign-off run record, Fifth pass). The capture-mode balance of the
four groups' test clocks (buffers on the multiplexers' test inputs) is the
next thing to redo on the routed tree, ahead of the AHB make-up.

Sixth pass: the routed tree's test clocks and slow clock drivers
----------------------------------------------------------------

Commit 500ed79 balances the four groups' test clocks in the ECO's skew
session, before the leaf trim. On the fifth pass's routed design
(``5_route.odb``, the session's own extraction, slow corner) it measured
the groups' capture latencies at 5.940, 6.711, 6.786 and 6.415 ns and put
7, 1, 0 and 3 buffers on the multiplexers' test inputs, and 3 on the AHB
slave's; the trim then left 0.43 to 0.46 ns in each group. After the ECO's
route of a trial of commit 8980df4 (``5_eco.odb``, the route session's
extraction, slow corner), the capture-mode means were:

=================================== ======= ======= ======= ======= =======
Database                            group 0 group 1 group 2 group 3 AHB
=================================== ======= ======= ======= ======= =======
5_eco, e69f475 (fifth pass)         6.148   6.744   7.190   6.836   5.864
5_eco, trial of 8980df4             6.943   6.963   6.967   7.343   6.703
=================================== ======= ======= ======= ======= =======

Groups 0 to 2 and the AHB slave now lie within 0.26 ns, and the
sign-off's capture port skew passed on that trial (every mode and corner),
but group 3 came out 0.38 ns later than the others where the session had
put it level. Three of the groups' test clock gates (``sg13g2_slgcp_1``,
the kit's only test-enabled gate) drive a long net to the first tree
buffer: 178 to 225 fF at 1.1 to 1.4 ns of slew at the slow corner, 1.09 ns
of gate delay in group 3's, and the AHB slave's 113 fF at 0.71 ns. A
delay that steep in its slew moves far between the session's figures and
the routed ones. Since this pass the structural session puts a
``sg13g2_buf_16`` beside every clock gate or multiplexer whose output slew
is over 0.3 ns (``eco_buffer_slow_clock_drivers``), ahead of the make-up.

On the same trial the functional means (slow corner) were 4.662, 4.651,
4.651 and 4.869 ns: group 3 late by 0.21 ns, and the worst setup paths ran
from late group 3 registers into early group 0 registers (0.66 ns apart
on the worst one). The functional ECO session now first brings each
group's mean to within half a buffer of the latest group's with buffers
on its multiplexer's functional input (``eco_func_clock_make_up``), which
leaves the scan modes alone.

The trial of commit 91a9380 (ECO of that commit on the fifth pass's
route, own checks on the sign-off's parasitics) buffered three test clock
gates, the AHB slave's and group 0's multiplexer; the skew session then
measured the groups' capture latencies at 4.983, 5.624, 5.705 and
5.657 ns (the fifth pass's route: 5.940 to 6.786 ns) and the functional
session levelled the functional means with 5, 2, 2 and 0 buffers. After
the route the sign-off found no capture-mode miss but hresetn's and no
clock slew or port skew miss, but the own shift-skew check gave 0.583,
0.434, 0.655 and 0.482 ns at the slow corner (0.193 to 0.277 ns fast):
group 2 over its limit, where the skew session had left it at 0.430 ns.
Its cause has not been read yet.
