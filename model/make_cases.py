#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_cases.py
# Writes the testbench cases of tests/cases from the model
# ----------------------------------------------------------------------

import argparse
import math
import os
import random
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from acc_model import (                                       # noqa: E402
    ADDR_ALPHA, ADDR_APPLY, ADDR_CLAMP, ADDR_CLASS, ADDR_CTRL, ADDR_ID,
    ADDR_LANE, ADDR_LINE_ERRORS, ADDR_MEAN, ADDR_PITCH, ADDR_STATUS,
    ADDR_TABLE_A, ADDR_TABLE_B, ADDR_TABLE_SEL, ADDR_THRESH, AccModel, L0,
    LANES, LINE_LENGTH, MIN_LINE_PERIOD, OKAY, SLVERR, TAP_OFFSETS,
    phase_track, window)

TAPS = 2
OP_TIME = 12
POLL_READS = 2000
EXP_MARGIN = 16

KIND_WRITE = 1
KIND_READ = 2
KIND_POLL = 3
KIND_AXI_RESET = 4
KIND_CORE_RESET = 5
KIND_END = 0xF

RUNNING = 0x1
IDLE = 0x2


def delay_of(pitch):
    return (pitch + 8) >> 4


def lane_address(lane, field):
    return ADDR_LANE + 32 * lane + 4 * field


def table_address(table, column):
    return (ADDR_TABLE_A if table == 0 else ADDR_TABLE_B) + 4 * column


def table_columns(delays, taps=TAPS):
    """Columns whose region code can matter at any offset, for the delays."""
    reach = max(TAP_OFFSETS[taps])
    columns = set()
    for delay in delays:
        columns.update(range(max(0, delay + reach - 2),
                             min(LINE_LENGTH, LINE_LENGTH + 1 - reach - delay + 1)))
    return sorted(columns)


def code_word(codes):
    word = 0
    for lane, code in enumerate(codes):
        word |= (code & 15) << (4 * lane)
    return word


# ----------------------------------------------------------------------
# Array pattern of one tap
# ----------------------------------------------------------------------

class Pattern:
    """Periodic array pattern whose pitch varies along the tap segment.

    The pitch at column u is pitch + slope (u - centre) + bend (u - centre)^2
    pixels, and the pattern value is a function of the accumulated phase.
    """

    STEP = 0.125
    FIRST = -320.0
    COUNT = 7200

    def __init__(self, pitch, slope=0.0, bend=0.0, centre=128.0, phase=0.0,
                 level=1200.0, amplitude=300.0, harmonic=0.25, noise=1.5):
        self.level = level
        self.amplitude = amplitude
        self.harmonic = harmonic
        self.noise = noise
        self.phases = [phase]
        for index in range(1, self.COUNT):
            u = self.FIRST + self.STEP * (index - 0.5)
            local = pitch + slope * (u - centre) + bend * (u - centre) ** 2
            if local <= 1.0:
                raise ValueError("pattern pitch collapses at column %.1f" % u)
            self.phases.append(self.phases[-1] + self.STEP / local)

    def phase(self, u):
        position = (u - self.FIRST) / self.STEP
        index = min(max(int(math.floor(position)), 0), self.COUNT - 2)
        fraction = position - index
        return self.phases[index] + fraction * (self.phases[index + 1] - self.phases[index])

    def column(self, phase):
        low, high = 0, self.COUNT - 1
        while high - low > 1:
            middle = (low + high) // 2
            if self.phases[middle] <= phase:
                low = middle
            else:
                high = middle
        fraction = (phase - self.phases[low]) / (self.phases[high] - self.phases[low])
        return self.FIRST + self.STEP * (low + fraction)

    def value(self, u):
        angle = 2 * math.pi * self.phase(u)
        return (self.level + self.amplitude
                * (math.cos(angle) + self.harmonic * math.cos(2 * angle + 0.9)))

    def right(self, c):
        return self.column(self.phase(c) + 1.0) - c

    def left(self, c):
        return c - self.column(self.phase(c) - 1.0)

    def samples(self, rng, quantized=False):
        values = []
        for c in range(LINE_LENGTH):
            if quantized:
                value = round(self.value(c)) + round(rng.gauss(0.0, self.noise))
            else:
                value = round(self.value(c) + rng.gauss(0.0, self.noise))
            values.append(min(max(int(value), 0), 4095))
        return values


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(size):
            if row != column:
                factor = rows[row][column] / rows[column][column]
                for k in range(column, size + 1):
                    rows[row][k] -= factor * rows[column][k]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def fit_lane(pattern, delay, curved=False, columns=range(LINE_LENGTH)):
    """Fit the five phase-loop registers of a lane to its pattern."""
    basis_count = 5 if curved else 4
    normal = [[0.0] * basis_count for _ in range(basis_count)]
    target = [0.0] * basis_count
    for c in columns:
        bend = c * (c - 1) / 2.0
        for basis, value in (([1.0, c, 0.0, 0.0, bend], pattern.right(c) - delay),
                             ([0.0, 0.0, 1.0, c, bend], pattern.left(c) - delay)):
            basis = basis[:basis_count]
            for i in range(basis_count):
                target[i] += basis[i] * value
                for j in range(basis_count):
                    normal[i][j] += basis[i] * basis[j]
    result = solve(normal, target) + ([0.0] if not curved else [])
    theta_r0, step_r, theta_l0, step_l, curvature = result

    # The loop floors every step to 2^-16, so the steps carry half a unit
    # of that to centre the rounding.
    registers = (int(round(theta_r0 * 65536)), int(round(step_r * (1 << 24))) + 128,
                 int(round(theta_l0 * 65536)), int(round(step_l * (1 << 24))) + 128,
                 int(round(curvature * (1 << 24))))
    return registers


def lane_error(pattern, delay, registers, columns):
    theta_r0, theta_l0, step_r0, step_l0, curvature = reorder(registers)
    right = phase_track(theta_r0, step_r0, curvature)
    left = phase_track(theta_l0, step_l0, curvature)
    worst = 0.0
    for c in columns:
        worst = max(worst, abs(right[c] / 65536 - (pattern.right(c) - delay)),
                    abs(left[c] / 65536 - (pattern.left(c) - delay)))
    return worst


def reorder(registers):
    """Fit order (R0, stepR, L0, stepL, curv) to register order."""
    theta_r0, step_r0, theta_l0, step_l0, curvature = registers
    return (theta_r0, theta_l0, step_r0, step_l0, curvature)


def constant_lane(theta):
    return (theta, theta, 0, 0, 0)


# ----------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------

