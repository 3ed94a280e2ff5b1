# Crowberry-ACC

Crowberry-ACC is the array cell-to-cell comparator of a darkfield
wafer-inspection ASIC. Each cycle it takes one 12-bit pixel from each of the
eight taps of a line sensor, compares every pixel with the pixels one array
pitch to either side in the same tap, and flags it when it differs from both
by more than the threshold of its region. The block is one flat sky130hd
level, `crowberry_acc`, with eight `sky130_sram_1kbyte_1rw1r_32x256_8`
macros, built for 75 MHz at ss, 1.60 V, 100 C.

![Routed block, run release8](runs/release8_layout.png)

The picture shows the routed block of run `release8`, the release run of
release 1.2 (commit `38eddcf`, `TAPS` = 2): the stage 1 banks and region
table B in the south row, the stage 2 banks and region table A in the north
row, the datapath in the channel between them, and the pins by edge. The
clock tree over the floorplan is in `runs/release8_clock_tree.png`. The RTL
was frozen at commit `e42fc39` and the outline is fixed at 2,597.21 x
1,738.225 um.

**Release 1.2 is commit `38eddcf`, built by run `release8`. Its `make signoff` gives SIGNOFF PASS** (29 checks passed, none failed or pending), and it stays the signed-off release. The flow at the head of `main` is that of release 1.3, which fails sign-off as described below. Release 1.1 (commit `9729373`, run `release6`) was the previous signed-off release.

**Release 1.3 (clock trees laid out whole, clock pins on met3) was built by run `release9` at commit `1965b27` and is not signed off: SIGNOFF FAIL**, 27 checks passed, two failed. The clocks check failed the clock-pin slew at tt (239 ps, 449 of 9,028 pins over 150 ps, all behind heavy `clkbuf_4` leaves), and the slack check failed hold in `shift` mode on one path, `aresetn` into the AXI reset synchronizer (-0.102 ns at tt). Its own clock skew is 0.640 ns on `clk` and 0.671 ns on `aclk` at ss (1.070 and 0.858 ns in release8). Two own checks still miss their targets (clock skew, clock trunk layers), each listed in `signoff/pending` with four attempts. The release run is not one pass from an empty folder (see below).

## Targets and results

The targets are those of the specification. Every figure comes from run
`release8`: `make signoff SIGNOFF_ARGS=--record` on the checkout of run
`release4`, brought forward to commit `38eddcf`. Each stage is redone when
the digest of its inputs changes; the stages up to routing kept the
digests that `38eddcf` gives (its synthesis, floorplan, placement, clock
tree and route are those of `release4`), and the ECO stage and all later
stages ran at `38eddcf`. The sign-off record is `runs/signoff.csv`, the
summary `runs/release8/signoff_summary.txt`; the own checks are those of
`make check-final` in the same run.

