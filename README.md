# Crowberry-ACC

Crowberry-ACC is the array cell-to-cell comparator of a darkfield
wafer-inspection ASIC. Each cycle it takes one 12-bit pixel from each of the
eight taps of a line sensor, compares every pixel with the pixels one array
pitch to either side in the same tap, and flags it when it differs from both
by more than the threshold of its region. The block is one flat sky130hd
level, `crowberry_acc`, with eight `sky130_sram_1kbyte_1rw1r_32x256_8`
macros, built for 75 MHz at ss, 1.60 V, 100 C.

![Routed block, run release13](runs/release13_layout.png)

The picture shows the routed block of run `release13`, the release run of
release 1.5 (`TAPS` = 2): the stage 1 banks and region table B in the south
row, the stage 2 banks and region table A in the north row, the datapath in
the channel between them, and the pins by edge. The clock trees over the
floorplan are in `runs/release13_clock_tree.png`, and the clock trunk by
layer in `runs/release13_trunk.png`. The outline is fixed at 2,597.21 x
1,738.225 um.

**Release 1.5 is commit `8820899`, built by run `release13`.** The run was `make signoff SIGNOFF_ARGS=--record` on a clean checkout of `48aa7fe` with an empty build folder, brought forward twice in the same folder: to `410787f` after its route stage stopped on a missing marker report, and to `8820899` after its first sign-off failed the electrical check on two SRAM outputs over their load limit; `8820899` adds the stage `macro_outputs`. Every stage kept its result where its inputs were unchanged (`runs/README.rst`, Section 8.12). Sign-off gives **SIGNOFF PASS** (29 checks passed, none failed or pending). Four of the project's own checks miss their targets, so `make check-final`, and with it `make signoff`, exits 2: the clock skew, the clock trunk layers, the reserved tracks and the SRAM pin slew figure. Each is listed in `signoff/pending`, and `signoff run signoff/crowberry_acc.toml --release` was not run. Release 1.4 (commit `dcb52b6`, run `release12`) is the earlier signed-off release.

## Targets and results

The targets are those of the specification. Every figure comes from run
`release13` at commit `8820899`. The sign-off record is `runs/signoff.csv`,
the summary `runs/release13/signoff_summary.txt`, and the own checks are
those of `make check-final` in the same run. Setup, hold, power and IR drop
are estimates, because the timing and power views of the SRAM macro are
typical only.

| target | limit | result, run `release13` |
|---|---|---|
| throughput | 600 Mpixel/s at least | 600.02 Mpixel/s |
| latency | D + 10 cycles at most | D + 10 on every lane, every run |
| bench runs | all pass | 12 of 12, on the RTL and both netlists (gate simulation) |
| coverage | 90% of lines and branches | 99.7% lines, 99.7% branches |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20; sign-off proves mutant 22 equal itself, and lists 5 and 19 as survivors; survivor 5 is proved equal in `func` and `shift` mode and 19 is caught by the own lane clock gate check (verification plan, Section 5) |
| core clock, setup | 13.333 ns at ss, 1.60 V, 100 C | +1.427 ns worst (estimate), every mode and corner; the ECO stage reads +1.413 ns, its worst 100 endpoints of each mode within 0.148 ns of sign-off |
| hold | 50 ps uncertainty, every corner | +0.038 ns worst (estimate) |
| port registers, `clk` | within 0.5 ns of the mean arrival in `func` mode (3% of the period or 500 ps), 1.2 ns in `shift` | 0.256 ns worst from the mean at ss, in both modes |
| port registers, `aclk` | within 0.8 ns of the mean arrival in `func` mode (3% of the period), 1.2 ns in `shift` | 0.215 ns worst from the mean at ss in `func`, 0.279 ns in `shift` |
| clock-pin slew | 150 ps at tt | 134.2 ps worst |
| clock skew | 250 ps at ss (own clock report) | 0.570 ns `clk`, 0.510 ns `aclk` at ss, maximum RC; 0.364 / 0.291 ns at tt; 0.247 / 0.178 ns at ff (open) |
| electrical | Liberty and SDC limits | 0 slew, capacitance or fanout misses at every corner and mode |
| SRAM address and mask pin slew | 0.1 ns (own report) | 1 of 24 pins over at ss, `wmask0[2]` of table A at 0.1006 ns (open); 0 over at tt (worst 0.0583 ns) and ff (worst 0.0418 ns) |
| antennas | clean | clean, 6,174 diodes |
| RTL against netlist | equal | pass, and equivalence of the final and synthesized netlists |
| routing | DRC clean | 0 router violations, kit DRC clean, LVS clean |
| static IR drop | 3% per rail | 0.34% at 118.2 mW (estimates) |
| utilization | 46% at the start | 46% at floorplan; 49.3% of the core with macros (own count) |
| outline | 1.5:1, long west to east | 2,597.21 x 1,738.225 um die, fixed |
| size | 38,000 cells planned; corrected to 76,000 at `TAPS` = 2, since the synthesis settings that meet the clock at the slow corner give about twice the cells of the stock mapping (specification Section 6.3); the locked limit is 76,000 cells and 1.5 times that at most | 79,120 synthesized (77,288 counted by sign-off, buffers and ties aside); 89,585 cells in the final layout (own utilization count) |
| reserved tracks | 0 block wires, vias or pins on them | 672 block shapes on reserved met4 tracks: 464 power-grid vias on the SRAM supply pins (448 inside the macro outlines) and 208 wires and vias of 104 signal nets beside the macro faces; the macros interrupt 413,400 um of reserved track (open) |
| padding | 0 cells missing it | 0 |
| clock trunk on met3/met4 | 0 shapes below met3 beyond pin access | 688 on 78 of 868 trunk nets (open) |
| scan | every chain flushes | 9 chains, 9,030 flops, pass |
| four-state reset run | no unknown control output | pass |

