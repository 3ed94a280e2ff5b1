#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_platform.py
# Run-time copies of the SRAM views for the flow
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
SRAM_DIR = "sky130A/libs.ref/sky130_sram_macros"

# Buses whose 0.04 ns pin limit, met by no cell, becomes 0.1 ns. OpenSTA
# takes no max_transition on a pin from an SDC, so the run-time view
# carries the limit that repair must meet.
RELAXED_BUSES = ("addr0", "addr1", "wmask0")

ANTENNA_LINE = "ANTENNAGATEAREA 0.06 ;"


def fail(message):
    print(f"make_platform: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

def relax_liberty(text):
    lines = text.splitlines(keepends=True)
    out = []
    bus = None
    depth = 0
    removed = []
    for line in lines:
        opened = re.match(r"\s*bus\s*\(\s*(\w+)\s*\)", line)
        if opened and bus is None:
            bus = opened.group(1)
            depth = 0
        if bus is not None:
            depth += line.count("{") - line.count("}")
            if (bus in RELAXED_BUSES and depth == 1
                    and re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line)):
                removed.append(bus)
                line = line.replace("0.04", "0.1")
            if depth <= 0 and "}" in line:
                bus = None
        out.append(line)
    if sorted(removed) != sorted(RELAXED_BUSES):
        fail(f"expected one max_transition on each of {RELAXED_BUSES}, "
             f"removed {removed}")
    return "".join(out)


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

def add_antenna(text):
    out = []
    pin = None
    direction = None
    added = 0
    inputs = 0
    for line in text.splitlines(keepends=True):
        start = re.match(r"\s*PIN\s+(\S+)", line)
        if start:
            pin = start.group(1)
            direction = None
        if pin is not None:
            found = re.match(r"(\s*)DIRECTION\s+(\w+)", line)
            if found:
                direction = found.group(2)
                out.append(line)
                if direction == "INPUT":
                    inputs += 1
                    out.append(f"{found.group(1)}{ANTENNA_LINE}\n")
                    added += 1
                continue
            if re.match(rf"\s*END\s+{re.escape(pin)}\s*$", line):
                pin = None
        out.append(line)
    if added == 0 or added != inputs:
        fail(f"antenna area added to {added} of {inputs} input pins")
    if "ANTENNA" in text:
        fail("the kit's LEF already carries antenna values, check the edit")
    return "".join(out), added


# Files are rewritten only when their text changes, because the flow's make
# rules depend on their dates.
def write_if_changed(path, text):
    if os.path.isfile(path):
        with open(path) as handle:
            if handle.read() == text:
                return False
    scratch = f"{path}.{os.getpid()}.tmp"
    with open(scratch, "w") as handle:
        handle.write(text)
    os.replace(scratch, path)
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    sram = os.path.join(pdk_root, SRAM_DIR)
    lib_in = os.path.join(sram, "lib", f"{MACRO}_TT_1p8V_25C.lib")
    lef_in = os.path.join(sram, "lef", f"{MACRO}.lef")
    for path in (lib_in, lef_in):
        if not os.path.isfile(path):
            fail(f"missing {path}")

    os.makedirs(args.out_dir, exist_ok=True)

    with open(lib_in) as handle:
        liberty = relax_liberty(handle.read())
    lib_out = os.path.join(args.out_dir, f"{MACRO}_TT_1p8V_25C.lib")
    lib_written = write_if_changed(lib_out, liberty)

    with open(lef_in) as handle:
        lef, count = add_antenna(handle.read())
    lef_out = os.path.join(args.out_dir, f"{MACRO}.lef")
    lef_written = write_if_changed(lef_out, lef)

    state = {True: "written", False: "unchanged"}
    print(f"make_platform: {lib_out} {state[lib_written]} "
          f"(max_transition 0.1 ns on {', '.join(RELAXED_BUSES)})")
    print(f"make_platform: {lef_out} {state[lef_written]} "
          f"(antenna gate area on {count} inputs)")


if __name__ == "__main__":
    main()
