#!/usr/bin/env python3
# ----------------------------------------------------------------------
# test_model.py
# Self-test of the crowberry_acc reference model
# ----------------------------------------------------------------------

import math
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

from acc_model import (                                       # noqa: E402
    ADDR_APPLY, ADDR_CLASS, ADDR_CTRL, ADDR_LANE, ADDR_MEAN, ADDR_PITCH, ADDR_ALPHA,
    ADDR_TABLE_B, ADDR_TABLE_SEL, ADDR_THRESH, AccModel, weight_table)

SPEC = os.path.join(HERE, "..", "doc", "spec.rst")

results = []


def check(name, got, expected):
    results.append((name, got == expected))
    if got == expected:
        print("ok    %s" % name)
    else:
        print("FAIL  %s: got %r, expected %r" % (name, got, expected))


# ----------------------------------------------------------------------
# Weight tables
# ----------------------------------------------------------------------

def spec_table(title):
    """Rows of a weight table of the specification, by phase."""
    with open(SPEC) as handle:
        text = handle.read()
    block = text[text.index(title):]
    rows = {}
    for line in block.splitlines()[1:]:
        if rows and not line.strip():
            break
        fields = line.split()
        if fields and all(re.fullmatch(r"-?\d+", f) for f in fields):
            rows[int(fields[0])] = tuple(int(f) for f in fields[1:])
    if sorted(rows) != list(range(16)):
        raise ValueError("table %r not found whole in the specification" % title)
    return tuple(rows[p] for p in range(16))


def half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def kernel_weights(weight, offsets):
    """Weights from the rule of the specification: round, then fix tap 0."""
    rows = []
    for p in range(16):
        t = p / 16.0
        row = {k: half_away(128 * weight(k, t)) for k in offsets if k != 0}
        row[0] = 128 - sum(row.values())
        rows.append(tuple(row[k] for k in offsets))
    return tuple(rows)


def cubic(x, a=-0.5):
    x = abs(x)
    if x <= 1:
        return (a + 2) * x ** 3 - (a + 3) * x ** 2 + 1
    if x < 2:
        return a * x ** 3 - 5 * a * x ** 2 + 8 * a * x - 4 * a
    return 0.0


def lagrange(k, t):
    return {-1: t * (t - 1) / 2, 0: (1 - t) * (1 + t), 1: t * (t + 1) / 2}[k]


def test_weights():
    model_4 = tuple(tuple(w for _, w in row) for row in weight_table(4))
    model_3 = tuple(tuple(w for _, w in row) for row in weight_table(3))
    model_2 = tuple(tuple(w for _, w in row) for row in weight_table(2))
    check("TAPS = 4 weights equal Table 3.3", model_4,
          spec_table("Table 3.3 Weights"))
    check("TAPS = 3 weights equal Table 3.4", model_3,
          spec_table("Table 3.4 Weights"))
    check("TAPS = 2 weights follow w0 = 128 - 8p, w1 = 8p", model_2,
          tuple((128 - 8 * p, 8 * p) for p in range(16)))
    check("Table 3.3 follows the cubic convolution rule", model_4,
          kernel_weights(lambda k, t: cubic(k - t), (-1, 0, 1, 2)))
    check("Table 3.4 follows the quadratic Lagrange rule", model_3,
          kernel_weights(lagrange, (-1, 0, 1)))
    check("every row sums to 128", {sum(r) for r in model_4 + model_3 + model_2}, {128})


# ----------------------------------------------------------------------
# Datapath helpers
# ----------------------------------------------------------------------

def started_model(pitch, lanes, classes, codes, alpha=4, taps=4):
    model = AccModel(taps)
    model.write(ADDR_PITCH, pitch)
    model.write(ADDR_ALPHA, alpha)
    for k, (offset, gain) in enumerate(classes):
        model.write(ADDR_CLASS + 4 * k, offset | gain << 16)
    for lane, registers in enumerate(lanes):
        for field, value in enumerate(registers):
            model.write(ADDR_LANE + 32 * lane + 4 * field, value & 0xFFFFFFFF)
    model.write(ADDR_TABLE_SEL, 1)
    for column in range(256):
        model.write(ADDR_TABLE_B + 4 * column, codes)
    model.write(ADDR_CTRL, 1)
    idle(model, 100)
    return model


def idle(model, cycles):
    for _ in range(cycles):
        model.step(0, 0, [0] * 8)


