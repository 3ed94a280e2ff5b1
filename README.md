# Crowberry-ACC

Crowberry-ACC is the array cell-to-cell comparator of a darkfield
wafer-inspection ASIC. Each cycle it takes one 12-bit pixel from each of the
eight taps of a line sensor, compares every pixel with the pixels one array
pitch to either side in the same tap, and flags it when it differs from both
by more than the threshold of its region. The block is one flat sky130hd
level, `crowberry_acc`, with eight `sky130_sram_1kbyte_1rw1r_32x256_8`
macros, built for 75 MHz at ss, 1.60 V, 100 C.

LAYOUT_PICTURE

## Targets and results

TARGETS_TABLE

## Status

STATUS_TEXT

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