| target | limit | result, run `release8` at `38eddcf` |
|---|---|---|
| throughput | 600 Mpixel/s at least | 600.02 Mpixel/s |
| latency | D + 10 cycles at most | D + 10 on every lane, every run |
| bench runs | all pass | 10 of 10, on the RTL and both netlists (gate simulation) |
| coverage | 90% of lines and branches | 99.4% lines, 99.0% branches |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 |
| core clock, setup | 13.333 ns at ss, 1.60 V, 100 C | +1.229 ns worst, every mode and corner |
| hold | 50 ps uncertainty, every corner | +0.039 ns worst (ff) |
| port registers | within 0.5 ns of the mean arrival | 0.355 ns `clk` (218 registers), 0.367 ns `aclk` (limit 0.8 ns), ss |
| clock-pin slew | 150 ps at tt | 135 ps worst, 0 pins over |
| clock skew | 250 ps at ss (own clock report) | 1.070 ns `clk`, 0.858 ns `aclk` at ss, maximum RC; 0.415 / 0.311 ns at ff (open) |
| electrical | Liberty and SDC limits | 0 slew, capacitance or fanout misses at every corner and mode |
| SRAM address and mask pin slew | 0.1 ns (own report) | 0 of 24 pins over at every corner; worst 0.093 ns at ss, 0.054 ns at tt, 0.039 ns at ff |
| antennas | clean | clean, 6,657 diodes |
| RTL against netlist | equal | pass, and equivalence of the final and synthesized netlists |
| routing | DRC clean | 0 router violations, kit DRC clean, LVS clean |
| static IR drop | 3% per rail | 0.33% at 109.1 mW |
| utilization | 46% at the start | 46% at floorplan; 48.9% of the core with macros (own count) |
| outline | 1.5:1, long west to east | 2,597.21 x 1,738.225 um die, fixed |
| size | 76,000 cells planned, 1.5 times at most | 79,201 synthesized (77,349 counted by sign-off, buffers and ties aside), 86,905 placed (no fill, tap or diode cells) |
| reserved tracks | 0 block shapes on them | 0 |
| padding | 0 cells missing it | 0 |
| clock trunk on met3/met4 | 0 shapes below met3 beyond pin access | 3,620 (open) |
| scan | every chain flushes | 9 chains, 9,028 flops, pass |
| four-state reset run | no unknown control output | pass |

## Release 1.3

Run `release9` started from a clean checkout of `e6965e5` with an empty
build folder. Its ECO stage stopped twice on nets into held SRAM drivers
(RSZ-3006, RSZ-3009); each fix (`8e1ab3e`, `1965b27`) was brought into the
same checkout and `make signoff SIGNOFF_ARGS=--record` resumed, with the
stages up to routing kept, since their inputs are the same in all three
commits. The run is therefore not one pass from an empty folder
(`runs/README.rst`, Section 8.8). Its sign-off summary is
`runs/release9/signoff_summary.txt`; its layout and clock tree pictures
are `runs/release9_layout.png` and `runs/release9_clock_tree.png`; the
integration notes' generated tables come from it. `runs/signoff.csv`
holds its figures.

| figure | release8 (`38eddcf`) | release9 (`1965b27`) |
|---|---|---|
| sign-off | PASS (29 checks) | FAIL (27 passed; clocks, slack) |
| setup, worst | +1.229 ns | +1.771 ns |
| hold, worst | +0.039 ns (ff) | -0.102 ns (tt, shift, `aresetn`) |
| clock-pin slew at tt | 135 ps, 0 pins over | 239 ps, 449 pins over |
| clock skew at ss, own report | 1.070 ns `clk`, 0.858 ns `aclk` | 0.640 / 0.671 ns |
| clock skew at ff | 0.415 / 0.311 ns | 0.241 / 0.222 ns |
| insertion at ss, `clk` / `aclk` | 4.53 to 5.60 ns / not kept | 4.96 to 5.60 / 4.75 to 5.42 ns |
| mean arrival at ss, `clk` / `aclk` (integration notes) | 4.977 / 4.265 ns | 4.983 / 4.612 ns |
| hold buffers (cts, grt, ECO) | 2,086, 13, 51 | 1,092, 44, 3 |
| clock cells (dummy loads), their power | 2,496 (351), 14.4 mW | 5,634 (3,556), 21.4 mW |
| power, IR drop | 109.1 mW | 116.4 mW, passed |
| clock trunk shapes below met3 | 3,620 | 5,631 (823 trunk nets); 32 in the trunk-first trial |
| reserved-track shapes, padding misses | 0, 0 | 0, 0 |
| SRAM address and mask pins over 0.1 ns | 0 of 24 | 0 of 24 |

The trees' construction, trials and derivation are in `runs/clock_tree.rst`
(Section 8) and Section 8.1 of the specification; the held trunk in
`runs/trunk_routing.rst` (Section 6). Both sign-off failures have a known
cause: the leaf load was raised from 0.032 to 0.040 pF (up to 0.067 pF
after merges) to shorten the tree, and the `aresetn` hold path in `shift`
mode is excepted only in `func`, with which the flow repairs. Neither is
fixed in the flow at this commit.

