# Illinois-BDM reference model

import math

BANK_SIZE = 1024
UNIQUE_WORD = 128
JOIN_WINDOW = 64
NOISE_GROUP = 256
LAG_COUNT = 64
BIN_COUNT = 4
LAGS = 8
LAG_LOW_MIN = -64
LAG_LOW_MAX = 832
EVENT_QUEUE_DEPTH = 4
SEGMENT = 64
TRACK_KP = 1
TRACK_KI = 10

STATUS_OK = 0
STATUS_DROPPED = 1
STATUS_MISSING_A = 2
STATUS_MISSING_B = 3
STATUS_WINDOW_ERROR = 4
STATUS_NAMES = ["OK", "DROPPED", "MISSING_A", "MISSING_B", "WINDOW_ERROR"]


# Number formats

def rnd(x, k):
    return (x + (1 << (k - 1))) >> k


def sat(x, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(x, low), high)


def usat(x, width):
    return min(max(x, 0), (1 << width) - 1)


def wrap(x, width):
    x &= (1 << width) - 1
    if x >> (width - 1):
        x -= 1 << width
    return x


def x6(sample):
    return (sat(rnd(sample[0], 10), 6), sat(rnd(sample[1], 10), 6))


def x12(sample):
    return (sat(rnd(sample[0], 4), 12), sat(rnd(sample[1], 4), 12))


def power12(sample):
    re, im = x12(sample)
    return re * re + im * im


def pack_iq(sample):
    return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def unpack_iq(word):
    return (wrap(word & 0xFFFF, 16), wrap(word >> 16, 16))


# Sine tables and bins

def make_table(size, amplitude):
    table = []
    for i in range(size):
        angle = 2.0 * math.pi * i / size
        cosine = math.floor(amplitude * math.cos(angle) + 0.5)
        sine = math.floor(amplitude * math.sin(angle) + 0.5)
        table.append((cosine, sine))
    return table


TABLE8 = make_table(256, 127)
TABLE10 = make_table(1024, 511)


def bin_increment(k):
    return ((2 * k - 3) * 128) % 65536


# CORDIC

ATAN = [math.floor(math.atan(2.0 ** -i) * 65536 / (2 * math.pi) + 0.5) for i in range(16)]


def cordic(x, y, width):
    if x == 0 and y == 0:
        return 0, 0

    inner = width + 2
    x = wrap(x, inner)
    y = wrap(y, inner)
    z = 0
    if x < 0:
        x = wrap(-x, inner)
        y = wrap(-y, inner)
        z = 32768

    for i in range(16):
        if y >= 0:
            x, y = wrap(x + (y >> i), inner), wrap(y - (x >> i), inner)
            z += ATAN[i]
        else:
            x, y = wrap(x - (y >> i), inner), wrap(y + (x >> i), inner)
            z -= ATAN[i]

    return z % 65536, (x * 39797) >> 16


# Noise tracker

class NoiseTracker:
    def __init__(self):
        self.total = 0
        self.count = 0
        self.estimate = 0

    def add(self, sample):
        self.total += power12(sample)
        self.count += 1
        if self.count == NOISE_GROUP:
            self.estimate = usat(self.total >> 8, 24)
            self.total = 0
            self.count = 0


# Bank control and capture

class Beam:
    def __init__(self):
        self.tracker = NoiseTracker()
        self.clear()

    def clear(self):
        self.state = "idle"
        self.count = 0
        self.bank = []
        self.noise = 0


class Event:
    def __init__(self, number, status, offset, noise_a, noise_b, bank_a, bank_b, open_line, end_line):
        self.number = number
        self.status = status
        self.offset = offset
        self.noise_a = noise_a
        self.noise_b = noise_b
        self.bank_a = bank_a
        self.bank_b = bank_b
        self.open_line = open_line
        self.end_line = end_line


