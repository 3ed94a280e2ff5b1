# Crowberry-ACC

Crowberry-ACC is the array cell-to-cell comparator of a darkfield
wafer-inspection ASIC. Each cycle it takes one 12-bit pixel from each of the
eight taps of a line sensor, compares every pixel with the pixels one array
pitch to either side in the same tap, and flags it when it differs from both
by more than the threshold of its region. The block is one flat sky130hd
level, `crowberry_acc`, with eight `sky130_sram_1kbyte_1rw1r_32x256_8`
macros, built for 75 MHz at ss, 1.60 V, 100 C.

![Routed block, run release10](runs/release10_layout.png)

The picture shows the routed block of run `release10`, the release run of
release 1.3 (commit `82e60a2`, `TAPS` = 2): the stage 1 banks and region
table B in the south row, the stage 2 banks and region table A in the north
row, the datapath in the channel between them, and the pins by edge. The
clock trees over the floorplan are in `runs/release10_clock_tree.png`. The
RTL was frozen at commit `e42fc39` and the outline is fixed at 2,597.21 x
1,738.225 um.

**Release 1.3 is commit `82e60a2`, built by run `release10`: `make signoff SIGNOFF_ARGS=--record` on a clean checkout with an empty build folder, in one pass. Sign-off gives SIGNOFF PASS** (29 checks passed, none failed or pending). Two of the project's own checks still miss their targets, so `make check-final`, and with it `make signoff`, exits 2: the clock skew (0.601 ns on `clk` and 0.722 ns on `aclk` at ss against 250 ps) and the clock trunk layers (5,757 trunk shapes below met3 against 0). Both are listed in `signoff/pending` with four attempts each; `signoff run signoff/crowberry_acc.toml --release` was therefore not run. Release 1.2 (commit `38eddcf`, run `release8`) and release 1.1 (commit `9729373`, run `release6`) were the earlier signed-off releases.

## Targets and results

The targets are those of the specification. Every figure comes from run
`release10` at commit `82e60a2`, in which every stage ran from the
committed files. The sign-off record is `runs/signoff.csv`, the summary
`runs/release10/signoff_summary.txt`; the own checks are those of `make
check-final` in the same run (`runs/README.rst`, Section 8.9).

| target | limit | result, run `release10` at `82e60a2` |
|---|---|---|
| throughput | 600 Mpixel/s at least | 600.02 Mpixel/s |
| latency | D + 10 cycles at most | D + 10 on every lane, every run |
| bench runs | all pass | 10 of 10, on the RTL and both netlists (gate simulation) |
| coverage | 90% of lines and branches | 99.4% lines, 99.0% branches |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 |
| core clock, setup | 13.333 ns at ss, 1.60 V, 100 C | +1.609 ns worst, every mode and corner |
| hold | 50 ps uncertainty, every corner | +0.035 ns worst (ff) |
| port registers | within 0.5 ns of the mean arrival | 0.172 ns `clk` (218 registers), 0.405 ns `aclk` (limit 0.8 ns), ss |
| clock-pin slew | 150 ps at tt | 126.8 ps worst, 0 of 9,028 pins over |
| clock skew | 250 ps at ss (own clock report) | 0.601 ns `clk`, 0.722 ns `aclk` at ss, maximum RC; 0.255 / 0.242 ns at ff (open) |
| electrical | Liberty and SDC limits | 0 slew, capacitance or fanout misses at every corner and mode |
| SRAM address and mask pin slew | 0.1 ns (own report) | 0 of 24 pins over at every corner; worst 0.0935 ns at ss, 0.054 ns at tt, 0.039 ns at ff |
| antennas | clean | clean, 5,970 diodes |
| RTL against netlist | equal | pass, and equivalence of the final and synthesized netlists |
| routing | DRC clean | 0 router violations, kit DRC clean, LVS clean |
| static IR drop | 3% per rail | 0.34% at 118.0 mW |
| utilization | 46% at the start | 46% at floorplan; 49.3% of the core with macros (own count) |
| outline | 1.5:1, long west to east | 2,597.21 x 1,738.225 um die, fixed |
| size | 38,000 cells planned; corrected to 76,000 at `TAPS` = 2, since the synthesis settings that meet the clock at the slow corner give about twice the cells of the stock mapping (specification Section 6.3); the locked limit is 76,000 cells and 1.5 times that at most | 79,193 synthesized (77,349 counted by sign-off, buffers and ties aside); 89,525 in the final layout without fill, decap, tap and diode cells |
| reserved tracks | 0 block shapes on them | 0 |
| padding | 0 cells missing it | 0 |
| clock trunk on met3/met4 | 0 shapes below met3 beyond pin access | 5,757 on 854 trunk nets (open) |
| scan | every chain flushes | 9 chains, 9,028 flops, pass |
| four-state reset run | no unknown control output | pass |

