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

**Release 1.0.1: commit fd412e8**, the current release. Its figures come
from the thirteenth pass, `make signoff THREADS=4 ROUTE_THREADS=12
SIGNOFF_THREADS=8` of commit 31f4a12 in a fresh clone with an empty build
folder (Sign-off run record, thirteenth pass): its sign-off command ended
`SIGNOFF PASS kokyu_fst: 29 passed` and the make `8 passed, 0 failed`,
in 4 h 1 min. Commit fd412e8 adds that run's `runs/signoff.csv` and
routed picture to 31f4a12 and changes nothing that a stage reads.
`make release` of fd412e8 in a fresh clone, its build folder linked to
the thirteenth pass's, ended `SIGNOFF PASS kokyu_fst: 30 passed; not
applicable: frozen, rebuilt, levels, faults` in 1,422 s, with nothing
pending.

Against release 1.0 it closes the block against both revisions of the
standard-cell Liberty. Sign-off times the standard cells with the
OpenROAD platform's copy (revision 0.1.3); the flow, the hand-off timing
models and a chip team timing the block flat use the kit's own (revision
0.1.4), whose cell inputs have a capacitance range of about 10% either
side, which loads early paths light and late paths heavy. With 0.1.4,
release 1.0 had a capture hold miss of 14 ps at the fast corner and
+0.001 ns of shift hold. Release 1.0.1 changes the touch-up alone (its
margins, rounds that lengthen its own delay cells, memory inputs, and a
cell on the next pin up a path where an input's own cell is at its
longest), adds the step `kit-timing` to `make signoff`, which fails on
a negative slack with the kit's revision in any mode and corner, has the
models and the SDC check name the revision that they read, and picks
the hand-off SDC's reference registers at both the slow and the fast
corner. The RTL, the constraints and every stage before the touch-up are
unchanged: the placement, tree, detailed-route and ECO databases are
byte for byte release 1.0's (compared with cmp against the eleventh
pass's build folder).

**Release 1.0: commit b6f38f4**, the previous release. Its figures came
from the eleventh pass, `make signoff` of commit bf6a82c from an empty
build folder, continued once on the same folder (Sign-off run record,
eleventh pass): `SIGNOFF PASS kokyu_fst: 29 passed`, and `make release`
of b6f38f4 `SIGNOFF PASS kokyu_fst: 30 passed`.

**RTL freeze: commit 6a110d5.** The RTL under `rtl/` is frozen as it stands
at that commit. A later change to it needs a reason from a report, a review
or a failing test, written in its commit message.

## Targets

Every figure is the thirteenth pass's (release 1.0.1): sign-off's from its sign-off command
(`runs/signoff.csv`), with the platform's standard-cell Liberty (revision
0.1.3), and the project's own checks from the same make, among them
`kit-timing` with the kit's Liberty (revision 0.1.4) on sign-off's
parasitics.

| Target (specification) | Limit | Measured | Check | State |
|---|---|---|---|---|
| Setup, all modes, slow corner | met | sign-off (0.1.3): func +0.144 ns (state_0_0's read into its pin register); shift and capture +2.92 ns; kit (0.1.4): func +0.088 ns (`backtrack.select_bin[12]` into `backtrack.bin[2]`); shift and capture +2.84 ns | sign-off slack; own kit-timing | met, both revisions |
| Hold, all modes, slow and fast | met, +0.03 ns kept | sign-off (0.1.3): fast: func +0.079 ns, shift +0.079 ns, capture +0.067 ns; slow: at least +0.154 ns; kit (0.1.4): fast: func +0.056 ns, shift +0.036 ns (`meas_data[31]` into `meas_in.tail_r[15]`), capture +0.059 ns; slow: at least +0.115 ns | sign-off slack; own kit-timing | met, +0.03 ns kept with both revisions |
| Input and output delays | 2.9 / 5.5 / 9 ns | constraints pass sdc, constrained and exceptions; port registers within the skew limit in every mode and corner | sign-off | met |
| Electrical limits | Liberty and SDC | slew, capacitance and fanout clean in every mode and corner | sign-off electrical | met |
| Skew within each shift group | 0.6 ns | 0.470, 0.356, 0.423, 0.502 ns slow; 0.158 to 0.224 ns fast | own clock-skew check on sign-off's parasitics | met |
| Hold buffers | 10% of cell area | 2.75% (1,904 cells) | own hold-buffers check | met |
| Static IR drop, functional | 24 mV at 1.25 x power | 6.74 mV VDD, 7.71 mV VSS at 1.25 x 95.90 mW (own check); sign-off ir passes (3.25 mV VDD, 4.87 mV VSS at the workload's power) | own ir-drop check, sign-off ir | met |
| Static IR drop, shift | 24 mV at 1.25 x power | 9.59 mV VDD, 13.55 mV VSS at 1.25 x 92.19 mW | own ir-drop check | met |
| Latency, last column to first boundary word | 1,100 cycles | 1,070 cycles (`bench_max_latency_cycles`) | sign-off goals | met |
| Frame overhead beyond 480 x 96/L cycles | 1,100 cycles | 1,003 cycles (`frame_overhead_cycles`; `bench_frame_cycles` 8,683 at L = 6) | sign-off goals | met |
| Outline at RTL freeze | 4,045,000 um² | 4,040,386 um² (3,763.68 x 1,073.52 um) | sign-off goals | met |
| Lanes L | 6 to 12, nearest 30,000 cells | 6 | First synthesis and the number of lanes (run record) | set |
| Cells | about 30,000 (locked ceiling 60,000) | 59,109 synthesized, buffers and ties aside; 74,612 placed (Cells by kind run record) | sign-off size | within the ceiling, far from the plan |
| Starting utilization | 52% | 52.09% | floorplan | met |
| Scan groups and chains | 23 to 27% each; 16 chains within 5% | 1,787 / 1,785 / 1,791 / 1,756 flops; chains of 439 to 448 (2.1%) | placement | met |
| Scan shift, scan_en phases, four-state reset | pass | all pass on the final netlist (16 chains of 996 bits), with the hand-off scan description | own make scan-sim | met |
| Testbench, gate-level runs | pass on RTL and netlists | pass | sign-off bench and gatesim | met |
| Coverage | 90% of lines and branches | 96.97% lines, 94.75% branches | sign-off coverage | met |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off mutants | met |
| LVS | clean | pass (218,557 instances, 75,234 nets, 228 ports) | sign-off lvs | met |
| DRC | clean | pass, 862 rules of the kit's deck (memories as the kit's black boxes; density not checked) | sign-off drc | met |
| Power | none set | 95.90 mW in the functional workload at the typical corner | sign-off power | recorded |

Worst slack by mode and corner on the thirteenth pass's layout and sign-off's
parasitics, in ns: sign-off's figures with the platform's Liberty
(revision 0.1.3), `make kit-timing` with the kit's (revision 0.1.4); hold
includes the output ports.

| Mode, corner | Setup 0.1.3 | Setup 0.1.4 | Hold 0.1.3 | Hold 0.1.4 |
|---|---|---|---|---|
| func, slow | +0.144 | +0.088 | +0.154 | +0.115 |
| func, fast | +2.561 | +2.490 | +0.079 | +0.056 |
| shift, slow | +2.916 | +2.842 | +0.248 | +0.199 |
| shift, fast | +4.087 | +4.046 | +0.079 | +0.036 |
| capture, slow | +2.916 | +2.842 | +0.248 | +0.199 |
| capture, fast | +4.087 | +4.046 | +0.067 | +0.059 |

Release 1.0 (the eleventh pass) had, with revision 0.1.4, +0.029 ns of
functional setup at the slow corner and, at the fast corner, +0.013 ns of
hold in func, +0.001 ns in shift and -0.014 ns in capture. The twelfth
pass (commit 9d3b6e5, not released) had +0.009 ns of shift hold with
revision 0.1.4 and failed its views step.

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
| `make final` | `6_final.odb`, `.def`, `.v` and `6_final.gds`, from `5_touch.odb`, and the functional timing reports on the final extraction with the kit's and with sign-off's standard-cell Liberty |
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

- The flow's own report after the touch-up's route (`5_touch_route.log`)
  lists seven drivers over a fanout of 8, up to 16 (`eco_drive_904`),
  while sign-off's electrical check counts at most 8 loads on any pin
  and passes. The flow's report counts antenna diodes as loads: the net
  of `eco_drive_904` has 12 diodes and 4 cell inputs, that of
  `place29688` 5 diodes and 8 cell inputs (read from the thirteenth
  pass's final database). The diodes' capacitance is inside sign-off's
  capacitance and slew checks, which pass; a net that takes 12 diodes
  would be better split or moved up a layer, which the antenna repair
  does not do. Left as it is.
- About 1,300 inputs of logic cells are tied to a constant, and every scan
  flop without a reset takes a tie cell on its reset pin (Cells by kind run
  record); both are left for area recovery.
- Six mutants survive the sign-off mutant check, each argued in the
  Verification document (section "Mutant survivors"); the bars pass with
  them.