class FrontEnd:
    """Capture and bank control of one segment, one call per clk_smp line.

    The pair_free and popped callbacks answer what only the core's timing can
    tell: whether a bank pair is free at a given line, and whether the core
    has popped a given event by then. Enable is taken as set throughout.
    """

    def __init__(self, pair_free=None, popped=None):
        self.pair_free = pair_free or (lambda line: True)
        self.popped = popped or (lambda number, line: True)
        self.queued = []
        self.beams = {"a": Beam(), "b": Beam()}
        self.number = 0
        self.open = False
        self.dropped = False
        self.first = None
        self.offset = 0
        self.open_line = 0
        self.on_open = None

    def noise(self, name):
        return self.beams[name].tracker.estimate

    def _join(self, name):
        beam = self.beams[name]
        beam.state = "counting"
        beam.count = 0
        beam.bank = []
        beam.noise = beam.tracker.estimate

    def queue_full(self, line):
        while len(self.queued) >= EVENT_QUEUE_DEPTH and self.popped(self.queued[0], line):
            self.queued.pop(0)
        return len(self.queued) >= EVENT_QUEUE_DEPTH

    def _open(self, line, starts):
        if self.queue_full(line):
            return
        self.open = True
        self.open_line = line
        self.dropped = not self.pair_free(line)
        self.offset = 0
        if self.on_open is not None:
            self.on_open(self.number, line, self.dropped)
        if len(starts) == 2:
            self.first = "a"
            self._join("a")
            self._join("b")
        else:
            self.first = starts[0]
            other = "b" if self.first == "a" else "a"
            self._join(self.first)
            self.beams[other].state = "pending"

    def step(self, line, a_valid, a_start, a_data, b_valid, b_start, b_data):
        valid = {"a": a_valid, "b": b_valid}
        data = {"a": a_data, "b": b_data}
        starts = [name for name, flag in (("a", a_start), ("b", b_start)) if flag and valid[name]]

        # open a burst or join the pending beam
        if not self.open:
            if starts:
                self._open(line, starts)
        else:
            for name in starts:
                beam = self.beams[name]
                if beam.state != "pending":
                    continue
                counted = self.beams[self.first].count
                if counted < JOIN_WINDOW:
                    self._join(name)
                    self.offset = counted if name == "b" else -counted

        # count burst samples and track noise outside bursts
        for name in ("a", "b"):
            if not valid[name]:
                continue
            beam = self.beams[name]
            if beam.state == "counting" and beam.count < BANK_SIZE:
                if not self.dropped:
                    beam.bank.append(data[name])
                beam.count += 1
            else:
                beam.tracker.add(data[name])

        # mark a late beam missing
        if self.open:
            for name in ("a", "b"):
                beam = self.beams[name]
                if beam.state == "pending" and self.beams[self.first].count >= JOIN_WINDOW:
                    beam.state = "missing"

        # close the burst once every joined beam is full
        if not self.open:
            return None
        joined = [beam for beam in self.beams.values() if beam.state == "counting"]
        if any(beam.count < BANK_SIZE for beam in joined):
            return None
        return self._close(line)

    def _close(self, line):
        beam_a = self.beams["a"]
        beam_b = self.beams["b"]
        a_joined = beam_a.state == "counting"
        b_joined = beam_b.state == "counting"
        if self.dropped:
            status = STATUS_DROPPED
        elif not a_joined:
            status = STATUS_MISSING_A
        elif not b_joined:
            status = STATUS_MISSING_B
        else:
            status = STATUS_OK
        event = Event(
            number=self.number,
            status=status,
            offset=self.offset if a_joined and b_joined else 0,
            noise_a=beam_a.noise if a_joined else 0,
            noise_b=beam_b.noise if b_joined else 0,
            bank_a=beam_a.bank if status == STATUS_OK else None,
            bank_b=beam_b.bank if status == STATUS_OK else None,
            open_line=self.open_line,
            end_line=line,
        )
        # take the event queue entry on the closing line
        self.queued.append(self.number)
        self.number = (self.number + 1) & 0xFF
        self.open = False
        beam_a.clear()
        beam_b.clear()
        return event