class Case:
    def __init__(self, name, summary, taps=TAPS):
        self.name = name
        self.summary = summary
        self.taps = taps
        self.words = {}
        self.ops = []
        self.estimate = 0
        self.defects = set()
        self.delays = set()
        self.notes = []
        self.open_lines = set()

    # pixel stream

    def line(self, start, values, valid=None, length=LINE_LENGTH, defects=()):
        values = [list(tap) for tap in values]
        for lane, column, delta in defects:
            values[lane][column] = min(max(values[lane][column] + delta, 0), 4095)
            self.defects.add((start + column, lane))
        for column in range(length):
            flag = 1 if valid is None else valid[column]
            self.word(start + column, flag, 1 if column == 0 else 0,
                      [values[lane][column] for lane in range(LANES)])

    def word(self, cycle, valid, line_start, values):
        if cycle in self.words:
            raise ValueError("%s: cycle %d driven twice" % (self.name, cycle))
        self.words[cycle] = (valid, line_start, tuple(values))

    # AXI operations

    def add(self, kind, address=0, data=0, strobe=0xF, mask=0xFFFFFFFF,
            at=None, race=False, within=None, length=0, check=True):
        if at is not None and at % 2:
            at += 1
        op = {"kind": kind, "address": address, "data": data, "strobe": strobe,
              "mask": mask, "at": at, "race": race, "length": length,
              "check": check, "resp": None}
        if kind in (KIND_AXI_RESET, KIND_CORE_RESET):
            op["cycle"] = at
            self.ops.append(op)
            return op
        previous = [o for o in self.ops if o["kind"] not in (KIND_AXI_RESET, KIND_CORE_RESET)]
        op["cycle"] = at if at is not None else (previous[-1]["cycle"] if previous else 0)
        begin = max(op["cycle"], self.estimate)
        self.estimate = begin + (within if kind == KIND_POLL else OP_TIME)
        self.ops.append(op)
        return op

    def write(self, address, data, strobe=0xF, at=None, race=False):
        return self.add(KIND_WRITE, address, data & 0xFFFFFFFF, strobe, at=at, race=race)

    def read(self, address, at=None, mask=0xFFFFFFFF, check=True):
        return self.add(KIND_READ, address, mask=mask, at=at, check=check)

    def poll(self, address, data, mask, within, at=None):
        return self.add(KIND_POLL, address, data, mask=mask, at=at, within=within)

    def core_reset(self, at, length):
        return self.add(KIND_CORE_RESET, at=at, length=length)

    def axi_reset(self, at, length):
        return self.add(KIND_AXI_RESET, at=at, length=length)

    # common sequences

    def configure(self, pitch=None, alpha=None, classes=None, lanes=None,
                  table_sel=None, tables=()):
        if pitch is not None:
            self.write(ADDR_PITCH, pitch)
            self.delays.add(delay_of(pitch))
        if alpha is not None:
            self.write(ADDR_ALPHA, alpha)
        for k, (offset, gain) in enumerate(classes or ()):
            self.write(ADDR_CLASS + 4 * k, offset | gain << 16)
        for lane, registers in enumerate(lanes or ()):
            for field, value in enumerate(registers):
                self.write(lane_address(lane, field), value)
        if table_sel is not None:
            self.write(ADDR_TABLE_SEL, table_sel)
        for table, words in tables:
            for column, word in sorted(words.items()):
                self.write(table_address(table, column), word)

    def free(self, cycle=0):
        """First cycle from cycle at which a timed operation may be placed."""
        earlier = [o for o in self.ops if o["kind"] not in (KIND_AXI_RESET, KIND_CORE_RESET)]
        last = earlier[-1]["cycle"] + 64 if earlier else 0
        return self.even(max(cycle, self.estimate + 4, last))

    def start(self, at=None):
        """Start the datapath and return the first cycle for a line start."""
        at = self.free(at or 0)
        self.write(ADDR_CTRL, 1, at=at)
        self.poll(ADDR_STATUS, RUNNING, RUNNING, within=OP_TIME + 64 + 2 * OP_TIME)
        self.estimate = max(self.estimate, at + OP_TIME + 64 + 3 * OP_TIME)
        return at + 100

    def stop(self, at):
        self.write(ADDR_CTRL, 0, at=self.free(at))

    def wait_idle(self, idle_at):
        self.poll(ADDR_STATUS, IDLE, IDLE, within=max(idle_at - self.estimate, 0) + 3 * OP_TIME)

    def final_reads(self, last_start, delay):
        """Stop, restart on an empty pipeline and read the statistics."""
        self.stop(last_start + 24)
        self.wait_idle(last_start + LINE_LENGTH + delay + L0 + 16)
        self.start()
        self.read(ADDR_STATUS, at=self.free())
        for k in range(8):
            self.read(ADDR_MEAN + 4 * k)
        for k in range(8):
            self.read(ADDR_THRESH + 4 * k)
        self.read(ADDR_LINE_ERRORS)
        self.read(ADDR_CLAMP)

    @staticmethod
    def even(cycle):
        return cycle + (cycle & 1)

    # simulation

    def simulate(self, keep_stats=True, race_policy="early"):
        model = AccModel(self.taps, keep_stats=keep_stats, race_policy=race_policy)
        ops = self.ops
        last_word = max(self.words) if self.words else 0
        result = {"model": model, "samples": [[] for _ in ops], "done": [None] * len(ops),
                  "true": [None] * len(ops),
                  "begin": [None] * len(ops), "resp": [None] * len(ops),
                  "data": [None] * len(ops)}
        index = 0
        previous_done = 0
        true_since = None
        blocked = 0
        cycle = 0
        while True:
            while index < len(ops):
                op = ops[index]
                kind = op["kind"]
                if kind in (KIND_AXI_RESET, KIND_CORE_RESET):
                    if op["cycle"] < previous_done:
                        raise ValueError("%s: reset op %d before the previous op ends"
                                         % (self.name, index))
                    if cycle < op["cycle"]:
                        break
                    if kind == KIND_AXI_RESET:
                        model.axi_reset(op["length"])
                        blocked = cycle + 2 * op["length"] + 16
                    else:
                        model.core_reset(op["length"])
                    result["done"][index] = cycle
                    previous_done = cycle
                    index += 1
                    continue
                if result["begin"][index] is None:
                    earlier = [o for o in ops[:index]
                               if o["kind"] not in (KIND_AXI_RESET, KIND_CORE_RESET)]
                    if op["at"] is not None and earlier and op["at"] < earlier[-1]["cycle"] + 64:
                        raise ValueError("%s: op %d at %d is less than 64 cycles after "
                                         "the op before it" % (self.name, index, op["at"]))
                    if op["at"] is not None and op["at"] < previous_done:
                        raise ValueError("%s: op %d at %d placed before the previous op "
                                         "ends at %d" % (self.name, index, op["at"], previous_done))
                    if op["cycle"] < blocked:
                        raise ValueError("%s: op %d during an AXI reset" % (self.name, index))
                    result["begin"][index] = max(op["cycle"], previous_done)
                begin = result["begin"][index]
                if cycle < begin:
                    break
                if kind == KIND_POLL:
                    value, resp = model.read(op["address"])
                    if resp == OKAY and value & op["mask"] == op["data"] & op["mask"]:
                        true_since = cycle if true_since is None else true_since
                    else:
                        true_since = None
                    if cycle - begin > POLL_READS * OP_TIME:
                        raise ValueError("%s: poll op %d never completes" % (self.name, index))
                    if true_since is None or cycle < true_since + 2 * OP_TIME:
                        break
                    result["true"][index] = true_since
                    true_since = None
                    result["done"][index] = cycle
                    previous_done = cycle
                    index += 1
                    continue
                done = begin + OP_TIME
                if kind == KIND_READ:
                    result["samples"][index].append(model.read(op["address"]))
                else:
                    result["samples"][index].append(
                        model.write(op["address"], op["data"], op["strobe"], commit=False))
                if cycle < done:
                    break
                if kind == KIND_READ:
                    result["data"][index], result["resp"][index] = model.read(op["address"])
                else:
                    result["resp"][index] = model.write(op["address"], op["data"], op["strobe"],
                                                        earliest=op["cycle"], race=op["race"])
                result["done"][index] = cycle
                previous_done = cycle
                index += 1
            if index >= len(ops) and cycle > last_word + 300:
                break
            valid, line_start, values = self.words.get(cycle, (0, 0, (0,) * LANES))
            model.step(valid, line_start, values)
            cycle += 1
        model.finalize()
        result["end"] = cycle

        # lines whose thresholds the specification leaves open
        for line in model.line_log:
            if line.start in self.open_lines:
                first = line.start + line.delay + L0
                model.uncertain.update(range(first, first + LINE_LENGTH))
        return result

    # checks of the schedule against the bands of the specification

    def check_schedule(self, result):
        model = result["model"]
        starts = sorted(c for c, (v, s, _) in self.words.items() if v and s)
        problems = []

        # A completed poll shows that the change it waits for has happened,
        # so the ops after it are clear of that change, and a poll of RUNNING
        # also shows that the start before it was taken.
        settled = set()
        requested = []
        barrier = 0
        for index, op in enumerate(self.ops):
            if op["kind"] == KIND_POLL:
                barrier = result["true"][index] - 8
                groups = model.register_groups(op["address"], False)
                settled.update(b for b in model.busy
                               if b[0] in groups and b[1] <= result["true"][index] <= b[2])
            if op["kind"] == KIND_WRITE and op["address"] == ADDR_CTRL and op["data"] & 1:
                requested.append(("start", op["cycle"]))
            if (op["kind"] == KIND_POLL and op["address"] == ADDR_STATUS
                    and op["data"] & op["mask"] == RUNNING):
                settled.update(requested)
            if op["kind"] not in (KIND_READ, KIND_WRITE):
                continue
            first, last = max(op["cycle"], barrier), result["done"][index]
            groups = model.register_groups(op["address"], op["kind"] == KIND_WRITE)
            busy = [b for b in model.busy
                    if b[0] in groups and b[1] <= last and b[2] >= first
                    and b[3] not in settled and b not in settled]
            samples = result["samples"][index]
            if op["kind"] == KIND_READ and all(sample[1] == SLVERR for sample in samples):
                # a refused read returns zero whatever the state behind it
                busy = [b for b in busy if b[0] == "reset"]
            if op["kind"] == KIND_READ:
                steady = len({(d & op["mask"], r) for d, r in samples}) == 1
            else:
                steady = len(set(samples)) == 1
            op["unstable"] = bool(busy) or not steady
            if busy or not steady:
                if op["kind"] == KIND_WRITE:
                    problems.append("write op %d to 0x%04x in a window of change %s"
                                    % (index, op["address"], busy[:2]))

        for kind, first, last in model.control_log:
            if kind == "start":
                band = (first, last + 64 + 8)
            elif kind == "stop":
                band = (first - 8, last + 16)
            elif kind == "axi_reset":
                band = (first - 8, first + 40)
            else:
                continue
            hits = [s for s in starts if band[0] <= s <= band[1]]
            if hits:
                problems.append("%s at %d meets line starts %s" % (kind, first, hits))

        for request in model.apply_log:
            lines = [line for line in model.line_log
                     if request["time"] > line.start + line.delay - 36
                     and request["earliest"] < line.start + line.delay + 44]
            if lines and not request["race"]:
                problems.append("apply at %d inside the band of line start %d"
                                % (request["earliest"], lines[0].start))
            if request["race"] and not lines:
                problems.append("race apply at %d meets no band" % request["earliest"])
            if "taken" not in request and "discarded" not in request:
                problems.append("apply at %d never taken" % request["earliest"])
        if problems:
            raise ValueError("%s: %s" % (self.name, "; ".join(problems)))

    # output

    def build(self, folder):
        primary = self.simulate(keep_stats=True, race_policy="early")
        self.check_schedule(primary)
        variants = [self.simulate(keep_stats=False, race_policy="early")]
        alternate = None
        if any(op["race"] for op in self.ops):
            alternate = self.simulate(keep_stats=True, race_policy="late")
            self.check_schedule(alternate)
            variants.append(alternate)

        model = primary["model"]
        pix_length = max(self.words) + 1
        exp_length = pix_length + max(self.delays) + L0 + EXP_MARGIN
        expected = [model.output(c) for c in range(exp_length)]
        other = variants[0]["model"]
        if [other.output(c) for c in range(exp_length)] != expected:
            raise ValueError("%s: results depend on whether statistics survive a stop"
                             % self.name)
        if alternate is not None:
            expected_alt = [alternate["model"].output(c) for c in range(exp_length)]

        for index, op in enumerate(self.ops):
            if op["kind"] not in (KIND_READ, KIND_WRITE):
                continue
            for variant in variants:
                if variant["done"][index] != primary["done"][index]:
                    raise ValueError("%s: op %d timing differs between readings"
                                     % (self.name, index))
                if variant["resp"][index] != primary["resp"][index]:
                    raise ValueError("%s: op %d response differs between readings"
                                     % (self.name, index))
                if (op["kind"] == KIND_READ
                        and variant["data"][index] != primary["data"][index]):
                    op["unstable"] = True
            op["resp"] = primary["resp"][index]
            if op["kind"] == KIND_READ:
                op["data"] = primary["data"][index]
                if op["unstable"] or not op["check"]:
                    op["mask"] = 0
                    self.notes.append("read of 0x%04x at op %d not checked (value not fixed)"
                                      % (op["address"], index))

        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "pix.hex"), "w") as handle:
            for cycle in range(pix_length):
                valid, line_start, values = self.words.get(cycle, (0, 0, (0,) * LANES))
                data = 0
                for lane, value in enumerate(values):
                    data |= value << (12 * lane)
                handle.write("%025x\n" % ((valid << 97) | (line_start << 96) | data))
        write_expected(os.path.join(folder, "exp.hex"), expected)
        alt_path = os.path.join(folder, "exp_alt.hex")
        if alternate is not None:
            write_expected(alt_path, expected_alt)
        elif os.path.exists(alt_path):
            os.remove(alt_path)
        with open(os.path.join(folder, "axi.hex"), "w") as handle:
            for op in self.ops:
                if op["kind"] == KIND_WRITE:
                    fields = (op["cycle"], KIND_WRITE, op["address"], op["data"],
                              op["strobe"], op["resp"])
                elif op["kind"] == KIND_READ:
                    fields = (op["cycle"], KIND_READ, op["address"], op["data"],
                              op["mask"], op["resp"])
                elif op["kind"] == KIND_POLL:
                    fields = (op["cycle"], KIND_POLL, op["address"], op["data"],
                              op["mask"], OKAY)
                else:
                    fields = (op["cycle"], op["kind"], 0, op["length"], 0, 0)
                handle.write("%08x%01x%04x%08x%08x%01x\n" % fields)
            handle.write("%08x%01x%04x%08x%08x%01x\n"
                         % (primary["end"], KIND_END, 0, 0, 0, 0))

        flags = sum(bin(data >> (13 * lane + 12) & 1).count("1")
                    for care, valid, _, data in expected if care
                    for lane in range(LANES))
        flagged = set(model.flag_log)
        stats = {
            "cycles": exp_length,
            "pix": pix_length,
            "delays": sorted(self.delays),
            "lines": len(model.line_log),
            "flags": flags,
            "defects": len(self.defects),
            "defects_flagged": len(self.defects & flagged),
            "false_flags": len(flagged - self.defects),
            "unchecked_words": sum(1 for word in expected if not word[0]),
            "line_errors": model.line_errors,
            "clamp": model.clamp,
            "ops": len(self.ops),
            "alt_lines": (sum(1 for a, b in zip(expected, expected_alt) if a != b)
                          if alternate is not None else 0),
        }
        with open(os.path.join(folder, "info.txt"), "w") as handle:
            handle.write("case      %s\n" % self.name)
            handle.write("checks    %s\n" % self.summary)
            handle.write("cycles    %d (pix.hex %d)\n" % (stats["cycles"], stats["pix"]))
            handle.write("D         %s\n" % ", ".join(str(d) for d in stats["delays"]))
            handle.write("TAPS      %d\n" % self.taps)
            handle.write("lines     %d accepted\n" % stats["lines"])
            handle.write("flags     %d expected (%d of %d defects, %d other)\n"
                         % (flags, stats["defects_flagged"], stats["defects"],
                            stats["false_flags"]))
            handle.write("unchecked %d output words\n" % stats["unchecked_words"])
            if alternate is not None:
                handle.write("exp_alt   differs from exp in %d words\n" % stats["alt_lines"])
            handle.write("generated by model/make_cases.py\n")
        return stats


