# ----------------------------------------------------------------------
# acc_model.py
# Bit-exact cycle model of crowberry_acc
# ----------------------------------------------------------------------

from collections import deque

# ----------------------------------------------------------------------
# Interpolation weights
# ----------------------------------------------------------------------

# Rows are p = 0 to 15, columns k = -1, 0, 1, 2 (cubic) and -1, 0, 1
# (quadratic), in units of 1/128.
CUBIC_WEIGHTS = (
    (0, 128, 0, 0),
    (-4, 127, 5, 0),
    (-6, 123, 12, -1),
    (-8, 118, 20, -2),
    (-9, 111, 29, -3),
    (-9, 102, 39, -4),
    (-9, 93, 50, -6),
    (-9, 83, 61, -7),
    (-8, 72, 72, -8),
    (-7, 61, 83, -9),
    (-6, 50, 93, -9),
    (-4, 38, 103, -9),
    (-3, 29, 111, -9),
    (-2, 20, 118, -8),
    (-1, 12, 123, -6),
    (0, 5, 127, -4),
)

QUADRATIC_WEIGHTS = (
    (0, 128, 0),
    (-4, 128, 4),
    (-7, 126, 9),
    (-10, 124, 14),
    (-12, 120, 20),
    (-14, 116, 26),
    (-15, 110, 33),
    (-16, 104, 40),
    (-16, 96, 48),
    (-16, 88, 56),
    (-15, 78, 65),
    (-14, 68, 74),
    (-12, 56, 84),
    (-10, 44, 94),
    (-7, 30, 105),
    (-4, 16, 116),
)

TAP_OFFSETS = {2: (0, 1), 3: (-1, 0, 1), 4: (-1, 0, 1, 2)}


def weight_table(taps):
    """Return, for each phase p, the (k, w_k(p)) pairs of the tap set."""
    if taps == 4:
        rows = CUBIC_WEIGHTS
    elif taps == 3:
        rows = QUADRATIC_WEIGHTS
    elif taps == 2:
        rows = tuple((128 - 8 * p, 8 * p) for p in range(16))
    else:
        raise ValueError("TAPS must be 2, 3 or 4")
    return tuple(tuple(zip(TAP_OFFSETS[taps], row)) for row in rows)


# ----------------------------------------------------------------------
# Block constants
# ----------------------------------------------------------------------

LANES = 8
CLASSES = 8
LINE_LENGTH = 256
MIN_LINE_PERIOD = 272
L0 = 10
THETA_LOW = -2 << 16
THETA_HIGH = (2 << 16) - 1
LANE_FIELD_BITS = (20, 20, 24, 24, 16)

# register map
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_APPLY = 0x008
ADDR_STATUS = 0x00C
ADDR_PITCH = 0x010
ADDR_ALPHA = 0x014
ADDR_TABLE_SEL = 0x018
ADDR_LINE_ERRORS = 0x01C
ADDR_CLAMP = 0x020
ADDR_CLASS = 0x040
ADDR_MEAN = 0x060
ADDR_THRESH = 0x080
ADDR_LANE = 0x100
ADDR_TABLE_A = 0x1000
ADDR_TABLE_B = 0x1400

OKAY = 0
SLVERR = 2

# Nominal core timing, in clk cycles. Section 4 of the specification gives
# ranges, and the case generator keeps every outcome it checks clear of them.
START_DELAY = 16
STOP_DELAY = 4
PASS_DELAY = 20
APPLY_DECISION = 48
RESET_DELAY = 2
RESET_RELEASE_AXI = 6

# A statistics pass begins when a line start reaches cycle s + D + 9 with
# no pass running, and the engine is free again from s + D + 199. A line
# start that finds a pass running begins none, so the statistics of the
# line that it ends are left out.
PASS_BEGIN = 9
PASS_END = 199

# the pass writes the mean of the last class in cycle s + D + 186
MEAN_END = 187

# A start is taken when the write's response has come, the core is idle and
# no pass runs, and STATUS shows it at most this many cycles after the
# latest of the three.
START_BOUND = 64