def send_line(model, taps_values, blanking=16):
    start = model.cycle
    for column in range(256):
        model.step(1, 1 if column == 0 else 0, [taps_values[t][column] for t in range(8)])
    idle(model, blanking)
    return start


def lane_field(word, lane):
    return word >> (13 * lane) & 0x1FFF


# ----------------------------------------------------------------------
# Hand-computed cases
# ----------------------------------------------------------------------

def test_interpolation():
    # D = 8. Lane 0 reads its right neighbour at +0.5 (p = 8), lane 1 its
    # left one at -1.25 (i = -2, p = 12), lanes 2 to 4 saturate or clamp.
    lanes = [(0x8000, 0, 0, 0, 0), (0, -0x14000, 0, 0, 0), (0, 0, 0, 0, 0),
             (0, 0, 0, 0, 0), (0x8000, 0, 0, 0, 0)] + [(0, 0, 0, 0, 0)] * 3
    model = started_model(128, lanes, [(10, 0)] * 8, 0)
    values = [[1000] * 256 for _ in range(8)]
    column = 20

    values[0][column] = 300
    values[0][27:31] = [100, 200, 400, 800]
    values[1][column] = 2000
    values[1][12:16] = [3000, 1500, 1000, 500]
    values[2] = [0] * 256
    values[2][column] = 4095
    values[3] = [4095] * 256
    values[3][column] = 0
    values[4][column] = 4095
    values[4][27:31] = [0, 4095, 4095, 0]

    start = send_line(model, values)
    idle(model, 100)
    care, valid, line_start, word = model.output(start + column + 8 + 10)

    # R = (-8*100 + 72*200 + 72*400 - 8*800 + 64) >> 7 = 36064 >> 7 = 281,
    # L = 1000, so dR = 19 is chosen and both exceed T = 10.
    check("right interpolation at p = 8", lane_field(word, 0), 0x1000 | 19)
    # L = (-3*500 + 29*1000 + 111*1500 - 9*3000 + 64) >> 7 = 167064 >> 7
    # = 1305, R = 1000, so dL = 695 is chosen.
    check("mirrored left interpolation at i = -2, p = 12", lane_field(word, 1),
          0x1000 | 695)
    check("difference saturates at +2047", lane_field(word, 2), 0x1000 | 0x7FF)
    check("difference saturates at -2048", lane_field(word, 3), 0x1000 | 0x800)
    # (72*4095 + 72*4095 + 64) >> 7 = 4607 is clamped to 4095, so dR = 0.
    check("interpolated neighbour clamps at 4095", lane_field(word, 4), 0)
    check("output word is valid, not a line start", (care, valid, line_start), (1, 1, 0))


def test_statistics():
    # D = 9. Lane 0 alternates 1000 and 1003, so every compared pixel has
    # min(mL, mR) = 3. Lanes 1 to 7 are masked.
    model = started_model(144, [(0, 0, 0, 0, 0)] * 8,
                          [(20, 0x38), (33, 0x50)] + [(40, 0)] * 6,
                          0x88888880, alpha=2)
    values = [[1000 + 3 * (c % 2) for c in range(256)]] + [[500] * 256] * 7
    for _ in range(3):
        send_line(model, values)
    idle(model, 40)

    # Line 0: columns 11 to 244 are compared, N = 234, S = 702, Q = 768.
    # Pass during line 1: M = 0 + ((768 - 0 + 2) >> 2) = 192,
    # T = 20 + ((56*192 + 2048) >> 12) = 23, active from line 2.
    # Pass during line 2: M = 192 + ((768 - 192 + 2) >> 2) = 336,
    # T = 20 + ((56*336 + 2048) >> 12) = 25.
    check("running mean after two passes", model.read(ADDR_MEAN)[0], 336)
    check("mean of an empty class is kept", model.read(ADDR_MEAN + 4)[0], 0)
    check("threshold of line 2", model.line_log[2].thresholds[0], 23)
    check("threshold of line 1 is the start value", model.line_log[1].thresholds[0], 20)
    check("threshold of an empty class", model.line_log[2].thresholds[1], 33)
    send_line(model, values)
    idle(model, 40)
    check("threshold after the next line start", model.read(ADDR_THRESH)[0], 25)


