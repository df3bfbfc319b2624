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

**Status: not signed off.** The sixth routed layout, built by `make
signoff` in a fresh clone (ECO of commit 1bbdb54), has been judged by the
whole sign-off (runs/signoff.rst, sixth pass). The function, the logic
checks, routing, antennas, LVS, DRC, power, static drop, the electrical
limits and every port skew limit pass, and so do the shift skew of every
group, the hold-buffer area and the static drop of both modes. Setup
misses by 0.290 ns at the slow corner (11 endpoints), hold by up to
0.389 ns (capture mode, slow corner: scan inputs of the chains; 0.165 ns
in shift mode at the reset input hresetn; 0.048 ns in functional mode),
and one clock pin's slew is over its limit (199 ps at the typical
corner). Every miss stands in signoff/pending with its figure.

A trial of the later commit 91a9380 on the fifth pass's route (its ECO,
route and a sign-off of the slack, clocks and electrical checks) left
setup at -0.033 ns (1 endpoint), capture hold only at hresetn
(-0.145 ns) and no clock or electrical miss, but its own shift-skew check
fails group 2 (0.655 ns against 0.6 ns); see runs/signoff.rst, trials.

**RTL freeze: commit 6a110d5.** The RTL under `rtl/` is frozen as it stands
at that commit. A later change to it needs a reason from a report, a review
or a failing test, written in its commit message.

## Targets

Figures name the run and the commit of the flow that produced them. The
routed figures come from the sixth pass: a clean-checkout `make signoff`
whose ECO, route, final stage and sign-off ran at commit 1bbdb54 (the
pending list at 9750faa), on the placement, tree and route that the
fifth pass's inputs give (runs/signoff.rst, sixth pass). Commit 91a9380
changed the ECO after that run (clock gates' slow edges buffered, the
groups' functional clocks levelled, tree-net registers relayed from
200 um); it has run as a trial only, with the figures quoted above.

| Target (specification) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, all modes, slow corner | met | func -0.290 ns (11 endpoints, TNS -1.99 ns); shift and capture pass | sign-off, sixth pass | missed |
| Hold, all modes, slow and fast | met | func -0.029 ns slow, -0.048 ns fast; shift -0.165 ns slow, -0.108 ns fast (hresetn); capture -0.389 ns slow (72 endpoints), -0.173 ns fast | sign-off, sixth pass | missed |
| Input and output delays | 2.9 / 5.5 / 9 ns | constraints pass sdc, constrained and exceptions; port registers within the skew limit in every mode and corner | sign-off, sixth pass | met |
| Skew within each shift group | 0.6 ns | 0.501, 0.467, 0.531, 0.452 ns slow; 0.192 to 0.225 ns fast | own clock-skew check on sign-off's parasitics, sixth pass | met |
| Hold buffers | 10% of cell area | 2.01% | own hold-buffers check, sixth pass | met |
| Static IR drop, functional | 24 mV at 1.25 x power | 6.71 mV VDD, 8.09 mV VSS at 1.25 x 95.70 mW (own check); sign-off ir passes | own ir-drop check and sign-off ir, sixth pass | met |
| Static IR drop, shift | 24 mV at 1.25 x power | 10.15 mV VDD, 13.57 mV VSS at 1.25 x 91.72 mW | own ir-drop check, sixth pass | met |
| Latency, last column to first boundary word | 1,100 cycles | 1,070 cycles | bench workload, 0dd3825 | met |
| Frame overhead beyond 480 x 96/L cycles | 1,100 cycles | 1,003 cycles (frame 8,683 at L = 6) | bench workload, 0dd3825 | met |
| Lanes L | 6 to 12, nearest 30,000 cells | 6 | runs/synthesis-lanes.rst | set |
| Cells | about 30,000 (locked ceiling 60,000) | 59,109 synthesized, 82,460 placed with buffers (no fill) | sign-off size, sixth pass | within the ceiling, far from the plan |
| Starting utilization | 52% | 52.09% (59.0% routed) | placement, fifth pass; sign-off, sixth pass | met |
| Scan groups and chains | 23 to 27% each; 16 chains within 5% | 1,787 / 1,785 / 1,791 / 1,756 flops; chains of 439 to 448 (2.1%) | placement, 5125234 | met |
| Scan shift, scan_en phases, four-state reset | pass | all pass on the final netlist (16 chains of 996 bits) | make scan-sim, sixth pass | met |
| Testbench, gate-level runs | pass on RTL and netlists | pass | sign-off bench and gatesim, sixth pass | met |
| Coverage | 90% of lines and branches | 96.97% lines, 94.75% branches | sign-off coverage, sixth pass | met, in CI since the RTL freeze |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off mutants, sixth pass | met |
| LVS | clean | pass | sign-off lvs, sixth pass | met |
| DRC | clean | clean (memories as black boxes; density not checked) | sign-off drc, sixth pass | met |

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

- Setup at the slow corner (-0.290 ns, 11 endpoints): backtrack bin paths
  from group 3 registers into group 0 registers whose functional clocks
  arrive 0.66 ns apart, through a 0.63 ns hold delay cell of the tree
  stage's capture repair. Commit 91a9380 levels the groups' functional
  clocks in the ECO (trial: -0.033 ns, one endpoint, on a chain of 18
  repair buffers that the functional session's setup repair strung on a
  long net; removing such chains after the repair was tried, see
  runs/signoff.rst, and is not in the flow).
- Hold in capture mode (-0.389 ns slow, 72 endpoints): scan inputs of the
  chains, whose group 3 capture clock came out of the route 0.52 ns later
  than the ECO's session had estimated it, through a test clock gate
  driving its long net with a 1.4 ns edge. Commit 91a9380 buffers such
  gates (trial: no capture miss but hresetn).
- Hold at hresetn into the reset synchronizer in shift (-0.165 ns) and
  capture mode: the path's functional bound leaves no room for a delay,
  and the scan modes time it against the register nearest the mean test
  clock arrival (runs/signoff.rst, sixth pass). Not closed in any trial.
- Hold in functional mode (-0.048 ns fast, measurement inputs into
  meas_in.tail_r).
- Clock slew at the typical corner on 1 clock pin (199 ps): a register on
  a level-5 tree net 280 um from its buffer; commit 91a9380 relays such
  registers from 200 um (trial: no clock slew miss).
- Commit 91a9380's trial failed the own shift-skew check in group 2
  (0.655 ns slow against 0.6 ns); not yet read.
- The ECO's second round (`FINAL_FROM=5_eco2`) has not completed a run.
- doc/integration.rst still gives the second pass's view figures; the
  sixth pass's clean run wrote the views again (not committed, as they are
  generated from the routed database).
