#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py
# Scan shift simulation of a netlist in Icarus
# ----------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "scan_shift_tb.sv"
CHAINS = 9
SRAM_MODEL = ROOT / "tests" / "cases" / "xcheck_sram" / "sky130_sram_1kbyte_1rw1r_32x256_8.v"

HEADER = re.compile(r"chain (\d+) (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)")
MEMBER = re.compile(r"  (\S+)")
RESULT = re.compile(r"SCAN CHAIN (\d+) (PASS|FAIL) (.*)")
DONE = re.compile(r"SCAN DONE (\d+) of (\d+) chains failed, (\d+) shifts")
FINISH = re.compile(r"\S+:\d+: \$finish called at \d+ \(\d+ps\)")


class ScanError(Exception):
    pass


# ----------------------------------------------------------------------
# Chain listing
# ----------------------------------------------------------------------

def read_chains(path):
    chains = []
    members = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = HEADER.fullmatch(line)
        if header:
            index, clock, port_in, port_out, length = header.groups()
            if not int(index) == int(port_in) == int(port_out) == len(chains):
                raise ScanError(f"{path}:{number}: chain {index} out of order or on the wrong ports")
            members = []
            chains.append({"clock": clock, "length": int(length), "members": members})
            continue
        member = MEMBER.fullmatch(line)
        if member and members is not None:
            members.append(member.group(1))
            continue
        raise ScanError(f"{path}:{number}: unreadable line: {line!r}")

    if len(chains) != CHAINS:
        raise ScanError(f"{path}: {len(chains)} chains, expected {CHAINS}")
    for index, chain in enumerate(chains):
        if chain["length"] < 1 or chain["length"] != len(chain["members"]):
            raise ScanError(f"{path}: chain {index} gives length {chain['length']} "
                            f"but lists {len(chain['members'])} flip-flops")
    return chains


# ----------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------

# Each chain gets eight zeros and a single one as a length marker, then
# alternating bits, then its own PRBS15 sequence, so that a chain that is
# one flop short or long, or swapped with another, does not match.
def chain_pattern(chain, size):
    bits = [0] * 8 + [1] + [0] * 7 + [1, 0] * 32
    state = 0x1F00 + 37 * chain + 1
    while len(bits) < size:
        feedback = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | feedback) & 0x7FFF
        bits.append(feedback)
    return bits[:size]


def write_stimulus(path, lengths):
    size = max(lengths) + 128
    cycles = max(lengths) + size
    patterns = [chain_pattern(chain, size) + [0] * (cycles - size) for chain in range(CHAINS)]
    with open(path, "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    return cycles


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise ScanError(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise ScanError(f"{command[0]} not found")
    if result.returncode:
        raise ScanError(f"{command[0]} exited with {result.returncode}, see {log}")
    return Path(log).read_text().splitlines()


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist.")
    parser.add_argument("--netlist", nargs="+", required=True, help="gate-level Verilog of crowberry_acc")
    parser.add_argument("--chains", required=True, help="scan_chains.txt written by the flow")
    parser.add_argument("--out", default=str(ROOT / "build" / "scan_helper" / "scan_shift"))
    parser.add_argument("--sram-model", default=str(SRAM_MODEL), help="Verilog model of the SRAM macro")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        pdk = os.environ.get("PDK_ROOT")
        if not pdk:
            raise ScanError("PDK_ROOT is not set")
        cells = Path(pdk) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
        sources = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v", Path(args.sram_model), *map(Path, args.netlist), BENCH]
        for source in sources + [Path(args.chains)]:
            if not source.is_file():
                raise ScanError(f"missing file {source}")

        chains = read_chains(args.chains)
        lengths = [chain["length"] for chain in chains]
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        cycles = write_stimulus(out / "stimulus.mem", lengths)

        # Cells switch their flip-flop output one unit after the clock, so
        # that a value never races through an ideal clock tree.
        compiled = time.monotonic()
        compile_log = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb",
                           "-o", str(out / "scan_shift.vvp"), *map(str, sources)],
                          out / "compile.log", args.timeout)
        if compile_log:
            raise ScanError(f"iverilog: {compile_log[0]} ({len(compile_log)} lines in {out / 'compile.log'})")
        simulated = time.monotonic()
        plusargs = [f"+stimulus={out / 'stimulus.mem'}", f"+cycles={cycles}"]
        plusargs += [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
        output = run(["vvp", "-n", str(out / "scan_shift.vvp"), *plusargs], out / "simulate.log", args.timeout)
        finished = time.monotonic()

        # ------------------------------------------------------------------
        # Verdict
        # ------------------------------------------------------------------

        results = {}
        done = None
        for line in output:
            result = RESULT.fullmatch(line)
            if result:
                results[int(result.group(1))] = result.group(2)
                if result.group(2) == "FAIL":
                    print(line)
            elif DONE.fullmatch(line):
                done = DONE.fullmatch(line)
            elif not FINISH.fullmatch(line):
                raise ScanError(f"unexpected simulation output: {line!r}")
        if sorted(results) != list(range(CHAINS)) or done is None:
            raise ScanError(f"simulation ended without a result for every chain, see {out / 'simulate.log'}")
        failed = [chain for chain, verdict in results.items() if verdict == "FAIL"]
        if int(done.group(1)) != len(failed) or int(done.group(3)) != cycles:
            raise ScanError(f"simulation summary disagrees with the chain results, see {out / 'simulate.log'}")

        run_time = f"{cycles} shifts in all, compile {simulated - compiled:.0f} s, simulation {finished - simulated:.0f} s"
        if failed:
            print(f"SCAN SHIFT FAIL: {len(failed)} of {CHAINS} chains wrong (chain {', '.join(map(str, failed))}), "
                  f"{run_time}")
            return 1
        print(f"SCAN SHIFT PASS: all {CHAINS} chains ({sum(lengths)} flip-flops) return the pattern after exactly "
              f"their listed lengths {' '.join(map(str, lengths))}, {run_time}")
        return 0

    except (ScanError, OSError) as error:
        print(f"SCAN SHIFT FAIL: {error} ({time.monotonic() - start:.0f} s)")
        return 1


if __name__ == "__main__":
    sys.exit(main())