def test_large_mean():
    # D = 9. Lanes 0 and 1 are 3500 on columns whose c // 9 is even and
    # 500 on the others, so both neighbours of every compared pixel lie on
    # the other level and min(mL, mR) = 3000. Lanes 2 to 7 are masked.
    model = started_model(144, [(0, 0, 0, 0, 0)] * 8,
                          [(5, 0x10), (33, 0x18)] + [(40, 0)] * 6,
                          0x88888810, alpha=0)
    values = [[3500 if (c // 9) % 2 == 0 else 500 for c in range(256)]] * 2 + [[500] * 256] * 6
    for _ in range(3):
        send_line(model, values)
    idle(model, 40)

    # Q = 256 x 3000 = 768000, which has bit 19 set, and at alpha = 0 the
    # mean takes it in one pass. T0 = 5 + ((16 x 768000 + 2048) >> 12)
    # = 3005, and T1 = 33 + 4500 is limited to 4095.
    check("mean of 3000 counts at alpha = 0", model.read(ADDR_MEAN)[0], 768000)
    check("threshold at unity gain above 2048 counts", model.line_log[2].thresholds[0], 3005)
    check("threshold limited to 4095", model.line_log[2].thresholds[1], 4095)
    first = model.line_log[2].start + 9 + 10
    flags = [lane_field(model.output(c)[3], lane) >> 12
             for c in range(first, first + 256) for lane in (0, 1)]
    check("line 2 flags none at 3000 against 3005 and 4095", sum(flags), 0)
    first = model.line_log[1].start + 9 + 10
    flags = [lane_field(model.output(c)[3], lane) >> 12
             for c in range(first, first + 256) for lane in (0, 1)]
    check("line 1 flags every compared pixel against 5 and 33", sum(flags), 2 * 234)


def test_latency():
    for taps in (2, 3, 4):
        for pitch in (128, 136, 1024, 1936):
            delay = (pitch + 8) >> 4
            model = started_model(pitch, [(0, 0, 0, 0, 0)] * 8, [(40, 0)] * 8, 0, taps=taps)
            start = send_line(model, [[800] * 256] * 8)
            idle(model, 200)
            valid = [c for c in range(model.cycle) if model.output(c)[1]]
            check("TAPS = %d, D = %d: results from D + 10 to D + 265" % (taps, delay),
                  (valid[0] - start, valid[-1] - start, len(valid),
                   model.output(valid[0])[2]),
                  (delay + 10, delay + 265, 256, 1))


def test_apply_at_axi_reset():
    # D = 64. Lane 0 has a spike of +500 at column 128, flagged at offset 40
    # and not at 4000. The apply of offset 4000 is pending early in line 0
    # and taken at the apply point of line 1, s1 + D + 4. aresetn is first
    # sampled low at A1 and clears PENDING at A3 = A1 + 4.
    spike = [[1000] * 256 for _ in range(8)]
    spike[0][128] = 1500
    for lead, taken in ((6, False), (5, False), (4, True), (2, True)):
        model = started_model(1024, [(0, 0, 0, 0, 0)] * 8, [(40, 0)] * 8, 0)
        first = model.cycle
        apply_point = first + 272 + 64 + 4
        schedule = {first + 10: lambda: model.write(ADDR_CLASS, 4000),
                    first + 20: lambda: model.write(ADDR_APPLY, 1),
                    apply_point - lead: lambda: model.axi_reset(4)}
        for line in range(2):
            for column in range(272):
                action = schedule.get(model.cycle)
                if action:
                    action()
                if column < 256:
                    model.step(1, 1 if column == 0 else 0, [spike[t][column] for t in range(8)])
                else:
                    model.step(0, 0, [0] * 8)
        idle(model, 120)
        flag = lane_field(model.output(first + 272 + 128 + 64 + 10)[3], 0) >> 12
        check("aresetn first sampled %d cycles before the apply point: apply %s"
              % (lead, "taken" if taken else "discarded"),
              (flag, "discarded" in model.apply_log[0], len(model.line_log)),
              (0 if taken else 1, not taken, 2))


def test_close_line_start():
    # D = 9 and alpha = 0, so MEAN[0] holds the last line that was
    # processed. Line 0 gives min(mL, mR) = 3 (Q = 768), and line 1, cut by
    # line 2 with the same pattern, gives 5 (Q = 1280). The pass of line 0
    # begins at the line start of line 1 and runs 190 cycles, so line 1 is
    # left out when line 2 starts less than 190 cycles after it.
    low = [[1000 + 3 * (c % 2) for c in range(256)]] + [[500] * 256] * 7
    high = [[1000 + 5 * (c % 2) for c in range(256)]] + [[500] * 256] * 7
    for spacing, kept in ((189, False), (190, True)):
        model = started_model(144, [(0, 0, 0, 0, 0)] * 8, [(40, 0)] * 8, 0x88888880, alpha=0)
        send_line(model, low, blanking=44)
        for column in range(spacing):
            model.step(1, 1 if column == 0 else 0, [high[t][column] for t in range(8)])
        send_line(model, high, blanking=300)
        check("line start %d cycles after a cut line: statistics of the cut line %s"
              % (spacing, "kept" if kept else "left out"),
              model.read(ADDR_MEAN)[0], 1280 if kept else 768)

    # Line starts 100, 80 and 20 cycles apart after one that began a pass:
    # that pass still runs 180 cycles later, so only the last line start,
    # 200 cycles after it, begins another.
    model = started_model(144, [(0, 0, 0, 0, 0)] * 8, [(40, 0)] * 8, 0x88888880, alpha=0)
    send_line(model, low, blanking=44)
    begun = []
    for length in (100, 80, 20, 256):
        before = model.pass_end
        for column in range(length):
            model.step(1, 1 if column == 0 else 0, [low[t][column] for t in range(8)])
        begun.append(model.pass_end != before)
    check("passes begun by line starts 0, 100, 180 and 200 cycles after a pass began",
          begun, [True, False, False, True])


def test_start_after_pass():
    # D = 86. Line 1 takes the pass of line 0, and a stop refuses the line
    # start that cuts line 1 after 40 words. ENABLE = 1 written once the
    # core is idle waits for the pass, which ends at s1 + D + 199.
    model = started_model(1376, [(0, 0, 0, 0, 0)] * 8, [(40, 0)] * 8, 0)
    values = [1000] * 8
    send_line(model, [[1000] * 256] * 8, blanking=44)
    line_1 = model.cycle
    for column in range(40):
        if column == 20:
            model.write(ADDR_CTRL, 0)
        model.step(1, 1 if column == 0 else 0, values)
    for column in range(256):
        if column == 120:
            write = model.cycle
            model.write(ADDR_CTRL, 1)
            request = model.start_request
        model.step(1, 1 if column == 0 else 0, values)
    idle(model, 300)
    check("start on an idle core waits for the pass of the last line",
          (write > line_1 + 40 + 86 + 10, request["ready"], request["taken"]),
          (True, line_1 + 86 + 199, line_1 + 86 + 199))


def test_apply_during_pass():
    # D = 9. Line X begins a pass with an apply of ALPHA = 8 and a gain of
    # 1.0 pending, and line B, 192 cycles later, another. Line C, 73 cycles
    # after B, takes the apply while the pass begun by B runs. That pass
    # keeps ALPHA = 0, so MEAN[0] becomes the mean of line X (Q = 1280), and
    # the line after C is judged with the new gain, 40 + 5.
    low = [[1000 + 3 * (c % 2) for c in range(256)]] + [[500] * 256] * 7
    high = [[1000 + 5 * (c % 2) for c in range(256)]] + [[500] * 256] * 7
    model = started_model(144, [(0, 0, 0, 0, 0)] * 8, [(40, 0)] * 8, 0x88888880, alpha=0)
    send_line(model, low, blanking=44)
    model.write(ADDR_ALPHA, 8)
    model.write(ADDR_CLASS, 40 | 0x10 << 16)
    model.write(ADDR_APPLY, 1)
    request = model.apply_request
    starts = []
    for length in (192, 73, 256):
        starts.append(model.cycle)
        for column in range(length):
            model.step(1, 1 if column == 0 else 0, [high[t][column] for t in range(8)])
    idle(model, 44)
    mean = model.read(ADDR_MEAN)[0]
    send_line(model, high, blanking=300)
    check("apply taken 265 cycles after the line start that began a pass with it "
          "pending, not 192", request.get("taken"), starts[2])
    check("pass that the apply meets keeps the old ALPHA", mean, 1280)
    check("line after the apply judged with the applied gain",
          model.line_log[-1].thresholds[0], 45)

def main():
    test_weights()
    test_interpolation()
    test_statistics()
    test_large_mean()
    test_latency()
    test_apply_at_axi_reset()
    test_close_line_start()
    test_start_after_pass()
    test_apply_during_pass()
    passed = sum(1 for _, good in results if good)
    failed = len(results) - passed
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
