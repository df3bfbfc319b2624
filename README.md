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

**Status: not signed off.** The fifth routed layout has been judged by the
whole sign-off (runs/signoff.rst, fifth pass). The function, the logic
checks, routing, antennas, LVS, power and static drop pass, and so do
capacitance, fanout and all but one slew limit; the shift skew of every
group now meets its limit at both corners. Setup misses by 0.555 ns at
the slow corner (17 endpoints), hold by up to 0.177 ns (capture mode,
slow corner; 0.052 ns in functional mode, 0.029 ns in shift), and clock
slew (4 clock pins at the typical corner), the skew of 97 of 273
capture-mode port registers (up to 0.82 ns) and one memory data input's
slew (by 3.6 ps) are over their limits. Every miss stands in
signoff/pending with its figure.

**RTL freeze: commit 6a110d5.** The RTL under `rtl/` is frozen as it stands
at that commit. A later change to it needs a reason from a report, a review
or a failing test, written in its commit message.

## Targets

Figures name the run and the commit of the flow that produced them. The
routed figures come from the sign-off run of the fifth pass: the netlist
and placement of a clean-checkout run of commit 1e545e3, the tree stages
and the ECO of commit e69f475 (runs/signoff.rst, runs/clock-tree.rst).
Commit 500ed79 changed the ECO's skew session after that run (the groups'
test clocks balanced on the routed tree); it has not been routed or
signed off.

