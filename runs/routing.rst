Routing run record
==================

The routing runs took the clock-tree database of commit 14ebe5c (faster
warp, bridge toggles of design review R18) through ``flow/route.tcl`` on six
threads.

Global route
------------

With layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4
and Metal5, the first pass overflowed and the router needed all 100 extra
iterations, 13 minutes, to end with none:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          187437         94815           50.58%             0 /  0 /  0
   Metal3          463539        281427           60.71%             0 /  0 /  0
   Metal4          461569        108503           23.51%             0 /  0 /  0
   Metal5          735973        332747           45.21%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7356168 um

Metal2 keeps a third of its tracks after the adjustment and the cells'
pins, and Metal4 carries a quarter of what it could. The adjustments on
Metal2 and Metal3 are the next thing to lower, judged at global route.

Timing repair on global routes
------------------------------

On global-route estimates the slow corner read setup -9.35 ns and hold
-5.98 ns, against +0.02 and +0.03 ns after the tree. ``repair_design``
found 151 slew and 89 capacitance violations, nets whose routed length
loads weak drivers far more than the placement estimate did, for example
a ``nand3_1`` with 0.30 pF taking 3.24 ns in a bridge read path.
``repair_timing`` then left setup at -1.39 ns over 146 endpoints, found
1,282 hold endpoints down to -5.98 ns on a scan path, and stopped:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The same scan path read +0.10 ns of hold on the global routes before any
repair. The route stage now repairs slew and capacitance only, inside an
incremental global route, and leaves timing to the extracted parasitics of
the routed design.

Detailed route
--------------

The antenna repair ran in a session of its own on the saved global routes
(136 diodes, one jumper, no violation left by the global-route check), and
``flow/detail.tcl`` then placed 146,244 fill cells and ran the detailed
router on eight threads, where the stage's setting is six. It went from
31,550 violations after the first pass and 12,157 after the second to one or
two from the 23rd pass on, and stopped after the 64th with two Metal4
spacing markers between the ``clk`` and ``rst_n`` pins on the north edge
(x = 1,881.7 um), which the pin placement then packed 0.48 um apart next to
the clock's wider wire. The pin placement now leaves an empty slot on each
side of ``clk``. Detailed routing used 5.75 m of wire and 547,670 vias,
against a placed half-perimeter of 4.7 m. After detailed routing the
antenna check found 37 nets over the ratio of 200, up to 287.

Detours
-------

Sign-off's extraction of the routed design shows nets with far more
capacitance than their span: net ``_37973_`` of the warp's projection, three
pins within 484 um, carries 0.59 pF at the slow corner. Its route runs from
the pins at x = 1,233 to 1,464 um west to x = 224 um and back on Metal4 and
Metal5. Such detours give the slew, capacitance and setup misses of the
sign-off run (Sign-off run record, First pass). The global router needed all
100 extra iterations to clear its overflow with the high adjustments on
Metal2 and Metal3, and detours of this kind are the price of that. Two
global routes of the same database then tried the adjustments alone:

======================================= ========= ========== ============== ==============
Global route                            Extra     Wire (m)   Setup estimate Hold estimate
                                        passes               (ns)           (ns)
======================================= ========= ========== ============== ==============
0.65 / 0.5 / 0.15, Metal2 to Metal5     100       7.36       -9.35          -5.98
0.3 / 0.3 / 0.1, Metal2 to Metal5       17        6.83       -6.56          -3.83
0.3 / 0.3 / 0.1, Metal2 to TopMetal1    17        6.76       -7.08          -4.38
======================================= ========= ========== ============== ==============

Lower adjustments clear the overflow sooner and shorten the wire, but the
estimate stays far from the +0.02 ns after the tree, and TopMetal1 above
the memories took only 1.7% of its tracks.

A trial floorplan then widened the spaces between the pointer memories
from 20 to 120 um, in the south and middle rows, and ran placement, the
tree, its balance and the slow-corner repair unchanged (setup +0.01 ns,
hold +0.03 ns, shift skew 0.40 to 0.56 ns on estimates), then the global
route with the adjustments of the first run. It used 6.69 m of wire with
no overflow, but its estimate still read setup -8.47 ns and hold -1.63 ns.
Its worst paths are nets that run far with weak drivers, for example in
the register read-back of the bridge a ``nor2_1`` driving 0.28 pF (2.96 ns),
since the configuration registers sit next to the units that use them all
along the die. The middle row is therefore not the only cause: the repair
after the tree sees these nets on placement estimates, and the timing
repair on global routes, which would see them, is the step that failed in
the first run. That repair, made to work, and an ECO stage on the routed
database are the next steps, with the global route judged by its timing
estimate and its detours as well as its overflow.

Second pass: bands sized by area
--------------------------------

