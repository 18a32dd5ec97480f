#!/usr/bin/env python3
# ==============================================================================
# camden_model.py    Bit-exact reference model of the signal path
# ==============================================================================

import argparse
import bisect
import dataclasses
import os
import sys

# ==============================================================================
# Constants
# ==============================================================================

SYNC = (0, 3, 2, 4, 0, 1, 6, 4, 1, 7, 2, 5, 6, 5, 7, 3)
GRAY = (0b000, 0b001, 0b011, 0b010, 0b110, 0b111, 0b101, 0b100)
CONST = ((64, 0), (45, 45), (0, 64), (-45, 45),
         (-64, 0), (-45, -45), (0, -64), (45, -45))
ATAN = (512, 302, 160, 81, 41, 20, 10, 5, 3, 1)

ANTENNAS = 4
CHANNELS = 16
WORDS_PER_INSTANT = 68
CYCLES_PER_WORD = 3
CYCLES_PER_INSTANT = WORDS_PER_INSTANT * CYCLES_PER_WORD
REAL_TIME_CYCLES = 2880

BLANK_INSTANTS = 64
HOLD_OFF = 7
MARK_LIMIT = 31
READY_AFTER = 32
CLOSE_LIMIT = 45
SLOTS = 128
WINDOW_BEFORE = SLOTS - CLOSE_LIMIT - 1
MAX_LAG = 16
LAGS = tuple(range(-MAX_LAG, MAX_LAG + 1))
DELAY_AGE = 60

# take-up to frozen weights at 8 lanes, before and within the NLMS passes
TRAIN_FIXED = 1010
PASS_CYCLES = 112

REG_CONTROL = 0x01
REG_THRESHOLD = 0x02
REG_STEP = 0x03
REG_PASSES = 0x04
REG_BURST_LEN = 0x05

# ==============================================================================
# Integer helpers
# ==============================================================================


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    # a * conj(b)
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def to_signed8(value):
    return value - 256 if value & 0x80 else value


# ==============================================================================
# Configuration
# ==============================================================================


@dataclasses.dataclass
class Config:
    control: int = 0x0001
    threshold: int = 14
    step: int = 1
    passes: int = 3
    burst_len: int = 32
    changes: tuple = ()

    def write(self, address, value):
        value &= 0xFFFF
        if address == REG_CONTROL:
            self.control = value
        elif address == REG_THRESHOLD:
            self.threshold = value
        elif address == REG_STEP:
            self.step = value
        elif address == REG_PASSES:
            self.passes = value
        elif address == REG_BURST_LEN:
            self.burst_len = value

    def writes(self):
        return [(REG_BURST_LEN, self.burst_len), (REG_PASSES, self.passes),
                (REG_STEP, self.step), (REG_THRESHOLD, self.threshold),
                (REG_CONTROL, self.control)]

    # A change (instant, address, value) is written ahead of the sample
    # packets of its instant. Training and combining use the settings written
    # before the first sample packet, so only the detector's registers may
    # change later.
    def check_changes(self):
        for instant, address, value in self.changes:
            if address not in (REG_THRESHOLD, REG_CONTROL):
                raise ValueError(f"write of 0x{value:04X} to register 0x{address:02X} at instant "
                                 f"{instant}: only THRESHOLD and CONTROL may change in a stream")

    @property
    def enable(self):
        return self.control & 1

    @property
    def threshold_value(self):
        return max(1, self.threshold & 0x1F)

    @property
    def step_value(self):
        return self.step & 0x7

    @property
    def passes_value(self):
        return max(1, self.passes & 0x7)

    @property
    def burst_len_value(self):
        return max(1, self.burst_len & 0xFF)


# ==============================================================================
# Burst detector
# ==============================================================================

_phase_table = {}


def phase(i, q):
    key = (i, q)
    if key in _phase_table:
        return _phase_table[key]
    if i < 0:
        x, y, base = -16 * i, -16 * q, 2048
    else:
        x, y, base = 16 * i, 16 * q, 0
    z = 0
    for k, angle in enumerate(ATAN):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + angle
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - angle
        assert -16384 <= x < 16384 and -16384 <= y < 16384
    theta = ((base + z + 8) % 4096) >> 4
    _phase_table[key] = theta
    return theta


@dataclasses.dataclass
class Detection:
    fire: int
    antenna: int
    channel: int
    peak: int
    score: int