def write_expected(path, words):
    with open(path, "w") as handle:
        for care, valid, line_start, data in words:
            handle.write("%027x\n" % ((care << 106) | (valid << 105)
                                      | (line_start << 104) | data))


# ----------------------------------------------------------------------
# Helpers for the cases
# ----------------------------------------------------------------------

def scatter(rng, lanes, low, high, count, sizes, spacing=80, taken=()):
    chosen = list(taken)
    added = []
    while len(added) < count:
        lane = rng.choice(lanes)
        column = rng.randint(low, high)
        if any(l == lane and abs(c - column) < spacing for l, c, _ in chosen):
            continue
        delta = rng.choice((-1, 1)) * rng.randint(*sizes)
        chosen.append((lane, column, delta))
        added.append((lane, column, delta))
    return added


def fitted_lanes(patterns, delay, curved=False, name=""):
    columns = range(max(0, delay - 4), min(LINE_LENGTH, LINE_LENGTH - delay + 4))
    lanes = []
    for pattern in patterns:
        registers = fit_lane(pattern, delay, curved, columns)
        if lane_error(pattern, delay, registers, columns) > 1 / 32:
            raise ValueError("%s: phase loop does not follow the pattern" % name)
        lanes.append(reorder(registers))
    return lanes


def band_table(columns, classes_of, masked=lambda lane, column: False):
    table = {}
    for column in columns:
        codes = []
        for lane in range(LANES):
            codes.append(classes_of(lane, column) | (8 if masked(lane, column) else 0))
        table[column] = code_word(codes)
    return table


# ----------------------------------------------------------------------
# workload
# ----------------------------------------------------------------------

