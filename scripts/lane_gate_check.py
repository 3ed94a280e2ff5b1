#!/usr/bin/env python3
# ----------------------------------------------------------------------
# lane_gate_check.py
# Lane clock gate check over top-level bench runs
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "crowberry_acc_tb.sv"
MONITOR = ROOT / "tb" / "lane_gate_tb.sv"
SRAM_MODEL = ROOT / "tests" / "cases" / "xcheck_sram" / "sky130_sram_1kbyte_1rw1r_32x256_8.v"
GATE_MODEL = ROOT / "tests" / "cases" / "proof_cells" / "sky130_fd_sc_hd__sdlclkp_4.v"

# both start stopped after reset and then run the datapath
TESTS = ["workload", "registers"]

FAILURE = re.compile(r"LANE GATE FAIL .+")
DONE = re.compile(r"LANE GATE DONE (\d+) errors, (\d+) stopped cycles, (\d+) lane clock edges while running")
BENCH_PASS = re.compile(r"BENCH PASS")
BENCH_NOTES = [re.compile(pattern) for pattern in [
    r"case \w+: \d+ stimulus words, \d+ expected words, \d+ AXI operations(, two settings)?",
    r"latency: \d+ lines paired, -?\d+ to -?\d+ cycles pin to pin, \d+ line starts unpaired, lane offsets( -?\d+){8}",
    r"lines matching exp\.hex only \d+, exp_alt\.hex only \d+, both \d+",
    r"FIGURE \w+ -?\d+(\.\d+)?",
    r"lane \d: reference latency over D -?\d+ to -?\d+ cycles \(\d+ lines\)",
    r"\d+ cycles at \d+\.\d+ ns",
    r"- \S+:\d+: Verilog \$finish",
    r"- S i m u l a t i o n   R e p o r t: Verilator .+",
    r"- Verilator: .+",
]]


class CheckError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT,
                                       start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
        # End the whole group on a time-out or an interrupt: verilator
        # leaves make and the compiler running when only its own process ends.
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        finally:
            if process.poll() is None:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
    if returncode:
        raise CheckError(f"{command[0]} exited with {returncode}, see {log}")
    return Path(log).read_text().splitlines()


def counts(test, output, log):
    failures = []
    passed = 0
    done = []
    for line in output:
        if FAILURE.fullmatch(line):
            failures.append(line)
            print(f"+test={test}: {line}")
        elif DONE.fullmatch(line):
            done.append(DONE.fullmatch(line))
        elif BENCH_PASS.fullmatch(line):
            passed += 1
        elif not any(note.fullmatch(line) for note in BENCH_NOTES):
            raise CheckError(f"+test={test}: unexpected simulation output: {line!r}, see {log}")
    if passed != 1:
        raise CheckError(f"+test={test}: bench printed BENCH PASS {passed} times, see {log}")
    if len(done) != 1:
        raise CheckError(f"+test={test}: {len(done)} lane gate summary lines, see {log}")

    errors, stopped, running = map(int, done[0].groups())
    if (errors == 0) != (not failures):
        raise CheckError(f"+test={test}: lane gate summary disagrees with its output, see {log}")

    # A run that never stops or never runs the datapath checks nothing.
    if stopped == 0:
        raise CheckError(f"+test={test}: no clk cycle with the lane gate enable low, see {log}")
    if running == 0:
        raise CheckError(f"+test={test}: no lane clock edge while running, see {log}")
    return errors, stopped, running


def main():
    parser = argparse.ArgumentParser(description="Run the top-level bench and check that the lane clock stops "
                                                 "while the datapath is stopped and empty.")
    parser.add_argument("--replace", nargs="*", default=[],
                        help="RTL files compiled in place of the files of the same name in rtl/")
    parser.add_argument("--out", default=str(ROOT / "build" / "lane_gate"))
    parser.add_argument("--sram-model", default=str(SRAM_MODEL), help="Verilog model of the SRAM macro")
    parser.add_argument("--gate-model", default=str(GATE_MODEL), help="Verilog model of the clock gate cell")
    parser.add_argument("--jobs", type=int, default=2, help="Verilator and C++ compile threads")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        design = json.loads((ROOT / "design.json").read_text())
        periods = [clock.get("period_ns") for clock in design.get("clocks", []) if clock.get("port") == "clk"]
        if len(periods) != 1 or not isinstance(periods[0], (int, float)):
            raise CheckError("design.json gives no period for clk")
        if not design.get("files"):
            raise CheckError("design.json lists no RTL files")

        # RTL in the order of the design description, with replacements
        rtl = [ROOT / name for name in design["files"]]
        for replacement in map(Path, args.replace):
            matches = [index for index, path in enumerate(rtl) if path.name == replacement.name]
            if len(matches) != 1:
                raise CheckError(f"{replacement} replaces no RTL file")
            rtl[matches[0]] = replacement.resolve()

        sources = [Path(args.gate_model).resolve(), Path(args.sram_model).resolve(), *rtl, BENCH, MONITOR]
        for source in sources:
            if not source.is_file():
                raise CheckError(f"missing file {source}")

        # ------------------------------------------------------------------
        # Build
        # ------------------------------------------------------------------

        out = Path(args.out).resolve()
        out.mkdir(parents=True, exist_ok=True)
        binary = out / "obj" / "lane_gate"
        binary.unlink(missing_ok=True)

        # Compile the C++ at -O0: the bench's main initial block becomes one
        # coroutine of some 300k lines that takes gcc half an hour at -O1
        # and about a minute at -O0. Lint and style warnings are off as in
        # the sign-off bench build, and ZERODLY comes from the bench clock's
        # plusarg period; any other warning stops the build.
        run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-lint", "-Wno-style", "-Wno-ZERODLY",
             "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", "lane_gate_tb", "--Mdir", str(out / "obj"),
             "-o", binary.name, "-j", str(args.jobs), "-MAKEFLAGS", "OPT_FAST=-O0", *map(str, sources)],
            out / "compile.log", args.timeout)
        if not binary.is_file():
            raise CheckError(f"verilator built no {binary}, see {out / 'compile.log'}")

        # ------------------------------------------------------------------
        # Runs
        # ------------------------------------------------------------------

        results = {}
        for test in TESTS:
            log = out / f"simulate_{test}.log"
            output = run([str(binary), f"+test={test}", f"+period_ns={periods[0]}"], log, args.timeout)
            results[test] = counts(test, output, log)

        # ------------------------------------------------------------------
        # Verdict
        # ------------------------------------------------------------------

        errors = sum(result[0] for result in results.values())
        stopped = sum(result[1] for result in results.values())
        running = sum(result[2] for result in results.values())
        per_test = ", ".join(f"+test={test} {result[1]}/{result[2]}" for test, result in results.items())
        rtl_used = "".join(f", {path} in place of rtl/{path.name}" for path in map(Path, args.replace))
        run_time = f"{time.monotonic() - start:.0f} s"
        if errors:
            print(f"LANE GATE FAIL: lane clock rose {errors} times in {stopped} clk cycles with running, busy, "
                  f"core_rst and scan_en low ({per_test} stopped cycles/running edges){rtl_used}, {run_time}")
            return 1
        print(f"LANE GATE PASS: lane clock still in all {stopped} clk cycles with running, busy, core_rst and "
              f"scan_en low, {running} lane clock edges while running ({per_test} stopped cycles/running edges)"
              f"{rtl_used}, {run_time}")
        return 0

    except (CheckError, OSError, ValueError) as error:
        print(f"LANE GATE FAIL: {error} ({time.monotonic() - start:.0f} s)")
        return 1


if __name__ == "__main__":
    sys.exit(main())