## Status

Closed: the specification and interface, with the reset behaviour at the
ports settled to the cycle, the design review table, the reference model,
the full RTL at `TAPS` = 2 (frozen at `e42fc39`), the testbench with
coverage and mutants in CI, the constraints of both modes, the flow to GDS
with clock trees laid out whole by the flow (since `e6965e5`: met3 clock
pins in the macro lanes, trunks, a balanced binary top, regions behind
clock gate clones or stand-ins, leaf drivers; release8 was built with the
planned tree below the tree builder's top), the reserved-track keep-outs,
padding, and an ECO stage that extracts
each RC corner as sign-off does, trims the clock trees by cell size on the
routed wires, moves early registers to later leaves, and repairs in rounds
until its extraction shows no miss (SRAM address drivers fed too slowly
get a second driver, and output ports near their slew limit a strong
buffer, and nets into held SRAM drivers on which the resizer stops are
buffered at their driver or left out of the round's repairs), and the
hand-off views (`make views`)
with the generated pin order and integration notes. Run `release8` passes the whole sign-off: setup and hold at every corner in both modes, clock-pin slew, the port registers, electrical limits, DRC, LVS, IR drop, antennas, the RTL check, equivalence, gate simulation, crossings and structure. Its own SRAM pin slew report passes at every corner.

Open, each in `signoff/pending` with its figure and cause:

- Clock skew is 1.070 ns on `clk` and 0.858 ns on `aclk` at ss in the
  signed-off release (`release8`), against the specification's 250 ps.
  The fourth attempt lays the trees out whole (leaves and regions of equal
  load by recursive bisection, a binary `clkbuf_16` top whose levels are
  topped up with dummy loads, met3 clock pins, no tree builder): the
  routed tree of `release9` spreads 0.624 ns on `clk` and 0.683 ns on
  `aclk` in the ECO stage, against 1.172 and 0.880 ns in `release8`. The
  leaf level sets most of what remains, and `aclk`'s early registers sit
  below clock gates, which the trim does not resize (`runs/clock_tree.rst`,
  Section 8). Run `release9` gave 0.640 and 0.671 ns on its final layout
  but failed sign-off on clock-pin slew at tt. Listed with these figures.
- 3,620 clock trunk shapes (run `release8`; 5,631 on 823 trunk nets in
  `release9`) lie below met3 beyond pin access. The fourth attempt moved the clock pins to met3 and made held
  wires survive the router: it lengthened the special copy of a held wire
  by half a width (2,354 false markers), and with the copy drawn as drawn
  the hold is clean. A trial that routed the 823 trunk nets of `release9`
  first, in groups, and held them through the full detailed route left 32
  shapes (4,947 without), but neither step is in `make route` or the ECO
  yet, and an ECO trial with the clock nets held stopped with 18 markers
  against moved pins (`runs/trunk_routing.rst`, Section 6). Listed with
  this figure.

Run `release5`, the first through the new ECO stage, failed the clock-pin
slew at tt (21 pins, worst 196 ps) because moved registers landed on leaves
that the trim had made small; `release6` carries the fix. Run `release7`
closed the SRAM address pins (a second driver where a driver's input was
slower than 0.20 ns; 0.111 ns became 0.093 ns at ss) but failed sign-off's
slew check on the output port `flag_data[6]` (1.507 ns against 1.5 ns),
which the ECO had skipped as a port; `release8` carries that fix. The run records
are in `runs/README.rst` (Section 8), with one record for each closure
class in `runs/clock_tree.rst`, `runs/trunk_routing.rst` and
`runs/eco_repair.rst`, and the views in `runs/final/views.rst`.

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
insertion, SRAM pin slew, scan shift simulation, four-state reset run).
`make views-only` writes the views from an existing routed database, and
`make views-record VIEWS_RUN=NAME` commits its compliance summary,
interrupted spans, pictures and the generated tables of the integration
notes. It fails where any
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