def case_workload():
    case = Case("workload", "back-to-back lines at 16 cycles of blanking, P = 64.25 with "
                "a pitch slope, all classes, thresholds that follow the means")
    rng = random.Random(1001)
    pitch = 1028
    delay = delay_of(pitch)
    slopes = (0.004, -0.003, 0.002, 0.0, 0.005, -0.004, 0.001, -0.002)
    patterns = [Pattern(64.25, slope=slope, phase=0.13 * lane, level=900 + 60 * lane,
                        amplitude=260 + 15 * lane, harmonic=0.3, noise=1.5)
                for lane, slope in enumerate(slopes)]
    lanes = fitted_lanes(patterns, delay, name=case.name)
    classes = [(28, 0x20), (30, 0x30), (32, 0x18), (26, 0x40),
               (34, 0x28), (30, 0x10), (28, 0x38), (36, 0x24)]
    columns = table_columns([delay])
    table = band_table(columns, lambda lane, column: ((column - columns[0]) // 16 + lane) % 8,
                       lambda lane, column: lane == 2 and 100 <= column <= 103)
    case.configure(pitch=pitch, alpha=2, classes=classes, lanes=lanes, table_sel=1,
                   tables=[(1, table)])

    first = case.start()
    starts = [first + MIN_LINE_PERIOD * n for n in range(24)]
    low, high = delay + 2, LINE_LENGTH - 3 - delay - 2
    for number, start in enumerate(starts):
        values = [pattern.samples(rng) for pattern in patterns]
        defects = scatter(rng, range(LANES), low, high, 3, (70, 300))
        if number % 4 == 3:
            defects += scatter(rng, range(LANES), low, high, 2, (36, 44), taken=defects)
        case.line(start, values, defects=defects)
    case.final_reads(starts[-1], delay)
    return case


# ----------------------------------------------------------------------
# pitch
# ----------------------------------------------------------------------

def segment_edges(delay, theta, reach=2):
    """First and last compared column at a constant offset."""
    low, _ = window(theta)
    return delay + low + reach, LINE_LENGTH - 1 - reach - delay - low


def case_pitch():
    case = Case("pitch", "latency and data on every lane at P = 8.0, 8.5, 64.0, 120.5 "
                "and 121.0, offsets just under +2 and exactly -2, defects at the first "
                "and last compared columns")
    rng = random.Random(2002)
    pitches = (128, 136, 1024, 1928, 1936)
    just_under = (2 << 16) - 1
    offsets = {
        128: (just_under, -2 << 16, 0, 0x8000, -0x8000, 0x14000, -0x14CCD, 0xC000),
        136: (0x1C000, -0x1E000, -0x8000, 0x4000, -0xC000, 0x10000, -0x10000, 0x8000),
        1024: (just_under, -2 << 16, 0, 0x6000, -0x6000, 0x13333, -0x1199A, 0x1A000),
        1928: (0x18000, -0x18000, -0x8000, 0, 0x8000, 0x10000, -0x10000, 0x4000),
        1936: (just_under, -2 << 16, 0, 0x3000, -0x3000, 0x1C000, -0x1C000, 0xA000),
    }
    classes = [(40, 0)] * 8
    columns = table_columns([delay_of(p) for p in pitches])
    table = band_table(columns, lambda lane, column: (column // 32 + lane) % 8)

    case.configure(pitch=pitches[0], alpha=4, classes=classes,
                   lanes=[constant_lane(theta) for theta in offsets[pitches[0]]],
                   table_sel=1, tables=[(1, table)])
    first = case.start()
    for number, pitch in enumerate(pitches):
        delay = delay_of(pitch)
        case.delays.add(delay)
        if number:
            case.write(ADDR_PITCH, pitch)
            if number == len(pitches) - 1:
                # alpha 0 keeps only the last line in the means, which makes
                # them independent of statistics held across the stops
                case.write(ADDR_ALPHA, 0)
            for lane, theta in enumerate(offsets[pitch]):
                case.write(lane_address(lane, 0), theta)
                case.write(lane_address(lane, 1), theta)
            first = case.start()

        patterns = []
        for lane, theta in enumerate(offsets[pitch]):
            period = delay + theta / 65536.0
            small = period < 16
            patterns.append(Pattern(period, phase=0.21 * lane, level=1000 + 40 * lane,
                                    amplitude=160 if small else 280,
                                    harmonic=0.0 if small else 0.3, noise=1.2))
        starts = (first, first + MIN_LINE_PERIOD)
        for line_number, start in enumerate(starts):
            defects = []
            for lane, theta in enumerate(offsets[pitch]):
                low, high = segment_edges(delay, theta)
                if line_number == 0:
                    defects += [(lane, low, 240), (lane, high, -240)]
                else:
                    # Two defects one pitch either side of a pixel would flag
                    # it, so each lane gets only one of the outer pair.
                    defects.append((lane, low - 1, 240) if lane % 2 else (lane, high + 1, -240))
                    if high - low > 2 * delay + 8:
                        defects.append((lane, (low + high) // 2, 200))
            values = [pattern.samples(rng) for pattern in patterns]
            case.line(start, values, defects=defects)
        case.stop(starts[-1] + 24)
        case.wait_idle(starts[-1] + LINE_LENGTH + delay + L0 + 16)
    case.final_reads(starts[-1], delay_of(pitches[-1]))
    return case


# ----------------------------------------------------------------------
# phase
# ----------------------------------------------------------------------

def case_phase():
    case = Case("phase", "phase loops with steps and curvature, left start values outside "
                "-2 to 2, right and left window clamps and the CLAMP bits, no flag on a "
                "sloped pattern without defects")
    rng = random.Random(3003)
    pitch = 640
    delay = delay_of(pitch)
    shapes = (
        dict(pitch=delay - 0.35, slope=0.015),
        dict(pitch=delay + 0.35, slope=-0.015),
        dict(pitch=delay + 0.8, bend=-1.0e-4),
        dict(pitch=delay + 0.4, slope=0.018),
        dict(pitch=delay - 0.6, slope=0.014),
        dict(pitch=delay - 0.8, bend=1.0e-4),
        dict(pitch=delay - 2.0),
        dict(pitch=delay + 2.0),
    )
    patterns = [Pattern(phase=0.17 * lane, level=1100 + 30 * lane, amplitude=250,
                        harmonic=0.25, noise=1.5, **shape)
                for lane, shape in enumerate(shapes)]
    lanes = []
    for lane, shape in enumerate(shapes):
        if "slope" in shape or "bend" in shape:
            lanes += fitted_lanes([patterns[lane]], delay, curved="bend" in shape,
                                  name=case.name)
        else:
            lanes.append(constant_lane(int(round((shape["pitch"] - delay) * 65536))))

    classes = [(40, 0x20)] * 8
    columns = table_columns([delay])
    table = band_table(columns, lambda lane, column: lane)
    case.configure(pitch=pitch, alpha=3, classes=classes, lanes=lanes, table_sel=1,
                   tables=[(1, table)])

    first = case.start()
    starts = [first + MIN_LINE_PERIOD * n for n in range(4)]
    pause = starts[-1] + LINE_LENGTH + delay + L0 + 120
    starts += [pause + 700 + MIN_LINE_PERIOD * n for n in range(4)]
    low, high = delay + 2, LINE_LENGTH - 3 - delay - 2
    edges = [(3, 208, 213), (4, 40, 46)]
    for number, start in enumerate(starts):
        values = [pattern.samples(rng) for pattern in patterns]
        lane, edge_low, edge_high = edges[number % 2]
        defects = [(lane, rng.randint(edge_low, edge_high), rng.choice((-1, 1)) * 220)]
        defects += scatter(rng, range(2, LANES), low, high, 3, (80, 300), taken=defects)
        case.line(start, values, defects=defects)
        if number == 3:
            case.read(ADDR_CLAMP, at=pause)
            case.write(ADDR_CLAMP, 0x88)
            case.read(ADDR_CLAMP)
            case.read(ADDR_LINE_ERRORS)
    case.final_reads(starts[-1], delay)
    return case


# ----------------------------------------------------------------------
# regions
# ----------------------------------------------------------------------

def case_regions():
    case = Case("regions", "masks, all eight classes, table writes and three swaps by apply, "
                "statistics from reset with a quiet class, class means above 2048 counts, "
                "MEAN and THRESH read back")
    rng = random.Random(4004)
    pitch = 1536
    delay = delay_of(pitch)
    offsets = (0.3, -0.2, 0.15, -0.35, 0.25, -0.1, 0.4, 0.0)
    patterns = [Pattern(delay + theta, phase=0.11 * lane, level=1000 + 50 * lane,
                        amplitude=300, harmonic=0.3, noise=0.25 if lane == 7 else 1.8)
                for lane, theta in enumerate(offsets)]
    lanes = [constant_lane(int(round(theta * 65536))) for theta in offsets]
    classes = [(24, 0x18), (26, 0x20), (28, 0x28), (30, 0x30),
               (32, 0x38), (34, 0x40), (36, 0x48), (12, 0x80)]
    columns = table_columns([delay])

    def band(column):
        return (column - columns[0]) // 8

    table_b = band_table(columns,
                         lambda lane, column: 7 if lane == 7 else (band(column) + lane) % 7,
                         lambda lane, column: ((lane == 2 and 110 <= column <= 117)
                                               or (lane == 5 and 140 <= column <= 143)))
    table_a = band_table(columns,
                         lambda lane, column: 7 if lane == 7 else (3 * band(column) + lane) % 7,
                         lambda lane, column: ((lane == 0 and column <= 111) or lane == 6
                                               or (lane == 3 and column == 130)))
    table_b2 = band_table(range(120, 136),
                          lambda lane, column: (6 if lane == 7 and column < 128 else
                                                7 if lane == 7 else (band(column) + lane) % 7),
                          lambda lane, column: lane in (1, 4))

    case.configure(pitch=pitch, alpha=4, classes=classes, lanes=lanes, table_sel=1,
                   tables=[(1, table_b)])
    first = case.start()
    starts = [first + MIN_LINE_PERIOD * n for n in range(12)]
    starts += [starts[-1] + MIN_LINE_PERIOD + 600 + MIN_LINE_PERIOD * n for n in range(6)]

    # table A loaded while B is active
    case.configure(tables=[(0, table_a)])
    case.write(table_address(1, 100), 0x12345678)
    case.read(table_address(0, 100))
    case.read(table_address(1, 100))
    case.write(ADDR_CLASS + 0, 20 | 0x60 << 16)
    case.write(ADDR_CLASS + 12, 44 | 0x10 << 16)
    case.write(ADDR_TABLE_SEL, 0)
    case.write(ADDR_APPLY, 1, at=starts[4] + delay - 60)
    case.write(table_address(0, 101), 0)
    case.write(ADDR_ALPHA, 2)
    case.read(ADDR_APPLY)
    case.write(ADDR_APPLY, 1)
    case.read(ADDR_STATUS, at=starts[5] + 60)
    case.read(ADDR_APPLY)

    # means during the pause, then table B changed while A is active
    case.read(ADDR_MEAN, at=starts[11] + MIN_LINE_PERIOD + 16)
    for k in range(1, 8):
        case.read(ADDR_MEAN + 4 * k)
    case.configure(tables=[(1, table_b2)])
    case.write(ADDR_CLASS + 20, 22 | 0x70 << 16)
    case.write(ADDR_TABLE_SEL, 1)
    case.write(ADDR_APPLY, 1, at=starts[13] + delay - 60)
    case.read(ADDR_STATUS, at=starts[14] + 60)
    case.read(table_address(1, 127))

    # Lane 7 carries the quiet class, so it gets no defect.
    low, high = delay + 2, LINE_LENGTH - 3 - delay - 2
    for number, start in enumerate(starts):
        values = [pattern.samples(rng, quantized=lane == 7)
                  for lane, pattern in enumerate(patterns)]
        defects = scatter(rng, range(7), low, high, 2, (80, 300))
        defects += scatter(rng, range(7), low, high, 2, (24, 44), taken=defects)
        case.line(start, values, defects=defects)

    # high-contrast lines after a third apply, with table A active
    # Class 1 settles above 2,048 counts at unity gain, so the top bit of
    # the mean reaches the threshold units without saturating them. Class 4
    # holds lanes 0 and 3 only, at magnitudes of 1,024 to 2,047, so both
    # halves of its lane-sum tree carry bit 10 in every column. Class 2 on
    # lane 6 runs into the 4095 limit of the threshold.
    contrast_lanes = {0: (1900, 350), 3: (1950, 400), 1: (3450, 250), 2: (3400, 300),
                      4: (3500, 200), 5: (3350, 350), 6: (2100, 500)}
    contrast_classes = [(40, 0x18), (0, 0x10), (24, 0x30), (30, 0x30),
                        (16, 0x10), (34, 0x40), (36, 0x48), (12, 0x80)]
    table_c = band_table(columns,
                         lambda lane, column: (4 if lane in (0, 3) else 2 if lane == 6
                                               else 7 if lane == 7 else 1))
    case.read(ADDR_APPLY, at=starts[15])
    case.configure(alpha=1, classes=contrast_classes, table_sel=0, tables=[(0, table_c)])
    ready = case.free()
    bridge = [starts[-1] + MIN_LINE_PERIOD]
    while bridge[-1] + delay - 60 < ready:
        bridge.append(bridge[-1] + MIN_LINE_PERIOD)
    case.write(ADDR_APPLY, 1, at=bridge[-1] + delay - 60)
    contrast = [bridge[-1] + MIN_LINE_PERIOD * n for n in range(1, 11)]

    for start in bridge:
        values = [pattern.samples(rng, quantized=lane == 7)
                  for lane, pattern in enumerate(patterns)]
        case.line(start, values)

    # Each contrast lane is low over the middle of the segment and high on
    # both sides, one delay away, so every compared pixel sees the step on
    # both neighbours.
    for start in contrast:
        values = [pattern.samples(rng, quantized=lane == 7)
                  for lane, pattern in enumerate(patterns)]
        for lane, (high_level, low_level) in contrast_lanes.items():
            level = [low_level if delay <= c < 2 * delay else high_level
                     for c in range(LINE_LENGTH)]
            values[lane] = [min(max(round(rng.gauss(value, 40.0)), 0), 4095) for value in level]
        case.line(start, values)
    case.final_reads(contrast[-1], delay)
    return case


# ----------------------------------------------------------------------
# apply_race
# ----------------------------------------------------------------------

def case_apply_race():
    case = Case("apply_race", "all LANE registers updated and applied with the APPLY "
                "response in each cycle of the uncertain band of line starts, writes while "
                "PENDING refused")
    rng = random.Random(5005)
    pitch = 1536
    delay = delay_of(pitch)
    offsets = (0.3, -0.2, 0.15, -0.35, 0.25, -0.1, 0.4, 0.05)
    patterns = [Pattern(delay + theta, phase=0.19 * lane, level=950 + 40 * lane,
                        amplitude=320, harmonic=0.3, noise=1.5)
                for lane, theta in enumerate(offsets)]
    matched = [constant_lane(int(round(theta * 65536))) for theta in offsets]
    shifted = []
    for lane, theta in enumerate(offsets):
        shifted.append((int(round((theta + 0.2) * 65536)), int(round((theta - 0.15) * 65536)),
                        1024, -1024, 40 if lane % 2 else -40))
    classes = [(36, 0)] * 8
    table = band_table(table_columns([delay]), lambda lane, column: lane)
    case.configure(pitch=pitch, alpha=0, classes=classes, lanes=matched, table_sel=1,
                   tables=[(1, table)])

    first = case.start()

    # The APPLY request is placed in every clk cycle from s + D - 34 to
    # s + D + 30 of its line. Its response follows six cycles after an aclk
    # edge, so the responses cover the band of the specification, Section
    # 4.2, from s + D - 28 to s + D + 36. Requests land on aclk edges, so
    # the target line starts one cycle late for the odd offsets.
    sweep = range(-34, 31)
    starts = [first]
    targets = []
    for rep, offset in enumerate(sweep):
        for _ in range(4):
            starts.append(starts[-1] + MIN_LINE_PERIOD)
        starts.append(starts[-1] + MIN_LINE_PERIOD + ((starts[-1] + delay + offset) & 1))
        targets.append(len(starts) - 1)
    for _ in range(4):
        starts.append(starts[-1] + MIN_LINE_PERIOD)

    for rep, offset in enumerate(sweep):
        target = targets[rep]
        settings = shifted if rep % 2 == 0 else matched
        # The check of the previous apply waits for its later outcome too,
        # taken at the apply point of the second line after its band.
        at = None if rep == 0 else starts[target - 3] + delay + 48
        case.read(ADDR_APPLY, at=at)
        for lane, registers in enumerate(settings):
            for field, value in enumerate(registers):
                case.write(lane_address(lane, field), value)
        case.write(ADDR_APPLY, 1, at=starts[target] + delay + offset, race=True)
        case.write(lane_address(rep % LANES, 0), 0)
        case.write(ADDR_APPLY, 1)
        case.read(ADDR_APPLY)

    low, high = delay + 2, LINE_LENGTH - 3 - delay - 2
    for start in starts:
        values = [pattern.samples(rng) for pattern in patterns]
        case.line(start, values, defects=scatter(rng, range(LANES), low, high, 2, (80, 300)))
    case.final_reads(starts[-1], delay)
    return case


# ----------------------------------------------------------------------
# malformed
# ----------------------------------------------------------------------

def case_malformed():
    case = Case("malformed", "gaps, a line cut short by the next line start, short blanking, "
                "orphan valid words and an ignored line-start marker, LINE_ERRORS, then "
                "well-formed lines")
    rng = random.Random(6006)
    pitch = 1280
    delay = delay_of(pitch)
    offsets = (0.2, -0.3, 0.1, 0.35, -0.15, 0.0, 0.25, -0.4)
    patterns = [Pattern(delay + theta, phase=0.23 * lane, level=1050 + 35 * lane,
                        amplitude=280, harmonic=0.3, noise=1.5)
                for lane, theta in enumerate(offsets)]
    lanes = [constant_lane(int(round(theta * 65536))) for theta in offsets]
    # Short line starts leave the statistics of two lines unspecified. Gains
    # of 0 keep the thresholds fixed, and alpha 0 lets the means recover after
    # one well-formed line.
    classes = [(40, 0)] * 8
    table = band_table(table_columns([delay]), lambda lane, column: (column // 24 + lane) % 8)
    case.configure(pitch=pitch, alpha=0, classes=classes, lanes=lanes, table_sel=1,
                   tables=[(1, table)])
    first = case.start()

    # line start cycles: line 3 is cut to 200 cycles, line 5 follows
    # line 4 after 8 cycles of blanking
    gaps = (0, 272, 272, 272, 200, 264, 272, 272, 272, 272, 272, 272)
    starts = []
    cycle = first
    for gap in gaps:
        cycle += gap
        starts.append(cycle)
    low, high = delay + 2, LINE_LENGTH - 3 - delay - 2
    garbage = [0xABC] * LANES
    for number, start in enumerate(starts):
        values = [pattern.samples(rng) for pattern in patterns]
        length = min(LINE_LENGTH, starts[number + 1] - start) if number + 1 < len(starts) \
            else LINE_LENGTH
        valid = [1] * LINE_LENGTH
        if number == 1:
            for column in (3, 4, 120, 150, 151, 152):
                valid[column] = 0
        defects = scatter(rng, range(LANES), low, high, 2, (80, 300))
        if number == 3:
            defects.append((2, 170, 250))
        for lane, column, delta in defects:
            if column >= length:
                raise ValueError("defect beyond a cut line")
        case.line(start, values, valid=valid, length=length, defects=defects)
        for column in range(LINE_LENGTH):
            if not valid[column]:
                case.words[start + column] = (0, 0, tuple(garbage))
        if number == 6:
            end = start + LINE_LENGTH
            case.word(end + 6, 1, 0, [values[lane][10] for lane in range(LANES)])
            case.word(end + 7, 1, 0, [values[lane][11] for lane in range(LANES)])
            case.word(end + 10, 0, 1, garbage)
            case.word(end + 12, 1, 0, [values[lane][12] for lane in range(LANES)])

    case.read(ADDR_LINE_ERRORS, at=starts[-1] + LINE_LENGTH + 40)
    case.final_reads(starts[-1], delay)
    return case


# ----------------------------------------------------------------------
# close_start
# ----------------------------------------------------------------------

def case_close_start():
    case = Case("close_start", "line starts 18 to 271 cycles after the one before, each "
                "followed by well-formed lines judged with the means, MEAN read back, a "
                "start written on an idle core while the statistics pass of its last line "
                "runs, and applies of ALPHA and CLASS taken while a statistics pass runs")
    rng = random.Random(1212)
    pitch = 1024
    delay = delay_of(pitch)
    classes = [(0, 16), (400, 8), (150, 48), (300, 24), (50, 40), (250, 32), (100, 20), (350, 12)]
    table = band_table(table_columns([delay]), lambda lane, column: ((column - 70) // 14) % 8)
    case.configure(pitch=pitch, alpha=2, classes=classes, lanes=[constant_lane(0)] * LANES,
                   table_sel=1, tables=[(1, table)])

    def noise():
        return [[rng.randrange(4096) for _ in range(LINE_LENGTH)] for _ in range(LANES)]

    def put(start, length=LINE_LENGTH):
        case.line(start, noise(), length=length)

    # Each block is a line A, a line B that the next line start C cuts
    # after a spacing, and lines D, E and F. C and D have open thresholds.
    # E is judged with the means after A, B when it is kept, and C, and
    # MEAN is read once the pass during F is over. The first block, with
    # two lines before it, is the input of a spacing of 120 cycles.
    first = case.start()
    starts = [first, first + 300]
    for line_start in starts:
        put(line_start)
    for spacing in (120, 18, 114, 130, 146, 162, 174, 178, 189, 190, 271):
        a = starts[-1] + (300 if len(starts) == 2 else 400)
        b = a + 300
        c = b + spacing
        d, e, f = c + 300, c + 600, c + 900
        put(a)
        put(b, min(spacing, LINE_LENGTH))
        for line_start in (c, d, e, f):
            put(line_start)
        starts += [a, b, c, d, e, f]
        case.open_lines.update((c, d))
        case.read(ADDR_MEAN, at=f + MIN_LINE_PERIOD + 4)
        for k in range(1, 8):
            case.read(ADDR_MEAN + 4 * k)
    case.stop(starts[-1] + 24)
    case.wait_idle(starts[-1] + LINE_LENGTH + delay + L0 + 16)

    # Start on an idle core while a pass runs, at D = 86 and with gains of
    # 0, so that no threshold depends on statistics held across the stops.
    # The stop comes early in line 1, whose next line start it refuses.
    pitch = 1376
    delay = delay_of(pitch)
    case.configure(pitch=pitch, classes=[(offset, 0) for offset, _ in classes])
    first = case.start()
    put(first)
    line_1 = first + 300
    stop_at = line_1 + 10
    cut = line_1 + 40
    put(line_1, cut - line_1)
    case.write(ADDR_CTRL, 0, at=stop_at)
    idle_at = cut - 1 + delay + L0 + 1
    case.wait_idle(idle_at)

    # ENABLE = 1 once the core is idle, while the pass of line 0 runs up
    # to s1 + D + 199. STATUS still reads stopped 66 cycles after the
    # write's response, and a line start 70 cycles after it is refused.
    enable_at = case.even(idle_at + 34)
    case.write(ADDR_CTRL, 1, at=enable_at)

    # the testbench's write on an idle bus has its response 5 cycles later
    response = enable_at + 5
    case.read(ADDR_STATUS, at=enable_at + 66)
    case.poll(ADDR_STATUS, RUNNING, RUNNING, within=line_1 + delay + 199 + 64 - enable_at)
    refused = response + 70
    put(cut, refused - cut)
    put(refused)
    later = [refused + 300 + MIN_LINE_PERIOD * n for n in range(3)]
    for line_start in later:
        put(line_start)
    case.final_reads(later[-1], delay)

    apply_during_pass(case, rng)
    return case


# ----------------------------------------------------------------------
# close_start, applies during a pass
# ----------------------------------------------------------------------

def apply_during_pass(case, rng):
    """Applies taken while a statistics pass runs, at D = 103 and D = 40."""
    pitches = (1648, 640)
    classes = [(20, 0x20), (40, 0x18), (30, 0x28), (50, 0x10),
               (25, 0x30), (45, 0x14), (35, 0x24), (55, 0x1c)]
    changed = [(offset + 15, 0x40 - gain) for offset, gain in classes]
    columns = table_columns([delay_of(pitch) for pitch in pitches])
    table = band_table(columns, lambda lane, column: ((column - columns[0]) // 5 + lane) % 8)

    def put(start, length=LINE_LENGTH):
        case.line(start, [[rng.randrange(4096) for _ in range(LINE_LENGTH)]
                          for _ in range(LANES)], length=length)

    # Line X begins a pass with the apply pending and line B, 192 cycles
    # later, one more. Line C, 73 cycles after B, takes the apply while the
    # pass begun by B runs, so that pass meets the new settings; its apply
    # point falls between two class updates. In the third part C comes 60
    # cycles after B, so the apply point, s_B + D + 64, falls 4 cycles after
    # the update of class 1, while its threshold units run. At D = 40 the
    # pass begun by B has made its means before C starts. A core reset
    # before each part clears the means, so that no result depends on
    # whether the statistics of the last line survive the stop.
    parts = zip(pitches + (pitches[0],), ((7, 3), (5, 2), (4, 6)), (changed, classes, changed), (73, 73, 60))
    for part, (pitch, alphas, settings, gap) in enumerate(parts):
        delay = delay_of(pitch)
        reset = case.free()
        case.core_reset(reset, 40)
        case.write(ADDR_PITCH, pitch, at=case.free(reset + 200))
        case.delays.add(delay)
        if part == 0:
            case.configure(alpha=1, classes=classes, table_sel=1, tables=[(1, table)])
        first = case.start()
        warm = [first + 300 * n for n in range(3)]
        line_p = warm[-1] + 300
        line_x = line_p + 300
        line_b = line_x + 192
        line_c = line_b + gap
        for line_start in warm + [line_p]:
            put(line_start)
        put(line_x, line_b - line_x)
        put(line_b, line_c - line_b)
        later = [line_c + 300 * n for n in range(4)]
        for line_start in later:
            put(line_start)
        case.open_lines.update((line_x, line_b, line_c))

        # APPLY's response comes in cycle s_P + D + 60
        case.write(ADDR_ALPHA, alphas[0], at=warm[-1] + 60)
        for k, (offset, gain) in enumerate(settings):
            case.write(ADDR_CLASS + 4 * k, offset | gain << 16)
        case.write(ADDR_APPLY, 1, at=line_p + delay + 55)

        # A second apply, requested once the pass begun by B has ended, is
        # taken at the line start after the next, not at the next one.
        means_at = line_b + max(MIN_LINE_PERIOD, delay + 187) + 2
        case.write(ADDR_ALPHA, alphas[1], at=line_c + delay + 51)
        case.read(ADDR_MEAN + 8, at=means_at)
        for k in range(3, 6):
            case.read(ADDR_MEAN + 4 * k)
        case.write(ADDR_APPLY, 1, at=means_at + 64)
        case.read(ADDR_APPLY, at=later[1] + delay + 60)

        if part == 0:
            case.stop(later[-1] + 24)
            case.wait_idle(later[-1] + LINE_LENGTH + delay + L0 + 16)
            case.read(ADDR_MEAN, at=case.free(later[-1] + delay + 200))
            for k in range(1, 8):
                case.read(ADDR_MEAN + 4 * k)
        else:
            case.final_reads(later[-1], delay)


# ----------------------------------------------------------------------
# core_reset
# ----------------------------------------------------------------------

def case_core_reset():
    case = Case("core_reset", "rst_n alone in the middle of a line, refused core accesses "
                "during it, cleared core state and kept AXI registers and tables after it, "
                "restart")
    rng = random.Random(7007)
    pitch = 1152
    delay = delay_of(pitch)
    offsets = (-0.25, 0.3, 0.0, 0.45, -0.4, 0.15, -0.1, 0.2)
    patterns = [Pattern(delay + theta, phase=0.29 * lane, level=980 + 45 * lane,
                        amplitude=290, harmonic=0.3, noise=1.6)
                for lane, theta in enumerate(offsets)]
    lanes = [constant_lane(int(round(theta * 65536))) for theta in offsets]
    classes = [(30, 0x20), (32, 0x28), (28, 0x30), (34, 0x18),
               (30, 0x40), (26, 0x38), (36, 0x10), (32, 0x30)]
    columns = table_columns([delay])
    table = band_table(columns, lambda lane, column: ((column - columns[0]) // 14 + lane) % 8)
    case.configure(pitch=pitch, alpha=2, classes=classes, lanes=lanes, table_sel=1,
                   tables=[(1, table)])
    first = case.start()
    starts = [first + MIN_LINE_PERIOD * n for n in range(8)]

    reset = case.even(starts[4] + 120)
    case.core_reset(reset, 40)
    case.read(ADDR_MEAN + 4, at=reset + 16)
    case.write(table_address(0, 90), 0x11111111)
    case.read(ADDR_CTRL)
    case.read(table_address(1, 90))
    case.read(ADDR_PITCH)

    release = reset + 80
    case.read(ADDR_STATUS, at=case.free(release + 40))
    for k in range(8):
        case.read(ADDR_MEAN + 4 * k)
        case.read(ADDR_THRESH + 4 * k)
    for address in (ADDR_LINE_ERRORS, ADDR_CLAMP, ADDR_CTRL, ADDR_APPLY, ADDR_PITCH,
                    lane_address(3, 0), ADDR_CLASS + 8, table_address(1, 90)):
        case.read(address)

    # Lines 5 to 7 arrive while the datapath is stopped. The restart waits
    # for the blanking after line 7.
    first = case.start(starts[-1] + LINE_LENGTH + 8)
    starts += [first + MIN_LINE_PERIOD * n for n in range(5)]

    low, high = delay + 2, LINE_LENGTH - 3 - delay - 2
    for start in starts:
        values = [pattern.samples(rng) for pattern in patterns]
        case.line(start, values, defects=scatter(rng, range(LANES), low, high, 3, (80, 300)))
    case.final_reads(starts[-1], delay)
    return case


# ----------------------------------------------------------------------
# axi_reset
# ----------------------------------------------------------------------

def case_axi_reset():
    case = Case("axi_reset", "aresetn alone in the middle of a line at D = 120, the line "
                "in flight at its fixed latency, core D and statistics kept, AXI registers "
                "back to their defaults, restart")
    rng = random.Random(8008)
    pitch = 1920
    delay = delay_of(pitch)
    offsets = (0.1, -0.3, 0.45, 0.0, -0.2, 0.3, -0.45, 0.15)
    patterns = [Pattern(delay + theta, phase=0.31 * lane, level=1020 + 25 * lane,
                        amplitude=300, harmonic=0.3, noise=1.5)
                for lane, theta in enumerate(offsets)]
    lanes = [constant_lane(int(round(theta * 65536))) for theta in offsets]
    classes = [(28, 0x30), (30, 0x28), (32, 0x20), (30, 0x40),
               (28, 0x38), (34, 0x18), (32, 0x10), (30, 0x48)]
    columns = table_columns([delay])
    table = band_table(columns, lambda lane, column: (column + lane) % 8)
    settings = dict(pitch=pitch, alpha=3, classes=classes, lanes=lanes, table_sel=1)
    case.configure(tables=[(1, table)], **settings)
    first = case.start()
    starts = [first + MIN_LINE_PERIOD * n for n in range(5)]

    # Every shadowed register gets a value with each byte set, unapplied, so
    # that the read-back after the reset shows the reset of every byte.
    marked = [lane_address(lane, field) for lane in range(LANES) for field in range(5)]
    marked += [ADDR_CLASS + 4 * k for k in range(8)]
    widths = [20, 20, 24, 24, 16] * LANES + [24] * 8
    for index, (address, width) in enumerate(zip(marked, widths)):
        value = 0x5A0A5A if address >= ADDR_CLASS and address < ADDR_CLASS + 32 else 0x5A5A5A
        case.write(address, value & ((1 << width) - 1), at=starts[1] + 40 if index == 0 else None)

    reset = case.even(starts[4] + 100)
    case.axi_reset(reset, 16)
    case.read(ADDR_CTRL, at=reset + 32 + 24)
    for address in [ADDR_APPLY, ADDR_PITCH, ADDR_ALPHA, ADDR_TABLE_SEL] + marked:
        case.read(address)
    case.write(table_address(1, 125), 0x22222222)
    case.write(table_address(0, 125), 0x33333333)
    case.read(table_address(0, 125))
    case.read(ADDR_STATUS, at=case.free(starts[4] + LINE_LENGTH + delay + L0 + 40))
    for k in range(8):
        case.read(ADDR_MEAN + 4 * k)
        case.read(ADDR_THRESH + 4 * k)
    case.read(ADDR_LINE_ERRORS)
    case.read(ADDR_CLAMP)

    # With alpha 0 the means hold only the last line, so they no longer depend
    # on whether the statistics of the interrupted line survive the restart.
    settings["alpha"] = 0
    case.configure(**settings)

    # Lines keep arriving, unaccepted, until the blanking before the restart.
    restart = case.free()
    while starts[-1] + 2 * MIN_LINE_PERIOD < restart:
        starts.append(starts[-1] + MIN_LINE_PERIOD)
    first = case.start(starts[-1] + LINE_LENGTH + 8)
    starts += [first + MIN_LINE_PERIOD * n for n in range(4)]

    low, high = delay + 2, LINE_LENGTH - 3 - delay - 2
    for start in starts:
        values = [pattern.samples(rng) for pattern in patterns]
        case.line(start, values, defects=scatter(rng, range(LANES), low, high, 2, (80, 300),
                                                 spacing=4))
    case.final_reads(starts[-1], delay)
    return case


# ----------------------------------------------------------------------
# registers
# ----------------------------------------------------------------------

def case_registers():
    case = Case("registers", "defaults, read-write fields, strobes, sign extension, "
                "refused writes of the interface write rules, unlisted addresses, core "
                "resources during a core reset")
    rng = random.Random(9009)

    # defaults
    for address in (ADDR_ID, ADDR_CTRL, ADDR_APPLY, ADDR_STATUS, ADDR_PITCH, ADDR_ALPHA,
                    ADDR_TABLE_SEL, ADDR_LINE_ERRORS, ADDR_CLAMP):
        case.read(address)
    for k in range(8):
        case.read(ADDR_CLASS + 4 * k)
        case.read(ADDR_MEAN + 4 * k)
        case.read(ADDR_THRESH + 4 * k)
    for lane in range(LANES):
        for field in range(5):
            case.read(lane_address(lane, field))

    # fields, strobes and value checks
    accesses = [
        (ADDR_PITCH, 0x12345, 0xF), (ADDR_PITCH, 0xAA, 0x1), (ADDR_PITCH, 0x0, 0x2),
        (ADDR_PITCH, 127, 0xF), (ADDR_PITCH, 1937, 0xF), (ADDR_PITCH, 128, 0xF),
        (ADDR_PITCH, 1936, 0xF), (ADDR_PITCH, 0x00, 0x1), (ADDR_PITCH, 0x090, 0xF),
        (ADDR_PITCH, 0x10, 0x1),
        (ADDR_ALPHA, 8, 0xF), (ADDR_ALPHA, 9, 0xF), (ADDR_ALPHA, 0xF0, 0xF),
        (ADDR_ALPHA, 0x19, 0xF), (ADDR_ALPHA, 0x0503, 0x2),
        (ADDR_TABLE_SEL, 0xFFFFFFFF, 0xF), (ADDR_TABLE_SEL, 2, 0xF),
        (ADDR_CLASS + 4, 0xFFFFFFFF, 0xF), (ADDR_CLASS + 4, 0x00120000, 0x4),
        (ADDR_CLASS + 28, 0x00000ABC, 0x1),
        (lane_address(0, 0), 0x000FFFFF, 0xF), (lane_address(0, 0), 0x0007FFFF, 0xF),
        (lane_address(0, 0), 0x00080000, 0xF), (lane_address(0, 0), 0x00FF0000, 0x4),
        (lane_address(1, 1), 0xFFF00000, 0xF), (lane_address(2, 2), 0x00800000, 0xF),
        (lane_address(2, 2), 0x007FFFFF, 0xF), (lane_address(3, 3), 0xFFFFFFFF, 0xF),
        (lane_address(4, 4), 0x8000, 0xF), (lane_address(4, 4), 0x34, 0x1),
        (lane_address(5, 4), 0x12345678, 0xF), (lane_address(7, 1), 0xCAFEF00D, 0x3),
        (ADDR_CLAMP, 0xFF, 0xF), (ADDR_CTRL, 0x100, 0xF), (ADDR_APPLY, 1, 0xF),
    ]
    for address, data, strobe in accesses:
        case.write(address, data, strobe)
        case.read(address)

    # read-only and unlisted addresses
    for address in (ADDR_ID, ADDR_STATUS, ADDR_LINE_ERRORS, ADDR_MEAN + 12, ADDR_THRESH + 20):
        case.write(address, 0xFFFFFFFF)
        case.read(address)
    for address in (0x024, 0x03C, 0x0A0, 0x0FC, 0x114, 0x118, 0x11C, 0x1F4, 0x200,
                    0xFFC, 0x1800, 0x1FFC):
        case.write(address, 0x5A5A5A5A)
        case.read(address)

    # region tables while A is active after reset
    case.write(table_address(0, 5), 0x01234567)
    case.write(table_address(1, 5), 0x89ABCDEF)
    case.write(table_address(1, 5), 0x00FF0000, 0x4)
    case.read(table_address(1, 5))

    # running, with an apply held pending while no line arrives
    pitch = 1936
    delay = delay_of(pitch)
    columns = table_columns([delay])
    table = band_table(columns, lambda lane, column: lane)
    classes = [(40, 0)] * 8
    case.configure(pitch=pitch, alpha=4, classes=classes,
                   lanes=[constant_lane(0)] * LANES, table_sel=1, tables=[(1, table)])
    first = case.start()
    case.write(ADDR_PITCH, 1024)
    case.read(ADDR_PITCH)
    case.write(ADDR_CLASS + 8, 44)
    case.write(ADDR_APPLY, 1, at=case.free())
    for address, data in ((ADDR_ALPHA, 2), (ADDR_TABLE_SEL, 0), (ADDR_CLASS + 4, 7),
                          (lane_address(2, 2), 5), (table_address(1, 10), 0),
                          (table_address(0, 10), 0), (ADDR_APPLY, 1)):
        case.write(address, data)
    for address in (ADDR_APPLY, ADDR_ALPHA, ADDR_TABLE_SEL, ADDR_CLASS + 4, ADDR_STATUS):
        case.read(address)

    first = max(first, case.estimate + 200)
    starts = (first, first + MIN_LINE_PERIOD)
    patterns = [Pattern(delay, phase=0.1 * lane, noise=1.0) for lane in range(LANES)]
    for start in starts:
        case.line(start, [pattern.samples(rng) for pattern in patterns],
                  defects=[(lane, 128, 200) for lane in range(0, LANES, 3)])
    case.read(ADDR_APPLY, at=starts[1] + 60)
    case.read(ADDR_CLASS + 8)
    case.read(ADDR_THRESH, at=starts[1] + delay + 40)
    for k in range(1, 8):
        case.read(ADDR_THRESH + 4 * k)
    case.stop(starts[1] + 100)
    case.wait_idle(starts[1] + LINE_LENGTH + delay + L0 + 16)
    case.write(ADDR_PITCH, 1024)
    case.read(ADDR_PITCH)
    case.read(ADDR_STATUS)

    # core resources during a core reset
    reset = case.free()
    case.core_reset(reset, 120)
    case.read(ADDR_CTRL, at=reset + 24)
    for address in (ADDR_STATUS, ADDR_LINE_ERRORS, ADDR_CLAMP, ADDR_MEAN, ADDR_THRESH + 4,
                    table_address(0, 5), table_address(1, 5), ADDR_ID, ADDR_PITCH,
                    ADDR_CLASS + 8):
        case.read(address)
    for address, data in ((ADDR_CLAMP, 0xFF), (table_address(0, 6), 1),
                          (ADDR_CTRL, 1), (ADDR_ALPHA, 5)):
        case.write(address, data)
    case.read(ADDR_CTRL)
    case.read(ADDR_STATUS, at=case.free(reset + 240 + 32))
    for address in (ADDR_CTRL, ADDR_APPLY, ADDR_ALPHA, ADDR_PITCH, ADDR_MEAN, ADDR_THRESH,
                    table_address(1, 5)):
        case.read(address)
    return case


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

CASES = (case_workload, case_pitch, case_phase, case_regions, case_apply_race,
         case_malformed, case_close_start, case_core_reset, case_axi_reset, case_registers)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the model.")
    parser.add_argument("--out", default="tests/cases", help="folder of the case folders")
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    arguments = parser.parse_args()

    total = 0
    for make in CASES:
        case = make()
        if arguments.names and case.name not in arguments.names:
            continue
        folder = os.path.join(arguments.out, case.name)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        stats = case.build(folder)
        size = sum(os.path.getsize(os.path.join(folder, f)) for f in os.listdir(folder))
        total += size
        print("%-11s %6d cycles  D %-12s %4d lines %4d flags %2d unchecked words  "
              "%2d unchecked reads  %4d kB"
              % (case.name, stats["cycles"], ",".join(str(d) for d in stats["delays"]),
                 stats["lines"], stats["flags"], stats["unchecked_words"], len(case.notes),
                 size // 1024))
        for note in case.notes:
            print("            " + note)
    print("total %d kB" % (total // 1024))


if __name__ == "__main__":
    main()