| Target (specification) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, all modes, slow corner | met | func -0.555 ns (17 endpoints, TNS -4.40 ns); shift and capture pass | sign-off, fifth pass | missed |
| Hold, all modes, slow and fast | met | func -0.024 ns slow, -0.052 ns fast; shift passes slow, -0.029 ns fast (hresetn); capture -0.177 ns slow, -0.080 ns fast | sign-off, fifth pass | missed |
| Input and output delays | 2.9 / 5.5 / 9 ns | constraints pass sdc, constrained and exceptions; port registers within the skew limit in func and shift, 97 of 273 over in capture (up to 0.82 ns against 0.6 ns) | sign-off, fifth pass | missed in capture |
| Skew within each shift group | 0.6 ns | 0.465, 0.463, 0.569, 0.519 ns slow; 0.183 to 0.243 ns fast | own clock-skew check on sign-off's parasitics, fifth pass | met |
| Hold buffers | 10% of cell area | 2.13% | own hold-buffers check, fifth pass | met |
| Static IR drop, functional | 24 mV at 1.25 x power | 6.73 mV VDD, 8.30 mV VSS at 1.25 x 95.47 mW (own check); sign-off ir passes | own ir-drop check and sign-off ir, fifth pass | met |
| Static IR drop, shift | 24 mV at 1.25 x power | 9.53 mV VDD, 13.49 mV VSS at 1.25 x 90.77 mW | own ir-drop check, fifth pass | met |
| Latency, last column to first boundary word | 1,100 cycles | 1,070 cycles | bench workload, 0dd3825 | met |
| Frame overhead beyond 480 x 96/L cycles | 1,100 cycles | 1,003 cycles (frame 8,683 at L = 6) | bench workload, 0dd3825 | met |
| Lanes L | 6 to 12, nearest 30,000 cells | 6 | runs/synthesis-lanes.rst | set |
| Cells | about 30,000 (locked ceiling 60,000) | 59,177 synthesized, 81,864 placed with buffers (no fill) | sign-off size, fifth pass | within the ceiling, far from the plan |
| Starting utilization | 52% | 52.09% (58.6% routed) | placement and sign-off, fifth pass | met |
| Scan groups and chains | 23 to 27% each; 16 chains within 5% | 1,787 / 1,785 / 1,791 / 1,756 flops; chains of 439 to 448 (2.1%) | placement, 5125234 | met |
| Scan shift, scan_en phases, four-state reset | pass | all pass on the final netlist (16 chains of 996 bits) | make scan-sim, fifth pass | met |
| Testbench, gate-level runs | pass on RTL and netlists | pass | sign-off bench and gatesim, fifth pass | met |
| Coverage | 90% of lines and branches | 96.97% lines, 94.75% branches | sign-off coverage, fifth pass | met, in CI since the RTL freeze |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off mutants, fifth pass | met |
| LVS | clean | pass | sign-off lvs, fifth pass | met |
| DRC | clean | clean (memories as black boxes; density not checked) | sign-off drc, fifth pass | met |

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
| `make final` | `6_final.odb`, `.def`, `.v` and `6_final.gds`, from `5_eco.odb` (or `FINAL_FROM=5_route`, `FINAL_FROM=5_eco2`) |
| `make views` | hand-off views in `build/kokyu_fst/views/`: LEF, Liberty per corner (one session a corner, on that corner's extraction), netlist, SPEF, SDC per mode, pin order |
| `make check` | the floorplan and scan check on the placed database |
| `make scan-sim` | scan shift, scan_en at every phase and four-state reset on the final netlist |
| `make layout-checks` | shift skew, hold-buffer area, static drop of both modes and IR maps |
| `make signoff` | all of the above from a clean checkout, then `signoff run --record`, `scan-sim`, `layout-checks` and `views` |
| `make picture`, `picture-final` | `runs/kokyu_fst_place.png`, `runs/kokyu_fst_route.png` |
| `make bench` | the testbench under Verilator, outside signoff |

Each stage is redone when the content of its inputs changes. `make signoff`
runs outside CI. It has run end to end from a fresh clone of commit
1e545e3, with the ECO stage in the chain, and an empty build folder
(`make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_THREADS=8`; the GDS after
184 minutes and the sign-off command after another 113, both slowed by a
second run on the same machine): the sign-off ended open with the fourth
pass's figures to the picosecond, the scan simulations passed and the
layout checks failed on the shift skew, as in the fourth pass (runs/signoff.rst,
clean-checkout run of commit 1e545e3). An earlier clean run of commit
f059de7 took 133 minutes without the ECO. The fifth pass took that run's
placement and first tree and ran `make signoff` from the balance on in
the main checkout at commit e69f475 (runs/signoff.rst, fifth pass). A make
that touches the stages must be given the thread count that built them
(`ROUTE_THREADS=8` here), which the content stamps include.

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

- Setup at the slow corner (-0.555 ns, 17 endpoints): backtrack bin paths
  from a group 3 register into group 0 registers, where the launching
  register and a placement buffer each drive 160 to 185 fF at about
  1.1 ns, just under the ECO's thresholds for a strong buffer, and a
  0.63 ns hold delay cell sits on the path. The ECO's setup repair reached
  -0.22 ns on placement estimates for the nets it changed, and the fresh
  route that follows gave about 0.5 ns back.
- Hold in capture mode (-0.177 ns slow, 53 endpoints) and the skew of 97
  of 273 capture port registers (up to 0.82 ns): on the routed tree group
  0's registers arrive 0.6 to 0.8 ns before the other groups' in capture
  mode, and the ECO's shift-mode make-up moved the AHB registers earlier.
  Commit 500ed79 balances the groups' test clocks on the routed tree; it
  has not been routed or signed off.
- Hold in functional mode (-0.052 ns fast) and shift mode (-0.029 ns fast,
  hresetn); the ECO's scan-mode sessions leave 11,643 functional
  setup-critical nets alone.
- Clock slew at the typical corner on 4 clock pins (285 ps), registers on
  a tree net above the leaves 525 um from its driver; one memory data
  input's slew over its limit by 3.6 ps.
- The ECO's second round (`FINAL_FROM=5_eco2`) has not completed a run:
  its first session stopped on the first round's cell names (fixed in
  commit 500ed79).
- Hand-off views were not regenerated for the fourth or fifth pass
  (doc/integration.rst figures are the second pass's).
