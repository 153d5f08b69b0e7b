# ============================================================================
# trk_core_model.py : cycle-accurate model of the clk_core data path
# ============================================================================

import math
from collections import deque
from fractions import Fraction

MF_TAPS = 9
LAG = 16
QUEUE_DEPTH = 16
FILL_MARGIN = 48
SETTLE_DECISIONS = 16384
SKEW_MAX = 1000

# Interpolant step limits, 0.5 to 2.5 samples. The upper limit follows the
# register description (2.5 samples), which 4 samples per symbol needs.
STEP_MIN = 1 << 23
STEP_MAX = 5 << 23

# Any normalizer latency up to 64 cycles; the benches accept the whole range
NORM_LATENCY = 40

# Register fields and reset values
REG_RESET = {
    "enable": 0, "modulation": 0, "skew": 0, "int_len": 10,
    "timing_step": 0x1000000, "timing_kp": 10, "timing_ki": 18,
    "carrier_kp": 8, "carrier_ki": 14, "amp_init": 0x2000, "amp_shift": 6,
}


def sat(x, bits):
    top = (1 << (bits - 1)) - 1
    if x > top:
        return top
    if x < -top - 1:
        return -top - 1
    return x


def usat(x, bits):
    top = (1 << bits) - 1
    if x > top:
        return top
    if x < 0:
        return 0
    return x


def signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def round_half_away(x):
    magnitude = abs(x)
    whole = math.floor(magnitude)
    fraction = magnitude - whole
    if abs(fraction - 0.5) < 1e-9:
        result = whole + 1
    else:
        result = math.floor(magnitude + 0.5)
    return result if x >= 0 else -result


SINE_QUARTER = [int(math.floor(8191 * math.sin(math.pi * i / 512) + 0.5)) for i in range(257)]


def table_sin(a):
    if a <= 256:
        return SINE_QUARTER[a]
    if a <= 512:
        return SINE_QUARTER[512 - a]
    if a <= 768:
        return -SINE_QUARTER[a - 512]
    return -SINE_QUARTER[1024 - a]


def table_cos(a):
    return table_sin((a + 256) % 1024)


TABLE = [(table_cos(a), table_sin(a)) for a in range(1024)]


def unit_point(radius, k):
    angle = k * math.pi / 24
    return (round_half_away(radius * math.cos(angle)), round_half_away(radius * math.sin(angle)))


THRESHOLD_TAN = (13036, 27146, 37837, 43790)   # 11.25, 22.5, 30, 33.75 degrees
RING_T = (2793, 1492, 3152)

# Rings by modulation and ring code (0 outer, 1 middle, 2 inner)
RADIUS = {
    (0, 0): 8191,
    (1, 0): 8191,
    (2, 0): 8191, (2, 2): 2979,
    (3, 0): 8191, (3, 1): 4414, (3, 2): 1554,
}
POINTS = {key: [unit_point(radius, k) for k in range(48)] for key, radius in RADIUS.items()}

# Angle indices of each ring's points, by modulation and ring code
ANGLES = {
    (0, 0): [6 + 12 * j for j in range(4)],
    (1, 0): [6 * j for j in range(8)],
    (2, 0): [2 + 4 * j for j in range(12)], (2, 2): [6 + 12 * j for j in range(4)],
    (3, 0): [3 * j for j in range(16)], (3, 1): [2 + 4 * j for j in range(12)], (3, 2): [6 + 12 * j for j in range(4)],
}


def energy_scale(modulation):
    """Outer-ring square over the mean energy of equiprobable points, Q14."""
    energies = [x * x + y * y for key, angles in ANGLES.items() if key[0] == modulation
                for x, y in (POINTS[key][k] for k in angles)]
    ratio = Fraction(16384 * 8191 ** 2 * len(energies), sum(energies))
    return int(math.floor(ratio + Fraction(1, 2)))


ENERGY_SCALE = [energy_scale(modulation) for modulation in range(4)]


def slicer_stage1(z_i, z_q):
    a_i = min(abs(z_i), 32767)
    a_q = min(abs(z_q), 32767)
    swap = a_q > a_i
    u = max(a_i, a_q)
    w = min(a_i, a_q)
    m2 = a_i * a_i + a_q * a_q
    compare = tuple(w * 65536 >= u * t for t in THRESHOLD_TAN)
    return (z_i < 0, z_q < 0, swap, compare, m2)


