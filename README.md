# Crowberry-ACC

Crowberry-ACC is the array cell-to-cell comparator of a darkfield
wafer-inspection ASIC. Each cycle it takes one 12-bit pixel from each of the
eight taps of a line sensor, compares every pixel with the pixels one array
pitch to either side in the same tap, and flags it when it differs from both
by more than the threshold of its region. The block is one flat sky130hd
level, `crowberry_acc`, with eight `sky130_sram_1kbyte_1rw1r_32x256_8`
macros, built for 75 MHz at ss, 1.60 V, 100 C.

![Routed block, run final](runs/final_routed.png)

The picture shows the routed block of run `final` (commit `f3cecf1`,
`TAPS` = 2): the stage 1 banks and region table B in the south row, the
stage 2 banks and region table A in the north row, and the datapath in the
channel between them. The RTL was frozen at commit `e42fc39` and the
outline is fixed at 2,597.21 x 1,738.225 um.

## Targets and results

The targets are those of the specification. Layout figures come from the
sign-off of run `final` (a clean checkout of commit `f3cecf1`, `make signoff`),
bench figures from the same run.

| target | limit | result | run, commit |
|---|---|---|---|
| throughput | 600 Mpixel/s at least | 600.02 Mpixel/s | `final`, `f3cecf1` |
| latency | D + 10 cycles at most | D + 10 on every lane, every run | `final`, `f3cecf1` |
| bench runs | all pass | 10 of 10 pass, RTL and both netlists (gate simulation) | `final`, `f3cecf1` |
| coverage | 90% of lines and branches | 99.4% lines, 99.0% branches | `final`, `f3cecf1` |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | `bench_mut` run of `52e4ff9`; `final` passes |
| core clock, setup | 13.333 ns at ss, 1.60 V, 100 C | +0.111 ns worst, every mode and corner | `final`, `f3cecf1` |
| hold | 50 ps uncertainty, every corner | +0.016 ns worst (ff) | `final`, `f3cecf1` |
| clock skew | 250 ps at ss | 1.21 ns clk, 0.76 ns aclk (own report); port registers within 0.42 ns of the mean | `final`, `f3cecf1` (open) |
| clock-pin slew | 150 ps at tt | 283 ps on 12 of 9,030 pins | `final`, `f3cecf1` (open) |
| electrical | Liberty and SDC limits | 19 slew and 2 capacitance misses at ss | `final`, `f3cecf1` (open) |
| utilization | 46% at the start | 46% at floorplan; 49.6% of core with macros routed (own count), 51.3% with taps (sign-off) | `final`, `f3cecf1` |
| outline | 1.5:1, long west to east | 2,597.21 x 1,738.225 um die, core 1.501:1, fixed | `final`, `f3cecf1` |
| size | 76,000 cells planned, 1.5 times at most | 78,962 synthesized, 98,596 placed | `final`, `f3cecf1` |
| routing | DRC clean | 0 router violations, kit DRC clean, LVS clean | `final`, `f3cecf1` |
| antennas | clean | 1 net into an SRAM data pin | `final`, `f3cecf1` (open) |
| static IR drop | 3% per rail | 0.34% at 120 mW | `final`, `f3cecf1` |
| RTL against netlist | equal | equivalence of final and synthesized netlists passes; RTL check fails on renamed memory rows | `final`, `f3cecf1` (open) |
| reserved tracks | 0 block shapes on them | 0, 414,168 um interrupted by the macros | compliance report, `final` |
| padding | 0 cells missing it | 0 | compliance report, `final` |
| clock trunk on met3/met4 | 0 shapes below met3 | 3,090 shapes beyond 2 um of a pin (12.6 mm met2, 2.1 mm met1) | compliance report, `final` (open) |
| scan | every chain flushes | 9 chains, 9,030 flops, pass | scan shift simulation, `final` |

## Status

Closed: the specification and interface, the design review table, the
reference model and its cases, the full RTL at `TAPS` = 2 (frozen at
`e42fc39`), the testbench with coverage and mutants in CI, the constraints
of both modes, and the flow to GDS with the clock balance, clock trunk
guides, reserved-track keep-outs, padding and an ECO stage. Run `final`
meets setup and hold at every corner in both modes, routes with no
violation, and passes DRC, LVS, IR drop, equivalence, gate simulation,
crossings and structure.

Open, each listed in `signoff/pending`: the sign-off RTL check (synthesis
turns the statistics arrays into memory rows whose names clash with the
RTL's; the slang option `--no-implicit-memories` makes the check pass on the
synthesized netlist and needs a new layout run), one antenna net into an
SRAM data pin, 12 clock pins with slow slew, 19 slew and 2 capacitance
misses at ss. The own checks also fail on clock skew against the 250 ps
target and on 3,090 clock trunk shapes below met3. The design is not signed
off (SIGNOFF FAIL on `rtl`, `antenna`, `clocks`, `electrical`). Run records
are in `runs/README.rst`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/crowberry_acc.toml --only lock,design,bench,coverage,mutants`,
the project's own checks on their failing cases (`make selftest`), the flow
through global placement with its checks (unconstrained endpoints,
constraints that match nothing, macro legality, supply connections, scan
chains), `signoff run --early` on the placed database and the floorplan
check. `make signoff` rebuilds every stage to GDS (synthesis, floorplan,
placement, clock tree, routing, ECO, finishing), writes the hand-off views
(`make views`: GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) and
runs the whole sign-off, then the own checks of the final layout
(`make check-final`: compliance report, utilization, clock skew and
insertion, scan shift simulation, four-state reset run). It fails where any
of them fails. The block is flat, so the sign-off timing is the flat timing.

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), the
sky130A PDK with its SRAM macros, Verilator, Icarus Verilog, KLayout, Magic
and Netgen, and Python 3.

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