def detect_stream(stream, antenna, channel, config, trace=None):
    detections = []
    prev = [0] * 4
    history = [[0] * 15 for _ in range(4)]
    active = count = best = pos = 0
    live = dataclasses.replace(config, changes=())
    changes = sorted(config.changes)

    for t, (i, q) in enumerate(stream):
        while changes and changes[0][0] <= t:
            _, address, value = changes.pop(0)
            live.write(address, value)
        p = t & 3
        theta = phase(i, q)
        d = ((theta - prev[p] + 16) % 256) >> 5
        h = history[p]
        score = int(d == SYNC[15])
        for j in range(15):
            score += h[j] == SYNC[14 - j]
        history[p] = [d] + h[:14]
        prev[p] = theta
        if trace is not None:
            trace.append(score)

        # The state written during blanking is zero as well as the state
        # read, so that no activation from garbage history leaks past it.
        if t < BLANK_INSTANTS:
            active = count = best = pos = 0
            continue

        if not active:
            if count > 0:
                count -= 1
            elif score >= live.threshold_value and live.enable:
                active, count, best, pos = 1, 0, score, 0
        else:
            c = count + 1
            if score > best:
                best, pos = score, c
            if c == 3:
                detections.append(Detection(t, antenna, channel, t - 3 + pos, best))
                active, count = 0, HOLD_OFF
            else:
                count = c
    return detections


def detect(samples, config, traces=None):
    detections = []
    for antenna in range(ANTENNAS):
        for channel in range(CHANNELS):
            stream = [samples[t][antenna][channel] for t in range(len(samples))]
            trace = None
            if traces is not None:
                trace = traces.setdefault((antenna, channel), [])
            detections += detect_stream(stream, antenna, channel, config, trace)
    detections.sort(key=lambda det: (det.fire, det.antenna, det.channel))
    return detections


# ==============================================================================
# Snapshot windows
# ==============================================================================


@dataclasses.dataclass
class Burst:
    channel: int
    e: int
    mask: int = 0
    peaks: dict = dataclasses.field(default_factory=dict)
    fires: dict = dataclasses.field(default_factory=dict)
    scores: dict = dataclasses.field(default_factory=dict)
    offsets: dict = dataclasses.field(default_factory=dict)
    ignored: list = dataclasses.field(default_factory=list)
    stale: bool = False
    powers: list = None
    reference: int = 0
    m: int = 0
    pb: int = 0
    pshift: int = 0
    metrics: dict = None
    delays: list = None
    timing: list = None
    training: list = None
    passes: list = None
    weights: list = None
    frozen: list = None
    z: list = None
    soft: list = None
    window_ok: bool = True
    ready_instant: int = 0
    takeup_cycle: int = 0
    freeze_cycle: int = 0
    freeze_instant: int = 0
    queued: bool = False
    lost: int = 0
    end_instant: int = None
    dropped: tuple = None

    @property
    def dmin(self):
        return min(self.delays)

    @property
    def dmax(self):
        return max(self.delays)

    def packed(self):
        words = []
        for s2, s1, s0 in self.soft or []:
            words.append(((s2 & 31) << 10) | ((s1 & 31) << 5) | (s0 & 31))
        return words

    def hard_bits(self):
        # A soft value of zero stands for [0, 512) before the floor, so the
        # hard bit is the inverted sign bit.
        return [(int(s2 >= 0) << 2) | (int(s1 >= 0) << 1) | int(s0 >= 0)
                for s2, s1, s0 in self.soft or []]


def train_time(config):
    return TRAIN_FIXED + PASS_CYCLES * config.passes_value


