# Crowberry-ACC

Crowberry-ACC is the array cell-to-cell comparator of a darkfield
wafer-inspection ASIC. Each cycle it takes one 12-bit pixel from each of the
eight taps of a line sensor, compares every pixel with the pixels one array
pitch to either side in the same tap, and flags it when it differs from both
by more than the threshold of its region. The block is one flat sky130hd
level, `crowberry_acc`, with eight `sky130_sram_1kbyte_1rw1r_32x256_8`
macros, built for 75 MHz at ss, 1.60 V, 100 C.

![Routed block, run release15](runs/release15_layout.png)

The picture shows the routed block of run `release15`, the release run of
release 1.7 (`TAPS` = 2): the stage 1 banks and region table B in the south
row, the stage 2 banks and region table A in the north row, the datapath in
the channel between them, and the pins by edge. The clock trees over the
floorplan are in `runs/release15_clock_tree.png`, and the clock trunk by
layer in `runs/release15_trunk.png`. The outline is fixed at 2,597.21 x
1,738.225 um.

**Release 1.7 is commit `69ddd66`, built by run `release15`.** Its RTL is that of release 1.6; the flow after the ECO changed: the post-route repairs (SRAM pin buffers, scan enable split) now come before the trunk restore, and the route check keeps block wires off the reserved track openings that only pins beside the track need. The run was not a clean build: it ran in a copy of the build folder of `release14`, where every stage up to the ECO kept its result because its inputs are unchanged by content, and it was brought forward twice in that folder, to `d2483db` while the restore ran and to `69ddd66` before the route check ran again (`runs/README.rst`, Section 8.14). Sign-off (`make signoff SIGNOFF_ARGS=--record` at `69ddd66`) gives **SIGNOFF PASS** (29 checks passed, none failed or pending). Two of the project's own checks still miss their targets, so `make check-final`, and with it `make signoff`, exits 2: the clock skew and the compliance report (clock trunk layers and reserved tracks). Each is listed in `signoff/pending`, and `signoff run signoff/crowberry_acc.toml --release` was not run. Against release 1.5 every one of these figures is lower: clock skew 0.531 / 0.386 ns against 0.570 / 0.510, trunk 603 shapes against 688, reserved tracks 671 against 672. Release 1.6 (commit `b14562e`, run `release14`) is the earlier signed-off release.

## Targets and results

The targets are those of the specification. Every figure comes from run
`release15` at commit `69ddd66`. The sign-off record is `runs/signoff.csv`,
the summary `runs/release15/signoff_summary.txt`, and the own checks are
those of `make check-final` in the same run. Setup, hold, power and IR drop
are estimates, because the timing and power views of the SRAM macro are
typical only.

| target | limit | result, run `release15` |
|---|---|---|
| throughput | 600 Mpixel/s at least | 600.02 Mpixel/s |
| latency | D + 10 cycles at most | D + 10 on every lane, every run |
| bench runs | all pass | 12 of 12, on the RTL and both netlists (gate simulation) |
| coverage | 90% of lines and branches | 99.7% lines (657 of 659), 99.7% branches (304 of 305); the two lines and one branch not reached are in `acc_axi_slave.sv` (line 166) |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20; sign-off lists 5, 19 and 23 as survivors; 23 (mutant 22 of release 1.5, renumbered) and 5 are proved equal by the own proofs, and 19 is caught by the own lane clock gate check (verification plan, Section 5) |
| core clock, setup | 13.333 ns at ss, 1.60 V, 100 C | +0.987 ns worst (estimate), every mode and corner; the ECO stage reads +0.982 ns, its worst 100 endpoints within 0.079 ns of sign-off in `func` and 0.242 ns in `shift` |
| hold | 50 ps uncertainty, every corner | +0.046 ns worst (estimate) |
| port registers, `clk` | within 0.5 ns of the mean arrival in `func` mode (3% of the period or 500 ps), 1.2 ns in `shift` | 0.203 ns worst from the mean at ss, in both modes |
| port registers, `aclk` | within 0.8 ns of the mean arrival in `func` mode (3% of the period), 1.2 ns in `shift` | 0.168 ns worst from the mean at ss in `func`, 0.201 ns in `shift` |
| clock-pin slew | 150 ps at tt | 127.7 ps worst |
| clock skew | 250 ps at ss (own clock report) | 0.531 ns `clk`, 0.386 ns `aclk` at ss, maximum RC; 0.319 / 0.234 ns at tt; 0.214 / 0.163 ns at ff (open; release 1.5 0.570 / 0.510 ns, release 1.6 0.536 / 0.384 ns) |
| electrical | Liberty and SDC limits | 0 slew, capacitance or fanout misses at every corner and mode, after the scan enable split of the post-route stage |
| SRAM address and mask pin slew | 0.1 ns (own report) | 0 of 24 pins over at ss (worst 0.0944 ns, `addr1[5]` of stage 2 bank 1), tt and ff |
| antennas | clean | clean |
| RTL against netlist | equal | pass, and equivalence of the final and synthesized netlists |
| routing | DRC clean | 0 router violations, kit DRC clean, LVS clean |
| static IR drop | 3% per rail | 0.34% at 117.6 mW (estimates) |
| utilization | 46% at the start | 46% at floorplan; 49.4% of the core with macros (own count) |
| outline | 1.5:1, long west to east | 2,597.21 x 1,738.225 um die, fixed |
| size | 38,000 cells planned; corrected to 76,000 at `TAPS` = 2, since the synthesis settings that meet the clock at the slow corner give about twice the cells of the stock mapping (specification Section 6.3); the locked limit is 76,000 cells and 1.5 times that at most | 79,137 synthesized (77,282 counted by sign-off, buffers and ties aside); 89,905 cells in the final layout (own utilization count) |
| reserved tracks | 0 block wires, vias or pins on them | 671 block shapes on reserved met4 tracks: 464 power-grid vias on the SRAM supply pins (448 inside the macro outlines) and 207 wires and vias of signal nets beside the macro faces, 200 of them the stub and via of the 100 nets whose SRAM pin lies on a reserved track; the macros interrupt 413,400 um of reserved track (open; release 1.5 672, release 1.6 678) |
| padding | 0 cells missing it | 0 |
| clock trunk on met3/met4 | 0 shapes below met3 beyond pin access | 603 on the final layout (open; release 1.5 688, release 1.6 737) |
| scan | every chain flushes | 9 chains, 9,035 flops, pass |
| four-state reset run | no unknown control output | pass |