The detours came first from the floorplan. Band N held 43% of the free
height, planned for a warp of 5,000 cells, and the warp synthesized to
23,700. Global placement filled band N to 67% and spread 11,000 warp cells,
1,500 Kalman cells and half the register file into band S, so their wires
crossed the middle row 534 times. The floorplan script now sizes the bands
by their units' synthesized cell area (band N 60.8%) and stands the pointer
memories 60 um apart, which gives a crossing between each pair (Floorplan
and power grid, Macro rows). On the same netlist every warp cell stays in
band N, and 75 nets cross the middle row.

A hard placement region for the units of band N was tried first and
dropped: global placement of the cells outside it diverged (HPWL from 1.4
to 75 mm over 2,600 iterations with the overflow held at 0.33).

The netlist of commit 1055727 (register names kept for the rtl check) then
went through the flow of commit fdcb31d to the detailed route, and to the
final stage on the detailed route's database (``5_route.odb``), without the
ECO stage:

========================= =============================== ===============================
Stage                     First pass (42635f9)            Second pass (fdcb31d)
========================= =============================== ===============================
placement setup           -0.22 ns                        -0.04 ns
shift skew after balance  0.37 to 0.52 ns                 0.38 to 0.40 ns
hold buffers after tree   1.38%                           6.27%
global route passes       100 extra                       6 extra
global route wire         7.36 m                          6.31 m
setup on global routes    -9.35 ns                        -0.81 ns (TNS -83.9)
detailed route wire       5.75 m, 547,670 vias            4.92 m, 548,033 vias
antenna after routing     37 nets                         0 (14, then 3, in two rounds)
setup, own extraction     n/a                             +0.18 ns slow
hold, own extraction      n/a                             -0.92 ns slow (TNS -153.9)
========================= =============================== ===============================