def open_windows(detections, samples, config, starts, train_cycles=None):
    # A channel carries one burst at a time and is idle again once that burst
    # ends, so the end of each burst is needed before the next detection on
    # its channel can be placed. It depends on the take-up queue, and the
    # bursts ahead in the queue have their marks settled by then.
    bursts = []
    current = {}
    hole = {}
    for det in detections:
        burst = current.get(det.channel)
        if burst is not None and det.fire > burst.e + MARK_LIMIT:
            if burst.end_instant is None:
                settled = [b for b in bursts if b.e + MARK_LIMIT < det.fire]
                for b in settled:
                    if b.frozen is None:
                        train(samples, b, config)
                schedule(settled, config, len(starts), train_cycles=train_cycles, starts=starts)
            if det.fire > burst.end_instant:
                if burst.dropped is not None:
                    hole[det.channel] = burst.dropped[1]
                burst = None
        if burst is None:
            burst = Burst(det.channel, det.peak)
            last = hole.get(det.channel)
            burst.stale = last is not None and last >= burst.e - WINDOW_BEFORE
            current[det.channel] = burst
            bursts.append(burst)
        elif (burst.mask >> det.antenna) & 1 or det.fire > burst.e + MARK_LIMIT:
            burst.ignored.append(det)
            continue
        burst.mask |= 1 << det.antenna
        burst.peaks[det.antenna] = det.peak
        burst.fires[det.antenna] = det.fire
        burst.scores[det.antenna] = det.score
        burst.offsets[det.antenna] = (det.peak - burst.e + 3) & 0x3F
    return sorted(bursts, key=lambda b: (b.channel, b.e))


# ==============================================================================
# Power, alignment and training
# ==============================================================================


def fine_timing(x, e, m, delays):
    # A later anchor is taken only while its last training sample lies inside
    # the snapshot at take-up, so its metric is not formed otherwise.
    metrics = []
    for offset in (0, 1):
        if offset and m + offset + max(delays) > e + READY_AFTER:
            metrics.append(None)
            continue
        total = 0
        for a in range(ANTENNAS):
            re = im = 0
            for k in range(16):
                s = CONST[sum(SYNC[:k + 1]) % 8]
                pr, pi = cmul_conj(x(a, m - 60 + 4 * k + delays[a] + offset), s)
                re, im = wrap(re + pr, 24), wrap(im + pi, 24)
            total += abs(re) + abs(im)
        metrics.append(total)
    late = metrics[1] is not None and metrics[1] > metrics[0]
    return m + int(late), metrics


def train(samples, burst, config):
    channel = burst.channel

    def x(antenna, t):
        assert 0 <= t < len(samples), "sample instant outside the stream"
        return samples[t][antenna][channel]

    # powers and reference
    powers = []
    for a in range(ANTENNAS):
        end = burst.peaks.get(a, burst.e)
        total = 0
        for n in range(end - 63, end + 1):
            i, q = x(a, n)
            total += i * i + q * q
        powers.append(total)
    marked = [a for a in range(ANTENNAS) if (burst.mask >> a) & 1]
    r = max(marked, key=lambda a: (powers[a], -a))
    m = burst.peaks[r]
    pb = sum(powers) >> 6
    pshift = pb.bit_length() - 1 if pb > 0 else 0
    burst.powers, burst.reference, burst.m = powers, r, m
    burst.pb, burst.pshift = pb, pshift
    burst.window_ok = burst.e - 3 <= m <= burst.e + MAX_LAG

    # alignment
    delays = [0] * ANTENNAS
    metrics = {}
    for b in range(ANTENNAS):
        if b == r:
            continue
        row = []
        for lag in LAGS:
            re = im = 0
            for n in range(m - 63, m + 1):
                pr, pi = cmul_conj(x(b, n + lag), x(r, n))
                re, im = wrap(re + pr, 24), wrap(im + pi, 24)
            row.append(abs(re) + abs(im))
        metrics[b] = row
        delays[b] = LAGS[row.index(max(row))]
    burst.metrics, burst.delays = metrics, delays

    # fine timing
    anchor, burst.timing = fine_timing(x, burst.e, m, delays)

    # nlms
    shift = config.step_value + pshift
    w = [(0, 0)] * ANTENNAS
    passes = []
    training = []
    for pass_index in range(config.passes_value):
        for k in range(16):
            t_k = anchor - 60 + 4 * k
            xs = [x(a, t_k + delays[a]) for a in range(ANTENNAS)]
            s = CONST[sum(SYNC[:k + 1]) % 8]
            yr = yi = 0
            for a in range(ANTENNAS):
                pr, pi = cmul(w[a], xs[a])
                yr, yi = yr + pr, yi + pi
            y = (sat((yr + 2048) >> 12, 16), sat((yi + 2048) >> 12, 16))
            e = (sat(s[0] - y[0], 16), sat(s[1] - y[1], 16))
            es = (sat((e[0] << 16) >> shift, 16), sat((e[1] << 16) >> shift, 16))
            new = []
            for a in range(ANTENNAS):
                ur, ui = cmul_conj(es, xs[a])
                new.append((sat(w[a][0] + ((ur + 8) >> 4), 16),
                            sat(w[a][1] + ((ui + 8) >> 4), 16)))
            w = new
            training.append((pass_index, k, t_k, xs, s, y, e, es, list(w)))
        passes.append(list(w))
    burst.m = anchor
    burst.training, burst.passes, burst.weights = training, passes, w
    burst.frozen = [(sat((wr + 8) >> 4, 12), sat((wi + 8) >> 4, 12)) for wr, wi in w]
    return burst