## Open items

Each is listed in `signoff/pending` with its figure and cause.

- Clock skew. The own clock report gives 0.531 ns on `clk` and 0.386 ns on
  `aclk` at ss against 250 ps. The trees are laid out whole by the flow,
  and the level delays, the wire spread of routing and the restore's
  reroutes after the clock trim keep the spread above the target
  (`runs/clock_tree.rst`).
- Clock trunk. 603 trunk shapes lie below met3 beyond pin access (688 in
  release 1.5, 737 in release 1.6). The ECO rebuilds every clock net, and
  the restore after it and after the post-route repairs routes 774 trunk
  nets again in windows around their pins; 42 of them still meet a supply
  rail, another clock net or the edge of their windows after three tries
  and are routed without windows (`runs/trunk_routing.rst`, Section 7.9).
- Reserved tracks. The compliance report counts 671 block shapes on
  reserved met4 tracks (672 in release 1.5, 678 in release 1.6): the power
  grid's met4-met5 vias on SRAM supply pins that lie on reserved tracks
  (464), and the met4 access stubs and vias of the 100 SRAM signal pins
  that lie on a reserved track (200), where the floorplan opens the track
  for 3.0 um past the face, with 7 more jogs. The route check now keeps
  wires off the openings that only pins beside the track need. No floorplan
  change has been tried for the pins and supply pins on the tracks.

## Trial scripts

These scripts are kept outside the flow and CI. Each ran at the commit
given, on a copy of a run's database.

| script | trial | commit |
|---|---|---|
| `flow/trials/trunk/clock_trunk_*.tcl`, `pre_detail_route.tcl`, `post_detail_route.tcl` | trunk groups routed alone, then held (trunk record, Sections 2 to 4) | `d8527cb` |
| `flow/trials/trunk/wire_keep_check.tcl` | held-wire compare on a broken wire (trunk record, Section 6) | `8cbdd2b` |
| `flow/trials/trunk/held/` | trunk routed first and held, on run `release9`'s global route (trunk record, Section 6.3) | `4befa93` |
| `flow/trials/trunk/restore/run_third_try.sh` | restore with a third try in wide windows, trial `t8` (trunk record, Section 7.6) | `2fff596` |
| `flow/trials/scan_enable/macro_outputs_split.tcl` | scan enable nets split after the route with the diodes left on the driver's net, on run `release14`'s ECO result (runs record, Section 8.13) | `fd5dc12` |
| `flow/trials/scan_enable/macro_outputs_hold.tcl` | the stage `macro_outputs` with the clock trunk held through its routes, on run `release14`'s route-check result (runs record, Section 8.13) | `faac0bf` |
| `flow/trials/reserved_tracks/route_check_whole.tcl`, `reserved_access_whole.tcl` | the route check with keep-outs over the whole width of the reserved track openings, from the face or from 1.2 um past it (`TRIAL_START`), on run `release14`'s post-route result (runs record, Section 8.14) | `b0bf4d0` |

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
placement, clock tree, global route, trunk, route, ECO, SRAM pin buffers
and scan enable split, trunk restore, route check with the reserved track
openings that no pin needs closed, finishing), writes the hand-off views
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