# apply capture point relative to s_m + D, by policy
APPLY_CAPTURE = {"nominal": 4, "early": 35, "late": -28}

# clk edge s + D + 4 at which a line start copies a pending apply
APPLY_POINT = 4

# A pass begun with an apply pending makes it ready when it ends, so the
# apply is taken at the first line start this many cycles after the line
# start that began the pass.
APPLY_READY = 195

# aclk edges from the first that samples a reset pin low to the one at
# which the synchronized reset clears the registers (A1 to A3)
RESET_ACTS = 4


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def merge_bytes(old, data, strobe):
    for byte in range(4):
        if strobe >> byte & 1:
            mask = 0xFF << (8 * byte)
            old = (old & ~mask) | (data & mask)
    return old & 0xFFFFFFFF


def threshold(offset, gain, mean):
    return min(4095, offset + ((gain * mean + 2048) >> 12))


def phase_track(theta0, step0, curvature):
    values = []
    theta, step = theta0, step0
    for _ in range(LINE_LENGTH):
        values.append(theta)
        theta = wrap(theta + (step >> 8), 20)
        step = wrap(step + curvature, 24)
    return values


def window(theta):
    clamped = min(max(theta, THETA_LOW), THETA_HIGH)
    return clamped >> 16, (clamped >> 12) & 15


# ----------------------------------------------------------------------
# Accepted line
# ----------------------------------------------------------------------

class Line:
    def __init__(self, number, start, model):
        self.number = number
        self.start = start
        self.delay = model.core_delay
        self.apply_point = start + self.delay + APPLY_POINT
        self.before_apply = None
        self.load(model)
        self.count = [0] * CLASSES
        self.total = [0] * CLASSES
        self.gap = False

    def load(self, model):
        self.table = model.active_table
        self.thresholds = list(model.active_thresholds)
        self.alpha = model.core_alpha
        self.theta_right = []
        self.theta_left = []
        for lane in model.core_lanes:
            theta_r0, theta_l0, step_r0, step_l0, curvature = lane
            self.theta_right.append(phase_track(theta_r0, step_r0, curvature))
            self.theta_left.append(phase_track(theta_l0, step_l0, curvature))


# ----------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------

