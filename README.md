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

**Status: not signed off.** The third routed layout has been judged by
the whole sign-off (runs/signoff.rst, third pass). The function, the logic
checks, routing, antennas, DRC, LVS, power and static drop pass. Setup
misses by 0.84 ns at the slow corner (39 endpoints), hold by up to
0.36 ns (capture mode, slow corner), and clock slew, three capture-mode
port registers' skew, slew at the state memories' data inputs, two clock
buffers' fanout, 80 ports without a buffer of their own and the shift skew
of one group at the slow corner (by 9 ps) are over their limits. Every
miss stands in signoff/pending with its figure.

**RTL freeze: commit 6a110d5.** The RTL under `rtl/` is frozen as it stands
at that commit. A later change to it needs a reason from a report, a review
or a failing test, written in its commit message.

## Targets

Figures name the run and the commit of the flow that produced them. The
routed figures come from the sign-off run of the third pass, built from
the netlist of commit 1055727 by the flow of commit 5125234 with the
final stage taken from the routed design (runs/signoff.rst,
runs/routing.rst, runs/clock-tree.rst).

| Target (specification) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, all modes, slow corner | met | func -0.84 ns (39 endpoints, TNS -10.3 ns); shift and capture +2.97 ns | sign-off, 5125234 | missed |
| Hold, all modes, slow and fast | met | func -0.10 ns slow, -0.09 ns fast; shift -0.11 ns slow, -0.09 ns fast; capture -0.36 ns slow, -0.16 ns fast | sign-off, 5125234 | missed |
| Input and output delays | 2.9 / 5.5 / 9 ns | constraints pass sdc, constrained and exceptions; port registers within the skew limit in func and shift, 3 of 273 over in capture (up to 0.82 ns against 0.6 ns); capture output hold -0.13 ns at scan_out[0] | sign-off, 5125234 | missed in capture |
| Skew within each shift group | 0.6 ns | 0.609, 0.486, 0.518, 0.575 ns slow; 0.20 to 0.24 ns fast | own clock-skew check, 5125234 | missed in one group at the slow corner |
| Hold buffers | 10% of cell area | 1.58% | own hold-buffers check, 5125234 | met |
| Static IR drop, functional | 24 mV at 1.25 x power | 6.89 mV VDD, 8.28 mV VSS (own check); sign-off ir passes at the simulated 91.8 mW | own ir-drop check and sign-off ir, 5125234 | met |
| Static IR drop, shift | 24 mV at 1.25 x power | 9.15 mV VDD, 13.35 mV VSS at 1.25 x 88.2 mW | own ir-drop check, 5125234 | met |
| Latency, last column to first boundary word | 1,100 cycles | 1,070 cycles | bench workload, 0dd3825 | met |
| Frame overhead beyond 480 x 96/L cycles | 1,100 cycles | 1,003 cycles (frame 8,683 at L = 6) | bench workload, 0dd3825 | met |
| Lanes L | 6 to 12, nearest 30,000 cells | 6 | runs/synthesis-lanes.rst | set |
| Cells | about 30,000 (locked ceiling 60,000) | 59,177 synthesized | sign-off size, 5125234 | within the ceiling, far from the plan |
| Starting utilization | 52% | 52.09% (55.5% placed, 57.7% routed) | placement and sign-off, 5125234 | met |
| Scan groups and chains | 23 to 27% each; 16 chains within 5% | 1,787 / 1,785 / 1,791 / 1,756 flops; chains of 439 to 448 (2.1%) | placement, 5125234 | met |
| Scan shift, scan_en phases, four-state reset | pass | all pass on the final netlist | make scan-sim, 5125234 | met |
| Testbench, gate-level runs | pass on RTL and netlists | pass | sign-off bench and gatesim, 5125234 | met |
| Coverage | 90% of lines and branches | 96.97% lines, 94.75% branches | sign-off coverage, 5125234 | met, in CI since the RTL freeze |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off mutants, 5125234 | met |
| LVS | clean | pass | sign-off lvs, 5125234 | met |
| DRC | clean | clean (memories as black boxes; density not checked) | sign-off drc, 5125234 | met |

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
| `make cts` | `4_1_tree.odb`, `4_2_balance.odb` (trees balanced for the scan modes), `4_2_func.odb` (groups balanced in functional mode), `4_3_setup.odb`, `4_4_hold_shift.odb`, `4_4_hold_capture.odb`, `4_cts.odb` (hold one mode a session, functional setup and hold last) |
| `make route` | `5_1_grt.odb` (global route, antennas), `5_route.odb` (fill, detailed route, antenna rounds) |
| `make eco` | `5_eco_structure.odb` (clock leaves, clock fanout, port buffers, slow nets), `5_eco_guard.txt` (nets the scan-mode repairs leave alone), `5_eco_capture_slow.odb` to `5_eco_shift_fast.odb` (hold, one mode and corner a session), `5_eco_func.odb` (functional setup and hold, both corners), `5_eco.odb` (detailed route again), each on extracted parasitics |
| `make final` | `6_final.odb`, `.def`, `.v` and `6_final.gds`, from `5_eco.odb` (or `FINAL_FROM=5_route`) |
| `make views` | hand-off views in `build/kokyu_fst/views/`: LEF, Liberty per corner, netlist, SPEF, SDC per mode, pin order |
| `make check` | the floorplan and scan check on the placed database |
| `make scan-sim` | scan shift, scan_en at every phase and four-state reset on the final netlist |
| `make layout-checks` | shift skew, hold-buffer area, static drop of both modes and IR maps |
| `make signoff` | all of the above from a clean checkout, then `signoff run --record`, `scan-sim` and `layout-checks` |
| `make picture`, `picture-final` | `runs/kokyu_fst_place.png`, `runs/kokyu_fst_route.png` |
| `make bench` | the testbench under Verilator, outside signoff |

Each stage is redone when the content of its inputs changes. `make signoff`
runs outside CI. It has not yet run end to end from a clean checkout. One
attempt, at commit 5125234, stalled in global placement (overflow 0.33
past 17,000 iterations): the floorplan had placed two test controller
cells in another order, since it sorted database handles, whose order
follows memory addresses. Commit 968c570 sorts them by name; a clean CI
run of that commit then placed the block in 6 minutes. The recorded third
pass ran its stages in a build folder of its own, the detailed route
run outside make on 14 threads and the final stage with `FINAL_FROM=5_route`
(runs/signoff.rst).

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

- Setup at the slow corner (-0.84 ns): paths from group 3 pointer output
  registers into group 0 backtrack registers, whose routed clock branches
  lie 0.9 ns apart. The functional balance matches the groups' means on
  placement estimates only; a balance against routed parasitics is next.
- Hold in capture mode (-0.36 ns slow) and three capture port registers
  beyond their skew limit: the scan modes' hold repair sees the fast
  corner only, and the functional setup repair after it gives some back.
- Slew at the state memories' data inputs (driven by small gates over
  long wires), clock slew at leaves of the gated lane trees, two clock
  roots with fanout 16, and 80 ports (128 in the second pass) whose net
  meets logic with no buffer between: the flow inserts no port buffers.
- Shift skew of 0.609 ns in group 0 at the slow corner.
- The ECO stage (`make eco`) stops in global routing on the routed
  design (runs/routing.rst) and is not in the default chain.
- `make signoff` has not run end to end from a clean checkout.
