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

**Status: not signed off.** The seventh routed layout (the ECO of
commit 480935d on the fifth pass's placement, tree and route) has been
judged by the whole sign-off (runs/signoff.rst, seventh pass). Everything
but hold passes: setup is met in every mode (+0.055 ns at the slow
corner), and so are the clock slew and port skew limits, the electrical
limits, the function, the logic checks, routing, antennas, LVS, DRC,
power and static drop, the shift skew of every group (0.599 ns at worst
against 0.6 ns), the hold-buffer area and the static drop of both modes.
Hold misses at two places: one memory address input in functional mode
(-0.026 ns, slow corner) and the reset input hresetn into the reset
synchronizer in the scan modes (-0.057 ns in shift, -0.132 ns in capture,
slow corner). Every miss stands in signoff/pending with its figure.

Commit fa41c5b changed the ECO after that run, and the next commit after
its trial's record takes the change back, so that the flow on main is
again the one that made the seventh pass: it clocked the reset synchronizer
from an earlier net of its own tree, kept a functional hold margin of
0.08 ns and trimmed shift skew to 0.38 ns. Its trial on the fifth
pass's route (slack, clocks and electrical checks only) met functional
hold, shift and capture hold at the slow corner, but missed setup by
0.271 ns on a path that the seventh pass met, hold at hresetn in capture
by 0.029 ns and at a scan input in shift by 0.015 ns, both at the fast
corner, and its own shift-skew check failed group 0 (0.669 ns against
0.6 ns; runs/signoff.rst, trials).

**RTL freeze: commit 6a110d5.** The RTL under `rtl/` is frozen as it stands
at that commit. A later change to it needs a reason from a report, a review
or a failing test, written in its commit message.

## Targets

Figures name the run and the commit of the flow that produced them. The
routed figures come from the seventh pass: the ECO of commit 480935d in
a build folder of its own on a copy of the fifth pass's placement, tree
and route (the stages that each clean-checkout `make signoff` since has
rebuilt identically), with the full sign-off, the scan simulations and
the layout checks run on its result at that commit; the pending list is
commit d31c507's (runs/signoff.rst, seventh pass). It was not a `make
signoff` run; the last of those is the sixth pass (below). Figures of
earlier passes are marked so.

| Target (specification) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, all modes, slow corner | met | func +0.055 ns; shift and capture +2.93 ns | sign-off, seventh pass | met |
| Hold, all modes, slow and fast | met | func -0.026 ns slow, -0.009 ns fast (1 endpoint, a memory address input); shift -0.057 ns slow, -0.074 ns fast and capture -0.132 ns slow, -0.118 ns fast (hresetn alone) | sign-off, seventh pass | missed |
| Input and output delays | 2.9 / 5.5 / 9 ns | constraints pass sdc, constrained and exceptions; port registers within the skew limit in every mode and corner | sign-off, seventh pass | met |
| Skew within each shift group | 0.6 ns | 0.597, 0.386, 0.599, 0.480 ns slow; 0.171 to 0.289 ns fast | own clock-skew check on sign-off's parasitics, seventh pass | met, with 1 to 3 ps to spare in groups 0 and 2 |
| Hold buffers | 10% of cell area | 2.22% (1,598 cells) | own hold-buffers check, seventh pass | met |
| Static IR drop, functional | 24 mV at 1.25 x power | 6.68 mV VDD, 8.30 mV VSS at 1.25 x 95.55 mW (own check); sign-off ir passes (4.86 mV at 1 x) | own ir-drop check and sign-off ir, seventh pass | met |
| Static IR drop, shift | 24 mV at 1.25 x power | 9.91 mV VDD, 13.61 mV VSS at 1.25 x 91.87 mW | own ir-drop check, seventh pass | met |
| Latency, last column to first boundary word | 1,100 cycles | 1,070 cycles | bench workload, 0dd3825 | met |
| Frame overhead beyond 480 x 96/L cycles | 1,100 cycles | 1,003 cycles (frame 8,683 at L = 6) | bench workload, 0dd3825 | met |
| Lanes L | 6 to 12, nearest 30,000 cells | 6 | runs/synthesis-lanes.rst | set |
| Cells | about 30,000 (locked ceiling 60,000) | 59,109 synthesized, 82,460 placed with buffers (no fill) | sign-off size, sixth pass | within the ceiling, far from the plan |
| Starting utilization | 52% | 52.09% (59.0% routed) | placement, fifth pass; sign-off, sixth pass | met |
| Scan groups and chains | 23 to 27% each; 16 chains within 5% | 1,787 / 1,785 / 1,791 / 1,756 flops; chains of 439 to 448 (2.1%) | placement, 5125234 | met |
| Scan shift, scan_en phases, four-state reset | pass | all pass on the final netlist (16 chains of 996 bits) | make scan-sim, seventh pass | met |
| Testbench, gate-level runs | pass on RTL and netlists | pass | sign-off bench and gatesim, seventh pass | met |
| Coverage | 90% of lines and branches | 96.97% lines, 94.75% branches | sign-off coverage, seventh pass | met, in CI since the RTL freeze |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off mutants, seventh pass | met |
| LVS | clean | pass | sign-off lvs, seventh pass | met |
| DRC | clean | clean (memories as black boxes; density not checked) | sign-off drc, seventh pass | met |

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

- Hold at hresetn into the reset synchronizer in shift (-0.057 ns) and
  capture mode (-0.132 ns, slow corner): in functional mode the same
  path is bounded by the AHB input budget and one core clock period,
  which leaves 0.077 ns of setup and so no room for a delay, and the scan
  modes time it from the register nearest the mean test clock arrival,
  with 5% derates on 6 ns of latency. Commit fa41c5b (taken back after
  its trial) clocked the synchronizer from an earlier net of its own tree
  in the ECO (trial: shift met, capture -0.029 ns at the fast corner
  only). The robust cure
  is in the RTL: take hresetn into the core's synchronizer from an hclk
  register rather than from the port, so that the crossing starts at a
  register and the port path keeps the AHB budget; that needs a change
  after the RTL freeze and a full rebuild, and has not been made.
- Hold in functional mode (-0.026 ns slow, one memory address input),
  0.076 ns worse after the route than the ECO's 0.05 ns margin; the
  trial of commit fa41c5b, with 0.08 ns, met it.
- Shift skew is met with 1 and 3 ps to spare in groups 0 and 2: the ECO
  routes the whole design afresh, which moved single registers by up to
  0.28 ns against the skew session's view (runs/signoff.rst, trials).
  The trial of commit fa41c5b, trimming to 0.38 ns instead of 0.42 ns,
  failed group 0 (0.669 ns), where the AHB slave's registers come out of
  every route as the group's earliest.
- The trial of commit fa41c5b missed setup by 0.271 ns (2 endpoints) on
  a group 0 register into a group 3 clock gate's enable, ending on an
  inv_1 driving 130 fF, a path that the seventh pass met: the ECO's
  fresh route moves such nets across the structural session's
  thresholds.
- The run of record is not a `make signoff` run: the chain of commit
  480935d, which main's flow equals again, has not run from a clean
  checkout.
- The ECO's second round (`FINAL_FROM=5_eco2`) has not completed a run.
- doc/integration.rst still gives the second pass's view figures; the
  sixth pass's clean run wrote the views again (not committed, as they are
  generated from the routed database).