def slicer_stage2(modulation, stage1, thresholds):
    sign_i, sign_q, swap, compare, m2 = stage1
    c11, c22, c30, c33 = compare
    th16, th_inner, th_outer = thresholds
    if modulation == 0:
        ring = 0
        fold = 6
    elif modulation == 1:
        ring = 0
        fold = 6 if c22 else 0
    elif modulation == 2:
        ring = 0 if m2 >= th16 else 2
        fold = (6 if c30 else 2) if ring == 0 else 6
    else:
        if m2 >= th_outer:
            ring = 0
            fold = 6 if c33 else (3 if c11 else 0)
        elif m2 >= th_inner:
            ring = 1
            fold = 6 if c30 else 2
        else:
            ring = 2
            fold = 6
    a1 = 12 - fold if swap else fold
    if not sign_i and not sign_q:
        k = a1
    elif sign_i and not sign_q:
        k = 24 - a1
    elif sign_i and sign_q:
        k = 24 + a1
    else:
        k = (48 - a1) % 48
    return k, ring


def interpolate(x_prev, x_base, x_next, x_next2, mu, bits):
    v2 = x_next2 - x_next - x_base + x_prev
    v1 = -x_next2 + 3 * x_next - x_base - x_prev
    a = ((v2 * mu) >> 10) + v1
    return sat(x_base + ((a * mu) >> 11), bits)


