Sign-off
========

Seventh pass: ECO of commit 480935d on the fifth pass's route
-------------------------------------------------------------

Not a ``make signoff`` run: the ECO of commit 480935d ran in a build
folder of its own on a copy of the fifth pass's placement, tree and
route (the stages that every ``make signoff`` since has rebuilt
identically from the same inputs). Its structure, skew, guard and
scan-mode hold sessions are those of the trial of 91a9380 (their scripts
differ from 480935d's only in comments); the functional session, the ECO
route and the final stage ran with 480935d's functional session, which
removes chains of ``rebuffer`` cells after the setup repair (37 cells in
three chains, 6 to 18 long). The GDS was written by ``flow/gds.py`` in a
clone of 480935d, where ``signoff run signoff/kokyu_fst.toml --record``
(signoff 1.6d, seven threads) ran with every check.

It ended ``SIGNOFF FAIL kokyu_fst (not signed off): 26 passed; failed:
clocks; open: slack; not applicable: lock, frozen, rebuilt, levels,
faults, record``. All 27 items of the clocks check passed; the check
failed only because the pending list still held its row, which commit
d31c507 removes. ``signoff run --only slack,clocks`` with that list,
in its own ``--out``, ended ``SIGNOFF PARTIAL kokyu_fst (not signed
off): 1 passed; open: slack`` (clocks 27 of 27 items passed).

=========================== ==============================================================
Item                        Figure
=========================== ==============================================================
setup, all modes, slow      met: func +0.055 ns (sixth pass -0.290 ns); shift and capture
                            +2.93 ns
hold, func                  -0.026 ns slow, -0.019 ns typical, -0.009 ns fast (1
                            endpoint): warp.bear_e_addr[1] into bear_0's A_ADDR[1], a
                            memory address input
hold, shift                 -0.057 ns slow, -0.075 ns typical, -0.074 ns fast (hresetn
                            into the reset synchronizer; 1 to 2 endpoints)
hold, capture               -0.132 ns slow, -0.127 ns typical, -0.118 ns fast, hresetn
                            alone (sixth pass: 72 endpoints, -0.389 ns)
clocks                      pass: clock slew 123.5 ps typical at most; every port skew
                            item passes (at most 0.345 ns against 0.6 ns in shift)
electrical                  pass; worst memory input slew 0.545 ns against 0.595 ns
structure, equiv, rtl       pass
bench, gatesim, coverage,   pass (lines 96.97%, branches 94.75%; mutants 26 of 30 and
mutants                     18 of 20)
routing, antenna            pass; no open, short or rule violation
drc, lvs                    pass; memories as the kit's black boxes, density not checked
power, ir                   pass; 95.55 mW in the workload, static drop 3.22 mV VDD,
                            4.86 mV VSS; 4.69 m of wire
size                        59,109 cells synthesized (ceiling 90,000 with buffers and
                            ties aside)
own checks                  scan shift (16 chains of 996 bits), scan_en and reset
                            simulations pass; shift skew 0.597, 0.386, 0.599 and
                            0.480 ns slow, 0.171 to 0.289 ns fast; hold buffers 1,598
                            cells, 2.22% of the cell area; IR func 6.68/8.30 mV at
                            1.25 x 95.55 mW, shift 9.91/13.61 mV at 1.25 x 91.87 mW
                            (maps in runs/ir); run by their make targets in the same
                            clone, the IR check after the placement's tap files were
                            copied beside the database (its first run stopped on
                            their absence, PSM-0089)
=========================== ==============================================================

The functional hold miss is a memory address input whose path came out
of the route 0.076 ns shorter against its clock than the ECO's 0.05 ns
margin allowed; the shift and capture misses are the reset input, which
has no functional room for a delay (see the sixth pass below). Commit
fa41c5b answers both in the ECO (a 0.08 ns functional hold margin, the
synchronizer clocked from an earlier net of its tree); see the trials.

Worst hold path in capture mode, fast corner (excerpt of the sign-off's
report): the input is timed from the register nearest the mean test clock
arrival; the synchronizer's clock arrives 0.34 ns later with the derates.

::

     0.2407 ^ test_clocks.group[0].test_gate.gate/GCLK (sg13g2_slgcp_1)
     2.4370 v hold31157/X (sg13g2_buf_1)
     2.4893 ^ regs._48431_/Y (sg13g2_inv_1)
     2.4901 ^ regs.ahb_reset_sync.first_stage$_DFF_P_/D   data arrival
     2.6879 ^ regs.ahb_reset_sync.first_stage$_DFF_P_/CLK (late, after
              clkbuf_leaf_59_clk_group[0]_regs)
     2.7379   clock uncertainty 0.05
     2.7126   clock reconvergence pessimism -0.0253
     2.6077   library hold time -0.1049, data required
    -0.1176   slack (VIOLATED)

Sixth pass: clean-checkout run of commit 1bbdb54
-------------------------------------------------

``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_THREADS=8`` ran in a fresh
clone with an empty build folder. The clone was of commit 6a3a2e6; it was
stopped as its ECO's first session began (every stage before the ECO has
the same inputs at 6a3a2e6 and 1bbdb54, so the content stamps kept them),
fast-forwarded to commit 1bbdb54 and ``make signoff`` was started again,
which redid the ECO, its route and the final stage. Before the sign-off
command began it was fast-forwarded once more, to commit 9750faa, which
changes only ``signoff/pending``. The placement, tree and route are the
fifth pass's again (same inputs, same thread count). The GDS was written
after 227 minutes, slowed by two trial routes on the same machine, and
the sign-off command took 6,704 s (DRC 6,697 s). The scan simulations,
the layout checks and the hand-off views were also run by their make
targets in that clone beside the sign-off command, before ``make
signoff`` ran them itself; it ended ``4 passed, 0 failed``.

