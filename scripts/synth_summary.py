#!/usr/bin/env python3
# ----------------------------------------------------------------------
# synth_summary.py
# Cell counts and area from a Yosys statistics report
# ----------------------------------------------------------------------

import re
import sys

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
NOT_LOGIC = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|conb)_\d+$")
ROW = re.compile(r"^\s+(\d+)\s+(\S+)\s+(\S+)$")


def summarise(path):
    with open(path) as report:
        lines = report.read().splitlines()

    # The design totals follow the last "Count including submodules" header
    # of a hierarchical report, or the only module of a flat one.
    starts = [i for i, line in enumerate(lines) if "Count including submodules" in line]
    if not starts:
        starts = [i for i, line in enumerate(lines) if line.startswith("=== ")]
    if not starts:
        sys.exit(f"{path}: no design totals")

    cells = {}
    for line in lines[starts[-1]:]:
        match = ROW.match(line)
        if match and match.group(3).startswith("sky130_"):
            cells[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    if not cells:
        sys.exit(f"{path}: no cell rows in the design totals")

    total = sum(count for count, _ in cells.values())
    macros = cells.get(MACRO, (0, 0.0))
    logic = sum(count for name, (count, _) in cells.items()
                if name != MACRO and not NOT_LOGIC.match(name))
    area = sum(area for name, (_, area) in cells.items() if name != MACRO)
    flops = sum(count for name, (count, _) in cells.items() if re.search(r"__e?df", name))
    return total, logic, flops, macros[0], area


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: synth_summary.py SYNTH_STAT...")
    print(f"{'report':50s} {'cells':>8s} {'logic':>8s} {'flops':>7s} {'macros':>6s} {'cell area um2':>14s}")
    for path in sys.argv[1:]:
        total, logic, flops, macros, area = summarise(path)
        print(f"{path:50s} {total:8d} {logic:8d} {flops:7d} {macros:6d} {area:14.0f}")
