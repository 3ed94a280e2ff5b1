# Crowberry-ACC

Crowberry-ACC is the array cell-to-cell comparator of a darkfield
wafer-inspection ASIC. Each cycle it takes one 12-bit pixel from each of the
eight taps of a line sensor, compares every pixel with the pixels one array
pitch to either side in the same tap, and flags it when it differs from both
by more than the threshold of its region. The block is one flat sky130hd
level, `crowberry_acc`, with eight `sky130_sram_1kbyte_1rw1r_32x256_8`
macros, built for 75 MHz at ss, 1.60 V, 100 C.

![Routed block, run release12](runs/release12_layout.png)

The picture shows the routed block of run `release12`, the release run of
release 1.4 (commit `dcb52b6`, `TAPS` = 2): the stage 1 banks and region
table B in the south row, the stage 2 banks and region table A in the north
row, the datapath in the channel between them, and the pins by edge. The
clock trees over the floorplan are in `runs/release12_clock_tree.png`, and
the clock trunk by layer in `runs/release12_trunk.png`. The
RTL was frozen at commit `e42fc39` and the outline is fixed at 2,597.21 x
1,738.225 um.

**Release 1.4 is commit `dcb52b6`, built by run `release12`: `make signoff SIGNOFF_ARGS=--record` on a clean checkout of `aaa9fae` with an empty build folder, resumed once at `dcb52b6` after its restore stage, since its first sign-off failed the routing check on 13 met3 spacing misses that `dcb52b6`'s new route check stage repairs; no file that the earlier stages read differs between the two commits (`runs/README.rst`, Section 8.11). Sign-off gives SIGNOFF PASS** (29 checks passed, none failed or pending). Two of the project's own checks still miss their targets, so `make check-final`, and with it `make signoff`, exits 2: the clock skew (0.550 ns on `clk` and 0.768 ns on `aclk` at ss against 250 ps) and the clock trunk layers (724 trunk shapes below met3 on 78 of 854 trunk nets against 0, down from 1,776 in `release11` and 5,757 in release 1.3). Both are listed in `signoff/pending`; `signoff run signoff/crowberry_acc.toml --release` was therefore not run. Run `release11` (commit `bdd6d27`), an earlier build of release 1.4, was signed off too but brought forward twice while it ran. Later commits change only records and documents. Release 1.3 (commit `82e60a2`, run `release10`), 1.2 (`38eddcf`, `release8`) and 1.1 (`9729373`, `release6`) were the earlier signed-off releases.

## Targets and results

The targets are those of the specification. Every figure comes from run
`release12`, release 1.4 at commit `dcb52b6` (resumed as said above). The
sign-off record is `runs/signoff.csv`, the summary
`runs/release12/signoff_summary.txt`; the own checks are those of `make
check-final` in the same run (`runs/README.rst`, Section 8.11). Setup, hold,
power and IR drop are estimates, because the timing and power views of the
SRAM macro are typical only.

