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

**Status: not signed off.** The eighth routed layout (the ECO of commit
42b1af1 on the fifth pass's placement, tree and route, then the touch-up
stage of commit b6b1ccb) has been judged by the sign-off command with an
empty pending list (runs/signoff.rst, eighth pass). Every check that had
ended when this was written passed; DRC was still running after 80
minutes and has no verdict on this layout yet (the same ECO before the
touch-up passed it). Setup and hold are met in all three modes at the slow, typical and fast
corners (worst setup +0.144 ns, worst hold +0.008 ns), and so are the clock
slew and port skew limits, the electrical limits, the function, the logic
checks, routing, antennas, LVS, power and static drop. Of the
project's own checks the scan simulations, the hold-buffer area and the
static drop of both modes pass, but the shift skew misses in two groups
(0.609 ns in group 0 and 0.699 ns in group 2 against 0.6 ns), so the
design is not signed off; that miss stands in signoff/pending.

The functional bound of the reset input into the core's synchronizer is
now one `hclk` period (commit 42b1af1, doc/clocking.rst), which made room
for its scan-mode hold, and the touch-up stage (`flow/eco_touch.tcl`)
repairs the last tens of picoseconds that the ECO's full route leaves,
routing only the nets that it changes.

**RTL freeze: commit 6a110d5.** The RTL under `rtl/` is frozen as it stands
at that commit. A later change to it needs a reason from a report, a review
or a failing test, written in its commit message.

## Targets

Figures name the run and the commit of the flow that produced them. The
routed figures come from the eighth pass: the ECO of commit 42b1af1 in a
build folder of its own on a copy of the fifth pass's placement, tree
and route, then `make final` at commit b6b1ccb (touch-up and final
stage), with the full sign-off, the scan simulations and the layout
checks run on its result at commit ddf0618 (runs/signoff.rst, eighth
pass). It was not a `make signoff` run: the functional SDC of 42b1af1
also feeds the tree's functional repair, so such a run rebuilds the tree
repairs, the route and the ECO (the run of 42b1af1 in runs/signoff.rst
did, and was stopped during its DRC). The last complete `make signoff`
is the sixth pass (below). Figures of earlier passes are marked so.

| Target (specification) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, all modes, slow corner | met | func +0.144 ns (a state memory into its pin register); shift and capture +2.92 ns | sign-off, eighth pass | met |
| Hold, all modes, slow and fast | met | func +0.065 ns fast; shift +0.008 ns fast (meas_data[22] into meas_in.tail_r[6]); capture +0.054 ns fast | sign-off, eighth pass | met |
| Input and output delays | 2.9 / 5.5 / 9 ns | constraints pass sdc, constrained and exceptions; port registers within the skew limit in every mode and corner | sign-off, eighth pass | met |
| Skew within each shift group | 0.6 ns | 0.609, 0.385, 0.699, 0.455 ns slow; 0.177 to 0.294 ns fast | own clock-skew check on sign-off's parasitics, eighth pass | missed in groups 0 and 2 |
| Hold buffers | 10% of cell area | 2.42% (1,744 cells) | own hold-buffers check, eighth pass | met |
| Static IR drop, functional | 24 mV at 1.25 x power | 6.67 mV VDD, 8.29 mV VSS at 1.25 x 95.52 mW (own check); sign-off ir passes | own ir-drop check and sign-off ir, eighth pass | met |
| Static IR drop, shift | 24 mV at 1.25 x power | 9.65 mV VDD, 13.61 mV VSS at 1.25 x 91.91 mW | own ir-drop check, eighth pass | met |
| Latency, last column to first boundary word | 1,100 cycles | 1,070 cycles | bench workload, 0dd3825 | met |
| Frame overhead beyond 480 x 96/L cycles | 1,100 cycles | 1,003 cycles (frame 8,683 at L = 6) | bench workload, 0dd3825 | met |
| Lanes L | 6 to 12, nearest 30,000 cells | 6 | runs/synthesis-lanes.rst | set |
| Cells | about 30,000 (locked ceiling 60,000) | 59,109 synthesized, 82,460 placed with buffers (no fill) | sign-off size, sixth pass | within the ceiling, far from the plan |
| Starting utilization | 52% | 52.09% (59.0% routed) | placement, fifth pass; sign-off, sixth pass | met |
| Scan groups and chains | 23 to 27% each; 16 chains within 5% | 1,787 / 1,785 / 1,791 / 1,756 flops; chains of 439 to 448 (2.1%) | placement, 5125234 | met |
| Scan shift, scan_en phases, four-state reset | pass | all pass on the final netlist (16 chains of 996 bits) | make scan-sim, eighth pass | met |
| Testbench, gate-level runs | pass on RTL and netlists | pass | sign-off bench and gatesim, eighth pass | met |
| Coverage | 90% of lines and branches | pass (3 of 3 items); 96.97% lines, 94.75% branches in the seventh pass, with the same RTL and bench | sign-off coverage, eighth and seventh pass | met, in CI since the RTL freeze |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off mutants, eighth pass | met |
| LVS | clean | pass | sign-off lvs, eighth pass | met |
| DRC | clean | no verdict yet on the eighth pass (running when this was written); clean on the same ECO before the touch-up and on the seventh pass (memories as black boxes; density not checked) | sign-off drc, eighth pass before the touch-up | open |