The ECO of 1bbdb54 adds, against the fifth pass: lower thresholds for
the structural session's strong buffers (memory inputs over 0.40 ns,
drivers over 0.8 ns or 200 fF: 1,346 buffers), registers hung on tree nets
over 300 um from their driver relayed halfway, the functional session's
estimates scaled to the routed capacitance (x1.25, runs/routing.rst) with
100 ps of setup and 50 ps of hold margin, and scan inputs on held nets
moved onto buffers of their own before the scan-mode hold repairs.

================= =============================== ===============================
Session           Before                          After (changed nets estimated)
================= =============================== ===============================
structure         setup -1.00 ns, hold -0.36 ns   setup -0.84 ns, 1,524 cells
skew (shift)      spread 0.50 to 0.57 ns          0.43 to 0.46 ns; test clocks
                                                  +7, +1, 0, +3; AHB +3; 348 cells
guard             11,394 nets under 0.8 ns
capture, slow     hold -0.77 ns                   -0.26 ns (hresetn), 4 scan inputs
                                                  isolated, 22 cells
capture, fast     hold -0.29 ns                   -0.15 ns (hresetn), 5 isolated,
                                                  179 cells
shift, slow       hold -0.31 ns                   -0.08 ns, 0 cells
shift, fast       hold -0.16 ns                   -0.15 ns, 3 cells
func, both        setup -0.37 ns, hold -0.49 ns   setup -0.10 ns (scaled
                                                  estimates), hold +0.05 ns,
                                                  370 cells
route (fresh)     78,368 wires removed            0 router violations; setup
                                                  -0.45 ns (TNS -4.65 ns), hold
                                                  -0.06 ns; 540,022 vias
================= =============================== ===============================

``signoff run signoff/kokyu_fst.toml --record`` (signoff 1.6d, eight threads)
ended ``SIGNOFF OPEN kokyu_fst (not signed off): 26 passed; open: slack,
clocks; not applicable: lock, frozen, rebuilt, levels, faults, record``
(the lock check has nothing to compare in the clone's folder).

=========================== ==============================================================
Item                        Figure
=========================== ==============================================================
setup, func, slow           -0.290 ns, 11 of 15,396 endpoints, TNS -1.99 ns;
                            backtrack.select_bin[12] to backtrack.bin[6] (fifth pass:
                            -0.555 ns, 17 endpoints)
hold, func                  -0.029 ns slow, -0.034 ns typical, -0.048 ns fast (4
                            endpoints); meas_data[28] to meas_in.tail_r[12]
hold, shift                 -0.165 ns slow, -0.130 ns typical, -0.108 ns fast (3
                            endpoints): hresetn into the reset synchronizer
hold, capture               -0.389 ns slow (72 endpoints, TNS -7.96 ns), -0.247 ns
                            typical, -0.173 ns fast; scan_in[13] to the first scan
                            input of its chain, clocked 0.52 ns later than the ECO's
                            session had estimated, through group 3's test clock gate
                            (1.4 ns of slew, see runs/clock-tree.rst)
clocks                      clock slew 199.1 ps typical on 1 of 7,132 clock pins
                            (cost_array.array_done, 280 um from its level-5 buffer on a
                            276 fF net); every port skew item passes in every mode and
                            corner (fifth pass: 97 of 273 capture port registers over)
electrical                  pass (fifth pass: one memory input 3.6 ps over)
structure, equiv, rtl       pass
bench, gatesim, coverage,   pass
mutants
routing, antenna            pass; 540,022 vias, no router violation
drc, lvs                    pass; memories as the kit's black boxes, density not checked
power, ir                   pass; 95.70 mW in the workload, static drop 4.86 mV;
                            4.69 m of signal wire
own checks                  scan shift (16 chains of 996 bits), scan_en and reset
                            simulations pass; shift skew 0.501, 0.467, 0.531 and
                            0.452 ns slow, 0.192 to 0.225 ns fast; hold buffers 1,447
                            cells, 2.01% of the cell area; IR func 6.71/8.09 mV at
                            1.25 x 95.70 mW, shift 10.15/13.57 mV at 1.25 x 91.72 mW
=========================== ==============================================================

Worst setup path, functional mode, slow corner (excerpt of the sign-off's
report): a group 3 register into a group 0 register whose clocks arrive
0.66 ns apart, through a 0.63 ns hold delay cell of the tree stage's
capture repair; the launching register (now ``sg13g2_sdfrbpq_2``) and its
net are fast, so the skew between the groups' functional clocks is what
is left.

Trials of the ECO on the fifth pass's route
-------------------------------------------

Each trial ran the ECO's sessions and route on a copy of the fifth pass's
``5_route.odb`` in a build folder of its own (eight threads), then
``signoff run --only slack,clocks,electrical`` with its own ``--out``. In
these partial runs the electrical and clocks checks report a pending row
with nothing failing under it as a failure; the figures are what counts.

=========================== ============================ ============================
Item                        8980df4                      91a9380
=========================== ============================ ============================
setup, func, slow           -0.338 ns, 9 endpoints       -0.033 ns, 1 endpoint
hold, func (worst corner)   -0.015 ns slow (memory       -0.008 ns typical (memory
                            address)                     address)
hold, shift (hresetn)       -0.174 ns slow               -0.068 ns fast
hold, capture               -0.349 ns slow, 47           -0.145 ns slow, 1 endpoint
                            endpoints (scan inputs)      (hresetn)
clocks                      slew 194 ps on 1 pin; port   pass
                            skew passes
electrical                  pass                         pass
own shift skew, slow        not run                      0.583, 0.434, 0.655, 0.482 ns
                                                         (group 2 over)
=========================== ============================ ============================

The trial of 8980df4 reused the sessions of a stopped trial of 6a3a2e6 up
to the shift sessions (the scripts differ only in the functional
session); the trial of 91a9380 ran every session. Commit 91a9380's
clock fixes (runs/clock-tree.rst, sixth pass) took the capture misses of
the scan inputs away: the test clock gates no longer drive their long
nets with 1.1 to 1.4 ns edges, and the sessions' figures held after the
route. Its one setup miss is a chain of 18 ``rebuffer`` cells (2.5 ns)
that the functional session's setup repair strung on a long net. A third
trial reran that commit's functional session and route with chains of
four or more such cells removed after the setup repair (37 cells in three
chains) and the repair run again without buffering: the route session's
own extraction read setup -0.12 ns and hold -0.08 ns, against -0.26 and
-0.05 ns for the trial of 91a9380 on the same measure. Its script is
commit 480935d, and the trial was then signed off in full as the seventh
pass (above).

The reset input's hold in the scan modes (hresetn into
``regs.ahb_reset_sync.first_stage``) stays open in every trial. In
functional mode the same path is bounded by the AHB input budget (5.5 ns
after the hclk reference) and one clk period, which leaves it 0.05 to
0.19 ns of setup, so the guard holds its net; in the scan modes the
input is timed from the register nearest the mean test-clock arrival,
and the synchronizer's register arrives later than that, by more than the
path's delay once the 5% derates act on a 6 to 7 ns clock latency. A
delay on that path would break its functional bound; a shorter test clock
latency, or that register's clock taken nearer the reference, is what
would close it.