def normalize(x, p):
    if p == 0:
        return 524287
    q = min((abs(x) << 13) // p, 524287)
    return -q if x < 0 else q


def split_word(word):
    return (signed(word, 10), signed(word >> 10, 10), signed(word >> 20, 10),
            signed(word >> 30, 10), (word >> 40) & 1)


class CycleOutput:
    __slots__ = ("tvalid", "tdata", "sym", "dec", "queue", "taken", "taken_result")

    def __init__(self):
        self.tvalid = 0
        self.tdata = 0
        self.sym = None
        self.dec = None
        self.queue = None
        self.taken = None
        self.taken_result = None


class CoreModel:
    """clk_core domain after the FIFO, one call of step() per core cycle."""

    def __init__(self, taps=MF_TAPS, lag=LAG, queue_depth=QUEUE_DEPTH, fill_margin=FILL_MARGIN,
                 norm_latency=NORM_LATENCY):
        self.taps = taps
        self.lag = lag
        self.queue_depth = queue_depth
        self.fill_margin = fill_margin
        self.norm_latency = norm_latency
        self.registered = None
        self.cycle = 0
        self.events = {}
        self.results = []          # (accumulation cycle, beat, zero power, known)
        self.notes = []
        self.reset()

    # ------------------------------------------------------------------
    # Reset and clears
    # ------------------------------------------------------------------

    def reset(self):
        self.samples = 0
        self.overruns = 0
        self.align_drops = 0
        self.stream_valid = 0
        self.stream_data = 0
        self.slot_valid = 0
        self.slot_data = 0
        self.stream_result = None
        self.slot_result = None
        self.zero_power = 0
        self.newest = 0
        self.newest_result = None
        self.clear_all(REG_RESET["amp_init"])
        self.known = False

    def clear_all(self, amp_init):
        self.tap_lines = [[0] * self.taps for _ in range(4)]
        self.index = 0
        self.xs_history = [(0, 0)] * 3
        self.r = 0
        self.k = 0
        self.integ = 0
        self.v = 0
        self.mid = (0, 0)
        self.y_prev = (0, 0)
        self.theta = 0
        self.f = 0
        self.table = TABLE[0]
        self.amp = amp_init
        self.amp_history = deque([amp_init] * 4, maxlen=4)
        self.ring_square = amp_init * amp_init
        self.root_radicand = amp_init * amp_init
        self.root_phase = 0
        self.queue = deque()
        self.memory = [None] * 1024
        self.epoch = 0
        self.window = [None, None, None]
        self.fill = 0
        self.settle = SETTLE_DECISIONS
        self.corr_i = 0
        self.corr_q = 0
        self.power = 0
        self.count = 0
        pending = {}
        for cycle, items in self.events.items():
            kept = [item for item in items if item[0] in ("result", "complete")]
            if kept:
                pending[cycle] = kept
        self.events = pending
        self.known = True

    def schedule(self, cycle, item):
        self.events.setdefault(cycle, []).append(item)

    # ------------------------------------------------------------------
    # Status as read in the current cycle
    # ------------------------------------------------------------------

    def status(self, cfg):
        if self.registered is not None:
            cfg = self.registered[0]
        filled = 1 if self.marking(cfg) else 0
        return filled | (self.zero_power << 1) | (self.stream_valid << 2) | (self.slot_valid << 3)

    def marking(self, cfg):
        return self.fill >= cfg["skew"] + self.fill_margin and self.settle >= SETTLE_DECISIONS

    # ------------------------------------------------------------------
    # One core cycle: inputs during the cycle, registers updated at its end
    # ------------------------------------------------------------------

    def step(self, in_valid, in_word, cfg, restart, tready, coef, reset=False):
        # The core registers its configuration for one cycle (specification,
        # section 4.12), so this cycle works with the values of the last one.
        if self.registered is None:
            self.registered = (dict(cfg, enable=0), 0, list(coef))
        used_cfg, used_restart, used_coef = self.registered
        if reset:
            self.registered = (dict(cfg, enable=0), 0, list(coef))
        else:
            self.registered = (dict(cfg), restart, list(coef))
        return self.step_registered(in_valid, in_word, used_cfg, used_restart, tready, used_coef, reset)

    def step_registered(self, in_valid, in_word, cfg, restart, tready, coef, reset=False):
        c = self.cycle
        out = CycleOutput()
        out.tvalid = self.stream_valid
        out.tdata = self.stream_data
        items = self.events.pop(c, ())

        if reset:
            # Registered outputs of this cycle still show, the reset acts at its end
            if self.stream_valid and tready:
                out.taken = self.stream_data
                out.taken_result = self.stream_result
            for item in items:
                if item[0] == "interp" and any(lane[0] == 0 for lane in item[2]):
                    out.sym = item[1]
                elif item[0] == "decision":
                    out.dec = item[1]
                elif item[0] == "probe_queue":
                    out.queue = item[1]
            self.events = {}
            self.reset()
            self.cycle = c + 1
            return out

        enable = cfg["enable"]
        gap = in_valid and (in_word >> 40) & 1
        clear = (not enable) or restart or gap

        # Result stream, results arrive at the end of the cycle
        taken = self.stream_valid and tready
        if taken:
            out.taken = self.stream_data
            out.taken_result = self.stream_result
        arrival = None
        for item in items:
            if item[0] == "result":
                arrival = item
        if taken:
            self.stream_valid = self.slot_valid
            self.stream_data = self.slot_data
            self.stream_result = self.slot_result
            self.slot_valid = 0
        if arrival is not None:
            _, beat, zero, index = arrival
            self.zero_power = zero
            # From register map revision 2 a result without sum power is not
            # offered. It stays the newest result with its flag, but takes
            # neither the stream register nor the slot and counts no overrun.
            if zero:
                arrival = None
        if arrival is not None:
            if not self.stream_valid:
                self.stream_valid = 1
                self.stream_data = beat
                self.stream_result = index
            else:
                if self.slot_valid and not taken:
                    self.overruns = min(self.overruns + 1, 0xFFFF)
                self.slot_valid = 1
                self.slot_data = beat
                self.slot_result = index

        # Newest result, one edge before the stream offers or slots it
        for item in items:
            if item[0] == "complete":
                self.newest = item[1]
                self.newest_result = item[2]

        if in_valid:
            self.samples = min(self.samples + 1, 0xFFFFFFFF)

        if not enable:
            self.clear_all(cfg["amp_init"])
            self.cycle = c + 1
            return out

        # Values during this cycle
        amp_now = self.amp
        theta_now = self.theta
        v_now = self.v
        marking_now = self.marking(cfg)
        self.amp_history.append(amp_now)
        amp_old = self.amp_history[0]
        thresholds = tuple(((amp_old * t) >> 12) ** 2 for t in RING_T)

        by_kind = {}
        for item in items:
            by_kind.setdefault(item[0], []).append(item)
        for item in by_kind.get("mf", ()):
            self.mf_products(c, item, coef)
        for item in by_kind.get("mf_out", ()):
            self.mf_output(c, item, cfg, clear, v_now)
        for item in by_kind.get("interp", ()):
            self.interpolants(c, item, out)
        for item in by_kind.get("gardner", ()):
            e = item[1]
            kp = cfg["timing_kp"]
            ki = cfg["timing_ki"]
            self.v = sat((e >> kp) + self.integ + (e >> ki), 32)
            self.integ = sat(self.integ + (e >> ki), 32)
        for item in by_kind.get("slice", ()):
            self.slice(c, item, cfg, thresholds)
        for item in by_kind.get("decision", ()):
            self.decision(c, item, out, amp_now)
        for item in by_kind.get("probe_queue", ()):
            out.queue = item[1]
        for item in by_kind.get("queue", ()):
            self.queue_push(c, item)
        for item in by_kind.get("window", ()):
            self.window_cycle(c, item, marking_now)
        for item in by_kind.get("phase", ()):
            ep = item[1]
            self.theta = (theta_now + self.f + (ep >> cfg["carrier_kp"])) % (1 << 24)
            self.f = sat(self.f + (ep >> cfg["carrier_ki"]), 24)
        # Outer-ring square, and its root in rounds of 16 cycles
        square_now = self.ring_square
        for item in by_kind.get("amp", ()):
            s = item[1]
            self.ring_square = usat(square_now + ((s - square_now) >> cfg["amp_shift"]), 32)
        if self.root_phase == 15:
            self.amp = math.isqrt(self.root_radicand)
            self.root_radicand = square_now
            self.root_phase = 0
        else:
            self.root_phase += 1
        for item in by_kind.get("accumulate", ()):
            if not clear:
                self.accumulate(c, item, cfg)

        # Table register follows theta of this cycle
        self.table = TABLE[theta_now >> 14]

        if in_valid:
            self.mf_input(c, in_word)

        # Decisions since the last gap word
        if gap:
            self.settle = 0
        elif by_kind.get("decision"):
            self.settle = min(self.settle + 1, SETTLE_DECISIONS)

        if clear:
            self.fill = 0
            self.corr_i = 0
            self.corr_q = 0
            self.power = 0
            self.count = 0
            self.epoch += 1
            for later in range(c + 1, c + 9):
                items_later = self.events.get(later)
                if items_later:
                    self.events[later] = [item for item in items_later if item[0] != "accumulate"]

        self.cycle = c + 1
        return out

    # ------------------------------------------------------------------
    # Matched filter
    # ------------------------------------------------------------------

    def mf_input(self, c, word):
        channels = split_word(word)
        for ch in range(4):
            line = self.tap_lines[ch]
            line.insert(0, channels[ch])
            line.pop()
        snapshot = [list(line) for line in self.tap_lines]
        self.schedule(c + 1, ("mf", snapshot, self.index))
        self.index = (self.index + 1) & 0xFFFF

    def mf_products(self, c, item, coef):
        snapshot, n = item[1], item[2]
        outputs = []
        for ch in range(4):
            line = snapshot[ch]
            total = 0
            for k in range(self.taps):
                total += coef[k] * line[k]
            outputs.append(total >> 1)
        self.schedule(c + 2, ("mf_out", n, outputs))

    def mf_output(self, c, item, cfg, clear, v_now):
        n, outputs = item[1], item[2]
        sum_i, sum_q, diff_i, diff_q = outputs

        # Delay line write, read and fill count
        self.memory[n & 1023] = (diff_i, diff_q, self.epoch)
        address = (n - cfg["skew"] - self.lag) & 1023
        self.schedule(c + 2, ("window", self.memory[address], (n - self.lag) & 0xFFFF))
        if not clear:
            self.fill = min(self.fill + 1, 2047)

        # Timing controller
        xs = (sat(sum_i >> 6, 16), sat(sum_q >> 6, 16))
        x_prev, x_base, x_next = self.xs_history
        self.xs_history = [x_base, x_next, xs]
        step = max(STEP_MIN, min(STEP_MAX, cfg["timing_step"] - v_now))
        r = self.r
        lanes = []
        e0 = r < (1 << 24)
        r1 = r + step if e0 else r
        e1 = e0 and r1 < (1 << 24)
        r2 = r1 + step if e1 else r1
        if e0:
            lanes.append(((r >> 14) & 1023, self.k))
        if e1:
            lanes.append(((r1 >> 14) & 1023, self.k ^ 1))
        self.r = r2 - (1 << 24)
        self.k ^= int(e0) ^ int(e1)
        if lanes:
            base = (n - 2) & 0xFFFF
            interpolants = []
            for mu, kind in lanes:
                y_i = interpolate(x_prev[0], x_base[0], x_next[0], xs[0], mu, 16)
                y_q = interpolate(x_prev[1], x_base[1], x_next[1], xs[1], mu, 16)
                interpolants.append((kind, y_i, y_q, mu))
            self.schedule(c + 3, ("interp", base, interpolants))

    # ------------------------------------------------------------------
    # Timing detector and derotator
    # ------------------------------------------------------------------

    def interpolants(self, t, item, out):
        base, interpolants = item[1], item[2]
        mid = self.mid
        for kind, y_i, y_q, mu in interpolants:
            if kind == 1:
                mid = (y_i, y_q)
                continue
            d_i = y_i - self.y_prev[0]
            d_q = y_q - self.y_prev[1]
            e = d_i * mid[0] + d_q * mid[1]
            self.schedule(t + 4, ("gardner", e))
            self.y_prev = (y_i, y_q)

            cos_v, sin_v = self.table
            z_i = sat((y_i * cos_v + y_q * sin_v) >> 13, 16)
            z_q = sat((y_q * cos_v - y_i * sin_v) >> 13, 16)
            self.schedule(t + 3, ("slice", base, mu, cos_v, sin_v, z_i, z_q, slicer_stage1(z_i, z_q)))
            out.sym = base
        self.mid = mid

    # ------------------------------------------------------------------
    # Slicer, amplitude tracker and carrier loop
    # ------------------------------------------------------------------

    def slice(self, c, item, cfg, thresholds):
        _, base, mu, cos_v, sin_v, z_i, z_q, stage1 = item
        modulation = cfg["modulation"]
        k, ring = slicer_stage2(modulation, stage1, thresholds)
        p = POINTS[(modulation, ring)][k]
        self.schedule(c + 1, ("decision", base, mu, cos_v, sin_v, z_i, z_q, stage1[4], p, modulation))

    def decision(self, d, item, out, amp_now):
        _, base, mu, cos_v, sin_v, z_i, z_q, m2, p, modulation = item
        out.dec = base
        q_i = (amp_now * p[0]) >> 13
        q_q = (amp_now * p[1]) >> 13
        s = usat((m2 * ENERGY_SCALE[modulation]) >> 14, 32)
        self.schedule(d + 1, ("amp", s))
        ep = z_q * p[0] - z_i * p[1]
        self.schedule(d + 2, ("phase", ep))
        entry = (base, mu, cos_v, sin_v, q_i, q_q, m2)
        self.schedule(d + 1, ("queue", entry))
        self.schedule(d + 2, ("probe_queue", entry))

    # ------------------------------------------------------------------
    # Decision queue, window and correlator
    # ------------------------------------------------------------------

    def queue_push(self, c, item):
        entry = item[1]
        if len(self.queue) >= self.queue_depth:
            self.align_drops = min(self.align_drops + 1, 0xFFFF)
        else:
            self.queue.append((c + 1, entry))

    def visible_queue(self, c):
        return [entry for when, entry in self.queue if when <= c]

    def window_cycle(self, y, item, marking_now):
        word, tag = item[1], item[2]
        w3, w2, w1 = self.window
        self.window = [w2, w1, word]
        if not self.queue or self.queue[0][0] > y:
            return
        entry = self.queue[0][1]
        b = (tag - 2) & 0xFFFF
        delta = signed(entry[0] - b, 16)
        if delta > 0:
            return
        self.queue.popleft()
        if delta < 0:
            self.align_drops = min(self.align_drops + 1, 0xFFFF)
            return
        if not marking_now:
            return
        window = (w3, w2, w1, word)
        for sample in window:
            if sample is None or sample[2] != self.epoch:
                self.notes.append("cycle %d: marked decision reads a word from before the last clear" % y)
                return
        _, mu, cos_v, sin_v, q_i, q_q, m2 = entry
        d_i = interpolate(w3[0], w2[0], w1[0], word[0], mu, 24)
        d_q = interpolate(w3[1], w2[1], w1[1], word[1], mu, 24)
        e_i = sat((d_i * cos_v + d_q * sin_v) >> 13, 24)
        e_q = sat((d_q * cos_v - d_i * sin_v) >> 13, 24)
        self.schedule(y + 8, ("accumulate", e_i, e_q, q_i, q_q, m2, self.known))

    def accumulate(self, c, item, cfg):
        _, e_i, e_q, q_i, q_q, m2, known = item
        self.corr_i = signed(self.corr_i + e_i * q_i + e_q * q_q, 61)
        self.corr_q = signed(self.corr_q + e_q * q_i - e_i * q_q, 61)
        self.power = (self.power + m2) & ((1 << 51) - 1)
        self.count += 1
        if self.count >= (1 << cfg["int_len"]):
            error_i = normalize(self.corr_i, self.power)
            error_q = normalize(self.corr_q, self.power)
            beat = ((error_q & 0xFFFFF) << 20) | (error_i & 0xFFFFF)
            zero = 1 if self.power == 0 else 0
            self.results.append((c, beat, zero, known and self.known))
            self.schedule(c + self.norm_latency - 1, ("complete", beat, len(self.results) - 1))
            self.schedule(c + self.norm_latency, ("result", beat, zero, len(self.results) - 1))
            self.corr_i = 0
            self.corr_q = 0
            self.power = 0
            self.count = 0
