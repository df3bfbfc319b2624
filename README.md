# kokyu-fst

kokyu-fst is the temporal free-space tracker of a stereo vision SoC. Once per
frame it takes the 480-column free-space boundary of the stereo matcher,
warps last frame's tracked boundary by the vehicle's ego-motion, fuses the
two in a per-column Kalman update, smooths the result by dynamic programming
over 96 depth bins and sends the smoothed boundary on. It is one flat block
in IHP SG13G2 with 14 SRAM macros, timed at 137.5 MHz at the slow corner
(1.08 V, 125 C), with full scan on four staggered shift clocks.

![placed layout](runs/kokyu_fst_place.png)

The picture is the placed database without its power grid: the three macro
rows, the standard cells between them and the pins on all four edges. The
routed layout is in runs/kokyu_fst_route.png.

**Status: not signed off.** The block was built once from an empty
build folder, by `make signoff` of commit 24402e1 in a fresh clone (the
tenth pass, Sign-off run record). It reached the GDS in 161 minutes, and the
sign-off command ended `SIGNOFF FAIL` on one item: a memory data input
(`state_1_1.macro/A_DIN[8]`) has a slew of 0.616 ns at the slow corner
against the memory's 0.595 ns, driven by a placement buffer 230 um away.
Every other check passed: setup and hold in all three modes at the slow,
typical and fast corners (worst setup +0.147 ns; worst hold +0.004 ns in
shift mode at the fast corner, +0.045 ns in the other modes), clocks, the
function, the logic checks, routing, antennas, LVS, DRC, power and static
drop, and the outline goal. The project's own checks pass on it: the scan
simulations, the shift skew in every group (at most 0.505 ns), the
hold-buffer area (2.66%) and the static drop of both modes (at most
13.55 mV). The make ended `4 passed, 2 failed` after 4 hours 43 minutes;
the second failure is the skew step's own recipe, which commit 041be55
mends.

The pending list holds the slew item with its cause. Commit bf6a82c
repairs it in the touch-up (a strong buffer on any memory input over
0.54 ns) and moves the thin shift hold's delay cell up its path. Its own
`make signoff` from an empty build folder was still running when these
records were written (open items). The last signed-off layout is the
ninth pass's (commit eb4c5f0, `SIGNOFF PASS`), whose stages came from
three `make` runs.

**RTL freeze: commit 6a110d5.** The RTL under `rtl/` is frozen as it stands
at that commit. A later change to it needs a reason from a report, a review
or a failing test, written in its commit message.

## Targets

Figures name the run and the commit that produced them. The routed
figures come from the tenth pass, `make signoff THREADS=4 ROUTE_THREADS=12
SIGNOFF_THREADS=8` in a fresh clone of commit 24402e1 with an empty build
folder (Sign-off run record, tenth pass). Checks whose scripts changed after
that commit ran again on its database with the scripts named in the
record.