# Result record

class Result:
    FIELDS = ("number", "status", "snr", "delay", "bin", "offset", "phase", "inc_fine",
              "amp_a", "amp_b", "noise_a", "noise_b", "weight_a", "alone", "cycles")

    def __init__(self, **fields):
        for name in self.FIELDS:
            setattr(self, name, fields.get(name, 0))

    def words(self):
        return [
            (self.number & 0xFF) | ((self.status & 0x7) << 8) | ((self.snr & 0xFFFF) << 16),
            (self.delay & 0xFFF) | ((self.bin & 0x3) << 12) | ((self.offset & 0xFF) << 16),
            (self.phase & 0xFFFF) | ((self.inc_fine & 0xFFFF) << 16),
            (self.amp_a & 0xFFFF) | ((self.amp_b & 0xFFFF) << 16),
            self.noise_a & 0xFFFFFF,
            self.noise_b & 0xFFFFFF,
            (self.weight_a & 0xFFFF) | ((self.alone & 0x7FF) << 16),
            self.cycles & 0xFFFF,
        ]

    def value(self):
        total = 0
        for index, word in enumerate(self.words()):
            total |= word << (32 * index)
        return total

    def __repr__(self):
        parts = ["%s=%d" % (name, getattr(self, name)) for name in self.FIELDS[:-1]]
        return "Result(%s)" % ", ".join(parts)


class Symbol:
    def __init__(self, first, last, snr, i, q, alone):
        self.first = first
        self.last = last
        self.snr = snr
        self.i = i
        self.q = q
        self.alone = alone

    def value(self):
        data = ((self.q & 0xFFFF) << 16) | (self.i & 0xFFFF)
        return (int(self.first) << 49) | (int(self.last) << 48) | ((self.snr & 0xFFFF) << 32) | data


# Search and peak

def window_ok(lag_low):
    return LAG_LOW_MIN <= lag_low <= LAG_LOW_MAX


def rotated_reference(bank_a, k):
    increment = bin_increment(k)
    reference = []
    for n in range(UNIQUE_WORD):
        a_re, a_im = x6(bank_a[n])
        cosine, sine = TABLE8[((increment * n) % 65536) >> 8]
        reference.append((rnd(a_re * cosine - a_im * sine, 7), rnd(a_im * cosine + a_re * sine, 7)))
    return reference


def correlate(bank_a, bank_b, lag_low):
    """C(L, k) for the 64 lags and 4 bins, keyed by (L, k)."""
    b6 = {}
    for index in range(lag_low, lag_low + LAG_COUNT + UNIQUE_WORD - 1):
        b6[index] = x6(bank_b[index]) if 0 <= index < BANK_SIZE else (0, 0)

    table = {}
    for k in range(BIN_COUNT):
        reference = rotated_reference(bank_a, k)
        for lag in range(lag_low, lag_low + LAG_COUNT):
            acc_re = 0
            acc_im = 0
            for n in range(UNIQUE_WORD):
                b_re, b_im = b6[n + lag]
                r_re, r_im = reference[n]
                acc_re += b_re * r_re + b_im * r_im
                acc_im += b_im * r_re - b_re * r_im
            table[(lag, k)] = (wrap(acc_re, 22), wrap(acc_im, 22))
    return table