# ==============================================================================
# Combining and soft bits
# ==============================================================================


def soft_bits(curr, prev):
    vr, vi = cmul_conj(curr, prev)
    ar = (vr * 473 - vi * 196) >> 9
    aq = (vr * 196 + vi * 473) >> 9
    soft2 = clamp((-aq) >> 9, -15, 15)
    soft1 = clamp((-ar) >> 9, -15, 15)
    soft0 = clamp((abs(aq) - abs(ar)) >> 9, -15, 15)
    return soft2, soft1, soft0


def combine(samples, burst, config):
    z = []
    for j in range(config.burst_len_value + 1):
        zr = zi = 0
        for a in range(ANTENNAS):
            t = burst.m + 4 * j + burst.delays[a]
            assert 0 <= t < len(samples), "symbol instant outside the stream"
            pr, pi = cmul(burst.frozen[a], samples[t][a][burst.channel])
            zr, zi = zr + pr, zi + pi
        z.append((sat((zr + 128) >> 8, 12), sat((zi + 128) >> 8, 12)))
    burst.z = z
    burst.soft = [soft_bits(z[j], z[j - 1]) for j in range(1, len(z))]
    return burst


# ==============================================================================
# Take-up schedule
# ==============================================================================


def schedule(bursts, config, instants, start_cycle=0, train_cycles=None, starts=None):
    # Cycle-level timing is not part of the bit-exact definition, so the lost
    # symbol counts, burst ends and dropped instants here are estimates from
    # the nominal training time.
    if starts is None:
        starts = [start_cycle + n * CYCLES_PER_INSTANT for n in range(instants)]
    if train_cycles is None:
        train_cycles = train_time(config)

    def start_of(instant):
        if instant < len(starts):
            return starts[instant]
        return starts[-1] + (instant - len(starts) + 1) * CYCLES_PER_INSTANT

    queue = sorted(bursts, key=lambda burst: (burst.e + READY_AFTER + 1, burst.channel))
    free_cycle = 0
    burst_len = config.burst_len_value
    for burst in queue:
        burst.ready_instant = burst.e + READY_AFTER + 1
        burst.takeup_cycle = max(start_of(burst.ready_instant), free_cycle)
        burst.queued = burst.takeup_cycle >= start_of(burst.e + CLOSE_LIMIT + 1)
        burst.freeze_cycle = burst.takeup_cycle + train_cycles
        free_cycle = burst.freeze_cycle
        burst.freeze_instant = min(bisect.bisect_right(starts, burst.freeze_cycle) - 1, instants - 1)
        first = 1
        while first <= burst_len and \
                burst.freeze_instant - (burst.m + 4 * (first - 1) + burst.dmin) > DELAY_AGE:
            first += 1
        burst.lost = burst_len if burst.stale else first - 1

        # samples after E+45 that arrive before the freeze are dropped
        burst.dropped = None
        if burst.freeze_instant > burst.e + CLOSE_LIMIT:
            burst.dropped = (burst.e + CLOSE_LIMIT + 1, burst.freeze_instant)
        burst.end_instant = burst.freeze_instant
        if burst.lost < burst_len:
            burst.end_instant = max(burst.freeze_instant, burst.m + 4 * burst_len + burst.dmax + 1)
    return queue


# ==============================================================================
# Link words
# ==============================================================================