| target | limit | result, run `release12` at `dcb52b6` |
|---|---|---|
| throughput | 600 Mpixel/s at least | 600.02 Mpixel/s |
| latency | D + 10 cycles at most | D + 10 on every lane, every run |
| bench runs | all pass | 10 of 10, on the RTL and both netlists (gate simulation) |
| coverage | 90% of lines and branches | 99.4% lines, 99.3% branches |
| mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20; of the three survivors, 22 is proved equal and 5 equal in `func` and `shift` mode by runs of their own, and 19 is caught by the own lane clock gate check (verification plan, Section 5) |
| core clock, setup | 13.333 ns at ss, 1.60 V, 100 C | +1.532 ns worst (estimate), every mode and corner; the ECO stage reads +1.568 ns, its worst 100 endpoints of each mode within 0.064 ns of sign-off |
| hold | 50 ps uncertainty, every corner | +0.049 ns worst (estimate) |
| port registers, `clk` | within 0.5 ns of the mean arrival (3% of the period or 500 ps, whichever is larger) | pass; no figure for `clk` alone in the run's record |
| port registers, `aclk` | within 0.8 ns of the mean arrival (same rule) | pass; 0.546 ns worst from the mean (sign-off's figure over both clocks, above the `clk` limit, so on `aclk`) |
| clock-pin slew | 150 ps at tt | 123.2 ps worst |
| clock skew | 250 ps at ss (own clock report) | 0.550 ns `clk`, 0.768 ns `aclk` at ss, maximum RC; 0.350 / 0.440 ns at tt; 0.244 / 0.263 ns at ff (open) |
| electrical | Liberty and SDC limits | 0 slew, capacitance or fanout misses at every corner and mode |
| SRAM address and mask pin slew | 0.1 ns (own report) | 0 of 24 pins over at every corner; worst 0.0927 ns at ss, 0.053 ns at tt, 0.038 ns at ff |
| antennas | clean | clean, 6,163 diodes |
| RTL against netlist | equal | pass, and equivalence of the final and synthesized netlists |
| routing | DRC clean | 0 router violations, kit DRC clean, LVS clean |
| static IR drop | 3% per rail | 0.34% at 118.2 mW (estimates) |
| utilization | 46% at the start | 46% at floorplan; 49.3% of the core with macros (own count) |
| outline | 1.5:1, long west to east | 2,597.21 x 1,738.225 um die, fixed |
| size | 38,000 cells planned; corrected to 76,000 at `TAPS` = 2, since the synthesis settings that meet the clock at the slow corner give about twice the cells of the stock mapping (specification Section 6.3); the locked limit is 76,000 cells and 1.5 times that at most | 79,193 synthesized (77,349 counted by sign-off, buffers and ties aside); 89,520 cells in the final layout (own utilization count) |
| reserved tracks | 0 block shapes on them | 0 |
| padding | 0 cells missing it | 0 |
| clock trunk on met3/met4 | 0 shapes below met3 beyond pin access | 724 on 78 of 854 trunk nets (open; 1,776 on 178 in `release11`, 5,757 on 854 in release 1.3) |
| scan | every chain flushes | 9 chains, 9,028 flops, pass |
| four-state reset run | no unknown control output | pass |

## Release 1.4

Release 1.4 routes the clock trunk first. `make route` is now three
stages: global routing, a trunk stage that routes the 854 trunk nets alone
in groups with met1 and met2 open only in windows around their pins
(853 routed within pin access in 469 s), and the route of the rest with
the whole trunk held and compared shape for shape. The ECO rebuilds every
clock net in each round, and holding the clock nets through it stopped the
global router (signal 11), so the hold stays off. After the ECO a restore
stage routes again every trunk net that the ECO left beyond pin access,
with every other net held; a trunk net with markers against held data
nets takes their wires and gets a second try, and the nets still beyond
pin access after it, with the data nets taken, are routed with the trunk
held. A last stage, `check_route`, routes the whole layout once more with
no net held, because a session does not judge the spacing between the
nets that it routes and those it holds: run `release12`'s first sign-off
failed on 13 such met3 spacing misses. The final layout has 724 trunk
shapes below met3 beyond pin access on 78 nets, against 1,776 in
`release11` and 5,757 in release 1.3 (`runs/trunk_routing.rst`, Sections 7.6
and 7.7; `runs/release12_trunk.png`). The 68 nets given up after two tries
meet a supply rail in their windows or cannot fit in them; a third try in
wider windows left 535 shapes in trial `t8` (Section 7.6), which the flow
does not take yet.

The ECO stage also times its result in each sign-off mode, with `scan_en`
held as sign-off holds it. Its old figure (-0.540 ns in `release10`) came
from clock-gating checks at scan enable pins, which no sign-off mode times;
no cell had been added for them. `make check-final` compares the stage's
worst 100 setup endpoints of each mode with sign-off's and fails beyond 2%
of the period (`runs/eco_repair.rst`, Sections 7.10 and 7.11). The bench
runs a core reset with `scan_mode` high, which catches mutant 97. Mutants
22 and 5 are proved equal to the RTL by runs of their own, 5 in both modes
(a wrapper joins the class sums and the statistics engine for the `shift`
mode proof), and mutant 19 is caught by the own lane clock gate check
(`scripts/lane_gate_check.py`), which reads the lane clock inside the
design during two bench runs. Sign-off's mutant check still lists 5, 19
and 22 as survivors, since its bench may not reach inside the design and
its own proofs do not settle them in time.

| figure | release10 (`82e60a2`) | release11 (`bdd6d27`) | release12 (`dcb52b6`) |
|---|---|---|---|
| sign-off | PASS (29 checks) | PASS (29 checks) | PASS (29 checks) |
| setup, worst (estimate) | +1.609 ns | +1.551 ns | +1.532 ns |
| ECO setup figure at ss | -0.540 ns (SCE gating checks) | +1.549 ns `func`, +16.622 ns `shift` | +1.568 ns `func`, +16.482 ns `shift` |
| hold, worst (estimate) | +0.035 ns (ff) | +0.046 ns | +0.049 ns |
| clock-pin slew at tt | 126.8 ps | 123.5 ps | 123.2 ps |
| clock skew at ss, `clk` / `aclk` | 0.601 / 0.722 ns | 0.476 / 0.782 ns (open) | 0.550 / 0.768 ns (open) |
| clock trunk shapes below met3 | 5,757 (854 nets) | 1,776 (178 nets) (open) | 724 (78 nets) (open) |
| mutants, whole / control draw | 27 of 30 / 19 of 20 | 27 of 30 / 20 of 20 | 27 of 30 / 20 of 20 |
| power, IR drop (estimates) | 118.0 mW, 0.34% | 118.1 mW, 0.34% | 118.2 mW, 0.34% |
| excepted endpoints | 12 | 16 (two diodes on `rst_n`) | 14 (one diode on `rst_n`) |
| run time | 2 h 08 min, 8 threads | 4 h 15 min, 7 cores | 5 h 38 min, 8 threads (4 h 35 min to the stopped sign-off, 1 h 02 min resumed) |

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
hold margin, the clock trunk routed first and held (trunk, route and
restore stages), the ECO's setup timing in the sign-off modes, and the
hand-off views (`make views`) with the generated pin order and integration
notes. Run `release12` passes the whole sign-off:
setup and hold at every corner in both modes, clock-pin slew, the port
registers, electrical limits, DRC, LVS, IR drop, antennas, the RTL check,
equivalence, gate simulation, crossings and structure. Its own SRAM pin
slew report, utilization, scan shift, four-state reset run and the
comparison of the ECO's setup figures with sign-off pass.

Open, each in `signoff/pending` with its figure and cause:

- Clock skew is 0.550 ns on `clk` and 0.768 ns on `aclk` at ss in
  release 1.4 (`release12`), against the specification's 250 ps (0.476
  and 0.782 ns in `release11`, 0.601 and 0.722 ns in `release10`). The
  fourth attempt lays the trees out whole. On the placement estimate the
  top levels add up to 0.10 ns a level and the region and leaf levels
  about 0.10 ns each; routing widens both trees further, `aclk`'s early
  registers sit below clock gates, which the trim does not resize, and
  the restore after the ECO routes 769 trunk nets again after the trim
  has balanced the earlier wires (`runs/clock_tree.rst`, Sections 8 to 10).