Fifth pass
----------

The fifth layout is the placement of a clean-checkout run of commit
1e545e3 (``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_THREADS=8`` from a
fresh clone, with an empty build folder), whose build folder was copied
into the main checkout up to the first tree (``4_1_tree.odb``, whose
stamps the later commits leave unchanged). ``make signoff THREADS=4
ROUTE_THREADS=8 SIGNOFF_THREADS=6`` then ran from the balance on, with the
flow of commit e69f475: far clock leaves split and far branches fed from
near taps before the balance (runs/clock-tree.rst, fifth pass), and the
ECO's shift-skew session. The ECO's second round was tried on its routed
design and stopped in its first session (ODB-0440, names of the first
round; fixed in commit 500ed79, not run again).

ECO stage, own extraction, functional mode unless named:

================= =============================== ===============================
Session           Before                          After (changed nets estimated)
================= =============================== ===============================
structure         setup -1.00 ns, hold -0.36 ns   setup -0.76 ns, 922 cells
skew (shift)      spread 0.45 to 0.67 ns          0.42 to 0.44 ns; AHB make-up -4,
                                                  320 buffers on 271 leaves
guard             11,643 nets under 0.8 ns
capture, slow     hold -0.80 ns                   -0.02 ns, 177 cells
capture, fast     hold -0.23 ns                   -0.09 ns, 148 cells
shift, slow       hold -0.29 ns                   -0.19 ns (guarded nets), 1 cell
shift, fast       hold -0.15 ns                   -0.12 ns, 3 cells
func, both        setup -0.63 ns, hold -0.46 ns   setup -0.22 ns, hold +0.03 ns,
                                                  250 cells
route (fresh)     every wire removed              0 router violations, antennas
                                                  0; setup -0.71 ns (TNS
                                                  -11.0 ns), hold -0.09 ns
================= =============================== ===============================