def parse_link(words):
    config = Config()
    samples = []
    state = "header"
    antenna = channel = address = 0
    leading = None
    for index, (valid, last, data) in enumerate(words):
        if not valid:
            continue
        if state == "header":
            kind = data >> 14
            if kind == 0:
                if leading is None:
                    leading = index
                antenna = (data >> 12) & 3
                if antenna == 0:
                    samples.append([[(0, 0)] * CHANNELS for _ in range(ANTENNAS)])
                channel = 0
                state = "sample"
            elif kind == 1:
                address = data & 0xFF
                state = "header" if last else "write"
            else:
                state = "header" if last else "drop"
        elif state == "sample":
            if channel < CHANNELS and samples:
                samples[-1][antenna][channel] = (to_signed8(data >> 8), to_signed8(data & 0xFF))
            channel += 1
            if last:
                state = "header"
        elif state == "write":
            if leading is None:
                config.write(address, data)
            else:
                config.changes += ((len(samples), address, data),)
            state = "header" if last else "drop"
        elif last:
            state = "header"
    return samples, config, leading


def sample_words(samples, config):
    words = []
    for address, value in config.writes():
        words.append((1, 0, 0x4000 | address))
        words.append((1, 1, value & 0xFFFF))
    for t, instant in enumerate(samples):
        for at, address, value in config.changes:
            if at == t:
                words.append((1, 0, 0x4000 | address))
                words.append((1, 1, value & 0xFFFF))
        for antenna in range(ANTENNAS):
            words.append((1, 0, antenna << 12))
            for channel in range(CHANNELS):
                i, q = instant[antenna][channel]
                words.append((1, int(channel == CHANNELS - 1), ((i & 0xFF) << 8) | (q & 0xFF)))
    return words


def instant_starts(words, pace=None):
    # Core cycle of each antenna-0 sample header at one word per link cycle.
    # The testbench holds the headers of instants pace[0]+1 to pace[1] until
    # a real-time instant has passed since the header before.
    starts = []
    cycle = 0
    header = True
    for valid, last, data in words:
        if valid and header and data >> 12 == 0:
            if pace is not None and pace[0] < len(starts) <= pace[1]:
                cycle = max(cycle, starts[-1] + REAL_TIME_CYCLES)
            starts.append(cycle)
        if valid:
            header = bool(last)
        cycle += CYCLES_PER_WORD
    return starts


