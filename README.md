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

**Head of main: RTL ahead of the released layout.** Since release 1.1 the
warp search keeps a window of 16 bearing sums that follows the targets
(commits d269ab8, f066849, 3c478c5, c2c941d, 666a9ff and a4e1814; Design
review R20), so a set committed in the last cycles of the forward pass before no
longer lengthens frames along a street. The scan groups were rebalanced
for it (aef052c, 6f8d149), the outline is again the one solved at RTL
freeze (3,763.68 x 1,073.52 um, 52.41% starting utilization with this
netlist) and global placement changed (25600b7, Placement run record). Its
checks on the RTL pass: `signoff run --only
lock,design,bench,mutants,coverage` of commit 666a9ff ended with all five
passed, and so did the same run of a4e1814 (which changes only when the
third bisection step on the cached midpoints is taken), with the same
coverage and mutant figures. No layout of it is signed off yet: its fifteenth pass is open
(Sign-off run record). The layout of 666a9ff failed sign-off's electrical
check on eight memory pins, and the flow's own timing with the kit's
Liberty ended at -0.18 ns. Commit 985fa0a adds a last repair stage (`make
fix`, rounds and thresholds in 95e4f6e); on that layout it left one
memory pin 6 ps over its slew limit and -0.09 ns with the kit's Liberty.
A make of a4e1814 from an empty folder was running when this was written.
The layout figures below are release 1.1's, of the RTL before the window.