``signoff run signoff/kokyu_fst.toml --record`` (signoff 1.6d, six threads)
ended ``SIGNOFF OPEN kokyu_fst (not signed off): 26 passed; open: slack,
clocks, electrical`` (6,834 s, DRC 6,820 s of it, slowed by the
clean-checkout run's sign-off on the same machine). The scan simulations
and the layout checks ran on its final netlist and parasitics by ``make
scan-sim`` and ``make layout-checks`` while the DRC ran; ``make signoff``
was still running them again after the command when these records were
written.

=========================== ==============================================================
Item                        Figure
=========================== ==============================================================
setup, func, slow           -0.555 ns, 17 of 15,396 endpoints, TNS -4.40 ns;
                            backtrack.select_bin[13] to backtrack.bin[5] (fourth pass:
                            -0.56 ns, 12 endpoints)
hold, func                  -0.024 ns slow, -0.037 ns typical, -0.052 ns fast (5
                            endpoints); meas_data[23] to meas_in.tail_r[7]
hold, shift                 pass slow; -0.019 ns typical, -0.029 ns fast (3 endpoints):
                            hresetn into the reset synchronizer
hold, capture               -0.177 ns slow (53 endpoints), -0.105 ns typical, -0.080 ns
                            fast (63 endpoints) (fourth pass: -0.27 and -0.12 ns)
clocks                      clock slew 284.6 ps typical on 4 of 7,132 clock pins (fourth
                            pass: 348 ps on 31), at meas_in.tail_present, a register on
                            a level-5 tree net whose driver stands 525 um away; capture
                            port registers: 97 of 273 over the skew limit, up to
                            0.82 ns (fourth pass: 4, up to 0.95 ns), the AHB registers
                            early, see runs/clock-tree.rst
electrical                  one memory data input (state_0_1 A_BM[35]) at 0.5988 ns
                            against 0.5952 ns at the slow corner; no capacitance or
                            fanout miss
structure, equiv, rtl       pass
bench, gatesim, coverage,   pass
mutants
routing, antenna            pass; 4.68 m of signal wire, 538,447 vias, no router violation
drc, lvs                    pass; memories as the kit's black boxes, density not checked
power, ir                   pass; 95.47 mW in the workload, static drop 4.85 mV
own checks                  scan shift (16 chains of 996 bits), scan_en and reset
                            simulations pass; shift skew 0.465, 0.463, 0.569 and
                            0.519 ns slow, 0.183 to 0.243 ns fast (every group within
                            0.6 ns; fourth pass 0.632 to 0.987 ns slow); hold buffers
                            1,517 cells, 2.13% of the cell area; IR func 6.73/8.30 mV
                            at 1.25 x 95.47 mW, shift 9.53/13.49 mV at 1.25 x 90.77 mW
=========================== ==============================================================

Worst setup path, functional mode, slow corner (excerpt of the sign-off's
report):

.. code-block:: text

   4.8974 ^ backtrack.select_bin[13]$_SDFF_PP0_/CLK (sg13g2_sdfrbpq_1)   clock, group 3
   6.0282 ^ backtrack.select_bin[13]$_SDFF_PP0_/Q   184.4 fF, slew 1.16 ns
   7.0878 ^ place29772/X (sg13g2_buf_1)              159.8 fF, slew 1.01 ns
   ...
  11.5120 ^ hold31224/X (sg13g2_dlygate4sd3_1)       0.630 ns of hold delay
  11.6217 v backtrack.bin[5]$_DFFE_PP_/D
   7.2720   clock clk (rise edge), capture through group 0's multiplexer

Left open, with their causes as far as they were read:

* Setup: the launching register and a placement buffer (``sg13g2_buf_1``)
  each drive 160 to 185 fF at about 1.1 ns, just under the ECO's
  thresholds for a strong buffer (1.0 ns slew, 240 fF), and a hold delay
  cell of 0.63 ns sits on the same path. Lower thresholds for nets on
  failing paths, and moving that hold delay where the path's hold allows,
  are the next steps.
* Capture hold and capture port skew: on the routed tree group 0's
  registers arrive 0.6 to 0.8 ns before the other groups' in capture mode
  (runs/clock-tree.rst). Commit 500ed79 balances the four groups' test
  clocks on the routed tree in the ECO's skew session; it has run only on
  this pass's structure database (estimates), not through a route.
* Clock slew: registers hung directly on tree nets above the leaves, far
  from their driver (4 pins); the split of the tree stage looks at leaf
  nets only.

Clean-checkout run of commit 1e545e3
------------------------------------

``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_THREADS=8`` ran from a
fresh clone of commit 1e545e3 (the fourth pass's flow, ECO stage in the
chain) with an empty build folder, beside the fifth pass's runs on the
same machine: placement after 9 minutes, the tree and its repairs after
32, the detailed route after 97, the ECO sessions after 113, the ECO's
route after 180 and the GDS after 184 minutes; the sign-off command then
took 6,799 s. The stages gave the
fourth pass's figures (the shift skew after the route, 0.600, 0.389,
0.755 and 0.565 ns, is the f059de7 run's), and the ECO's route gave setup
-0.69 ns (TNS -8.39 ns) and hold -0.04 ns, the fourth pass's figures.
The sign-off ended ``SIGNOFF OPEN kokyu_fst (not signed off): 25 passed;
open: slack, clocks, electrical`` (the lock check had nothing to compare
in the clone's folder) with the fourth pass's figures: setup -0.558 ns
(12 endpoints), capture hold -0.267 ns, clock slew 348 ps on 31 pins, 4 of
273 capture port registers over, one memory input at 0.5997 ns; DRC and
LVS pass. Its scan simulations passed, and its layout checks failed on
the shift skew (0.632, 0.861, 0.987 and 0.667 ns at the slow corner), as
in the fourth pass.

Fourth pass
-----------

The fourth layout is the clean-checkout run of commit 2769b48 up to the
detailed route (a fresh clone, ``make signoff THREADS=4 ROUTE_THREADS=8
SIGNOFF_THREADS=8``: placement, tree, global and detailed route on eight
threads; that run then stopped in the ECO's functional session with
``RSZ-3009``). Its build folder was copied into the main checkout, whose
content stamps matched up to the detailed route, and ``make signoff
THREADS=4 ROUTE_THREADS=8 SIGNOFF_THREADS=10`` ran from the ECO stage on,
at commit dd44efe for the ECO and route and commit 2ee3358 for the final
stage (port nets renamed after their ports) and the sign-off. A first
sign-off of the same database, before that renaming, failed structure and
equiv (37 outputs driven twice through an ``assign``) and was stopped.

ECO stage (runs/routing.rst), own extraction, functional mode:

================= =============================== ===============================
Session           Before                          After (changed nets estimated)
================= =============================== ===============================
structure         setup -1.27 ns, hold -0.03 ns   setup -0.36 ns (TNS -8.4 ns)
guard             11,065 nets under 0.8 ns
capture, slow     hold -0.92 ns                   +0.03 ns, 62 delay cells
capture, fast     hold -0.27 ns                   -0.03 ns, 16 delay cells
shift, slow       hold -0.46 ns                   -0.19 ns (guarded nets), 5 cells
shift, fast       hold -0.16 ns                   -0.12 ns, 6 cells
func, both        setup -0.36 ns, hold -0.45 ns   setup -0.05 ns, hold +0.03 ns,
                                                  52 cells resized, 75 delay cells
route (fresh)     79,333 wires removed            no overflow, 0 router violations,
                                                  antenna rounds 9 to 0 nets;
                                                  setup -0.69 ns (TNS -8.4 ns),
                                                  hold -0.04 ns
================= =============================== ===============================

``signoff run signoff/kokyu_fst.toml --record`` (signoff 1.6d) ended
``SIGNOFF OPEN kokyu_fst (not signed off): 26 passed; open: slack,
clocks, electrical`` (3,667 s on ten threads, DRC 3,658 s of it). The
scan simulations ran on its final netlist by ``make scan-sim``, and the
shift skew and hold-buffer checks by their own targets, while the DRC
ran; ``make signoff`` then ran all three steps again after the command.

=========================== ==============================================================
Item                        Figure
=========================== ==============================================================
setup, func, slow           -0.56 ns, 12 of 15,396 endpoints, TNS -3.67 ns;
                            backtrack.select_bin[13] to backtrack.bin[1]
                            (clean checkout of f059de7: -1.13 ns, 131 endpoints)
hold, func                  -0.044 ns slow, -0.065 ns fast (7 endpoints);
                            meas_data[27] to meas_in.tail_r[11]
hold, shift                 pass slow; -0.025 ns typical, -0.034 ns fast, one endpoint:
                            hresetn into the reset synchronizer
hold, capture               -0.27 ns slow (53 endpoints), -0.12 ns fast (66 endpoints);
                            capture output hold passes
clocks                      clock slew 348 ps typical on 31 of 7,132 clock pins (53
                            before the ECO's leaf buffers); 4 of 273 capture port
                            registers over the skew limit, up to 0.95 ns (the chain-end
                            registers that drive scan_out)
electrical                  one memory data input at 0.5997 ns against 0.5952 ns at the
                            slow corner; no capacitance or fanout miss (release run of
                            f059de7: 21 slew pins, a clock root at fanout 16)
structure, equiv, rtl       pass
bench, gatesim, coverage,   pass
mutants
routing, antenna            pass; 4.71 m of signal wire, 537,950 vias, no router violation
drc, lvs                    pass; memories as the kit's black boxes, density not checked
power, ir                   pass; 95.74 mW in the workload, static drop 4.87 mV
own checks                  scan shift, scan_en and reset simulations pass; shift skew
                            0.632, 0.861, 0.987 and 0.667 ns slow (every group over
                            0.6 ns), 0.26 to 0.37 ns fast; hold buffers 1,647 cells,
                            2.32% of the cell area; IR func 6.64/8.32 mV at 1.25 x
                            95.74 mW, shift 9.66/13.43 mV at 1.25 x 90.97 mW
=========================== ==============================================================

Left open, with their causes as far as they were read:

* Setup: the backtrack bin paths still run from a group 3 register
  (select_bin[13], clock at 4.92 ns) into group 0 registers (clock at
  4.30 ns), 0.62 ns apart, and the launching register drives 148 fF
  (0.98 ns), under the 1.0 ns and 240 fF at which the ECO adds a buffer;
  the ECO's
  setup repair reached -0.05 ns on estimates for the changed nets and the
  fresh route gave 0.5 ns back. A second ECO round, or a balance of the
  groups on routed parasitics, is the next step.
* Capture hold: the scan-mode sessions leave the 11,065 functional
  setup-critical nets alone, and the functional session's setup repair and
  the fresh route move some paths again.
* Clock slew: the leaf buffers went only where a driver stood more than
  300 um from its sinks; 31 pins remain over 150 ps at the typical corner.

Clean-checkout run of commit f059de7
------------------------------------

``make signoff THREADS=4 ROUTE_THREADS=6 SIGNOFF_THREADS=6`` ran from a
fresh clone of commit f059de7 (the third pass's flow with the name order
of commit 968c570, ``FINAL_FROM=5_route``) with an empty build folder,
end to end: synthesis and the floorplan within two minutes of the start,
placement after 5 minutes, the tree and its repairs after 14, global route
after 16, the detailed route with its antenna rounds and the GDS after 52,
the sign-off command after 112 (3,621 s, most of it DRC), the scan
simulations (602 s) and the layout checks (658 s) after 133 minutes. The
run printed ``2 passed, 1 failed``: ``signoff-command`` and ``scan-sim``
passed, ``layout-checks`` failed on the shift skew.

The sign-off ended ``SIGNOFF OPEN kokyu_fst (not signed off): 25 passed;
open: slack, clocks, electrical``. The placement differs from the third
pass's (the controller's cells in name order), and so do the figures:

=========================== ==============================================================
Item                        Figure
=========================== ==============================================================
setup, func, slow           -1.13 ns, 131 of 15,396 endpoints, TNS -26.97 ns;
                            ptr_3.dout[1] to backtrack.bin[2]
hold, func                  -0.069 ns slow, -0.076 ns fast (meas_data[29] to meas_in.tail_r[13])
hold, shift                 -0.038 ns slow, -0.070 ns fast (hresetn to ahb_slave.hresp)
hold, capture               -0.70 ns slow (238 endpoints), -0.28 ns fast (287 endpoints);
                            output hold -0.12 ns at scan_out[0]
clocks                      clock slew 280 ps typical on 53 of 7,132 clock pins; one
                            capture port register 0.94 ns from the mean (4 of 273 over)
electrical                  21 pins over the slew limit at the slow corner (row clock gate
                            enables, up to 3.07 ns against 2.51 ns), memory data inputs
                            up to 0.645 ns typical against 0.476 ns, one history clock
                            root at fanout 16
drc, lvs, antenna, routing  pass; 4.69 m of wire, 530,717 vias
power, ir                   pass; 94.85 mW, static drop 4.84 mV
own checks                  scan shift, scan_en and reset simulations pass; shift skew
                            0.600, 0.389, 0.755 and 0.565 ns slow (group 2 over the
                            0.6 ns limit), 0.16 to 0.25 ns fast; hold buffers 1.71%;
                            IR func 6.62/8.23 mV, shift 9.70/13.40 mV
=========================== ==============================================================

The run shows that ``make signoff`` rebuilds the block from committed
files alone. Its timing is worse than the third pass's, on another
placement of the same netlist and flow, which is why the ECO stage
(runs/routing.rst) went into the chain after it.

Third pass
----------

The third layout was built from the second pass's netlist (commit
1055727, RTL of commit 6a110d5) by the flow of commit 5125234: the groups
balanced in functional mode, hold repaired one mode a session with
functional setup and hold last, slew and capacitance repaired with
margins, the final stage from the routed design (``FINAL_FROM=5_route``).
It ran in a build folder of its own; its floorplan and placement came
from the same scripts as in the second pass, whose ordering of the test
controller's cells followed memory addresses (fixed in commit 968c570,
after this layout was built). The detailed route ran on 14 threads,
outside make, from the global-route database (runs/routing.rst).
``signoff run signoff/kokyu_fst.toml --record`` (signoff 1.6d, 13 cores,
58 minutes, most of it DRC) judged it with every check and ended with
``SIGNOFF OPEN kokyu_fst (not signed off): 26 passed; open: slack, clocks,
electrical``. The own checks (``make scan-sim``, ``clock-skew``,
``hold-buffers``, ``ir-drop``) ran on the same database and the
sign-off's parasitics and power.