## Release 1.3

Release 1.3 lays both clock trees out whole in the flow (leaves and regions
of equal load by recursive bisection, leaf drivers sized by their load, a
binary `clkbuf_16` top with dummy-load top-up per level, no tree builder),
puts the clock pins on met3 in the macro lanes where the trunks start, and
times the reset ports on their `shift`-mode constraints in the ECO stage.
Its first build, run `release9` at `1965b27`, failed sign-off on the
clock-pin slew at tt (239 ps behind heavy `clkbuf_4` leaves) and one hold
path in `shift` mode (`aresetn` into the AXI reset synchronizer,
-0.102 ns), and was resumed twice after ECO fixes. Commit `82e60a2` fixed
both causes (`runs/clock_tree.rst`, Section 9; `runs/eco_repair.rst`,
Section 7.9), and run `release10` built it from an empty folder in 2 h 08 min
at 8 threads. Its layout and clock tree pictures are
`runs/release10_layout.png` and `runs/release10_clock_tree.png`; the
integration notes' generated tables come from it. Its hand-off views
passed their read-back, 65 of 65 items (`runs/release10/views_readback.txt`,
with the views' checksums): the ss, tt and ff models lie within 0.075,
0.048 and 0.035 ns of flat timing on 326 ports. `runs/final/views.rst`
describes the read-back and its broken cases on the views of run `final`.

| figure | release8 (`38eddcf`) | release9 (`1965b27`) | release10 (`82e60a2`) |
|---|---|---|---|
| sign-off | PASS (29 checks) | FAIL (27 passed; clocks, slack) | PASS (29 checks) |
| setup, worst | +1.229 ns | +1.771 ns | +1.609 ns |
| hold, worst | +0.039 ns (ff) | -0.102 ns (tt, shift, `aresetn`) | +0.035 ns (ff) |
| clock-pin slew at tt | 135 ps, 0 pins over | 239 ps, 449 pins over | 126.8 ps, 0 pins over |
| clock skew at ss, own report (target 250 ps) | 1.070 ns `clk`, 0.858 ns `aclk` | 0.640 / 0.671 ns | 0.601 / 0.722 ns (open) |
| clock skew at ff | 0.415 / 0.311 ns | 0.241 / 0.222 ns | 0.255 / 0.242 ns |
| insertion at ss, `clk` / `aclk` | 4.53 to 5.60 ns / not kept | 4.96 to 5.60 / 4.75 to 5.42 ns | 4.81 to 5.41 / 4.74 to 5.46 ns |
| mean arrival at ss, `clk` / `aclk` (integration notes) | 4.977 / 4.265 ns | 4.983 / 4.612 ns | 4.875 / 4.689 ns (0.186 ns apart) |
| hold buffers (cts, grt, ECO) | 2,086, 13, 51 | 1,092, 44, 3 | 1,104, 27, 32 |
| clock cells (dummy loads), their power | 2,496 (351), 14.4 mW | 5,634 (3,556), 21.4 mW | 5,929 (3,820), 23.1 mW |
| power, IR drop | 109.1 mW | 116.4 mW, passed | 118.0 mW, 0.34% |
| clock trunk shapes below met3 (target 0) | 3,620 | 5,631 (823 trunk nets) | 5,757 (854 trunk nets) (open) |
| reserved-track shapes, padding misses | 0, 0 | 0, 0 | 0, 0 |
| SRAM address and mask pins over 0.1 ns | 0 of 24 | 0 of 24 | 0 of 24 |
| excepted endpoints | 64 | 14 | 12 |

The trees' construction, trials and derivation are in `runs/clock_tree.rst`
(Sections 8 and 9) and Section 8.1 of the specification; the held trunk in
`runs/trunk_routing.rst` (Section 6). The endpoints that sign-off excepts
are listed by exception in `runs/README.rst`, Section 10.

## Status

Closed: the specification and interface, with the reset behaviour at the
ports settled to the cycle, the design review table, the reference model,
the full RTL at `TAPS` = 2 (frozen at `e42fc39`), the testbench with
coverage and mutants in CI, the constraints of both modes, the flow to GDS
with clock trees laid out whole by the flow (met3 clock pins in the macro
lanes, trunks, a balanced binary top, regions behind clock gate clones or
stand-ins, leaf drivers sized by load), the reserved-track keep-outs,
padding, and an ECO stage that extracts each RC corner as sign-off does,
trims the clock trees by cell size on the routed wires, moves early
registers to later leaves, repairs in rounds until its extraction shows no
miss (SRAM address drivers fed too slowly get a second driver, output
ports near their slew limit a strong buffer, nets into held SRAM drivers
on which the resizer stops are buffered at their driver or left out of
the round's repairs), and times the reset ports on their `shift`-mode
constraints with a delay cell before any synchronizer input within the
hold margin, and the hand-off views (`make views`) with the generated pin
order and integration notes. Run `release10` passes the whole sign-off:
setup and hold at every corner in both modes, clock-pin slew, the port
registers, electrical limits, DRC, LVS, IR drop, antennas, the RTL check,
equivalence, gate simulation, crossings and structure. Its own SRAM pin
slew report, utilization, scan shift and four-state reset run pass.

Open, each in `signoff/pending` with its figure and cause:

- Clock skew is 0.601 ns on `clk` and 0.722 ns on `aclk` at ss in
  release 1.3 (`release10`), against the specification's 250 ps (1.070
  and 0.858 ns in `release8`, 0.640 and 0.671 ns in `release9`). The
  fourth attempt lays the trees out whole. On the placement estimate the
  top levels add up to 0.10 ns a level and the region and leaf levels
  about 0.10 ns each; routing widens both trees further (`aclk` from 0.40
  to 0.78 ns before the trim), and `aclk`'s early registers sit below
  clock gates, which the trim does not resize (`runs/clock_tree.rst`,
  Sections 8 and 9). Listed with these figures.
- 5,757 clock trunk shapes on 854 trunk nets (run `release10`; 3,620 in
  `release8`, 5,631 in `release9`) lie below met3 beyond pin access. The
  fourth attempt moved the clock pins to met3 and made held wires survive
  the router: it lengthened the special copy of a held wire by half a
  width (2,354 false markers), and with the copy drawn as drawn the hold
  is clean. A trial that routed the 823 trunk nets of `release9` first, in
  groups, and held them through the full detailed route left 32 shapes
  (4,947 without), but neither step is in `make route` or the ECO yet, and
  an ECO trial with the clock nets held stopped with 18 markers against
  moved pins (`runs/trunk_routing.rst`, Section 6). Listed with this
  figure.

Run `release5`, the first through the new ECO stage, failed the clock-pin
slew at tt (21 pins, worst 196 ps) because moved registers landed on leaves
that the trim had made small; `release6` carries the fix. Run `release7`
closed the SRAM address pins (a second driver where a driver's input was
slower than 0.20 ns; 0.111 ns became 0.093 ns at ss) but failed sign-off's
slew check on the output port `flag_data[6]` (1.507 ns against 1.5 ns),
which the ECO had skipped as a port; `release8` carries that fix. Run
`release9` failed as described above; `release10` carries both fixes. The
run records are in `runs/README.rst` (Section 8), with one record for each
closure class in `runs/clock_tree.rst`, `runs/trunk_routing.rst` and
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