- 724 clock trunk shapes on 78 of 854 trunk nets (run `release12`;
  1,776 in `release11`, 5,757 in `release10`) lie below met3 beyond pin
  access. The trunk is routed first and held through the route, but the
  ECO rebuilds every clock net in each round and its hold of the clock
  nets stops the global router, so the restore routes 769 trunk nets
  again; 68 of them still meet a supply rail, another clock net or the
  edge of their windows after two tries and are routed without windows
  (`runs/trunk_routing.rst`, Sections 7.6 and 7.7).
- Sign-off's mutant check lists 5, 19 and 22 as survivors; each is proved
  equal or caught by an own check (verification plan, Section 5).

Run `release5`, the first through the new ECO stage, failed the clock-pin
slew at tt (21 pins, worst 196 ps) because moved registers landed on leaves
that the trim had made small; `release6` carries the fix. Run `release7`
closed the SRAM address pins (a second driver where a driver's input was
slower than 0.20 ns; 0.111 ns became 0.093 ns at ss) but failed sign-off's
slew check on the output port `flag_data[6]` (1.507 ns against 1.5 ns),
which the ECO had skipped as a port; `release8` carries that fix. Run
`release9` failed as described above; `release10` carries both fixes. The
trial `t6`, on the global route of `release10`, was the first through the
trunk stage, and its ECO with the clock hold on stopped the global router.
Trials `t7` and `t8` ran the restore with data nets released, and with a
third try, on the ECO result of `release11`. The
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
placement, clock tree, global route, trunk, route, ECO, restore, route
check, finishing), writes the hand-off views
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