================ ======= ==================================================================
Check            Result  Figure
================ ======= ==================================================================
lock, design     pass
bench, gatesim   pass    on the RTL, the synthesized and the final netlist
coverage         pass    96.97% of lines, 94.75% of branches
mutants          pass    26 of 30 and 18 of 20 in control caught
equiv, rtl       pass
structure,       pass
crossings
placement, size  pass    59,177 synthesized cells, 79,960 placed, 57.7% utilization
macros, grid     pass
routing          pass    4.61 m of signal wire, 528,252 vias, no router violation
antenna          pass
power, ir        pass    91.78 mW in the workload; static drop 4.86 mV
lvs              pass    memories as the kit's black boxes
drc              pass    862 rules, memories as the kit's black boxes; density not checked
corners,         pass
parasitics
sdc, constrained pass
exceptions
goals            pass    frame overhead 1,003 cycles, latency 1,070 cycles
slack            miss    setup func slow -0.84 ns (39 of 15,397 endpoints, TNS -10.3 ns);
                         hold func -0.10 ns slow, -0.09 ns fast; shift -0.11 ns slow (hresetn),
                         -0.09 ns fast; capture -0.36 ns slow (103 endpoints, TNS -12.5 ns),
                         -0.16 ns fast; capture output hold at scan_out[0] -0.13 ns slow
