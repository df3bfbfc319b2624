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

**Status: not signed off.** The first full pass has been taken to a routed
database and a GDS and judged by the whole sign-off (runs/signoff.rst). The
function, the logic checks, DRC, LVS, power and static drop pass. Timing,
electrical rules, clock skew and antennas fail after routing, where nets
detour round the middle macro row and long nets have weak drivers
(runs/routing.rst). Every
miss stands in signoff/pending with its figure.

**RTL freeze: commit 6a110d5.** The RTL under `rtl/` is frozen as it stands
at that commit. A later change to it needs a reason from a report, a review
or a failing test, written in its commit message.

## Targets

Figures name the run and the commit of the flow that produced them. The
routed figures come from the sign-off run of the first routed layout, built
by the flow of commit 42635f9 (runs/signoff.rst).

| Target (specification) | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, all modes, slow corner | met | func -7.15 ns (1,270 endpoints); met after the tree on estimates (+0.02 ns) | sign-off, 42635f9 | missed after routing |
| Hold, all modes, slow and fast | met | -2.99 ns slow, -2.10 ns fast; met after the tree on estimates | sign-off, 42635f9 | missed after routing |
| Input and output delays | 2.9 / 5.5 / 9 ns | constraints pass sdc, constrained and exceptions; port register skew up to 2.1 ns against 0.5 | sign-off, 42635f9 | missed after routing |
| Skew within each shift group | 0.6 ns | 1.79 to 3.70 ns slow, 1.02 to 2.38 ns fast (0.37 to 0.52 ns before routing) | make layout-checks, 42635f9 | missed after routing |
| Hold buffers | 10% of cell area | 1.37% | make layout-checks, 42635f9 | met |
| Static IR drop, functional | 24 mV at 1.25 x power | 8.77 mV VDD, 15.21 mV VSS (own check); sign-off 3.47 / 3.93 mV at the simulated 102 mW | make layout-checks and sign-off ir, 42635f9 | met |
| Static IR drop, shift | 24 mV at 1.25 x power | 10.42 mV VDD, 14.64 mV VSS at 1.25 x 101 mW | make layout-checks, 42635f9 | met |
| Latency, last column to first boundary word | 1,100 cycles | 1,070 cycles | bench workload, 0dd3825 | met |
| Frame overhead beyond 480 x 96/L cycles | 1,100 cycles | 1,003 cycles (frame 8,683 at L = 6) | bench workload, 0dd3825 | met |
| Lanes L | 6 to 12, nearest 30,000 cells | 6 | runs/synthesis-lanes.rst | set |
| Cells | about 30,000 (locked ceiling 60,000) | 59,165 synthesized | sign-off size, 42635f9 | within the ceiling, far from the plan |
| Starting utilization | 52% | 52.09% (55.6% placed) | placement, 0dd3825 | met |
| Scan groups and chains | 23 to 27% each; 16 chains within 5% | 1,787 / 1,787 / 1,793 / 1,756 flops; chains of 439 to 449 (2.3%) | placement, 0dd3825 | met |
| Scan shift, scan_en phases, four-state reset | pass | all pass on the final netlist | make scan-sim, 42635f9 | met |
| Testbench, gate-level runs | 12 runs pass on RTL and netlists | pass | sign-off bench and gatesim, 42635f9 | met |
| Coverage | 90% of lines and branches | 96.97% lines, 94.75% branches | sign-off coverage, 42635f9 | met, in CI since the RTL freeze |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | sign-off mutants, 42635f9 | met |
| LVS | clean | pass | sign-off lvs, 42635f9 | met |
| DRC | clean | clean (memories as black boxes; density not checked) | sign-off drc, 42635f9 | met |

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
| `make cts` | `4_1_tree.odb`, `4_2_balance.odb` (trees balanced for the scan modes), `4_3_setup.odb`, `4_cts.odb` |
| `make route` | `5_1_grt.odb` (global route, antennas), `5_route.odb` (fill, detailed route) |
| `make final` | `6_final.odb`, `.def`, `.v` and `6_final.gds` |
| `make check` | the floorplan and scan check on the placed database |
| `make scan-sim` | scan shift, scan_en at every phase and four-state reset on the final netlist |
| `make layout-checks` | shift skew, hold-buffer area, static drop of both modes and IR maps |
| `make signoff` | all of the above from a clean checkout, then `signoff run --record`, `scan-sim` and `layout-checks` |
| `make picture`, `picture-final` | `runs/kokyu_fst_place.png`, `runs/kokyu_fst_route.png` |
| `make bench` | the testbench under Verilator, outside signoff |

Each stage is redone when the content of its inputs changes. `make signoff`
runs outside CI. It has not yet been run end to end from a clean checkout:
the recorded pass ran its stages one at a time while the flow was written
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

- Routed timing. Nets that cross the middle macro row detour round it,
  some by more than 2 mm, and long nets with weak drivers, which the repair
  after the tree judged on placement estimates, break setup, slew,
  capacitance, clock skew at the port registers and within the shift
  groups. Timing repair on global routes (which failed in the first run)
  and an ECO stage on the routed database are next.
- Hold misses at the memory inputs and across groups after routing, and
  37 antenna violations; an ECO stage on the routed database is still to
  be written.
- The rtl check cannot pair 690 of the netlist's registers with the RTL's,
  although the final netlist equals the synthesized one; synthesis is to
  keep the RTL's register names.
- Two Metal4 spacing markers of the router between the `clk` and `rst_n`
  pins, which the pin placement packs too closely.
- The hand-off views (LEF and Liberty per corner, SPEF, pin order) follow
  once the routed design closes. The IR maps of both modes from the first
  routed layout are in runs/ir/.