## Open items

Each is listed in `signoff/pending` with its figure and cause.

- Clock skew. The own clock report gives 0.570 ns on `clk` and 0.510 ns on `aclk` at ss against 250 ps. The trees are laid out whole by the flow, and
  the level delays, the wire spread of routing and the restore's reroutes
  after the clock trim keep the spread above the target
  (`runs/clock_tree.rst`).
- Clock trunk. 688 trunk shapes on 78 of 868 trunk nets lie below met3 beyond pin access. The trunk is routed first and held through the
  route, but the ECO rebuilds every clock net, and the restore stage then
  routes the trunk nets again in windows; the nets that meet a supply rail,
  another clock net or the window edge after two tries are routed without
  windows (`runs/trunk_routing.rst`).
- Reserved tracks. The compliance report counts every block wire, via and pin on a reserved
  met4 track, with only the macros' own shapes left out. It finds 672. The
  power grid's met4-met5 vias land on SRAM supply pins that lie on reserved
  tracks (464), and the router's met4 access stubs to SRAM signal pins on or
  within 0.40 um of a reserved track lie on the track where the floorplan
  opens it for 3.0 um past the face (146 wires and 62 vias on 104 nets). No
  layout change has been tried for it yet.
- SRAM pin slew. One of the 24 address and mask pins, `wmask0[2]` of table
  A, reaches 0.1006 ns at ss against the 0.1 ns project figure after the
  restore and route check stages; sign-off holds these pins to 1.5 ns.

## Trial scripts

These scripts are kept outside the flow and CI. Each ran at the commit
given, on a copy of a run's database.

| script | trial | commit |
|---|---|---|
| `flow/trials/trunk/clock_trunk_*.tcl`, `pre_detail_route.tcl`, `post_detail_route.tcl` | trunk groups routed alone, then held (trunk record, Sections 2 to 4) | `d8527cb` |
| `flow/trials/trunk/wire_keep_check.tcl` | held-wire compare on a broken wire (trunk record, Section 6) | `8cbdd2b` |
| `flow/trials/trunk/held/` | trunk routed first and held, on run `release9`'s global route (trunk record, Section 6.3) | `4befa93` |
| `flow/trials/trunk/restore/run_third_try.sh` | restore with a third try in wide windows, trial `t8` (trunk record, Section 7.6) | `2fff596` |

The run records are in `runs/README.rst` (Section 8), with one record for
each closure class in `runs/clock_tree.rst`, `runs/trunk_routing.rst` and
`runs/eco_repair.rst`, and the views in `runs/final/views.rst`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/crowberry_acc.toml --only lock,design,bench,coverage,mutants`,
the project's own checks on their failing cases (`make selftest`), the flow
through global placement with its checks (unconstrained endpoints,
constraints that match nothing, macro legality, supply connections, scan
chains), `signoff run --early` on the placed database and the floorplan
check. `make signoff` rebuilds every stage to GDS (synthesis, floorplan,
placement, clock tree, global route, trunk, route, ECO, restore, route
check, SRAM output buffers, finishing), writes the hand-off views
(`make views`: GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) and
runs the whole sign-off, then the own checks of the final layout
(`make check-final`: compliance report, utilization, clock skew and
insertion at ss, tt and ff, SRAM pin slew, scan shift simulation, four-state reset run, the ECO's setup figures against sign-off).
`make views-only` writes the views from an existing routed database, and
`make views-record VIEWS_RUN=NAME` commits its compliance summary,
interrupted spans, pictures and the generated tables of the integration
notes. It fails where any
of them fails. The block is flat, so the sign-off timing is the flat timing.

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), the
sky130A PDK with its SRAM macros, Verilator, Icarus Verilog, KLayout, Magic
and Netgen, SymbiYosys with yices (the mutant proofs of `make selftest`), and Python 3.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results, and failing inputs of the own checks |
| `tb/` | self-checking testbench |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS configuration, platform copy, rules, floorplan, power grid, scan |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review, verification, integration |
| `runs/` | run table, run records and layout pictures |