clocks           miss    clock slew 379 ps at the typical corner on 55 pins (limit 150);
                         capture port registers up to 0.82 ns from the mean (3 of 273;
                         limit 0.6)
electrical       miss    36 pins over slew at the slow corner (state memory data inputs up
                         to 1.72 ns against 0.60 ns), one over capacitance (313 fF against
                         300), two clock buffers with fanout 16; 80 ports whose net meets
                         logic with no buffer between
record           n/a     17 figures written to runs/signoff.csv
================ ======= ==================================================================

============================= ======= =============================================
Own check                     Result  Figure
============================= ======= =============================================
scan shift (16 chains)        pass    996 bits each
scan_en at every phase        pass    21,443 periods equal at every offset
four-state reset              pass    control outputs known in 690 samples
shift skew, slow corner       miss    0.609, 0.486, 0.518, 0.575 ns (limit 0.6 ns)
shift skew, fast corner       pass    0.225, 0.209, 0.197, 0.236 ns
hold buffers                  pass    1.58% of the cell area (limit 10%)
shift power                           88.2 mW at the typical corner
static drop, functional       pass    6.89 mV VDD, 8.28 mV VSS at 1.25 times the
                                      workload's per-instance power (limit 24 mV)
static drop, shift            pass    9.15 mV VDD, 13.35 mV VSS at 1.25 times
                                      88.2 mW (limit 24 mV)
============================= ======= =============================================

Against the second pass: setup -1.51 to -0.84 ns (423 to 39 failing
endpoints, TNS -111 to -10.3 ns); functional hold about the same (-0.09
to -0.10 ns), shift hold -0.37 to -0.11 ns, capture hold -0.19 to
-0.36 ns; hold buffers 6.26% to 1.58%; capacitance misses 69 to 1 (the
pointer memory outputs now pass); slew misses 40 to 36; shift skew at the
slow corner two groups over to one, by 9 ps.

What is left, and its cause as far as read:

- Setup: the worst paths run from ``ptr_5.dout`` (group 3, clocked at
  5.03 ns in the own extraction) to ``backtrack.bin`` (group 0, 4.12 ns).
  The functional balance matched the groups' means on placement
  estimates; the routed clock wires moved single branches by up to
  0.4 ns. The path itself has one 0.63 ns delay cell.
