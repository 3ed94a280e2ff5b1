# Crowberry-ACC

Crowberry-ACC is the array cell-to-cell comparator of a darkfield
wafer-inspection ASIC. Each cycle it takes one 12-bit pixel from each of the
eight taps of a line sensor, compares every pixel with the pixels one array
pitch to either side in the same tap, and flags it when it differs from both
by more than the threshold of its region. The block is one flat sky130hd
level, `crowberry_acc`, with eight `sky130_sram_1kbyte_1rw1r_32x256_8`
macros, built for 75 MHz at ss, 1.60 V, 100 C.

![Routed block, run release14](runs/release14_layout.png)

The picture shows the routed block of run `release14`, the release run of
release 1.6 (`TAPS` = 2): the stage 1 banks and region table B in the south
row, the stage 2 banks and region table A in the north row, the datapath in
the channel between them, and the pins by edge. The clock trees over the
floorplan are in `runs/release14_clock_tree.png`, and the clock trunk by
layer in `runs/release14_trunk.png`. The outline is fixed at 2,597.21 x
1,738.225 um.

**Release 1.6 is commit `b14562e`, built by run `release14`.** The run was `make signoff SIGNOFF_ARGS=--record` on a clean checkout of `c7b0619` with an empty build folder. Its first sign-off failed the electrical check on 90 scan enable pins above the 1.5 ns slew limit, which the ECO had left; `b14562e` splits those nets in the post-route stage `macro_outputs`, and the run was brought forward to it in the same folder, where every stage up to the route check kept its result (`runs/README.rst`, Section 8.13). Sign-off gives **SIGNOFF PASS** (29 checks passed, none failed or pending). Three of the project's own checks miss their targets, so `make check-final`, and with it `make signoff`, exits 2: the clock skew, the clock trunk layers and the reserved tracks. Each is listed in `signoff/pending`, and `signoff run signoff/crowberry_acc.toml --release` was not run. Against release 1.5 the clock skew is lower, but the trunk figure (737 against 688 shapes) and the reserved-track figure (678 against 672) are higher. Release 1.5 (commit `8820899`, run `release13`) is the earlier signed-off release.

## Targets and results

The targets are those of the specification. Every figure comes from run
`release14` at commit `b14562e`. The sign-off record is `runs/signoff.csv`,
the summary `runs/release14/signoff_summary.txt`, and the own checks are
those of `make check-final` in the same run. Setup, hold, power and IR drop
are estimates, because the timing and power views of the SRAM macro are
typical only.

| target | limit | result, run `release14` |
|---|---|---|
| throughput | 600 Mpixel/s at least | 600.02 Mpixel/s |
| latency | D + 10 cycles at most | D + 10 on every lane, every run |
| bench runs | all pass | 12 of 12, on the RTL and both netlists (gate simulation) |
| coverage | 90% of lines and branches | 99.7% lines, 99.3% branches in release 1.6; 99.7% and 99.7% with the `close_start` part that takes an apply while a class is in the threshold units (scratch coverage run on the committed cases) |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20; sign-off lists 5, 19 and 23 as survivors; 23 (mutant 22 of release 1.5, renumbered) and 5 are proved equal by the own proofs, and 19 is caught by the own lane clock gate check (verification plan, Section 5) |
| core clock, setup | 13.333 ns at ss, 1.60 V, 100 C | +0.955 ns worst (estimate), every mode and corner; the ECO stage reads +0.982 ns, its worst 100 endpoints within 0.089 ns of sign-off in `func` and 0.253 ns in `shift` |
| hold | 50 ps uncertainty, every corner | +0.041 ns worst (estimate) |
| port registers, `clk` | within 0.5 ns of the mean arrival in `func` mode (3% of the period or 500 ps), 1.2 ns in `shift` | 0.207 ns worst from the mean at ss, in both modes |
| port registers, `aclk` | within 0.8 ns of the mean arrival in `func` mode (3% of the period), 1.2 ns in `shift` | 0.168 ns worst from the mean at ss in `func`, 0.200 ns in `shift` |
| clock-pin slew | 150 ps at tt | 126.9 ps worst |
| clock skew | 250 ps at ss (own clock report) | 0.536 ns `clk`, 0.384 ns `aclk` at ss, maximum RC; 0.319 / 0.232 ns at tt; 0.218 / 0.162 ns at ff (open; release 1.5 0.570 / 0.510 ns) |
| electrical | Liberty and SDC limits | 0 slew, capacitance or fanout misses at every corner and mode, after the scan enable split of the post-route stage |
| SRAM address and mask pin slew | 0.1 ns (own report) | 0 of 24 pins over at ss (worst 0.0944 ns, `addr1[5]` of stage 2 bank 1), tt and ff |
| antennas | clean | clean |
| RTL against netlist | equal | pass, and equivalence of the final and synthesized netlists |
| routing | DRC clean | 0 router violations, kit DRC clean, LVS clean |
| static IR drop | 3% per rail | 0.34% at 117.5 mW (estimates) |
| utilization | 46% at the start | 46% at floorplan; 49.4% of the core with macros (own count) |
| outline | 1.5:1, long west to east | 2,597.21 x 1,738.225 um die, fixed |
| size | 38,000 cells planned; corrected to 76,000 at `TAPS` = 2, since the synthesis settings that meet the clock at the slow corner give about twice the cells of the stock mapping (specification Section 6.3); the locked limit is 76,000 cells and 1.5 times that at most | 79,137 synthesized (77,282 counted by sign-off, buffers and ties aside); 89,905 cells in the final layout (own utilization count) |
| reserved tracks | 0 block wires, vias or pins on them | 678 block shapes on reserved met4 tracks: 464 power-grid vias on the SRAM supply pins (448 inside the macro outlines) and 214 wires and vias of signal nets beside the macro faces; the macros interrupt 413,400 um of reserved track (open; release 1.5 672) |
| padding | 0 cells missing it | 0 |
| clock trunk on met3/met4 | 0 shapes below met3 beyond pin access | 737 on the final layout, 583 before the scan enable split (open; release 1.5 688) |
| scan | every chain flushes | 9 chains, 9,035 flops, pass |
| four-state reset run | no unknown control output | pass |

## Open items

Each of the first three is listed in `signoff/pending` with its figure and
cause.

- Clock skew. The own clock report gives 0.536 ns on `clk` and 0.384 ns on
  `aclk` at ss against 250 ps. The trees are laid out whole by the flow,
  and the level delays, the wire spread of routing and the restore's
  reroutes after the clock trim keep the spread above the target
  (`runs/clock_tree.rst`).
- Clock trunk. 737 trunk shapes lie below met3 beyond pin access, more than
  the 688 of release 1.5. The restore after the ECO, now with a third try in
  wide windows, left 583; the routes of the post-route stage's scan enable
  split then moved trunk wires near its new buffers. A hold of the trunk
  through those routes stopped the router (DRT-0218) in a trial and is not
  in the flow (`runs/trunk_routing.rst`, Section 7.8).
- Reserved tracks. The compliance report counts 678 block shapes on
  reserved met4 tracks, 6 more than release 1.5: the power grid's met4-met5
  vias on SRAM supply pins that lie on reserved tracks (464), and the
  router's met4 access stubs to SRAM signal pins on or within 0.40 um of a
  reserved track, where the floorplan opens the track for 3.0 um past the
  face (151 wires and 63 vias). No layout change has been tried for it yet.
- Bench gap. No bench run takes an apply while a class is in the threshold
  units, so the branch that gives that class its pending result is not
  reached (branch coverage 99.3%).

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