def read_stim(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            value = int(line, 16)
            if value == 0xFFFFF:
                break
            words.append(((value >> 17) & 1, (value >> 16) & 1, value & 0xFFFF))
    return words


# ==============================================================================
# Top level
# ==============================================================================


def run(samples, config, start_cycle=0, traces=None, starts=None):
    config.check_changes()
    if starts is None:
        starts = [start_cycle + n * CYCLES_PER_INSTANT for n in range(len(samples))]
    detections = detect(samples, config, traces)
    bursts = open_windows(detections, samples, config, starts)
    for burst in bursts:
        if burst.frozen is None:
            train(samples, burst, config)
    schedule(bursts, config, len(samples), starts=starts)
    for burst in bursts:
        if not burst.stale:
            combine(samples, burst, config)
    return bursts, detections


def describe(burst):
    lines = []
    chan = burst.channel
    lines.append(f"burst channel {chan}")
    lines.append(f"  E {burst.e} (N {burst.e & 0xFF})  mask {burst.mask:04b}  "
                 f"window {'ok' if burst.window_ok else 'VIOLATED'}")
    for a in range(ANTENNAS):
        if (burst.mask >> a) & 1:
            lines.append(f"  antenna {a}  peak {burst.peaks[a]:4d}  fire {burst.fires[a]:4d}  "
                         f"score {burst.scores[a]:2d}  offset {burst.offsets[a]:2d}")
        else:
            lines.append(f"  antenna {a}  unmarked")
    for det in burst.ignored:
        lines.append(f"  ignored  antenna {det.antenna}  peak {det.peak}  fire {det.fire}  score {det.score}")
    lines.append(f"  powers {' '.join(str(p) for p in burst.powers)}")
    peak = burst.peaks[burst.reference]
    lines.append(f"  reference {burst.reference}  M {peak} (N {peak & 0xFF})  "
                 f"Pb {burst.pb}  pshift {burst.pshift}")
    for b, row in burst.metrics.items():
        lines.append(f"  metric antenna {b}, lags -16..16")
        for start in range(0, len(row), 11):
            lines.append("    " + " ".join(f"{value:7d}" for value in row[start:start + 11]))
    lines.append(f"  delays {' '.join(str(d) for d in burst.delays)}  dmin {burst.dmin}  dmax {burst.dmax}")
    late = "-" if burst.timing[1] is None else burst.timing[1]
    lines.append(f"  timing metrics {burst.timing[0]} at M, {late} at M+1  "
                 f"anchor A {burst.m} (N {burst.m & 0xFF})")
    lines.append("  nlms updates (pass k t_k y e es w0..w3)")
    for pass_index, k, t_k, xs, s, y, e, es, w in burst.training:
        weights = " ".join(f"{wr},{wi}" for wr, wi in w)
        lines.append(f"    {pass_index} {k:2d} {t_k:4d}  y {y[0]},{y[1]}  e {e[0]},{e[1]}  "
                     f"es {es[0]},{es[1]}  w {weights}")
    for pass_index, w in enumerate(burst.passes):
        lines.append(f"  weights after pass {pass_index + 1}  "
                     + " ".join(f"{wr},{wi}" for wr, wi in w))
    lines.append("  frozen " + " ".join(f"{wr},{wi}" for wr, wi in burst.frozen))
    lines.append(f"  schedule  ready N {burst.ready_instant}  take-up cycle {burst.takeup_cycle}  "
                 f"freeze cycle {burst.freeze_cycle}  freeze N {burst.freeze_instant}  "
                 f"queued {int(burst.queued)}  lost {burst.lost}  end N {burst.end_instant}  "
                 f"dropped {burst.dropped} (estimate)")
    if burst.stale:
        lines.append("  stale, never combined")
        return lines
    lines.append("  symbols (j z_j soft2 soft1 soft0 word)")
    packed = burst.packed()
    lines.append(f"    0 {burst.z[0][0]:6d} {burst.z[0][1]:6d}")
    for j in range(1, len(burst.z)):
        s2, s1, s0 = burst.soft[j - 1]
        lines.append(f"    {j} {burst.z[j][0]:6d} {burst.z[j][1]:6d}  {s2:3d} {s1:3d} {s0:3d}  "
                     f"{(chan << 28) | (j << 20) | packed[j - 1]:08X}")
    return lines


def expect_words(bursts, config):
    # One line per symbol, bursts in channel order and each channel's bursts
    # in time order. Bit 16 marks a stale burst, whose symbols are never sent.
    words = []
    for burst in bursts:
        if burst.stale:
            words += [(burst.channel << 28) | (j << 20) | (1 << 16)
                      for j in range(1, config.burst_len_value + 1)]
        else:
            words += [(burst.channel << 28) | (j << 20) | word
                      for j, word in enumerate(burst.packed(), start=1)]
    return words


def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line == "F" * digits:
                break
            values.append(int(line, 16))
    return values


def read_pace(path):
    entries = {value >> 24: value & 0xFFFFFF for value in read_hex(path, 8)}
    if 0x07 in entries and 0x08 in entries:
        return entries[0x07], entries[0x08]
    return None


def main():
    parser = argparse.ArgumentParser(description="Run the Camden-MRC model on a stimulus file.")
    parser.add_argument("stim", help="stimulus file (<run>.stim.hex)")
    parser.add_argument("--expect", help="expectation file to compare against")
    parser.add_argument("--debug", action="store_true", help="print every intermediate value")
    args = parser.parse_args()

    # real-time instants are taken from the case's info file beside the stimulus
    words = read_stim(args.stim)
    info = args.stim.replace(".stim.hex", ".info.hex")
    pace = read_pace(info) if info != args.stim and os.path.exists(info) else None
    samples, config, leading = parse_link(words)
    bursts, _ = run(samples, config, starts=instant_starts(words, pace)[:len(samples)])
    print(f"{len(words)} link words, {len(samples)} instants, {len(bursts)} bursts")
    for burst in bursts:
        if args.debug:
            print("\n".join(describe(burst)))
        else:
            print(f"channel {burst.channel:2d}  E {burst.e}  mask {burst.mask:04b}  "
                  f"reference {burst.reference}  M {burst.m}  delays {burst.delays}  "
                  f"lost {burst.lost}{'  stale' if burst.stale else ''}")

    # bit 17 of an expectation only allows a loss, so it is not compared
    if args.expect:
        expected = [value & ~(1 << 17) for value in read_hex(args.expect, 8)]
        modelled = expect_words(bursts, config)
        mismatches = sum(a != b for a, b in zip(expected, modelled))
        mismatches += abs(len(expected) - len(modelled))
        print(f"{len(modelled)} symbols, {len(expected)} expected, {mismatches} mismatches")
        return 1 if mismatches else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