- Capture hold and the capture port skew: the functional session's setup
  repair runs after the scan modes' hold repair and gives back part of it
  (runs/clock-tree.rst), and the scan sessions judge the fast corner only,
  while sign-off's worst capture hold is at the slow corner.
- Port buffers: the flow inserts no buffer at the ports (no
  ``buffer_ports``); 80 ports meet logic directly. The second pass had 128,
  listed under the same electrical item, which its record left out.
- State memory data inputs: driven straight by ``o21ai_1`` cells of the
  state select logic over long wires; the margins of the electrical
  repair were not enough, since the estimates saw these nets far lighter
  than extraction does.
- Clock slew at leaves of the gated lane trees, and the two history clock
  roots with fanout 16, are the tree builder's; no step of the flow
  repairs them yet.

Second pass
-----------

The second layout was built from the netlist of commit 1055727 (RTL of
commit 6a110d5, synthesis keeping every register's name) by the flow of
commit fdcb31d: the bands sized by their units' cell area, hold repaired
with both corners loaded, antenna rounds after detailed routing, and the
final stage taken from the routed design (``FINAL_FROM=5_route``) without
the ECO stage (runs/routing.rst). ``signoff run signoff/kokyu_fst.toml
--record`` judged it with every check and ended with ``SIGNOFF OPEN
kokyu_fst (not signed off): 26 passed; open: slack, clocks, electrical``.
The project's own checks ran on the same database (``make scan-sim`` and
``make layout-checks``).