The own extraction was that of ``flow/final.tcl`` at the time (the
platform's nominal rules, slow corner, ``flow.sdc``). Sign-off's figures
for the same database are in the sign-off run record (Second pass).

Hold repair and setup
~~~~~~~~~~~~~~~~~~~~~

After the tree, hold had been repaired in a session with the fast corner
alone. That session cannot see setup at the slow corner, and on the
second-pass floorplan it put 662 delay cells onto paths from the cost
array's base registers into its lanes, which then missed setup by 2.06 ns
at the slow corner (placement estimates). The worst path at global route
carried six of them. A session with both corners loaded leaves out a hold
buffer that would break setup: on the same database it kept setup at
-0.09 ns and left fast-corner hold at -0.18 ns (one-corner check). The
flow repairs hold that way since commit 0199ebd. In the second pass it took
6.27% of the cell area in hold buffers, more than the fast corner alone
needs, because the timer gives the generated scan clocks the slow latency
up to their gates in such a session.

Timing repair on global routes was tried again and stopped with
``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
(242, 2) usage=65535``, an underflow in the incremental router, after it
had taken setup from -2.31 to -0.34 ns. It is left out of the route stage.

ECO stage
~~~~~~~~~

``flow/eco.tcl`` was run on the routed design of a trial build (the older
netlist, hold repaired with the fast corner alone). Its first form, which
kept the wires of untouched nets, stopped in the detailed router with
``[ERROR DRT-1010] Unsupported non-orthogonal wire`` on nets it had not
touched. The present form removes every signal wire and routes the design
again along its global routes (32 minutes on six threads, then antenna
rounds from 79 to 4 to 0 nets). Its setup repair at the slow corner took
the extracted setup from -2.17 to -0.17 ns, but its hold repair then put
delay cells onto nets that the resizer saw without parasitics
(``EST-0027``), and after routing setup read -2.81 ns (TNS -325 ns). The
stage is therefore left out of the sign-off run of this pass. The resizer
needs estimates for the nets it creates before the stage can be used.

Second ECO trial (commit 5125234)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage now takes its parasitics through SPEF files, one a corner
(``flow/extract.tcl``), and repairs against the functional SDC alone. On
the second pass's routed database it read setup -1.68 ns (TNS -200 ns) and
hold -0.56 ns at the start, the same setup that the sign-off's own SPEF
gives in a session of the same kind. Its repair resized 457 instances,
inserted 3 buffers for slew and capacitance and 67 hold buffers; then,
with every signal wire removed, ``global_route -end_incremental`` stopped
with ``[ERROR GRT-0232] Routing congestion too high``. The stage stayed
out of the default chain, and the final stage took the detailed route's
database. Not tried: keeping the wires of nets that the repair did not
touch and removing those that the router rejects (``DRT-1010``), net by
net.

ECO in sessions (commits 2769b48 to b08c9fe)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage was rewritten as one OpenROAD session a mode and corner
(``flow/eco.tcl``) and a detailed route of its own
(``flow/eco_route.tcl``), and was tried on the third pass's routed
database, scripts run directly, eight threads for the sessions and ten for
the route:

* Each session starts an incremental global route, edits, legalizes only
  the cells that it added or resized (every other cell locked), and ends
  the incremental route, which keeps the global routes of untouched nets
  and gives the changed ones new guides (``GRT-0304``, a route not
  restored from its guides, was printed for three nets). The resizer's
  own legalization during hold repair still moved 188 cells in the first
  trial; their nets lose their wires like the changed ones.
* Keeping the wires of untouched nets failed: the detailed router stopped
  with ``[ERROR DRT-1010] Unsupported non-orthogonal wire`` on 99 nets,
  memory and port pins among them, whose off-grid jogs it had written
  itself. The route session therefore removes every signal wire and
  routes the design again along the kept and new global routes: 44 and
  46 minutes on ten threads, three antenna rounds (92, 7 and 5 nets),
  no router violation.
* First trial (hold repairs of the scan modes first, nothing held): the
  capture and shift sessions put 341 delay cells into paths that
  functional mode needs, and the functional session read setup -1.07 ns
  (TNS -114 ns) before its repair. With a guard list of 13,610 nets under
  0.8 ns of functional slack the routed result read setup -1.80 ns (TNS
  -19.2 ns) and hold -0.10 ns: the sessions saw nets that they had
  created with no parasitics at all, so delay cells on long unrouted nets
  looked free, and after routing three of them took 1.30 to 1.53 ns on an
  input path (meas_data[8] to meas_in.head_zm[8]). A port buffer on
  ``hresetn``, which a port drives and the guard had left out, and a hold
  buffer behind it made the reset input miss its bound by 0.61 ns.
* Second trial (structural session first): setup -0.52 ns (TNS -10.6 ns)
  and hold -0.07 ns after routing (own extraction, functional mode, both
  corners), against -0.84 ns and -0.10 ns before the ECO; the worst paths
  now end at the cost array's clock gate enables. Nineteen drivers were
  left over the fanout limit, up to 21, most of them the ECO's own port
  and drive buffers after the setup repair's buffer removal.
* From commit 1add53b every session estimates all nets from placement
  and reads the extracted SPEF over the estimates, so that a changed or
  new net carries an estimate; the structural session unroutes what it
  changed and extracts again before that. On the third pass's design the
  structural edits then read setup -0.36 ns (TNS -4.3 ns), against
  -0.99 ns before them. From commit b08c9fe the new buffers take at most
  eight loads each, the sessions set the fanout limit for the resizer,
  and repair_design runs again after the setup repair.
* With an incremental global route open, the functional session's setup
  repair on placement estimates stopped with ``GRT-0703`` (no routing
  segment at a pin), and a clean-checkout run of commit 2769b48 stopped in
  its hold repair with ``RSZ-3009`` (a port whose only load was a held
  hold buffer). From commit dd44efe the sessions keep no global route and
  the hold buffers are held for the setup and electrical repairs only; the
  route session removes every signal wire and runs global route (no
  overflow), antenna repair, fill, detailed route (about 20 minutes on
  eight threads) and antenna rounds (9 nets, then none). The fourth pass
  (Sign-off run record, Fourth pass) is the first routed result of that
  form: setup -0.69 ns (TNS -8.4 ns) and hold -0.04 ns in the own
  extraction.

Own extraction
~~~~~~~~~~~~~~

``extract_parasitics`` alone leaves most nets without annotated
parasitics in the timer. On the second pass's final database, with the
functional SDC at the slow corner, it read setup +0.18 ns (TNS 0), while
the same parasitics, written and read back as SPEF, read -1.28 ns
(TNS -60 ns), and the sign-off's slow SPEF -1.68 ns (TNS -200 ns); the
sign-off's SPEF equals the nominal one but for its capacitance unit (1.12
at the slow corner, 0.88 at the fast one). The cut resistance made no
difference to the extracted parasitics. Since commit 5125234 the final
stage and the ECO stage extract through ``flow/extract.tcl``, which
writes one SPEF a corner with that unit and reads it back; on the second
pass's final database it gave the sign-off's -1.68 ns. The figure
"+0.18 ns, own extraction" in the run table is therefore not a timing
result. The final stage now reads its slow-corner SPEF before and after the
functional SDC, as sign-off does, so that the port budgets pick their
reference pins on the extracted clock arrival. A second session
(``flow/final_report.tcl``) times the same extraction with sign-off's
standard-cell Liberty, the platform's earlier revision of the slow library,
beside the kit's revision that the flow closes against.

Third pass (flow of commit 5125234)
-----------------------------------

The second pass's netlist (commit 1055727) through the flow of commit
5125234 (functional group balance, hold one mode a session, electrical
repair with margins), in a build folder of its own: six threads up to
global routing, then the detailed route on 14 threads, run outside make
from the global-route database after an earlier detailed route of the
same database had been ended before it finished. The final stage ran on
the detailed route's database (``5_route.odb``).