## Using the repository

The project needs the machine's tools where they lie: Yosys (with
read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the
IHP SG13G2 kit in `$PDK_ROOT` and its OpenROAD platform in `$FLOW_HOME`, and
the `signoff` command, which is the project's sign-off and the only judge of
it. Python 3 runs the reference model with its standard library alone.

The test command is

    make ci

which runs `signoff run signoff/kokyu_fst.toml --only lock,design,bench,mutants,coverage`,
synthesis with the scan group report, the flow through placement and scan
stitching, `signoff run --early` on the placed database, and the floorplan
and scan check. CI calls it from `.ci/run`.

| Target | What it builds |
|---|---|
| `make synth` | `build/synth/kokyu_fst.v`, reports per unit and scan group |
| `make floorplan`, `pdn`, `place` | `build/kokyu_fst/1_floorplan.odb`, `2_pdn.odb`, `3_place.odb` (scan chains stitched) |
| `make cts` | `4_1_tree.odb`, `4_2_balance.odb` (spread leaves split, far branches fed from near taps, trees balanced for the scan modes), `4_2_func.odb` (groups balanced in functional mode), `4_3_setup.odb`, `4_4_hold_shift.odb`, `4_4_hold_capture.odb`, `4_cts.odb` (hold one mode a session, functional setup and hold last) |
| `make route` | `5_1_grt.odb` (global route, antennas), `5_route.odb` (fill, detailed route, antenna rounds) |
| `make eco` | `5_eco_structure.odb` (clock leaves, clock fanout, port buffers, slow nets), `5_eco_skew.odb` (shift skew of each group on the routed tree), `5_eco_guard.txt` (nets the scan-mode repairs leave alone), `5_eco_capture_slow.odb` to `5_eco_shift_fast.odb` (hold, one mode and corner a session), `5_eco_func.odb` (functional setup and hold, both corners), `5_eco.odb` (detailed route again), each on extracted parasitics |
| `make eco2` | the same sessions again on `5_eco.odb`, into `5_eco2_*.odb` and `5_eco2.odb` (taken by the final stage with `FINAL_FROM=5_eco2`) |
| `make touch` | `5_touch_skew.odb` (shift skew of each group on the routed tree: clock buffers above late leaves sized up, buffers ahead of early subtrees), `5_touch_setup.odb`, `5_touch_func.odb`, `5_touch_shift.odb`, `5_touch_capture.odb` (cells on failing setup paths sized up, delay cells at register inputs failing hold in each mode at the fast corner), `5_touch.odb` (route of the changed nets alone) |
| `make final` | `6_final.odb`, `.def`, `.v` and `6_final.gds`, from `5_touch.odb` (or `FINAL_FROM=5_eco`, `FINAL_FROM=5_route`, `FINAL_FROM=5_eco2`) |
| `make views` | hand-off views in `build/kokyu_fst/views/`: LEF, Liberty per corner (one session a corner, on that corner's extraction), netlist, SPEF, SDC per mode, pin order |
| `make check` | the floorplan and scan check on the placed database |
| `make scan-sim` | scan shift, scan_en at every phase and four-state reset on the final netlist |
| `make layout-checks` | shift skew, hold-buffer area, static drop of both modes and IR maps |
| `make signoff` | all of the above from a clean checkout, then `signoff run --record`, `scan-sim`, `layout-checks` and `views` |
| `make picture`, `picture-final` | `runs/kokyu_fst_place.png`, `runs/kokyu_fst_route.png` |
| `make bench` | the testbench under Verilator, outside signoff |

Each stage is redone when the content of its inputs changes. `make signoff`
runs outside CI. Its last run (the sixth pass) started in a fresh clone
of commit 6a3a2e6 with an empty build folder (`make signoff THREADS=4
ROUTE_THREADS=8 SIGNOFF_THREADS=8`), was stopped as the ECO began,
fast-forwarded to commit 1bbdb54 (the stages before the ECO have the same
inputs at both) and started again, which redid the ECO and what follows;
the pending list was fast-forwarded to commit 9750faa before the sign-off
command. The GDS came after 227 minutes and the sign-off command after another
112, both slowed by trial runs on the same machine; `make signoff` then
ran the scan simulations, the layout checks and the views and ended
`4 passed, 0 failed` (runs/signoff.rst, sixth pass). The clean run of commit 1e545e3 before it
ran end to end in one invocation. A make that touches the stages must be
given the thread count that built them (`ROUTE_THREADS=8` here), which the
content stamps include.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; SRAMs, clock gates, clock multiplexers and synchronizers behind wrappers |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-accurate reference model and the generator of the bench's cases |
| `tests/cases/` | case files written by `model/gen_cases.py` |
| `tests/unit/` | unit benches of the warp, the array, the Kalman path and the control units |
| `tests/scan/` | scan shift, scan_en phase and four-state reset simulations on a netlist |
| `constraints/` | one SDC per mode (func, shift, capture) and the flow's SDC |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one per stage |
| `scripts/` | group report, floorplan check, layout checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, clocking, floorplan, units, model, verification, design review |
| `runs/` | run table, records and layout pictures |

## Open items

Every open item stands in `signoff/pending` with its figure. In short:

- Shift skew (own check, eighth pass): group 0 spreads 0.609 ns (the AHB
  slave's registers earliest at 5.866 ns, the register block's latest at
  6.475 ns) and group 2 0.699 ns (a cost-array lane's register at
  6.573 ns, 0.09 ns later than in the seventh pass) against 0.6 ns at the
  slow corner; the fast corner spreads 0.18 to 0.29 ns. The ECO's skew
  session trims each group to 0.42 ns on the routed tree, but the ECO
  route then routes every net afresh and moves single registers by up
  to 0.28 ns; the same check on the eighth pass's ECO database before the
  touch-up, with that database's sign-off parasitics, read the same
  spreads (0.609 and 0.698 ns), so the touch-up did not cause them. A skew session in the touch-up, which routes only what it
  changes, is the next step; not tried.
- The run of record is not a `make signoff` run. A `make signoff` of
  commit 42b1af1 rebuilt the tree's repairs, the route and the ECO and
  missed setup by 0.161 ns and shift hold by 0.022 ns (both of the kind
  that the touch-up repairs) before it was stopped during its DRC; the
  chain at the present commit, touch-up included, has not run from a
  clean checkout.
- The flow's SDC, read by placement and the tree's first setup repair,
  keeps the one-clk-period bound on `hresetn` that the functional SDC
  dropped, so the final stage's own timing report (flow SDC) shows a
  setup miss there that sign-off does not have; it is left until the
  next rebuild from placement.
- The ECO's second round (`FINAL_FROM=5_eco2`) has not completed a run.
- doc/integration.rst still gives the second pass's view figures; the
  views of the eighth pass were not written.