================ ======= ==================================================================
Check            Result  Figure
================ ======= ==================================================================
lock, design     pass
bench, gatesim   pass    on the RTL, the synthesized and the final netlist
coverage         pass
mutants          pass    26 of 30 and 18 of 20 in control caught
equiv, rtl       pass    rtl: 96 of 24,731 points (the warp's multiplier products) rest on
                         random runs, as the check allows
structure,       pass
crossings
placement, size  pass    59,177 synthesized cells
macros, grid     pass
routing          pass
antenna          pass    was 37 nets in the first pass
power, ir        pass    94.1 mW in the workload
lvs              pass    memories as the kit's black boxes
corners,         pass
parasitics
sdc, constrained pass
exceptions
slack            miss    setup func slow -1.51 ns (423 of 15,398 endpoints, TNS -111 ns);
                         hold func -0.09 ns slow and -0.07 ns fast (4 and 29 endpoints),
                         shift -0.37 ns slow, capture -0.19 ns slow
clocks           miss    clock slew 389 ps at the typical corner on 52 pins (limit 150),
                         one capture-mode port register 0.617 ns from the mean (limit 0.6)
electrical       miss    40 pins over slew, 69 over capacitance at the slow corner, one
                         clock buffer with fanout 16
drc              pass    memories as the kit's black boxes; density not checked (55 min)
goals            pass    frame overhead 1,003 cycles, latency 1,070 cycles
record           n/a     17 figures written to runs/signoff.csv, not compared
================ ======= ==================================================================

============================= ======= =============================================
Own check                     Result  Figure
============================= ======= =============================================
scan shift (16 chains)        pass
scan_en at every phase        pass
four-state reset              pass    control outputs known in 690 samples
shift skew, slow corner       miss    0.587, 0.605, 0.378, 0.625 ns (limit 0.6 ns)
shift skew, fast corner       pass    0.246, 0.235, 0.162, 0.226 ns
hold buffers                  pass    6.26% of the cell area (limit 10%)
shift power                           94.5 mW at the typical corner
static drop, functional       pass    6.96 mV VDD, 8.17 mV VSS at 1.25 times the
                                      workload's per-instance power (limit 24 mV)
static drop, shift            pass    10.43 mV VDD, 13.66 mV VSS at 1.25 times
                                      94.5 mW (limit 24 mV)
============================= ======= =============================================

Against the first pass, setup went from -7.15 to -1.51 ns and its failing
endpoints from 1,270 to 423, hold from -2.99 to -0.37 ns, the clock slew
from 1,722 to 389 ps and the slew misses from 297 to 40 pins. The nets no
longer detour round the middle row.

The worst setup path starts at ``cost_array.jump_3[0]`` (group 3, behind
the stage 3 clock gate, clock at 4.83 ns) and ends at
``cost_array.lanes[1].unit.data_jump[8]`` (group 0, behind the lane gate,
clock at 3.97 ns). The two branches are 0.86 ns apart in functional mode,
so the fast corner needs delay on that path, and the hold repair after the
tree put two delay cells there, one of which drives 301 fF and takes
2.14 ns at the slow corner:

.. code-block:: text

   3  172.3   1.088   1.070   5.902 ^ cost_array.jump_3[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   1   95.9   0.617   1.427   7.329 ^ hold31460/X (sg13g2_dlygate4sd3_1)
   4  163.5   0.277   0.554   7.883 ^ place28020/X (sg13g2_buf_4)
   5  300.7   1.887   2.140  10.023 ^ hold31461/X (sg13g2_dlygate4sd3_1)
   ...
                                 -1.513   slack (VIOLATED)

The repair judged the delay cell's net on placement estimates, which gave
it far less load. The slew misses at the state memories' data inputs
(up to 2.03 ns) are delay cells of the same kind driving long nets. The
next pass balances the gated branches of the four groups in functional
mode as well as in test mode, which removes the need for most of these
delay cells, and keeps delay cells off nets with more than one load.

The IR maps in runs/ir/ were drawn by ``make layout-checks`` in this pass.
The drop peaks at the east edge, beyond the last tap, in both modes. The
VSS peak of the first pass at a filler rail near (1,472, 733) um is gone;
its cause was not found.

First pass
----------

The first routed layout was built from the RTL of commit 0dd3825 (faster
warp, bridge toggles of design review R18) by the stages of commits 14ebe5c
(placement to the repaired clock tree) and 42635f9 (global route, antenna
repair, detailed route, final database and GDS), one stage at a time, and
judged by ``signoff run signoff/kokyu_fst.toml --record`` with every check
(figures in runs/signoff.csv). The project's own checks ran on the same
database: ``make scan-sim`` on its netlist and ``make layout-checks``.

Verdict
~~~~~~~

================ ======= ==================================================================
Check            Result  Figure
================ ======= ==================================================================
lock, design     pass
bench, gatesim   pass    12 runs on the RTL, the synthesized and the final netlist
coverage         pass
mutants          pass
equiv            pass    final against synthesized netlist, scan held off
rtl              miss    690 of 7,140 registers and 85 of 3,180 memory inputs not paired
                         with the RTL's; 35 RTL and 12 netlist registers without partner
structure        pass
crossings        pass
placement, size  pass    59,165 synthesized cells
macros, grid     pass
routing          pass
antenna          miss    37 nets over the ratio of 200, worst 287 on Metal3
power            pass    102 mW in the workload
ir               pass    3.47 mV VDD, 3.93 mV VSS (0.29%, 0.33%; limit 1.6% at the
                         simulated power)
lvs              pass    memories as the kit's black boxes
drc              pass    memories as the kit's black boxes; density not checked (62 min)
record           first   17 figures written to runs/signoff.csv
goals            pass    frame overhead 1,003 cycles, latency 1,070 cycles
corners,         pass    the kit's extraction rules are nominal only: max and min RC
parasitics               are their capacitance times 1.12 and 0.88
sdc, constrained pass
exceptions
slack            miss    setup func slow -7.15 ns (1,270 of 15,406 endpoints), typical
                         -1.40 ns; hold slow -2.99 ns, fast -2.10 ns (func and shift);
                         shift output hold -0.88 ns; pulse width -0.91 ns
clocks           miss    port registers up to 2.11 ns from the mean (limit 0.5 ns); clock
                         slew up to 1,722 ps at the typical corner (limit 150 ps)
electrical       miss    297 pins over the slew limit and 140 over capacitance at the slow
                         corner, worst 6.25 ns and 943 fF; one clock buffer with fanout 16
================ ======= ==================================================================

============================= ======= =============================================
Own check                     Result  Figure
============================= ======= =============================================
scan shift (16 chains)        pass    chains of 439 to 449 flops
scan_en at every phase        pass
four-state reset              pass
shift skew, slow corner       miss    1.79, 2.80, 3.70, 2.93 ns (limit 0.6 ns)
shift skew, fast corner       miss    1.02, 1.60, 2.38, 1.76 ns
hold buffers                  pass    1.37% of the cell area (limit 10%)
shift power                           101 mW at the typical corner
static drop, functional       pass    8.77 mV VDD, 15.21 mV VSS at 1.25 times the
                                      workload's per-instance power (limit 24 mV)
static drop, shift            pass    10.42 mV VDD, 14.64 mV VSS at 1.25 times
                                      101 mW (limit 24 mV)
============================= ======= =============================================

The functional drop of the own check is four times sign-off's at the same
power. Both VSS figures peak at one node near (1,472, 733) um, where a
filler cell's rail ends, which sign-off's reading of the grid does not
show. That node is still to be looked at.

The IR maps of both modes and rails in runs/ir/ were drawn by
``scripts/ir_map.py`` in this run of ``make layout-checks``. The drop rises
towards the east edge, 400 um beyond the last tap.

Cause
~~~~~

Before routing the same database met setup (+0.02 ns) and hold (+0.03 ns)
on estimated parasitics, and its shift skew was 0.37 to 0.52 ns. After
routing, nets that cross the middle macro row detour round it: net
``_37973_`` of the warp's projection, three pins within 484 um, runs from
x = 1,233 um west to x = 224 um and back and carries 0.59 pF (runs/routing.rst).
The worst setup path is the warp's multiplier, the worst hold paths run
between cost lanes on scan inputs, and the clock nets of several branches
took the same detours, which gives the skew at the port registers and in
the shift groups. The global route already showed it: its estimate read
setup -9.35 ns against +0.02 ns after the tree. A global route with
adjustments of 0.3 on Metal2 and Metal3 and 0.1 above, and one that also
let signals use TopMetal1 above the memories, still read -6.56 and
-7.08 ns.

The middle row (bear_1 and ptr_3 to ptr_5, y = 521.6 to 640.4 um) spans
x = 426.7 to 3,337.1 um and leaves one gap of 100 um and two of 20 um for
vertical wires, and the memories block Metal3 and parts of Metal4. 534 of
the 78,131 signal nets have pins both above and below the row. A trial
with 120 um between the pointer memories still read setup -8.47 ns on its
global routes (runs/routing.rst): long nets with weak drivers, which the
repair after the tree judged on placement estimates, weigh as much as the
detours. The next pass makes the timing repair on global routes work and
adds an ECO stage on the routed database.

Not run
~~~~~~~

``make signoff`` has not yet run end to end from a clean checkout; this
pass ran its stages one at a time while the flow was written, and its
detailed route used eight threads where the stage's setting is six. No ECO
stage exists yet.
