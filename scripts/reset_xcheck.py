#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reset_xcheck.py
# Four-state reset run of the RTL in Icarus
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "reset_xcheck_tb.sv"
SRAM_MODEL = ROOT / "tests" / "cases" / "xcheck_sram" / "sky130_sram_1kbyte_1rw1r_32x256_8.v"
CONTROL_OUTPUTS = ["flag_valid", "flag_line_start", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                   "s_axi_arready", "s_axi_rvalid", "scan_out"]

# Icarus widens the sensitivity of an always_comb that reads a constant
# part select, which costs time only.
COMPILE_NOTICE = re.compile(r"\S+:\d+: sorry: constant selects in always_\* processes are not fully "
                            r"supported \(the process will be sensitive to all bits in '[^']+'\)\.")
FAILURE = re.compile(r"XCHECK FAIL .+")
START = re.compile(r"XCHECK START (\d+) of (\d+) control outputs unknown")
DONE = re.compile(r"XCHECK DONE (\d+) errors, (\d+) samples")
FINISH = re.compile(r"\S+:\d+: \$finish called at \d+ \(\d+ps\)")


class CheckError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
    if result.returncode:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")
    return Path(log).read_text().splitlines()


def main():
    parser = argparse.ArgumentParser(description="Release both resets from an all-X start and check the outputs.")
    parser.add_argument("--replace", nargs="*", default=[],
                        help="RTL files compiled in place of the files of the same name in rtl/")
    parser.add_argument("--out", default=str(ROOT / "build" / "scan_helper" / "reset_xcheck"))
    parser.add_argument("--sram-model", default=str(SRAM_MODEL), help="Verilog model of the SRAM macro")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            raise CheckError("PDK_ROOT is not set")
        cells = Path(pdk) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"

        # RTL in the order of the design description, with replacements
        rtl = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
        for replacement in map(Path, args.replace):
            matches = [index for index, path in enumerate(rtl) if path.name == replacement.name]
            if len(matches) != 1:
                raise CheckError(f"{replacement} replaces no RTL file")
            rtl[matches[0]] = replacement

        sources = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v", Path(args.sram_model), *rtl, BENCH]
        for source in sources:
            if not source.is_file():
                raise CheckError(f"missing file {source}")

        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        compile_log = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "reset_xcheck_tb",
                           "-o", str(out / "reset_xcheck.vvp"), *map(str, sources)],
                          out / "compile.log", args.timeout)
        unexpected = [line for line in compile_log if not COMPILE_NOTICE.fullmatch(line)]
        if unexpected:
            raise CheckError(f"iverilog: {unexpected[0]} (and {len(unexpected) - 1} more lines in {out / 'compile.log'})")

        output = run(["vvp", "-n", str(out / "reset_xcheck.vvp")], out / "simulate.log", args.timeout)

        # ------------------------------------------------------------------
        # Verdict
        # ------------------------------------------------------------------

        failures = []
        begin = None
        done = None
        for line in output:
            if FAILURE.fullmatch(line):
                failures.append(line)
                print(line)
            elif START.fullmatch(line):
                begin = START.fullmatch(line)
            elif DONE.fullmatch(line):
                done = DONE.fullmatch(line)
            elif not FINISH.fullmatch(line):
                raise CheckError(f"unexpected simulation output: {line!r}")
        if begin is None or done is None:
            raise CheckError(f"simulation ended without its start or summary line, see {out / 'simulate.log'}")

        # A run whose outputs are known before any reset took effect is
        # two-state and proves nothing.
        if int(begin.group(1)) == 0:
            raise CheckError("every control output was known before reset, so the run did not start from X")
        errors, samples = int(done.group(1)), int(done.group(2))
        if samples == 0 or (errors == 0) != (not failures):
            raise CheckError(f"simulation summary disagrees with its output, see {out / 'simulate.log'}")

        rtl_used = "".join(f", {path} in place of rtl/{path.name}" for path in map(Path, args.replace))
        run_time = f"{time.monotonic() - start:.0f} s"
        if errors:
            print(f"RESET XCHECK FAIL: {errors} unknown output samples in {samples} clk cycles after release"
                  f"{rtl_used}, {run_time}")
            return 1
        print(f"RESET XCHECK PASS: {', '.join(CONTROL_OUTPUTS)} and flag_data known in all {samples} clk cycles "
              f"after release, responses known while valid, {begin.group(1)} of {begin.group(2)} control outputs "
              f"unknown before reset{rtl_used}, {run_time}")
        return 0

    except (CheckError, OSError) as error:
        print(f"RESET XCHECK FAIL: {error} ({time.monotonic() - start:.0f} s)")
        return 1


if __name__ == "__main__":
    sys.exit(main())