========================== ===================== =====================
Stage                      Second pass (fdcb31d) Third pass (5125234)
========================== ===================== =====================
global route wire          6.31 m                5.96 m
setup at global route      -0.81 ns (TNS -83.9)  -0.56 ns (TNS -18.0)
hold at global route, slow -0.65 ns              -0.24 ns
electrical repair there    7 cap, 4 slew misses  16 cap, 17 slew misses
detailed route wire        4.92 m                4.61 m
vias                       548,033               528,252
router violations          0                     0
antenna nets after route   14, 3, 0 in rounds    0 after the first
========================== ===================== =====================

Figures at global route are the flow's own (``flow.sdc``, slow corner,
global-route estimates); the electrical row counts what the repair found
at its margins. The detailed route took 16 minutes on 14 threads.

The final stage's own extraction (``flow/extract.tcl``, ``flow.sdc`` at
the time, slow corner) read setup -0.99 ns (TNS -23.8 ns) and hold
-0.72 ns. The worst setup path again crosses groups: from
``ptr_5.dout[53]`` (group 3, clock at 5.03 ns) to ``backtrack.bin[1]``
(group 0, clock at 4.12 ns). The functional balance had brought the group
means within 0.16 ns on placement estimates (group 0 from 4.52 to 4.91 ns,
group 3 from 4.57 to 4.97 ns); the routed clock wires moved single
branches by up to 0.4 ns from those estimates, so the balance holds for
the means and not for every branch. A balance against global-route or
extracted parasitics is the next step; not tried.

ECO route keeping the untouched nets' wires (fifth pass)
--------------------------------------------------------

The ECO's route session removes every signal wire and routes the design
again, and the fourth pass's functional setup went from -0.05 ns (the
functional session, changed nets on placement estimates) to -0.69 ns
after that route. A trial on the ECO database of the clean-checkout run
of commit 1e545e3 (``5_eco_func.odb``, 79,333 nets still routed) kept the
wires of every net that the sessions had not changed, on six threads:

* A decoder of the stored wires (the detailed router's reader misjoins a
  segment at a turn whose next point carries a wire extension, and stops
  with DRT-1010) found no such wire in the detailed route's own database
  (``5_route.odb``), but 2,119 in the ECO's: the sessions' extraction
  stores the untouched nets' wires again, as connected paths with such
  turns. Those nets were unrouted too.
* The router then stopped in its first pass with DRT-1231 (no access
  point) on the scan inputs of three registers
  (``regs.ego_lateral[10]``, ``regs.frame_p1[2]``, ``state_0_1.dout[20]``),
  whose nets the sessions had changed and which carried no wire.

The route session therefore still routes every net afresh; the trial's
scripts were not kept. The clean-checkout run's own fresh route of the
same database gave setup -0.69 ns (TNS -8.39 ns) and hold -0.04 ns, the
fourth pass's figures to the picosecond.

Placement estimates against routed wires (fifth pass)
-----------------------------------------------------

The ECO's sessions time the nets that they change on placement estimates
(the platform's ``setRC.tcl``) and every other net on the extraction of
the routed wires. On the fifth pass's routed ECO database (``5_eco.odb``,
its own extraction at the slow corner, ``flow/extract.tcl``) each signal
net of two or more pins was timed both ways, 79,339 nets; the ratio is
extracted over estimated total capacitance, pins included:

=============== ====== ================ ====== ========================
extracted       nets   ratio of sums    median 90th percentile
=============== ====== ================ ====== ========================
under 20 fF     63,854 1.025            1.009  1.143
20 to 50 fF      9,906 1.046            1.050  1.179
50 to 100 fF     3,836 1.092            1.069  1.348
100 to 150 fF      865 1.171            1.167  1.474
150 to 200 fF      355 1.247            1.256  1.548
over 200 fF        523 1.305            1.305  1.547
=============== ====== ================ ====== ========================

The long nets route with detours that the Steiner estimate does not see.
The fifth pass's worst setup path read +0.07 ns in the ECO's functional
session and -0.71 ns after the route (the route session's own report),
0.29 ns of it in ``backtrack.select_bin[13]``, whose output net was
estimated at 0.138 pF and routed at 0.184 pF. Since commit 6a3a2e6 the
functional session scales the signal wires' capacitance per micron by
1.25 for its estimates (``eco_scale_signal_wires``, ``flow/eco_procs.tcl``),
which gives that net 0.177 pF; the hold sessions keep the platform's
values. The first version read the SPEF again after the setup repair to
give the hold repair the plain estimates, which annotated the nets that
the setup repair had split with their old wires (STA-1651); the
estimates are now made once per session.