def peak_order(lag_low, lags=LAGS):
    for block in range(LAG_COUNT // lags):
        for k in range(BIN_COUNT):
            for lane in range(lags):
                yield lag_low + block * lags + lane, k


def find_peak(table, lag_low, lags=LAGS):
    best = -1
    peak = None
    for lag, k in peak_order(lag_low, lags):
        c_re, c_im = table[(lag, k)]
        magnitude = c_re * c_re + c_im * c_im
        if magnitude > best:
            best = magnitude
            peak = (lag, k, c_re, c_im)
    return peak, best


def unique_word_power(bank_a):
    return sum(power12(bank_a[n]) for n in range(UNIQUE_WORD))


# Pilot and derotation

def derotate(b, phase, rotation_sign=1):
    b_re, b_im = b
    cosine, sine = TABLE10[phase >> 6]
    sine *= rotation_sign
    return rnd(b_re * cosine + b_im * sine, 9), rnd(b_im * cosine - b_re * sine, 9)


def b12_at(bank_b, index):
    if 0 <= index < BANK_SIZE:
        return x12(bank_b[index])
    return (0, 0)


def pilot(bank_a, bank_b, lag, k, rotation_sign=1, empty_half_rule=True):
    increment = bin_increment(k)
    n0 = max(0, -lag)
    sums = [[0, 0], [0, 0]]
    for n in range(n0, n0 + UNIQUE_WORD):
        b = b12_at(bank_b, n + lag)
        d_re, d_im = derotate(b, (increment * n) % 65536, rotation_sign)
        a_re, a_im = x12(bank_a[n])
        half = sums[(n - n0) // 64]
        half[0] += d_re * a_re + d_im * a_im
        half[1] += d_im * a_re - d_re * a_im
    z1 = (wrap(sums[0][0], 32), wrap(sums[0][1], 32))
    z2 = (wrap(sums[1][0], 32), wrap(sums[1][1], 32))
    phi1, _ = cordic(z1[0], z1[1], 32)
    phi2, _ = cordic(z2[0], z2[1], 32)
    delta = wrap(phi2 - phi1, 16)
    inc_fine = delta >> 6
    theta0 = (phi1 - (n0 + 32) * inc_fine) % 65536

    # fall back to the phase alone when a half sums to 0
    if empty_half_rule and (z1 == (0, 0) or z2 == (0, 0)):
        inc_fine = 0
        theta0, _ = cordic(wrap(z1[0] + z2[0], 32), wrap(z1[1] + z2[1], 32), 32)

    inc = (increment + inc_fine) % 65536
    return {"n0": n0, "z1": z1, "z2": z2, "phi1": phi1, "phi2": phi2, "delta": delta,
            "inc_fine": inc_fine, "theta0": theta0, "inc": inc}


# Estimates

def isqrt(value):
    return math.isqrt(value) if value > 0 else 0


def bank_products(lag):
    return UNIQUE_WORD + min(lag, 0)


def estimates(power_a, magnitude, lag, noise_a, noise_b):
    mean_a = power_a >> 7
    amp_a = isqrt(max(mean_a - noise_a, 0))

    # beam B at the peak
    rms_a = isqrt(mean_a)
    products = bank_products(lag)
    scale = products * rms_a
    amp_b = usat((magnitude << 12) // max(scale, 1), 12)

    w_a = usat((amp_a << 16) // max(noise_a, 1), 24)
    w_b = usat((amp_b << 16) // max(noise_b, 1), 24)
    if w_a + w_b == 0:
        weight_a = 32768
    else:
        weight_a = (w_a << 15) // (w_a + w_b)
    weight_b = 32768 - weight_a
    snr_a = usat((amp_a * amp_a << 8) // max(noise_a, 1), 16)
    snr_b = usat((amp_b * amp_b << 8) // max(noise_b, 1), 16)
    snr = usat(snr_a + snr_b, 16)
    return {"mean_a": mean_a, "amp_a": amp_a, "rms_a": rms_a, "products": products, "scale": scale,
            "magnitude": magnitude, "amp_b": amp_b, "w_a": w_a, "w_b": w_b,
            "weight_a": weight_a, "weight_b": weight_b, "snr_a": snr_a, "snr_b": snr_b, "snr": snr}


# Combine

def combine(bank_a, bank_b, lag, theta0, inc, weight_a, weight_b, snr, rotation_sign=1,
            kp=TRACK_KP, ki=TRACK_KI, tracking_sign=1):
    """Return (symbols, derotated, alone, errors), with errors the tracking angle e_m of each segment.

    A tracking_sign of 0 turns the tracking off, and -1 applies every correction the wrong way.
    """
    symbols = []
    derotated = []
    errors = []
    alone = 0
    phase = theta0 % 65536
    inc %= 65536
    sum_re = 0
    sum_im = 0
    for n in range(BANK_SIZE):
        # apply the correction from two segments back
        segment = n // SEGMENT
        if n % SEGMENT == 0 and segment >= 2 and tracking_sign:
            error = tracking_sign * errors[segment - 2]
            phase = (phase + (error >> kp)) % 65536
            inc = (inc + (error >> ki)) % 65536

        a = x12(bank_a[n])
        if 0 <= n + lag < BANK_SIZE:
            b = derotate(x12(bank_b[n + lag]), phase, rotation_sign)
            i = sat(rnd(weight_a * a[0] + weight_b * b[0], 11), 16)
            q = sat(rnd(weight_a * a[1] + weight_b * b[1], 11), 16)
            sum_re += b[0] * a[0] + b[1] * a[1]
            sum_im += b[1] * a[0] - b[0] * a[1]
            derotated.append(b)
            single = False
        else:
            i = sat(a[0] * 16, 16)
            q = sat(a[1] * 16, 16)
            derotated.append(None)
            single = True
            alone += 1
        symbols.append(Symbol(n == 0, n == BANK_SIZE - 1, snr, i, q, single))
        phase = (phase + inc) % 65536

        # measure the segment's phase error
        if n % SEGMENT == SEGMENT - 1:
            angle, _ = cordic(wrap(sum_re, 32), wrap(sum_im, 32), 32)
            errors.append(wrap(angle, 16))
            sum_re = 0
            sum_im = 0
    return symbols, derotated, alone, errors


# One event through the core

def process_event(event, base, lags=LAGS, rotation_sign=1, kp=TRACK_KP, ki=TRACK_KI, tracking_sign=1,
                  empty_half_rule=True):
    """Return (result, symbols, details) for one event and its descriptor base."""
    common = {"number": event.number, "status": event.status, "offset": event.offset,
              "noise_a": event.noise_a, "noise_b": event.noise_b}
    details = {}
    if event.status != STATUS_OK:
        return Result(**common), [], details

    lag_low = base - event.offset
    details["lag_low"] = lag_low
    if not window_ok(lag_low):
        common["status"] = STATUS_WINDOW_ERROR
        return Result(**common), [], details

    # search and peak
    table = correlate(event.bank_a, event.bank_b, lag_low)
    (lag, k, c_re, c_im), best = find_peak(table, lag_low, lags)
    ties = sum(1 for value in table.values() if value[0] ** 2 + value[1] ** 2 == best)
    phase, magnitude = cordic(c_re, c_im, 22)
    power_a = unique_word_power(event.bank_a)

    # pilot and estimates
    fine = pilot(event.bank_a, event.bank_b, lag, k, rotation_sign, empty_half_rule)
    figures = estimates(power_a, magnitude, lag, event.noise_a, event.noise_b)

    # combine stream
    symbols, derotated, alone, errors = combine(event.bank_a, event.bank_b, lag, fine["theta0"], fine["inc"],
                                                figures["weight_a"], figures["weight_b"], figures["snr"],
                                                rotation_sign, kp, ki, tracking_sign)

    result = Result(snr=figures["snr"], delay=lag + event.offset, bin=k, phase=phase,
                    inc_fine=fine["inc_fine"], amp_a=figures["amp_a"], amp_b=figures["amp_b"],
                    weight_a=figures["weight_a"], alone=alone, **common)
    details.update(fine)
    details.update(figures)
    details.update({"lag": lag, "bin": k, "peak": (c_re, c_im), "peak_power": best,
                    "peak_ties": ties, "power_a": power_a,
                    "derotated": derotated, "errors": errors, "table": table})
    return result, symbols, details