| Target (specification) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, all modes, slow corner | met | func +0.147 ns (state_0_0's read into its pin register); shift and capture +2.92 ns | sign-off, tenth pass | met |
| Hold, all modes, slow and fast | met | +0.103 ns slow; fast +0.045 ns in func and capture, +0.004 ns in shift (meas_data[13] into meas_in.tail_r[13]) | sign-off, tenth pass | met, shift thin (open items) |
| Input and output delays | 2.9 / 5.5 / 9 ns | constraints pass sdc, constrained and exceptions; port registers within the skew limit in every mode and corner | sign-off, tenth pass | met |
| Electrical limits | Liberty and SDC | one memory input at 0.616 ns against 0.595 ns of slew | sign-off electrical, tenth pass | missed (pending) |
| Skew within each shift group | 0.6 ns | 0.470, 0.356, 0.421, 0.505 ns slow; 0.158 to 0.224 ns fast | own clock-skew check on sign-off's parasitics, tenth pass | met |
| Hold buffers | 10% of cell area | 2.66% (1,835 cells, the ECO's and touch-up's hold cells counted) | own hold-buffers check of commit 1cfa376, tenth pass | met |
| Static IR drop, functional | 24 mV at 1.25 x power | 6.74 mV VDD, 7.72 mV VSS at 1.25 x 95.90 mW (own check); sign-off ir passes (3.25 mV VDD, 4.87 mV VSS at the workload's power) | own ir-drop check and sign-off ir, tenth pass | met |
| Static IR drop, shift | 24 mV at 1.25 x power | 9.58 mV VDD, 13.55 mV VSS at 1.25 x 92.15 mW | own ir-drop check, tenth pass | met |
| Latency, last column to first boundary word | 1,100 cycles | 1,070 cycles (`bench_max_latency_cycles`) | sign-off goals, tenth pass | met |
| Frame overhead beyond 480 x 96/L cycles | 1,100 cycles | 1,003 cycles (`frame_overhead_cycles`; `bench_frame_cycles` 8,683 at L = 6) | sign-off goals, tenth pass | met |
| Outline at RTL freeze | 4,045,000 um² | 4,040,386 um² (3,763.68 x 1,073.52 um) | sign-off goals, tenth pass | met |
| Lanes L | 6 to 12, nearest 30,000 cells | 6 | First synthesis and the number of lanes (run record) | set |
| Cells | about 30,000 (locked ceiling 60,000) | 59,109 synthesized, buffers and ties aside; 74,521 placed (Cells by kind run record) | sign-off size, tenth pass | within the ceiling, far from the plan |
| Starting utilization | 52% | 52.09% | floorplan, tenth pass | met |
| Scan groups and chains | 23 to 27% each; 16 chains within 5% | 1,787 / 1,785 / 1,791 / 1,756 flops; chains of 439 to 448 (2.1%) | placement, tenth pass | met |
| Scan shift, scan_en phases, four-state reset | pass | all pass on the final netlist (16 chains of 996 bits), with the hand-off scan description | make scan-sim of commit 1cfa376, tenth pass | met |
| Testbench, gate-level runs | pass on RTL and netlists | pass | sign-off bench and gatesim, tenth pass | met |
| Coverage | 90% of lines and branches | 96.97% lines, 94.75% branches | sign-off coverage, tenth pass | met |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off mutants, tenth pass | met |
| LVS | clean | pass (218,511 instances, 75,164 nets, 228 ports) | sign-off lvs, tenth pass | met |
| DRC | clean | pass (memories as the kit's black boxes; density not checked) | sign-off drc, tenth pass | met |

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
| `make signoff` | every stage from synthesis to GDS, then `signoff-command` with `scan-sim`, `hold-buffers` and `cell-kinds` beside it, and `views`, `clock-skew` and `ir-drop` after it (their results and times in `build/steps/`) |
| `make picture`, `picture-final` | `runs/kokyu_fst_place.png`, `runs/kokyu_fst_route.png` |
| `make bench` | the testbench under Verilator, outside signoff |

Each stage is redone when the content of its inputs changes. `make signoff`
runs outside CI. From an empty build folder on this machine (15 cores) it
took 4 hours 43 minutes with `make signoff THREADS=4 ROUTE_THREADS=12
SIGNOFF_THREADS=8` (the tenth pass). The GDS came after 161 minutes
(placement 9, the tree and its repairs 18, global and detailed route 50,
the ECO 57 with its route, the touch-up 23 with its route). The sign-off
command, whose DRC takes most of its 106 minutes, then runs beside the scan
simulations (28 minutes) and the hold-buffer and cell checks. The views, the clock skew and the IR
check read the command's extraction and power, so they follow it. Every
step writes its log, result and time to `build/steps/`. A make that touches
the stages must be given the thread count that built them
(`ROUTE_THREADS=12` here), which the content stamps include.

### Rebuilding from a clean clone

    git clone <repository> kokyu-fst
    cd kokyu-fst
    make signoff THREADS=4 ROUTE_THREADS=12 SIGNOFF_THREADS=8

Make creates `build/`, which git ignores. It may also be a link to an
empty folder elsewhere, made before the first make. Without the settings
the defaults are `THREADS=4`, `ROUTE_THREADS=6` and `SIGNOFF_THREADS=8`,
and the steps after the GDS run up to eight at a time. `make signoff`
builds every stage from synthesis to the GDS and then runs its seven
steps (`signoff-command`, `scan-sim`, `views`, `hold-buffers`,
`cell-kinds`, `clock-skew`, `ir-drop`). Its last line counts the steps
that passed and failed. The sign-off command's verdict is the last
`SIGNOFF` line of `build/steps/signoff-command.log`, and `--record` writes
its figures to `runs/signoff.csv`. The block is signed off when that line
reads `SIGNOFF PASS` and every step has passed.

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

- Sign-off of one clean build. The tenth pass (commit 24402e1, from an
  empty build folder) ended `SIGNOFF FAIL` on the slew of one memory data
  input (0.616 ns against 0.595 ns, `signoff/pending`). The touch-up of
  commit bf6a82c buffers such inputs; its `make signoff` from an empty
  build folder was started during the tenth pass's sign-off and had not
  ended when this was written. It is the next run of record.
- Hold in shift mode at the fast corner is +0.004 ns in the tenth pass
  (`meas_data[13]` into `meas_in.tail_r[13]`), under the +0.03 ns kept
  elsewhere. Its D net also carries `meas_valid`'s select path, with under
  0.3 ns of functional setup slack, so the touch-up left it. From commit
  bf6a82c the touch-up puts such a cell on the nearest net up the path
  with more functional slack (the multiplexer's data input); on the tenth
  pass's databases that session ended at +0.01 ns on its own estimates.
- Release 1.0 (`signoff run --release` on that run) has not been run.
- The flow and the views use the kit's standard-cell Liberty, while
  sign-off times with the OpenROAD platform's copy of an earlier revision.
  On the tenth pass the kit's library gave +0.03 ns of functional setup at
  the slow corner where sign-off gave +0.147 ns, and -0.042 ns of hold in
  shift at the fast corner where sign-off gave +0.004 ns. The final stage
  of commit 24402e1 reported only with the kit's library and so named
  another worst path than sign-off. From commit 9a6a225 it also reports
  with sign-off's library (`flow/final_report.tcl`), which on the tenth
  pass's database named sign-off's path (`state_0_0.macro` into
  `state_0_0.dout[31]`) at +0.1474 ns, as sign-off did. Which revision the
  block should close against is open.
- The views of the run of record were written by the scripts of commit
  24402e1, which copied the mode SDCs as they are and wrote one nominal
  SPEF. The plain hand-off SDCs with their check, the SPEF of each corner
  from sign-off, the scan chain description and the latency table are
  written by the scripts of later commits, on the same database, after
  its sign-off command (Sign-off run record, tenth pass). The run of commit
  bf6a82c still has the skew step's recipe and the views' SDC check of
  before commits 041be55 and 2deacdd, so both run again on its database.
- About 1,300 inputs of logic cells are tied to a constant, and every scan
  flop without a reset takes a tie cell on its reset pin (Cells by kind run record);
  both are left for area recovery.
