#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_timing_compare.py
# Compare ECO mode setup slacks with sign-off
# ----------------------------------------------------------------------

import argparse
import math
import sys

MODES = ("func", "shift")
CLOCK_PERIOD_NS = 13.333
TOLERANCE_NS = 0.02 * CLOCK_PERIOD_NS
ECO_HEADER = "endpoint\tslack_ns"


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a slack") from None
    if not math.isfinite(value):
        raise Unreadable(f"{where}: slack '{text}' is not finite")
    return value


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}") from None


def read_eco(path):
    lines = read_lines(path)
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != ECO_HEADER:
        raise Unreadable(f"{path}:1: no header line 'endpoint<TAB>slack_ns'")
    slacks = {}
    for line_number, line in enumerate(lines[1:], 2):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0]:
            raise Unreadable(f"{where}: unparsed line '{line}'")
        if fields[0] in slacks:
            raise Unreadable(f"{where}: endpoint {fields[0]} listed twice")
        slacks[fields[0]] = number(fields[1], where)
    return slacks


# Sign-off's facts file holds many kinds of line. Only the setup slack
# lines, the worst setup line and the closing line are read here.
def read_signoff(path):
    lines = read_lines(path)
    if lines and lines[-1] == "":
        lines.pop()
    slacks = {}
    worst = None
    for line_number, line in enumerate(lines, 1):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) < 7 or fields[1] not in ("max", "min") or not fields[5]:
                raise Unreadable(f"{where}: unparsed slack line '{line}'")
            slack = number(fields[4], where)
            if fields[1] == "max":
                slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
        elif fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                raise Unreadable(f"{where}: unparsed worst line '{line}'")
            if fields[1] == "max":
                worst = number(fields[2], where)
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path}: no closing 'end' line, the file is cut short")
    if worst is None:
        raise Unreadable(f"{path}: no worst setup line")
    if not slacks:
        raise Unreadable(f"{path}: no setup slack lines")
    if abs(min(slacks.values()) - worst) > 1e-5:
        raise Unreadable(f"{path}: worst setup {worst} ns is not the worst of its slack lines "
                         f"({min(slacks.values())} ns)")
    return slacks


def worst_of(slacks, count):
    return sorted(slacks, key=lambda name: (slacks[name], name))[:count]


def compare(mode, eco, signoff, count):
    problems = []
    for side, slacks in (("ECO", eco), ("sign-off", signoff)):
        if len(slacks) < count:
            problems.append(f"{mode}: {side} has {len(slacks)} setup endpoints, fewer than {count}")
    if problems:
        return problems

    compared = sorted(set(worst_of(eco, count)) | set(worst_of(signoff, count)))
    largest = None
    for name in compared:
        if name not in eco:
            problems.append(f"{mode}: {name} has no ECO slack (sign-off {signoff[name]:.4f} ns)")
            continue
        if name not in signoff:
            problems.append(f"{mode}: {name} has no sign-off slack (ECO {eco[name]:.4f} ns)")
            continue
        difference = eco[name] - signoff[name]
        if largest is None or abs(difference) > abs(largest[0]):
            largest = (difference, name)
        if abs(difference) > TOLERANCE_NS:
            problems.append(f"{mode}: {name} ECO {eco[name]:.4f} ns, sign-off {signoff[name]:.4f} ns, "
                            f"{difference:+.4f} ns apart")

    eco_end = worst_of(eco, 1)[0]
    signoff_end = worst_of(signoff, 1)[0]
    print(f"eco_timing_compare: {mode}: ECO worst {eco[eco_end]:.4f} ns at {eco_end}")
    print(f"eco_timing_compare: {mode}: sign-off worst {signoff[signoff_end]:.4f} ns at {signoff_end}")
    if largest is not None:
        print(f"eco_timing_compare: {mode}: {len(compared)} endpoints compared, largest difference "
              f"{largest[0]:+.4f} ns at {largest[1]}")
    return problems


def pairs(values, option):
    found = {}
    for value in values or []:
        mode, separator, path = value.partition("=")
        if not separator or not path:
            raise Unreadable(f"{option} {value}: expected MODE=PATH")
        if mode in found:
            raise Unreadable(f"{option} names mode {mode} twice")
        found[mode] = path
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the ECO's setup slacks in each mode with sign-off.")
    parser.add_argument("--eco", action="append", metavar="MODE=TSV",
                        help="setup endpoints written by eco_modes.tcl")
    parser.add_argument("--signoff", action="append", metavar="MODE=TSV",
                        help="sign-off's sta.tsv of the mode at ss_100C_1v60")
    parser.add_argument("--count", type=int, default=100,
                        help="worst endpoints of each timer compared in each mode")
    arguments = parser.parse_args()
    if arguments.count < 1:
        sys.exit("eco_timing_compare: FAIL --count must be at least 1")

    problems = []
    try:
        eco_files = pairs(arguments.eco, "--eco")
        signoff_files = pairs(arguments.signoff, "--signoff")
        for option, files in (("--eco", eco_files), ("--signoff", signoff_files)):
            for mode in MODES:
                if mode not in files:
                    problems.append(f"{option} gives no file for mode {mode}")
            for mode in files:
                if mode not in MODES:
                    problems.append(f"{option} names mode {mode}, not one of {', '.join(MODES)}")
        if problems:
            raise Unreadable("; ".join(problems))
        slacks = {mode: (read_eco(eco_files[mode]), read_signoff(signoff_files[mode])) for mode in MODES}
    except Unreadable as error:
        sys.exit(f"eco_timing_compare: FAIL {error}")

    for mode in MODES:
        problems += compare(mode, *slacks[mode], arguments.count)
    for problem in problems:
        print(f"eco_timing_compare: {problem}")
    if problems:
        sys.exit(f"eco_timing_compare: FAIL {len(problems)} problems listed above "
                 f"(tolerance {TOLERANCE_NS:.3f} ns)")
    print(f"eco_timing_compare: PASS every compared endpoint of {' and '.join(MODES)} "
          f"within {TOLERANCE_NS:.3f} ns")


if __name__ == "__main__":
    main()