**Release 1.1: commit e319fb6**, the last released layout. Its figures come
from the fourteenth pass, `make signoff THREADS=4 ROUTE_THREADS=12
SIGNOFF_THREADS=6` of commit 8e69d03 (Sign-off run record, fourteenth
pass): its sign-off command ended `SIGNOFF PASS kokyu_fst: 29 passed`
and the make `8 passed, 0 failed`. The make ran on a copy of a build folder that
had been filled from empty by the same chain: every stage before the
touch-up is content for content the one that commit c5c3be9 built,
since no input of those stages changed after it, and the make redid the
touch-up and everything after it. Commit e319fb6 adds that run's
`runs/signoff.csv` and pictures to 8e69d03 and changes nothing that a
stage reads. `make release` of e319fb6 in a fresh clone, its build folder linked to
the fourteenth pass's, ended `SIGNOFF PASS kokyu_fst: 30 passed; not
applicable: frozen, rebuilt, levels, faults` in about 31 minutes, beside
the end of the second start's steps, with nothing pending.

Against release 1.0.1 it mends four functional faults and one reset
order, with a test for each in the testbench or a unit bench (Design
review R19, Verification document):

- Boundary words take the bin centres of their own frame's NEAR and STEP,
  from the array's copy, and not the next frame's.
- A commit while CTRL.enable is 0 is ignored, so commit n after an enable
  belongs to frame n.
- The bearing select's assertion allows the warp's registered request in
  the cycle after a disable.
- The warp of frame n+1 runs during the forward pass of frame n, behind
  the kalman's write-backs, and finds its targets by a bisection of at
  most six bearing reads a source, so the frame overhead no longer grows
  with the distance between targets (992 cycles on every bench run,
  against 3,231 on the frames with large target jumps before).
- No register access acts while a reset indication is set, so an
  `hresetn` whose request toggle crosses one `clk` edge ahead of its
  reset indication repeats no write.

The RTL changed for these at commits ba0d2d2 and 4de4ee4, the outline
shrank with the smaller warp (3,730.56 x 1,065.96 um against 3,763.68 x
1,073.52 um), and the touch-up shortens delay cells on failing setup
paths before it sizes a stage and keeps 0.15 ns of setup on its view.

**Release 1.0.1: commit fd412e8**, the previous release, and **release
1.0: commit b6f38f4**, the one before. Their figures came from the
thirteenth and eleventh passes (Sign-off run record). Neither has the
mends above.

**RTL freeze: commit 6a110d5.** The RTL under `rtl/` is frozen as it stands
at that commit. A later change to it needs a reason from a report, a review
or a failing test, written in its commit message; ba0d2d2, 4de4ee4,
d269ab8, f066849, 3c478c5, aef052c, 6f8d149 and c2c941d are such changes.

## Targets

The bench figures (latency, frame overhead, coverage, mutants) are the
head's, from `signoff run --only` of commits 666a9ff and a4e1814 (the
same figures); release 1.1's are
given beside them. Every other figure is the fourteenth pass's (release
1.1), of the RTL before the window: sign-off's from its
sign-off command (`runs/signoff.csv`), with the platform's standard-cell
Liberty (revision 0.1.3), and the project's own checks from the same make,
among them `kit-timing` with the kit's Liberty (revision 0.1.4) on
sign-off's parasitics.

| Target (specification) | Limit | Measured | Check | State |
|---|---|---|---|---|
| Setup, all modes, slow corner | met | sign-off (0.1.3): func +0.304 ns; shift and capture +2.93 ns; kit (0.1.4): func +0.148 ns (`warp.search.read_slot[2][0]` into `warp.bear_o_addr[4]`); shift and capture +2.85 ns | sign-off slack; own kit-timing | met, both revisions |
| Hold, all modes, slow and fast | met, +0.03 ns kept | sign-off (0.1.3): fast: func +0.068 ns, shift +0.068 ns, capture +0.045 ns; slow: at least +0.203 ns; kit (0.1.4): fast: func +0.048 ns, shift +0.048 ns, capture +0.0025 ns (`meas_data[26]` into `meas_in.head_r[10]`, 10 endpoints under 0.03 ns); slow: at least +0.165 ns | sign-off slack; own kit-timing | met with both revisions; +0.03 ns kept with sign-off's, not in capture at the fast corner with the kit's (open items) |
| Input and output delays | 2.9 / 5.5 / 9 ns | constraints pass sdc, constrained and exceptions; port registers within the skew limit in every mode and corner | sign-off | met |
| Electrical limits | Liberty and SDC | slew, capacitance and fanout clean in every mode and corner | sign-off electrical | met |
| Skew within each shift group | 0.6 ns | 0.439, 0.476, 0.455, 0.470 ns slow; 0.146 to 0.214 ns fast | own clock-skew check on sign-off's parasitics | met |
| Hold buffers | 10% of cell area | 2.59% (1,753 cells) | own hold-buffers check | met |
| Static IR drop, functional | 24 mV at 1.25 x power | 6.86 mV VDD, 7.45 mV VSS at 1.25 x 94.56 mW (own check); sign-off ir passes (3.96 mV at the workload's power) | own ir-drop check, sign-off ir | met |
| Static IR drop, shift | 24 mV at 1.25 x power | 11.10 mV VDD, 14.15 mV VSS at 1.25 x 91.62 mW | own ir-drop check | met |
| Latency, last column to first boundary word | 1,100 cycles | 1,070 cycles (`bench_max_latency_cycles`) | sign-off goals | met |
| Frame overhead beyond 480 x 96/L cycles, without backpressure, SPAN_CAP at most 96/L and each set committed before the forward pass of the frame before ends; in scenes whose targets jump far, or with a bearing table whose steps change much within 16 columns, early enough for the warp to follow the kalman (Specification, Frame schedule) | 1,100 cycles | head: 992 cycles (`frame_overhead_cycles`; `bench_frame_cycles` 8,672 at L = 6, the longest frame of the workload run, with its avenue frames, each set committed in the last 100 cycles of the forward pass before, and its jumps frames); the jumps frames committed that late take up to 10,368 cycles (a bench copy of 666a9ff, not a project run); release 1.1: 992 without the avenue frames, which take up to 9,845 cycles on its RTL | sign-off goals | met at the head; release 1.1 misses it with late sets |
| Outline at RTL freeze | 4,045,000 um² | release 1.1: 3,976,628 um² (3,730.56 x 1,065.96 um); head: 4,040,390 um² (3,763.68 x 1,073.52 um, the outline of RTL freeze) | sign-off goals | met by release 1.1; head not yet signed off |
| Lanes L | 6 to 12, nearest 30,000 cells | 6 | First synthesis and the number of lanes (run record) | set |
| Cells | about 30,000 (sign-off's planned figure 60,000, ceiling 1.5 times that, 90,000, buffers and ties aside) | release 1.1: 56,848 logic cells (56,916 synthesized), 72,538 placed (Cells by kind run record); head: 59,906 logic cells (59,974 synthesized), 77,670 placed, sign-off size passed on the layout of 666a9ff | sign-off size | within the ceiling, far from the specification's plan |
| Starting utilization | 52% | release 1.1: 52.00%; head: 52.41% of the outline of RTL freeze | floorplan check (52 +- 0.5%) | met |
| Scan groups and chains | 23 to 27% each; 16 chains within 5% | release 1.1: 1,732 / 1,745 / 1,702 / 1,692 flops, chains of 423 to 437 (3.3%); head: 1,840 / 1,818 / 1,784 / 1,800 flops, chains of 450 to 460 (2.2%) | placement | met |
| Scan shift, scan_en phases, four-state reset | pass | all pass on the final netlist, with the hand-off scan description | own make scan-sim | met |
| Testbench, gate-level runs | pass on RTL and netlists | head: bench passes on the RTL, gate-level runs not yet run; release 1.1: pass | sign-off bench and gatesim | met by release 1.1 |
| Coverage | 90% of lines and branches | head: 97.34% lines, 95.71% branches (release 1.1: 97.09%, 95.25%) | sign-off coverage | met |
| Mutants | 26 of 30, 14 of 20 in control | head: 26 of 30, 17 of 20 (release 1.1: 26, 18) | sign-off mutants | met |
| LVS | clean | pass | sign-off lvs | met |
| DRC | clean | pass, the kit's deck (memories as the kit's black boxes; density not checked) | sign-off drc | met |
| Power | none set | 94.56 mW in the functional workload at the typical corner | sign-off power | recorded |

Worst slack by mode and corner on the fourteenth pass's layout and sign-off's
parasitics, in ns: sign-off's figures with the platform's Liberty
(revision 0.1.3), `make kit-timing` with the kit's (revision 0.1.4); hold
includes the output ports.

| Mode, corner | Setup 0.1.3 | Setup 0.1.4 | Hold 0.1.3 | Hold 0.1.4 |
|---|---|---|---|---|
| func, slow | +0.304 | +0.148 | +0.203 | +0.170 |
| func, fast | +2.600 | +2.574 | +0.068 | +0.048 |
| shift, slow | +2.930 | +2.852 | +0.222 | +0.189 |
| shift, fast | +4.093 | +4.054 | +0.068 | +0.048 |
| capture, slow | +2.930 | +2.852 | +0.222 | +0.165 |
| capture, fast | +4.093 | +4.054 | +0.045 | +0.0025 |

Release 1.0.1 (the thirteenth pass) had +0.144 ns of functional setup and
+0.067 ns of capture hold with revision 0.1.3, and +0.036 ns of shift hold
with revision 0.1.4, on the RTL before the mends.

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

which runs `signoff run signoff/kokyu_fst.toml --only lock,design,bench,mutants,coverage`,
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

Each stage is redone when the content of its inputs changes. `make signoff`
runs outside CI. Its wall time on this machine (15 cores) with `make signoff
THREADS=4 ROUTE_THREADS=12 SIGNOFF_THREADS=8` from an empty build folder:

| Run | Conditions | GDS after | Sign-off command | Whole make |
|---|---|---|---|---|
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
applies the release bars to the same build (about 24 minutes, 1,422 s for release 1.0.1, since a
release of this size leaves out the kit's extra DRC rules, which the
sign-off command has run).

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

- The head's layout is not signed off. Its fifteenth pass (Sign-off run
  record) laid out 666a9ff to the GDS: sign-off failed its electrical
  check on seven data inputs of `state_0_1` (slew up to 0.95 ns against
  0.595 ns, drivers 1.7 mm away) and on `ptr_2`'s `A_DOUT[34]` (64.98 fF
  against 64 fF), and the flow's timing with the kit's Liberty was
  -0.18 ns at two endpoints (+0.097 ns with sign-off's). The `make fix`
  stage of 985fa0a took that layout to one memory pin at 0.6017 ns against
  0.5952 ns and -0.09 ns with the kit's Liberty (+0.138 ns with
  sign-off's); 95e4f6e lowers its memory threshold to 0.40 ns and sizes
  in rounds (a trial: -0.02 ns), and a4e1814 moves the remaining path's
  last step into the warp search's stage. Until a pass ends with
  `SIGNOFF PASS` and every step passed, release 1.1 is the last
  signed-off layout, and it does not hold the frame figure for sets
  committed late.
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
- With the kit's Liberty (revision 0.1.4), capture hold at the fast
  corner is +0.0025 ns, and 10 endpoints, the measurement inputs into
  `meas_in` (worst `meas_data[26]` into `meas_in.head_r[10]`), keep less
  than the +0.03 ns that the block aims at; with sign-off's Liberty the
  same mode and corner has +0.045 ns. The touch-up's capture session
  ended at -0.01 ns on its own view on output ports, which it cannot
  edit. Not yet repaired.
- The warp keeps pace with the kalman while SPAN_CAP is at most 96/L
  (Specification, Frame schedule). A wider SPAN_CAP lets a scene with
  many wide spans delay the warp by the columns of those spans beyond
  96/L; no bound is measured for that case.
- The block is built and signed off at L = 6 only. A copy of the bench
  built by hand with LANES = 12 (not one of the project's runs) gave
  frames of 4,832 cycles (3,840 + 992) with every word correct at
  666a9ff, the avenue frames with late sets included (release 1.0.1:
  4,851 to 4,858).
- The flow's own report after the touch-up's route may count antenna
  diodes as loads of a net (on the thirteenth pass up to 12 diodes and 4
  cell inputs on one net), while sign-off's electrical check counts cell
  loads and passes. Not read again on the fourteenth pass.
- Cells tied to a constant and a tie cell on the reset pin of every scan
  flop without a reset (Cells by kind run record) are left for area
  recovery.
- The Integration document's measured figures (clock insertion delays,
  timing arcs, chain lengths, IR maps' pass) are still those of the
  passes that it names, not the fourteenth pass's; the hand-off views of
  the fourteenth pass were written and checked by its make (views step
  passed) but not read into that document.
- Seven mutants survive the sign-off mutant check at the head, listed
  in the Verification document (section "Mutant survivors"); the bars
  pass with them. Six cannot change a port. One in the warp search (the
  `aimed` flag toggling after a frame's start) can move a late warp's
  frame by a few cycles; no run of the top-level bench checks frames to
  the cycle. The warp unit bench's cycle budget (`make budget` in
  `tests/unit/warp`) catches it, but sign-off runs the top-level bench
  alone.
- The stage register of 666a9ff costs the warp a few cycles where most
  sources are searched: over the 79 warp unit scenes the sum of their
  cycles rose by 378 against c2c941d (the most, 110 and 93 cycles, on
  `random7` and `alternating`); the street and avenue frames are
  unchanged.