class AccModel:
    """Cycle model of crowberry_acc.

    step() takes the pins of one clk cycle. AXI accesses act at the cycle of
    the call. Each change of a core register is entered in busy with the
    interval in which the block may show it.
    """

    def __init__(self, taps=4, keep_stats=True, race_policy="early"):
        self.taps = taps
        self.weights = weight_table(taps)
        self.offsets = TAP_OFFSETS[taps]
        self.reach = max(self.offsets)
        self.keep_stats = keep_stats
        self.race_policy = race_policy
        self.cycle = 0
        self.stream = []
        self.outputs = {}
        self.uncertain = set()
        self.busy = []
        self.events = {}
        self.epoch = 0
        self.thresh_open = None
        self.control_log = []
        self.flag_log = []
        self.line_log = []
        self.apply_log = []
        self.tables = [[None] * LINE_LENGTH, [None] * LINE_LENGTH]
        self.reset_axi_registers()
        self.reset_core()

    # ------------------------------------------------------------------
    # Reset state
    # ------------------------------------------------------------------

    def reset_axi_registers(self):
        self.enable = 0
        self.pending = False
        self.pitch = 1024
        self.alpha = 4
        self.table_sel = 0
        self.classes = [(4095, 0) for _ in range(CLASSES)]
        self.lanes = [[0] * 5 for _ in range(LANES)]

    def reset_core(self):
        self.in_reset = False
        self.running = False
        self.start_request = None
        self.core_delay = 64
        self.core_lanes = [(0, 0, 0, 0, 0)] * LANES
        self.core_classes = [(4095, 0)] * CLASSES
        self.core_alpha = 4
        self.active_table = 0
        self.means = [0] * CLASSES
        self.active_thresholds = [0] * CLASSES
        self.next_thresholds = None
        self.apply_thresholds = None
        self.apply_request = None
        self.apply_ready = False
        self.apply_ready_from = 0
        self.line_errors = 0
        self.clamp = 0
        self.current_line = None
        self.stats_line = None
        self.pass_end = 0
        self.previous_start = None
        self.pin_line_end = None
        self.orphan_seen = False
        self.line_count = 0
        self.last_output = -1
        self.queue = deque()

    # ------------------------------------------------------------------
    # Helpers
    # ------------------------------------------------------------------

    def mark_busy(self, group, start, end, tag=None):
        self.busy.append((group, start, end, tag))

    def schedule(self, cycle, action, *arguments, persistent=False):
        epoch = None if persistent else self.epoch
        self.events.setdefault(cycle, []).append((epoch, action, arguments))

    def idle(self):
        return (not self.running and self.current_line is None
                and self.cycle > self.last_output)

    def lane_settings(self):
        settings = []
        for fields in self.lanes:
            settings.append(tuple(wrap(value, bits) for value, bits
                                  in zip(fields, LANE_FIELD_BITS)))
        return settings

    def thresholds_for(self, classes):
        return [threshold(offset, gain, mean)
                for (offset, gain), mean in zip(classes, self.means)]

    def count_error(self, start, end):
        self.line_errors = min(0xFFFF, self.line_errors + 1)
        self.mark_busy("errors", start, end)

    # ------------------------------------------------------------------
    # Cycle step
    # ------------------------------------------------------------------

    def step(self, valid, line_start, data):
        now = self.cycle
        for epoch, action, arguments in self.events.pop(now, []):
            if epoch is None or epoch == self.epoch:
                action(*arguments)

        self.stream.append(tuple(data))

        if valid and line_start:
            self.begin_line(now)

        inside = self.pin_line_end is not None and now <= self.pin_line_end
        line = self.current_line
        if line is not None:
            column = now - line.start
            self.queue.append((now, line, column, valid))
            self.last_output = max(self.last_output, now + line.delay + L0)
            if not valid and not line.gap:
                line.gap = True
                self.count_error(now, line.start + LINE_LENGTH + 16)
            if column == LINE_LENGTH - 1:
                self.current_line = None
        elif valid and self.running and not inside and not self.orphan_seen:
            self.orphan_seen = True
            self.count_error(now, now + 16)

        while self.queue and self.queue[0][0] + self.queue[0][1].delay + 3 <= now:
            self.evaluate(*self.queue.popleft())

        was_idle = self.idle()
        self.cycle += 1
        if self.idle() != was_idle:
            self.mark_busy("status", now - 8, now + 16)

    # ------------------------------------------------------------------
    # Line start, statistics pass and apply
    # ------------------------------------------------------------------

    def begin_line(self, now):
        self.current_line = None
        if self.in_reset:
            return
        previous = self.previous_start
        self.previous_start = now
        self.pin_line_end = now + LINE_LENGTH - 1
        self.orphan_seen = False
        if not self.running:
            return

        if previous is not None and now - previous < MIN_LINE_PERIOD:
            self.count_error(now, now + 16)

        before = self.active_thresholds
        pass_running = now + self.core_delay + PASS_BEGIN < self.pass_end
        undo = None
        if self.apply_ready and now >= self.apply_ready_from:
            undo = (self.core_lanes, self.core_classes, self.core_alpha, self.active_table,
                    self.next_thresholds if self.next_thresholds is not None else before,
                    self.apply_request)
            self.take_apply(now)
        elif self.next_thresholds is not None:
            self.active_thresholds = self.next_thresholds
        if undo is not None and pass_running and self.next_thresholds is not None:
            # the running pass still gives the next line its thresholds,
            # with the gains and offsets that the apply made current
            self.next_thresholds = self.thresholds_for(self.core_classes)
        else:
            self.next_thresholds = None
        if undo is not None:
            self.apply_ready = False
        self.close_thresh(now + self.core_delay + 24)
        if self.active_thresholds != before:
            self.mark_busy("thresh", now - 2, now + self.core_delay + 24)

        line = Line(self.line_count, now, self)
        line.before_apply = undo
        self.line_count += 1
        self.line_log.append(line)
        previous = self.stats_line
        self.stats_line = line
        self.current_line = line
        if now + line.delay + PASS_BEGIN >= self.pass_end:
            self.pass_end = now + line.delay + PASS_END
            self.schedule(now + line.delay + PASS_DELAY, self.statistics_pass, line, previous)
            self.schedule(now + line.delay + APPLY_DECISION, self.apply_decision, line)

    def statistics_pass(self, line, previous):
        if previous is not None:
            for k in range(CLASSES):
                if previous.count[k] == 0:
                    continue
                quotient = (256 * previous.total[k]) // previous.count[k]
                alpha = line.alpha
                half = 1 << (alpha - 1) if alpha > 0 else 0
                mean = self.means[k]
                self.means[k] = (mean + ((quotient - mean + half) >> alpha)) & 0xFFFFF
        self.mark_busy("mean", line.start + line.delay + 4,
                       max(line.start + MIN_LINE_PERIOD, line.start + line.delay + MEAN_END))
        self.next_thresholds = self.thresholds_for(self.core_classes)
        if self.next_thresholds != self.active_thresholds and self.thresh_open is None:
            self.thresh_open = line.start + line.delay + 4

    def close_thresh(self, end):
        # THRESH shows the active thresholds, but the block may also show the
        # thresholds of the next line once the pass has made them, so a read
        # is undetermined from the pass until they become active.
        if self.thresh_open is not None:
            self.mark_busy("thresh", self.thresh_open, end)
            self.thresh_open = None

    def finalize(self):
        self.close_thresh(1 << 40)

    def apply_decision(self, line):
        request = self.apply_request
        if request is None or self.apply_ready or not self.running:
            return
        policy = self.race_policy if request["race"] else "nominal"
        response = request["earliest"] if policy == "early" else request["time"]
        if response <= line.start + line.delay + APPLY_CAPTURE[policy]:
            self.apply_ready = True
            self.apply_ready_from = line.start + APPLY_READY
            self.apply_thresholds = self.thresholds_for(self.classes)

    def take_apply(self, now):
        request = self.apply_request
        self.core_lanes = self.lane_settings()
        self.core_classes = list(self.classes)
        self.core_alpha = self.alpha
        if self.table_sel != self.active_table:
            self.active_table = self.table_sel
        self.active_thresholds = self.apply_thresholds
        self.apply_request = None
        self.pending = False
        request["taken"] = now
        # PENDING and STATUS change when the line start reaches the apply
        # point, D + 4 cycles after the pins.
        for group in ("pending", "status", "active"):
            self.mark_busy(group, now - 2, now + self.core_delay + 4 + 40)

    # ------------------------------------------------------------------
    # Pixel evaluation
    # ------------------------------------------------------------------

    def evaluate(self, cycle, line, column, valid):
        if not valid:
            return
        delay = line.delay
        stream = self.stream
        weights = self.weights
        word = 0
        for lane in range(LANES):
            theta_right = line.theta_right[lane][column]
            theta_left = line.theta_left[lane][column]
            right_int, right_phase = window(theta_right)
            left_int, left_phase = window(theta_left)
            if (column + delay + right_int + self.reach > LINE_LENGTH - 1
                    or column - delay - left_int - self.reach < 0):
                continue
            code = self.tables[line.table][column]
            if code is None:
                raise ValueError("table %s column %d is read but was never written"
                                 % ("AB"[line.table], column))
            code = code >> (4 * lane) & 15
            if code & 8:
                continue
            group = code & 7

            if not (THETA_LOW <= theta_right <= THETA_HIGH
                    and THETA_LOW <= theta_left <= THETA_HIGH):
                if not self.clamp >> lane & 1:
                    self.clamp |= 1 << lane
                    done = cycle + delay + 3
                    self.mark_busy("clamp", done - 8, done + 16)

            centre = stream[cycle][lane]
            base = cycle + delay + right_int
            total = 64
            for k, w in weights[right_phase]:
                total += w * stream[base + k][lane]
            right = min(max(total >> 7, 0), 4095)
            base = cycle - delay - left_int
            total = 64
            for k, w in weights[left_phase]:
                total += w * stream[base - k][lane]
            left = min(max(total >> 7, 0), 4095)

            diff_left = centre - left
            diff_right = centre - right
            size_left = abs(diff_left)
            size_right = abs(diff_right)
            limit = line.thresholds[group]
            flag = size_left > limit and size_right > limit
            chosen = diff_left if size_left <= size_right else diff_right
            chosen = min(max(chosen, -2048), 2047)
            word |= ((flag << 12) | (chosen & 0xFFF)) << (13 * lane)
            line.count[group] += 1
            line.total[group] += min(size_left, size_right)
            if flag:
                self.flag_log.append((cycle, lane))

        self.outputs[cycle + delay + L0] = (1, 1 if column == 0 else 0, word)

    # ------------------------------------------------------------------
    # Control from the AXI side
    # ------------------------------------------------------------------

    def take_start(self, request):
        if self.start_request is not request:
            return
        if not self.idle_for_start():
            self.schedule(self.cycle + 1, self.take_start, request)
            return
        self.start_request = None
        ready = max(request["time"], self.last_output + 1, self.pass_end)
        self.core_delay = (self.pitch + 8) >> 4
        self.core_lanes = self.lane_settings()
        self.core_classes = list(self.classes)
        self.core_alpha = self.alpha
        self.active_table = self.table_sel
        self.active_thresholds = self.thresholds_for(self.core_classes)
        self.next_thresholds = None
        self.apply_ready = False
        self.apply_request = None
        self.pending = False
        self.running = True
        if not self.keep_stats:
            self.stats_line = None
        request["taken"] = self.cycle
        request["ready"] = ready
        self.close_thresh(ready + START_BOUND)

        # A start that waits for the core or for a pass shows nothing
        # before the cycle in which it could be taken.
        begin = request["earliest"] if ready == request["time"] else ready
        self.control_log.append(("start", begin, ready))
        for group in ("status", "pending", "thresh", "active"):
            self.mark_busy(group, begin, ready + START_BOUND, ("start", request["earliest"]))

    def idle_for_start(self):
        return (self.current_line is None and self.cycle > self.last_output
                and self.cycle >= self.pass_end)

    def stop(self, earliest, latest):
        self.running = False
        self.control_log.append(("stop", earliest, latest))
        self.mark_busy("status", earliest, latest + 16)

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------

    def core_reset(self, length):
        """Assert rst_n from this cycle for length aclk cycles."""
        begin = self.cycle
        end = begin + 2 * length
        self.schedule(begin + RESET_DELAY, self.core_reset_assert, begin, persistent=True)
        self.schedule(end + RESET_DELAY, self.core_reset_release, persistent=True)
        self.control_log.append(("core_reset", begin, end))
        for group in ("reset", "status", "pending", "active", "mean", "thresh",
                      "errors", "clamp"):
            self.mark_busy(group, begin, begin + 12, "reset")
            self.mark_busy(group, end - 2, end + 2 * RESET_RELEASE_AXI + 8, "reset")

    def core_reset_assert(self, begin):
        # Words already at the output register when the reset arrives may
        # still leave, so the three cycles around the nominal edge are left
        # unchecked when they would carry a result.
        for cycle in range(begin + 2, begin + 5):
            if cycle in self.outputs and self.outputs[cycle] != (0, 0, 0):
                self.uncertain.add(cycle)
        for cycle in [c for c in self.outputs if c >= begin + 2]:
            if cycle not in self.uncertain:
                del self.outputs[cycle]
        self.close_thresh(begin)
        limit = begin + 12
        self.busy = [(group, start, min(end, limit) if start <= limit else end, tag)
                     for group, start, end, tag in self.busy
                     if start <= limit or tag == "reset"]
        self.epoch += 1
        self.reset_core()
        self.in_reset = True
        self.enable = 0
        self.pending = False

    def core_reset_release(self):
        self.in_reset = False
        self.last_output = self.cycle - 1

    def axi_reset(self, length):
        """Assert aresetn from this cycle for length aclk cycles."""
        begin = self.cycle
        self.schedule(begin + RESET_ACTS, self.axi_reset_assert, persistent=True)
        self.control_log.append(("axi_reset", begin, begin + 2 * length))
        for group in ("reset", "status", "pending", "active"):
            self.mark_busy(group, begin, begin + 2 * length + 2 * RESET_RELEASE_AXI + 8)

    def axi_reset_assert(self):
        # PENDING clears here. A line start that has not reached its apply
        # point yet takes no apply, and its line keeps the settings it had.
        line = self.line_log[-1] if self.line_log else None
        if (line is not None and line.before_apply is not None
                and self.cycle < line.apply_point):
            (self.core_lanes, self.core_classes, self.core_alpha, self.active_table,
             self.active_thresholds, request) = line.before_apply
            request.pop("taken", None)
            request["discarded"] = self.cycle
            line.load(self)
            line.before_apply = None
            if self.next_thresholds is not None:
                self.next_thresholds = self.thresholds_for(self.core_classes)
        self.reset_axi_registers()
        self.start_request = None
        self.apply_request = None
        self.apply_ready = False
        self.running = False

    # ------------------------------------------------------------------
    # AXI access
    # ------------------------------------------------------------------

    def decode(self, address):
        address &= 0x1FFC
        if address == ADDR_ID:
            return ("id", None)
        if address == ADDR_CTRL:
            return ("ctrl", None)
        if address == ADDR_APPLY:
            return ("apply", None)
        if address == ADDR_STATUS:
            return ("status", None)
        if address == ADDR_PITCH:
            return ("pitch", None)
        if address == ADDR_ALPHA:
            return ("alpha", None)
        if address == ADDR_TABLE_SEL:
            return ("table_sel", None)
        if address == ADDR_LINE_ERRORS:
            return ("line_errors", None)
        if address == ADDR_CLAMP:
            return ("clamp", None)
        if ADDR_CLASS <= address < ADDR_CLASS + 32:
            return ("class", (address - ADDR_CLASS) >> 2)
        if ADDR_MEAN <= address < ADDR_MEAN + 32:
            return ("mean", (address - ADDR_MEAN) >> 2)
        if ADDR_THRESH <= address < ADDR_THRESH + 32:
            return ("thresh", (address - ADDR_THRESH) >> 2)
        if ADDR_LANE <= address < ADDR_LANE + 32 * LANES:
            lane, offset = divmod(address - ADDR_LANE, 32)
            if offset <= 0x10:
                return ("lane", (lane, offset >> 2))
            return (None, None)
        if ADDR_TABLE_A <= address < ADDR_TABLE_B + 0x400:
            table, column = divmod(address - ADDR_TABLE_A, 0x400)
            return ("table", (table, column >> 2))
        return (None, None)

    CORE_RESOURCES = ("status", "line_errors", "clamp", "mean", "thresh", "table")
    READ_ONLY = ("id", "status", "line_errors", "mean", "thresh")
    SHADOWED = ("alpha", "table_sel", "class", "lane")

    def register_groups(self, address, write):
        """Busy groups on which the outcome of an access depends."""
        name, _ = self.decode(address)
        groups = set()
        if name in self.CORE_RESOURCES or name == "ctrl":
            groups.add("reset")
        if name == "status":
            groups.update(("status", "active"))
        if name == "apply":
            groups.add("pending")
        if name in ("line_errors", "mean", "thresh", "clamp"):
            groups.add({"line_errors": "errors"}.get(name, name))
        if write and (name in self.SHADOWED or name == "table"):
            groups.add("pending")
        if write and name == "table":
            groups.add("active")
        return groups

    def read(self, address):
        name, index = self.decode(address)
        if name is None:
            return 0, SLVERR
        if name in self.CORE_RESOURCES and self.in_reset:
            return 0, SLVERR
        if name == "id":
            return 0xACC00100 + self.taps, OKAY
        if name == "ctrl":
            return (0 if self.in_reset else self.enable) | (self.in_reset << 8), OKAY
        if name == "apply":
            return int(self.pending), OKAY
        if name == "status":
            return (int(self.running) | (int(self.idle()) << 1)
                    | (self.active_table << 4) | (self.core_delay << 24)), OKAY
        if name == "pitch":
            return self.pitch, OKAY
        if name == "alpha":
            return self.alpha, OKAY
        if name == "table_sel":
            return self.table_sel, OKAY
        if name == "line_errors":
            return self.line_errors, OKAY
        if name == "clamp":
            return self.clamp, OKAY
        if name == "class":
            offset, gain = self.classes[index]
            return offset | (gain << 16), OKAY
        if name == "mean":
            return self.means[index], OKAY
        if name == "thresh":
            return self.active_thresholds[index], OKAY
        if name == "lane":
            lane, field = index
            return wrap(self.lanes[lane][field], LANE_FIELD_BITS[field]) & 0xFFFFFFFF, OKAY
        table, column = index
        word = self.tables[table][column]
        if word is None:
            raise ValueError("read of table %s column %d that was never written"
                             % ("AB"[table], column))
        return word, OKAY

    def write(self, address, data, strobe=0xF, earliest=None, commit=True, race=False):
        """Return the response of a write, and make it when commit is set."""
        name, index = self.decode(address)
        now = self.cycle
        earliest = now if earliest is None else earliest
        if name is None or name in self.READ_ONLY:
            return SLVERR
        if name in self.CORE_RESOURCES and self.in_reset:
            return SLVERR
        if (name in self.SHADOWED or name == "table") and self.pending:
            return SLVERR

        if name == "ctrl":
            value = merge_bytes(self.enable, data, strobe) & 1
            if self.in_reset or not commit:
                return OKAY
            if value and not self.enable:
                self.enable = 1
                self.pending = True
                self.start_request = {"time": now, "earliest": earliest}
                self.schedule(now + START_DELAY, self.take_start, self.start_request)
            elif not value and self.enable:
                self.enable = 0
                if self.start_request is not None:
                    self.start_request = None
                    self.pending = False
                self.schedule(now + STOP_DELAY, self.stop, earliest, now)
            return OKAY

        if name == "apply":
            if commit and strobe & 1 and data & 1 and self.running and not self.pending:
                self.pending = True
                self.apply_request = {"time": now, "earliest": earliest, "race": race}
                self.apply_log.append(self.apply_request)
            return OKAY

        if name == "pitch":
            if self.enable:
                return SLVERR
            value = merge_bytes(self.pitch, data, strobe) & 0x7FF
            if not 128 <= value <= 1936:
                return SLVERR
            if commit:
                self.pitch = value
            return OKAY

        if name == "alpha":
            value = merge_bytes(self.alpha, data, strobe) & 0xF
            if value > 8:
                return SLVERR
            if commit:
                self.alpha = value
            return OKAY

        if name == "table_sel":
            if commit:
                self.table_sel = merge_bytes(self.table_sel, data, strobe) & 1
            return OKAY

        if name == "clamp":
            if commit:
                self.clamp &= ~merge_bytes(0, data, strobe) & 0xFF
            return OKAY

        if name == "class":
            offset, gain = self.classes[index]
            value = merge_bytes(offset | (gain << 16), data, strobe)
            if commit:
                self.classes[index] = (value & 0xFFF, (value >> 16) & 0xFF)
            return OKAY

        if name == "lane":
            lane, field = index
            bits = LANE_FIELD_BITS[field]
            old = self.lanes[lane][field] & ((1 << bits) - 1)
            if commit:
                self.lanes[lane][field] = merge_bytes(old, data, strobe) & ((1 << bits) - 1)
            return OKAY

        table, column = index
        if table == self.active_table:
            return SLVERR
        if commit:
            old = self.tables[table][column]
            if old is None:
                if strobe != 0xF:
                    raise ValueError("partial write of an unwritten table word")
                old = 0
            self.tables[table][column] = merge_bytes(old, data, strobe)
        return OKAY

    # ------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------

    def output(self, cycle):
        """Return (care, valid, line_start, data) expected at edge cycle."""
        valid, line_start, data = self.outputs.get(cycle, (0, 0, 0))
        return (0 if cycle in self.uncertain else 1), valid, line_start, data
