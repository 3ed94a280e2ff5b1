# Crowberry-ACC

Crowberry-ACC is the array cell-to-cell comparator of a darkfield
wafer-inspection ASIC. Each cycle it takes one 12-bit pixel from each of the
eight taps of a line sensor, compares every pixel with the pixels one array
pitch to either side in the same tap, and flags it when it differs from both
by more than the threshold of its region. The block is one flat sky130hd
level, `crowberry_acc`, with eight `sky130_sram_1kbyte_1rw1r_32x256_8`
macros, built for 75 MHz at ss, 1.60 V, 100 C.

![Placed block, run trial](runs/trial_place.png)

The picture shows the placed block of run `trial` (commit `e42fc39`,
`TAPS` = 2): the stage 1 banks and region table B in the south row, the
stage 2 banks and region table A in the north row, and the datapath in the
channel between them. The block has not been routed yet.

## Targets and results

The targets are those of the specification. Each result names the run and
the commit it comes from; "not run" means that no result exists yet.

| target | limit | result | run, commit |
|---|---|---|---|
| throughput | 600 Mpixel/s at least | 600.02 Mpixel/s | bench `workload`, `e42fc39` |
| latency | D + 10 cycles at most | D + 10 on every lane, every run | bench, `e42fc39` |
| bench runs | all pass | 10 of 10 pass | `signoff --only bench`, `e42fc39` |
| coverage | 90% of lines and branches | 99.4% lines, 98.7% branches | `signoff --only coverage`, `e42fc39` |
| mutants | 26 of 30, 14 of 20 control | 25 of 30 over all modules (open), 17 of 20 in control logic | `signoff --only mutants`, run of this commit's cases |
| core clock | 13.333 ns at ss, 1.60 V, 100 C | +2.45 ns after placement (ideal clocks); +0.023 ns after the tree; +0.009 ns after repair on global-route parasitics; routed timing not run | `trial`, `trial2`, `870a76d` |
| hold | 50 ps uncertainty, ss and ff | flow repair reached its 0.05 ns margin after global route; sign-off not run | `trial2`, `870a76d` |
| utilization | 46% at the start | 46% at floorplan, 49% placed | `trial`, `e42fc39` |
| outline | 1.5:1, long west to east | 2,597.2 x 1,738.2 um (1.494:1), not yet fixed | `trial`, `e42fc39` |
| size | 76,000 cells planned, 1.5 times at most | 78,970 cells (77,149 logic) at TAPS = 2 | synthesis, runs table 1.1 |
| routing | no overflow, DRC clean | global route: 0 overflow (147 before the rows were cut at the macro faces); detailed route not finished | `trial2`, `870a76d` |
| static IR drop | 3% per rail | not run on this netlist | |
| compliance counts | 0 each | not run (no routed database) | |
| DRC, LVS, antennas | clean | not run | |

## Status

Closed: the specification and interface, the design review table, the
reference model and its cases, the full RTL at `TAPS` = 2, the testbench
(all ten runs pass, with coverage), the constraints of both modes, and the
flow through placement on the designed floorplan, where the slow corner
meets the clock with 2.45 ns to spare before the tree. `signoff run --early`
passes on the placed database.

Open: global routing is clean since the standard-cell rows stop three rows
short of every macro face (run `trial2`), but detailed routing has not
finished, so no routed database, GDS, parasitics or sign-off result exists. The design
is not signed off. RTL freeze has not been declared, and the outline is
still sized from each netlist. The open items stand in `signoff/pending`.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run signoff/crowberry_acc.toml --only lock,design,bench`, the flow
through global placement with its checks (unconstrained endpoints,
constraints that match nothing, macro legality, supply connections, scan
chains), `signoff run --early` on the placed database and the floorplan
check. `make signoff` rebuilds every stage to GDS and runs the whole sign-off.

The project needs these installed tools: `signoff` (the project's sign-off
command), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), the
sky130A PDK with its SRAM macros, Verilator, Icarus Verilog, KLayout, Magic
and Netgen, and Python 3.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results |
| `tb/` | self-checking testbench |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS configuration, platform copy, rules, floorplan, power grid, scan |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, design review, verification, integration |
| `runs/` | run table, run records and layout pictures |
