# kokyu-fst

kokyu-fst is the temporal free-space tracker of a stereo vision SoC. Once per
frame it takes the 480-column free-space boundary of the stereo matcher,
warps last frame's tracked boundary by the vehicle's ego-motion, fuses the
two in a per-column Kalman update, smooths the result by dynamic programming
over 96 depth bins and sends the smoothed boundary on. It is one flat block
in IHP SG13G2 with 14 SRAM macros, timed at 137.5 MHz at the slow corner
(1.08 V, 125 C), with full scan on four staggered shift clocks. It is handed
to chip integration as a hard macro (Integration document).

![placed layout](runs/kokyu_fst_place.png)

The picture is the placed database without its power grid: the three macro
rows, the standard cells between them and the pins on all four edges. The
routed layout is in runs/kokyu_fst_route.png.

**Release 1.2: commit 42cc2af**, the signed-off layout of the RTL at the
head. Its figures come from the fifteenth pass, `make signoff THREADS=4
ROUTE_THREADS=12 SIGNOFF_THREADS=8` of commit 9252fb3, whose RTL is that
of a4e1814 (Sign-off run record, fifteenth pass): its sign-off command
ended `SIGNOFF PASS kokyu_fst: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record` and the make `8 passed, 0 failed`. The
make ran in a fresh clone on the build folder that a make of a4e1814 had
filled from empty up to global route in the session before: no input of
those stages changed after a4e1814, so the make kept them and redid
detailed routing and every stage after it. Commit 42cc2af adds that
run's `runs/signoff.csv` and pictures to 9123f61, which changes only the
README and the Specification after 9252fb3, so nothing that a stage reads
changes. `make release` of 42cc2af in a fresh clone, its build folder
linked to the fifteenth pass's, ended `SIGNOFF PASS kokyu_fst: 30
passed; not applicable: frozen, rebuilt, levels, faults` in 18 min 19 s,
with nothing else running, and nothing pending.

After release 1.2 the head changes tests alone: CI lints the RTL for
selects outside their vectors (`make lint`), and the bench's reversed run
goes on to the distant case, whose cost-array sums stand near the top of
their range (Verification document, section "Selects outside a vector").
The RTL, constraints and flow are those of the release. `make signoff` of
4222e0a from an empty build folder (the sixteenth pass, Sign-off run
record) rebuilt the release's layout with the same figures, wrote a
`runs/signoff.csv` equal to the committed one, and ended `SIGNOFF PASS
kokyu_fst: 29 passed` with 8 of 8 steps passed; its gate-level runs
include the distant case.

Against release 1.1 it mends the frame period for ego-motion sets
committed late (Design review R20, Verification document):

- Release 1.1 ran the warp of frame n+1 behind the kalman of frame n and
  gave every source five or six bearing reads, so a set committed in the
  last cycles of the forward pass before left the warp to run alone
  after it, for about 3,100 cycles, and frames along a street took up to
  9,845 cycles at L = 6 against the figure of 8,780.
- The warp search now keeps a window of 16 bearing sums that follows the
  targets (commits d269ab8, f066849, 3c478c5, c2c941d, 666a9ff and
  a4e1814). A source whose target lies in the window takes no bearing
  read, any other takes at most six, and along a street the warp takes
  about two cycles a source, so it ends inside the drain and the
  backtrack however late the set came.
- The test: the top-level bench's workload run has avenue frames whose
  sets are committed in the last 100 cycles of the forward pass before
  (`+next_commit=end`). On release 1.1's RTL it fails with "avenue frame
  1 period 9845 cycles over 8780 with its set committed 67 cycles before
  the last column of frame 0"; on release 1.2 every frame of that run
  takes 8,672 cycles.
- Where targets jump far, or the bearing table's steps change much
  within 16 columns, a set committed that late still delays the next
  forward pass, by up to about 3,700 cycles (Specification, Frame
  schedule; open items).

The scan groups were rebalanced for the larger warp (aef052c, 6f8d149),
the outline is again the one solved at RTL freeze (3,763.68 x 1,073.52 um,
52.37% starting utilization with this netlist), global placement changed
(25600b7, Placement run record), and the flow has a last repair stage,
`make fix` (985fa0a, 95e4f6e), which buffers long memory input wires and
heavy memory outputs and repairs the last setup paths before the final
stage.

**Release 1.1: commit e319fb6**, the previous release, from the
fourteenth pass (Sign-off run record). It mends four functional faults
and one reset order of release 1.0.1 (Design review R19), and its warp
runs behind the kalman, which is the cause of the late-set frames above.
**Release 1.0.1: commit fd412e8**, and **release 1.0: commit b6f38f4**,
the releases before it, came from the thirteenth and eleventh passes.

**RTL freeze: commit 6a110d5.** The RTL under `rtl/` is frozen as it stands
at that commit. A later change to it needs a reason from a report, a review
or a failing test, written in its commit message; ba0d2d2, 4de4ee4,
d269ab8, f066849, 3c478c5, aef052c, 6f8d149, c2c941d, 666a9ff and a4e1814
are such changes.

## Targets

Every figure is the fifteenth pass's (release 1.2): sign-off's from its
sign-off command (`runs/signoff.csv` and the command's report), with the
platform's standard-cell Liberty (revision 0.1.3), and the project's own
checks from the same make, among them `kit-timing` with the kit's Liberty
(revision 0.1.4) on sign-off's parasitics. Release 1.1's figures are given
where they differ in kind.

| Target (specification) | Limit | Measured | Check | State |
|---|---|---|---|---|
| Setup, all modes, slow corner | met | sign-off (0.1.3): func +0.263 ns; shift and capture +3.00 ns; kit (0.1.4): func +0.125 ns; shift and capture +2.95 ns; both on `frame_ctrl.warp_tag[0]` into `warp.merge.stored_variance[13]` | sign-off slack; own kit-timing | met, both revisions |
| Hold, all modes, slow and fast | met, +0.03 ns kept | sign-off (0.1.3): fast: func +0.056 ns, shift and capture +0.073 ns; slow: at least +0.167 ns; kit (0.1.4): fast: func +0.0104 ns (`warp.merge.even_queue.entry_variance[0][14]` into `state_0_0`'s `A_DIN[30]`, 1 endpoint under 0.03 ns), shift +0.045 ns, capture +0.0134 ns (`cost_array.lanes[1].unit.candidate[4]` into `cost_array.quad_candidate[4]`, 2 endpoints under 0.03 ns); slow: at least +0.089 ns | sign-off slack; own kit-timing | met with both revisions; +0.03 ns kept with sign-off's, not in func and capture at the fast corner with the kit's (open items) |
| Input and output delays | 2.9 / 5.5 / 9 ns | constraints pass sdc, constrained and exceptions; port registers within the skew limit in every mode and corner | sign-off | met |
| Electrical limits | Liberty and SDC | slew, capacitance and fanout clean in every mode and corner; worst slew `state_1_1`'s `A_BM[31]` 0.480 ns against 0.595 ns, worst load `ptr_3`'s `A_DOUT[4]` 54.6 fF against 64 fF (slow corner) | sign-off electrical | met |
| Skew within each shift group | 0.6 ns | 0.484, 0.455, 0.467, 0.485 ns slow; 0.183 to 0.251 ns fast | own clock-skew check on sign-off's parasitics | met |
| Hold buffers | 10% of cell area | 3.01% (2,162 cells) | own hold-buffers check | met |
| Static IR drop, functional | 24 mV at 1.25 x power | 8.64 mV VDD, 10.35 mV VSS at 1.25 x 97.66 mW (own check); sign-off ir passes (3.71 mV VDD, 4.90 mV VSS at the workload's power) | own ir-drop check, sign-off ir | met |
| Static IR drop, shift | 24 mV at 1.25 x power | 11.55 mV VDD, 14.41 mV VSS at 1.25 x 99.65 mW | own ir-drop check | met |
| Latency, last column to first boundary word | 1,100 cycles | 1,070 cycles (`bench_max_latency_cycles`) | sign-off goals | met |
| Frame overhead beyond 480 x 96/L cycles, without backpressure, SPAN_CAP at most 96/L and each set committed before the forward pass of the frame before ends; in scenes whose targets jump far, or with a bearing table whose steps change much within 16 columns, early enough for the warp to follow the kalman (Specification, Frame schedule) | 1,100 cycles | 992 cycles (`frame_overhead_cycles`; `bench_frame_cycles` 8,672 at L = 6): every frame of the workload run takes 8,672 cycles, its avenue frames with each set committed in the last 100 cycles of the forward pass before, and its jumps frames (large target jumps) with each set committed 10 to 300 cycles after column 0 of the frame before; jumps frames committed in the last 100 cycles take up to 10,368 cycles (a bench copy of 666a9ff, not a project run); release 1.1: avenue frames up to 9,845 cycles | sign-off goals | met; release 1.1 misses it with late sets |
| Outline at RTL freeze | 4,045,000 um² | 4,040,386 um² (3,763.68 x 1,073.52 um, the outline of RTL freeze); release 1.1: 3,976,628 um² | sign-off goals | met |
| Lanes L | 6 to 12, nearest 30,000 cells | 6 | First synthesis and the number of lanes (run record) | set |
| Cells | about 30,000 (sign-off's planned figure 60,000, ceiling 1.5 times that, 90,000, buffers and ties aside) | 59,881 logic cells (59,949 synthesized), 77,079 standard cells placed (Cells by kind run record); release 1.1: 56,848 logic cells | sign-off size | within the ceiling, far from the specification's plan |
| Starting utilization | 52% | 52.37% of the outline of RTL freeze | floorplan check (52 +- 0.5%) | met |
| Scan groups and chains | 23 to 27% each; 16 chains within 5% | 1,840 / 1,818 / 1,793 / 1,800 flops, chains of 448 to 460 (2.7%) | placement | met |
| Scan shift, scan_en phases, four-state reset | pass | all pass on the final netlist, with the hand-off scan description | own make scan-sim | met |
| Testbench, gate-level runs | pass on RTL and netlists | bench 17 of 17 items, gatesim 24 of 24 | sign-off bench and gatesim | met |
| Coverage | 90% of lines and branches | 97.34% lines, 95.71% branches (release 1.1: 97.09%, 95.25%) | sign-off coverage | met |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 (release 1.1: 26, 18) | sign-off mutants | met |
| LVS | clean | pass | sign-off lvs | met |
| DRC | clean | pass, the kit's deck (memories as the kit's black boxes; density not checked) | sign-off drc | met |
| Power | none set | 97.66 mW in the functional workload at the typical corner | sign-off power | recorded |

Worst slack by mode and corner on the fifteenth pass's layout and sign-off's
parasitics, in ns: sign-off's figures with the platform's Liberty
(revision 0.1.3), `make kit-timing` with the kit's (revision 0.1.4); hold
includes the output ports.

| Mode, corner | Setup 0.1.3 | Setup 0.1.4 | Hold 0.1.3 | Hold 0.1.4 |
|---|---|---|---|---|
| func, slow | +0.263 | +0.125 | +0.167 | +0.089 |
| func, fast | +2.619 | +2.575 | +0.056 | +0.0104 |
| shift, slow | +3.001 | +2.945 | +0.225 | +0.170 |
| shift, fast | +4.128 | +4.086 | +0.073 | +0.045 |
| capture, slow | +3.001 | +2.945 | +0.225 | +0.149 |
| capture, fast | +4.128 | +4.086 | +0.073 | +0.0134 |

Release 1.1 (the fourteenth pass) had +0.304 ns of functional setup and
+0.045 ns of capture hold at the fast corner with revision 0.1.3, and
+0.0025 ns of capture hold at the fast corner with revision 0.1.4.

## Using the repository

The project needs the machine's tools where they lie: GNU make, Yosys (with
read_slang, which sign-off uses), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, tclsh with tcllib (the Makefile reads `design.json` through
its json package), the IHP SG13G2 kit in `$PDK_ROOT` (default `/opt/pdk`) and
its OpenROAD platform in `$FLOW_HOME` (default `/opt/orfs/flow`), and the
`signoff` command, which is the project's sign-off and the only judge of it.
Python 3 runs the reference model with its standard library alone, and the
IR maps of `make ir-drop` need numpy.

The test command is

    make ci

which runs the RTL lint (`make lint`: every constant select inside its
vector), `signoff run signoff/kokyu_fst.toml --only lock,design,bench,mutants,coverage`,
synthesis with the scan group report, the flow through placement and scan
stitching, `signoff run --early` on the placed database, and the floorplan
and scan check. CI calls it from `.ci/run`.

| Target | What it builds |
|---|---|
| `make synth` | `build/synth/kokyu_fst.v`, reports per unit and scan group, and each mode's timing on the netlist alone |
| `make floorplan`, `pdn`, `place` | `build/kokyu_fst/1_floorplan.odb`, `2_pdn.odb`, `3_place.odb` (scan chains stitched) |
| `make cts` | `4_1_tree.odb`, `4_2_balance.odb` (spread leaves split, far branches fed from near taps, trees balanced for the scan modes), `4_2_func.odb` (groups balanced in functional mode), `4_3_setup.odb`, `4_4_hold_shift.odb`, `4_4_hold_capture.odb`, `4_cts.odb` (hold one mode a session, functional setup and hold last) |
| `make route` | `5_1_grt.odb` (global route, antennas), `5_route.odb` (fill, detailed route, antenna rounds) |
| `make eco` | `5_eco_structure.odb` (clock leaves, clock fanout, port buffers, slow nets), `5_eco_skew.odb` (shift skew of each group on the routed tree), `5_eco_guard.txt` (nets the scan-mode repairs leave alone), `5_eco_capture_slow.odb` to `5_eco_shift_fast.odb` (hold, one mode and corner a session), `5_eco_func.odb` (functional setup and hold, both corners), `5_eco.odb` (detailed route again), each on extracted parasitics |
| `make touch` | `5_touch_skew.odb` (shift skew of each group on the routed tree: clock buffers above late leaves sized up, buffers ahead of early subtrees), `5_touch_setup.odb`, `5_touch_func.odb`, `5_touch_shift.odb`, `5_touch_capture.odb` (cells on failing setup paths sized up, delay cells at register inputs failing hold in each mode at the fast corner), `5_touch.odb` (route of the changed nets alone) |
| `make fix` | `5_fix.odb`: memory inputs over 0.40 ns of slew get buffers along the line from their driver, memory outputs over 55 fF a buffer beside the pin, and on the worst path of each endpoint under 0.10 ns of functional setup a buffer far from its only driver moves beside it and stages of drive 1 or 2 on long or wide nets are sized up, in rounds; the changed nets are routed again (flow/eco_fix.tcl) |
| `make final` | `6_final.odb`, `.def`, `.v` and `6_final.gds`, from `5_fix.odb`, and the functional timing reports on the final extraction with the kit's and with sign-off's standard-cell Liberty |
| `make views` | hand-off views in `build/kokyu_fst/views/` (after `make signoff-command`, whose parasitics they read): LEF, pin order, netlist, SPEF per corner, Liberty per corner (one session a corner), plain SDC per mode (timed against the mode SDC at the slow and fast corners), scan chain description, clock insertion delay at the port registers |
| `make views-sdc-fault` | the hand-off SDC check on a copy of the shift SDC without one generated clock, which must fail |
| `make views-latency` | the clock insertion delay table alone (`kokyu_fst_latency.txt`), also part of `make views` |
| `make taps` | `signoff/kokyu_fst.taps.toml` from the taps that the grid places, committed because `make signoff` does not rewrite it |
| `make early` | `signoff run --early` on the placed database |
| `make check` | the floorplan and scan check on the placed database |
| `make scan-sim` | the scan chain description against the chains traced in the final netlist, then scan shift (every flop at its described position), scan_en at every phase and four-state reset on that netlist |
| `make layout-checks` | shift skew, hold-buffer area, static drop of both modes and IR maps |
| `make cell-kinds` | the final database's cells by kind, with their area (`build/checks/cell_kinds.txt`) |
| `make signoff-command` | `signoff run --record` on the final database and GDS |
| `make kit-timing` | the final database on sign-off's parasitics with the kit's standard-cell and memory Liberty (revision 0.1.4), every mode at the slow and fast corner, setup and hold; fails on a negative slack or a missing line |
| `make signoff` | every stage from synthesis to GDS, then `signoff-command` with `scan-sim`, `hold-buffers` and `cell-kinds` beside it, and `views`, `clock-skew`, `ir-drop` and `kit-timing` after it (their results and times in `build/steps/`) |
| `make release` | `signoff run --release` on what the build folder holds, in `build/signoff_release` (it builds nothing) |
| `make picture`, `picture-final` | `runs/kokyu_fst_place.png`, `runs/kokyu_fst_route.png` |
| `make bench` | the testbench under Verilator, outside signoff |
| `make lint` | Verilator's lint of the RTL at the top's parameters, failing on a bit or part select outside its vector (`build/lint/lint.log`) |

Each stage is redone when the content of its inputs changes. `make signoff`
runs outside CI. Its wall time on this machine (15 cores) with `make signoff
THREADS=4 ROUTE_THREADS=12 SIGNOFF_THREADS=8` from an empty build folder:

| Run | Conditions | GDS after | Sign-off command | Whole make |
|---|---|---|---|---|
| Sixteenth pass, commit 4222e0a (the release's layout, the head's bench) | from an empty folder in a fresh clone: a make of the GDS (02:05 to 04:17), beside CI for its first 20 minutes, then `make signoff` on that folder, which kept every stage (04:18 to 05:33) | 2 h 12 min | 68 min | 3 h 28 min (both makes) |
| Fifteenth pass, commit 9252fb3 (release 1.2) | stages to global route from an empty folder in a make of a4e1814 in the session before (13:32 to 13:59); this make from detailed route on (14:46 to 17:12), nothing else running but single-thread sessions of a few minutes (Sign-off run record) | 89 min after this make's start | 51 min | 2 h 26 min (this make) |
| Rebuild of commit b6f38f4 (release 1.0) from a clean clone | nothing else running | 88 min | 47 min | 2 h 21 min |
| Fourteenth pass, commit 8e69d03 (release 1.1) | stages to the ECO from an empty folder in its first start (20:42 to 22:22); the last make on a copy of that folder from the touch-up on, beside the second start's sign-off steps (Sign-off run record) | 24 min after the last make's start (2 h 4 min for the first start's GDS) | 75 min | 1 h 51 min (last make) |
| Thirteenth pass, commit 31f4a12 (release 1.0.1) | nothing else running but single-thread sessions of a few minutes (Sign-off run record) | 158 min | 74 min | 4 h 1 min |
| Twelfth pass, commit 9d3b6e5 | touch-up trials beside it for its first two hours | 167 min | 80 min | 4 h 16 min |
| Tenth pass, commit 24402e1 | other runs beside it | 161 min | 97 to 106 min | 4 h 43 min |

The stages to the GDS are placement, the tree and its repairs, global and
detailed route, the ECO with its route and the touch-up with its route.
The sign-off command, whose DRC takes most of its time, runs beside the
scan simulations (18 to 30 minutes) and the hold-buffer and cell checks.
The views, the clock skew, the IR check and the timing with the kit's
Liberty read the command's extraction and power, so they follow it.
Every step writes its log, result and time to `build/steps/`. A make that
touches the stages must be given the thread count that built them
(`ROUTE_THREADS=12` here), which the content stamps include: without it,
even `make picture-final` rebuilds the chain from the tree.

### Rebuilding from a clean clone

    git clone <repository> kokyu-fst
    cd kokyu-fst
    make signoff THREADS=4 ROUTE_THREADS=12 SIGNOFF_THREADS=8

Make creates `build/`, which git ignores. It may also be a link to an
empty folder elsewhere, made before the first make. Without the settings
the defaults are `THREADS=4`, `ROUTE_THREADS=6` and `SIGNOFF_THREADS=8`,
and the steps after the GDS run up to eight at a time. `make signoff`
builds every stage from synthesis to the GDS and then runs its eight
steps (`signoff-command`, `scan-sim`, `views`, `hold-buffers`,
`cell-kinds`, `clock-skew`, `ir-drop`, `kit-timing`). Its last line counts the steps
that passed and failed. The sign-off command's verdict is the last
`SIGNOFF` line of `build/steps/signoff-command.log`, and `--record` writes
its figures to `runs/signoff.csv`. The block is signed off when that line
reads `SIGNOFF PASS` and every step has passed. `make release` then
applies the release bars to the same build (18 min 19 s for release 1.2,
1,422 s for release 1.0.1, since a release of this size leaves out the
kit's extra DRC rules, which the sign-off command has run).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; SRAMs, clock gates, clock multiplexers and synchronizers behind wrappers |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-accurate reference model and the generator of the bench's cases |
| `tests/cases/` | case files written by `model/gen_cases.py` |
| `tests/unit/` | unit benches of the warp, the array, the Kalman path and the control units |
| `tests/scan/` | scan shift, scan_en phase and four-state reset simulations on a netlist, and the check of the scan chain description against the netlist |
| `constraints/` | one SDC per mode (func, shift, capture), the flow's merged SDC, and the clocks, budgets and exceptions that all four read |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one per stage |
| `scripts/` | group report, floorplan check, layout checks, cell kinds |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, clocking, floorplan, units, model, verification, integration, design review |
| `runs/` | run table, records and layout pictures |

## Open items

- The `make fix` stage treats a memory's `A_CLK` like a data input: on
  the fifteenth pass it put one repeater each on the clock nets of
  `state_0_0` and `state_0_1` (0.45 and 0.51 ns of slew at the flow's
  reading). The layout was timed and signed off with them, and the clock
  skew check passed, but clock pins belong to the tree's sessions; the
  stage is unchanged.
- Global route (`5_1_grt.odb`) read functional setup at -0.90 ns and
  hold at -0.68 ns on the fifteenth pass, against -0.64 and -0.64 ns on
  666a9ff's, on the router's estimated parasitics; the ECO sessions, the
  touch-up and the fix stage closed it (+0.13 ns with the kit's Liberty
  before the final stage). Which paths made those figures was not read.
- The ECO's structure session and the touch-up's setup session buffer a
  slow memory input beside its driver, which does not help when the wire
  itself is long; the `make fix` stage now adds buffers along such wires
  after them. The two sessions are unchanged.
- The route of the changed nets in `flow/eco_fix.tcl` repeats the
  touch-up's (`flow/eco_touch.tcl`, step route) rather than sharing it, so
  that the touch-up's stamp, and the stages that this pass had built, did
  not change.
- Where targets jump far from one source to the next, or the bearing
  table's steps change much within 16 columns, a set committed at the
  end of the forward pass before still delays the next forward pass,
  by up to about 3,700 cycles (Specification, Frame schedule). A copy of
  the bench with the jumps case committed that late gave frames of up to
  10,368 cycles at 666a9ff (release 1.0.1 gave 10,911 on those frames
  however early the set came).
- The bound of about 7.6 bearing-port cycles a source, under which the
  warp keeps pace with the kalman up to L = 12, assumes a bearing table
  whose steps change little over 16 columns, so that a waiting record
  takes at most about four slides; it is argued in Units, Warp, not
  measured for other tables.
- With the kit's Liberty (revision 0.1.4), hold at the fast corner is
  +0.0104 ns in functional mode (one endpoint under +0.03 ns,
  `warp.merge.even_queue.entry_variance[0][14]` into `state_0_0`'s
  `A_DIN[30]`) and +0.0134 ns in capture mode (two endpoints,
  `cost_array.lanes[1].unit.candidate[4]` into
  `cost_array.quad_candidate[4]`), less than the +0.03 ns that the block
  aims at; with sign-off's Liberty the same modes have +0.056 and
  +0.073 ns. Not yet repaired.
- The warp keeps pace with the kalman while SPAN_CAP is at most 96/L
  (Specification, Frame schedule). A wider SPAN_CAP lets a scene with
  many wide spans delay the warp by the columns of those spans beyond
  96/L; no bound is measured for that case.
- The block is built and signed off at L = 6 only. A copy of the bench
  built by hand with LANES = 12 (not one of the project's runs) gave
  frames of 4,832 cycles (3,840 + 992) with every word correct at
  666a9ff, the avenue frames with late sets included (release 1.0.1:
  4,851 to 4,858).
- The flow's own fanout report counts antenna diodes as loads of a net:
  on the fifteenth pass's final database it lists
  `backtrack.select_bin[75]` (8 diodes and 5 cell inputs) and
  `eco_drive_483` (8 diodes and 4 cell inputs) over the limit of 8, while
  sign-off's electrical check counts the cell loads alone (5 and 4) and
  passes.
- Cells tied to a constant and a tie cell on the reset pin of every scan
  flop without a reset (Cells by kind run record) are left for area
  recovery.
- Seven mutants survive the sign-off mutant check at the head, listed
  in the Verification document (section "Mutant survivors"); the bars
  pass with them. Six cannot change a port. One in the warp search (the
  `aimed` flag toggling after a frame's start) can move a late warp's
  frame by a few cycles; no run of the top-level bench checks frames to
  the cycle. The warp unit bench's cycle budget (`make budget` in
  `tests/unit/warp`) catches it, but sign-off runs the top-level bench
  alone.
- A fault that reads bits beyond the end of a vector, such as
  `2 * quad - 1 < PAIRS` for `2 * quad + 1 < PAIRS` in `cost_array.v`
  line 360, passes the sign-off bench: its Verilator build gives the
  missing bits fixed random values (653 and 337 there at seed 1, the only
  seed it runs), which lie above every value the cost array's minimum
  can take, so no input shows it at a port. `make lint` in CI fails on
  it. The distant case shows it at the ports where those values lie lower
  (seeds 2, 4, 5, 6 and 7 of a copy of that build). Verification
  document, section "Selects outside a vector".
- The stage register of 666a9ff costs the warp a few cycles where most
  sources are searched: over the 79 warp unit scenes the sum of their
  cycles rose by 378 against c2c941d (the most, 110 and 93 cycles, on
  `random7` and `alternating`); the street and avenue frames are
  unchanged.
