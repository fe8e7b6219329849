#!/usr/bin/env python3
# Illinois-BDM test case generator

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bdm_model as bdm

UNIT = 10000.0
QUEUE_DEPTH = 4
RATED_SPACING = 3072
GARBAGE_WORD = 0xA5A5A5A5


class AmbiguousTiming(Exception):
    pass


# Signal helpers

def qpsk(rng, count):
    scale = 1.0 / math.sqrt(2.0)
    return [complex(rng.choice((-scale, scale)), rng.choice((-scale, scale))) for _ in range(count)]


def quantize(value):
    i = max(-32768, min(32767, math.floor(value.real + 0.5)))
    q = max(-32768, min(32767, math.floor(value.imag + 0.5)))
    return (i, q)


def measure_snr(received, reference):
    """SNR of received against reference after a least-squares complex gain."""
    energy = sum(abs(x) ** 2 for x in reference)
    gain = sum(y * x.conjugate() for y, x in zip(received, reference)) / energy
    residual = sum(abs(y - gain * x) ** 2 for y, x in zip(received, reference))
    if residual == 0:
        return float("inf")
    return abs(gain) ** 2 * energy / residual


def decibels(ratio):
    return 10.0 * math.log10(ratio) if ratio > 0 else float("-inf")


# Core timing bounds

class CoreTiming:
    """Bounds, in clk_smp lines, on when the core frees each pair.

    The model can't know the core's cycle timing, so each question about a
    pair or the event queue is answered from the earliest and latest possible
    times. A question whose answer depends on the timing raises
    AmbiguousTiming, and the case must then be laid out differently.
    """

    def __init__(self, pair_min, pair_max, desc_line=0, holds=None, margin=32, pop=200, quick=100,
                 tail=300, held=12):
        self.pair_min = pair_min
        self.pair_max = pair_max
        self.desc_line = desc_line
        self.holds = holds or {}
        self.margin = margin
        self.pop = pop
        self.quick = quick
        self.tail = tail
        self.held = held
        self.claims = set()
        self.event = {}
        self.start = {}
        self.finish = {}
        self.release = {}

    def opened(self, number, line, dropped):
        if not dropped:
            self.claims.add(number)

    def closed(self, number, line, long):
        self.event[number] = (line, line + self.margin)
        if number < QUEUE_DEPTH:
            desc = (self.desc_line, self.desc_line + self.margin)
        else:
            earlier = number - QUEUE_DEPTH
            desc = (max(self.desc_line, self.start[earlier][0]),
                    max(self.desc_line, self.finish[earlier][1] + self.pop))
        previous = self.finish.get(number - 1, (0, 0))
        start = (max(self.event[number][0], desc[0], previous[0]),
                 max(self.event[number][1], desc[1], previous[1]))
        duration = (self.pair_min, self.pair_max) if long else (0, self.quick)
        finish = (start[0] + duration[0], start[1] + duration[1])
        if number in self.holds:
            until = self.holds[number]
            if start[1] + self.pair_max + self.margin >= until:
                raise AmbiguousTiming("burst %d may finish before its dec_ready hold" % number)
            finish = (max(finish[0], until + self.held), max(finish[1], until + self.tail))
        self.start[number] = start
        self.finish[number] = finish
        self.release[number] = (finish[0], finish[1] + self.margin)

    def pair_free(self, line):
        possibly = 0
        certainly = 0
        for number in self.claims:
            if number not in self.release:
                possibly += 1
                certainly += 1
                continue
            earliest, latest = self.release[number]
            if latest + self.margin >= line:
                possibly += 1
            if earliest >= line + self.margin:
                certainly += 1
        if possibly < 2:
            return True
        if certainly >= 2:
            return False
        raise AmbiguousTiming("pair state at line %d depends on core timing" % line)

    def popped(self, number, line):
        earliest, latest = self.start[number]
        if latest + self.margin < line:
            return True
        if earliest >= line + self.margin:
            return False
        raise AmbiguousTiming("event %d may or may not have left the queue at line %d" % (number, line))

    def outcome_before(self, number, boundary, search_min):
        """True if the result is out before the boundary, False if it can't be."""
        if self.finish[number][1] + self.pop < boundary:
            return True
        if self.start[number][0] + search_min > boundary + self.margin:
            return False
        raise AmbiguousTiming("burst %d may or may not finish before line %d" % (number, boundary))


# Burst plans and segments

class Burst:
    def __init__(self, base, delay=0, offset=0, freq=0.0, phase=0.0, a_power=1.0, b_power=0.5,
                 a_noise=0.05, b_noise=0.05, a_start=True, b_start=True, a_signal=True, b_signal=True,
                 spacing=RATED_SPACING, a_gap_noise=None, b_gap_noise=None, ignored=False, note=""):
        self.base = base
        self.delay = delay
        self.offset = offset
        self.freq = freq
        self.phase = phase
        self.a_power = a_power
        self.b_power = b_power
        self.a_noise = a_noise
        self.b_noise = b_noise
        self.a_start = a_start
        self.b_start = b_start
        self.a_signal = a_signal
        self.b_signal = b_signal
        self.spacing = spacing
        self.a_gap_noise = a_gap_noise
        self.b_gap_noise = b_gap_noise
        self.ignored = ignored
        self.note = note


class Segment:
    def __init__(self, bursts, lead=800, trail=256, desc_line=0, cut=None, reset=None,
                 gaps=None, holds=None):
        self.bursts = bursts
        self.lead = lead
        self.trail = trail
        self.desc_line = desc_line
        self.cut = cut
        self.reset = reset
        self.gaps = gaps or []
        self.holds = holds or {}


class Case:
    def __init__(self, name, summary, segments, spacing_hint=0, extra=None):
        self.name = name
        self.summary = summary
        self.segments = segments
        self.spacing_hint = spacing_hint
        self.extra = extra or []


# Stream synthesis

def synthesize(segment, rng):
    starts = []
    position = segment.lead
    for index, burst in enumerate(segment.bursts):
        if index > 0:
            position += burst.spacing
        starts.append(position)

    # size the stream to cover every copy
    end = segment.lead
    for burst, at in zip(segment.bursts, starts):
        end = max(end, at + bdm.BANK_SIZE, at + burst.delay + bdm.BANK_SIZE, at + burst.offset + bdm.BANK_SIZE)
    length = end + segment.trail
    if segment.cut is not None:
        length = segment.cut

    # set noise levels from the gap before each burst
    levels = []
    region = 0
    for burst, at in zip(segment.bursts, starts):
        levels.append((region, burst, at))
        region = max(at + bdm.BANK_SIZE, at + burst.delay + bdm.BANK_SIZE, at + burst.offset + bdm.BANK_SIZE)

    # add noise, at the gap level outside each beam's copy where one is given
    a_stream = []
    b_stream = []
    level = 0
    for i in range(length):
        while level + 1 < len(levels) and levels[level + 1][0] <= i:
            level += 1
        _, burst, at = levels[level]
        a_noise = burst.a_noise
        if burst.a_gap_noise is not None and not at <= i < at + bdm.BANK_SIZE:
            a_noise = burst.a_gap_noise
        b_noise = burst.b_noise
        if burst.b_gap_noise is not None and not at + burst.delay <= i < at + burst.delay + bdm.BANK_SIZE:
            b_noise = burst.b_gap_noise
        a_sigma = UNIT * math.sqrt(a_noise / 2.0)
        b_sigma = UNIT * math.sqrt(b_noise / 2.0)
        a_stream.append(complex(rng.gauss(0.0, a_sigma), rng.gauss(0.0, a_sigma)))
        b_stream.append(complex(rng.gauss(0.0, b_sigma), rng.gauss(0.0, b_sigma)))

    # add the bursts
    a_flags = set()
    b_flags = set()
    truth = []
    for burst, at in zip(segment.bursts, starts):
        symbols = qpsk(rng, bdm.BANK_SIZE)
        a_amplitude = UNIT * math.sqrt(burst.a_power)
        b_amplitude = UNIT * math.sqrt(burst.b_power)
        for n, symbol in enumerate(symbols):
            if burst.a_signal and at + n < length:
                a_stream[at + n] += a_amplitude * symbol
            rotation = cmath.exp(2j * math.pi * (burst.phase + burst.freq * n))
            if burst.b_signal and 0 <= at + burst.delay + n < length:
                b_stream[at + burst.delay + n] += b_amplitude * symbol * rotation
        if burst.a_start:
            a_flags.add(at)
        if burst.b_start:
            b_flags.add(at + burst.offset)
        truth.append({"at": at, "symbols": symbols})

    # place samples on lines, with invalid lines where asked
    gaps = dict(segment.gaps)
    lines = []
    line_of = []
    for i in range(length):
        for _ in range(gaps.get(i, 0)):
            word_a = rng.getrandbits(32) ^ GARBAGE_WORD
            word_b = rng.getrandbits(32) ^ GARBAGE_WORD
            lines.append((0, rng.getrandbits(1), bdm.unpack_iq(word_a), 0, rng.getrandbits(1),
                          bdm.unpack_iq(word_b)))
        line_of.append(len(lines))
        lines.append((1, int(i in a_flags), quantize(a_stream[i]), 1, int(i in b_flags), quantize(b_stream[i])))
    return lines, line_of, truth


# Model run of one case

class Outcome:
    def __init__(self):
        self.lines = []
        self.segment_starts = []
        self.descriptors = []
        self.segment_descriptors = []
        self.results = []
        self.symbols = []
        self.segment_counts = []
        self.reports = []
        self.holds = []
        self.desc_lines = []


def run_case(case, lags, pair_max, pair_min, search_min, seed):
    rng = random.Random(seed)
    outcome = Outcome()
    for index, segment in enumerate(case.segments):
        lines, line_of, truth = synthesize(segment, rng)
        desc_line = line_of[segment.desc_line] if segment.desc_line else 0
        outcome.desc_lines.append(desc_line)
        holds = {number: line_of[sample] for number, (_, sample) in segment.holds.items()}
        timing = CoreTiming(pair_min, pair_max, desc_line, holds)
        front = bdm.FrontEnd(timing.pair_free, timing.popped)

        # find each burst by the line of its first start
        burst_at_line = {}
        for position, (burst, start) in enumerate(zip(segment.bursts, truth)):
            firsts = [start["at"]] if burst.a_start else []
            if burst.b_start:
                firsts.append(start["at"] + burst.offset)
            burst_at_line[line_of[min(firsts)]] = position
        burst_of = {}

        def opened(number, line, dropped):
            burst_of[number] = burst_at_line[line]
            timing.opened(number, line, dropped)

        front.on_open = opened

        # run capture and bank control
        events = []
        for number, line in enumerate(lines):
            event = front.step(number, *line)
            if event is None:
                continue
            base = segment.bursts[burst_of[event.number]].base
            long = event.status == bdm.STATUS_OK and bdm.window_ok(base - event.offset)
            timing.closed(event.number, event.end_line, long)
            events.append(event)

        # hold the model to the plan of ignored starts
        numbered = set(burst_of.values())
        for position, burst in enumerate(segment.bursts):
            if burst.ignored == (position in numbered):
                raise ValueError("case %s segment %d burst %d: planned %s, but the model %s it" % (
                    case.name, index, position, "ignored" if burst.ignored else "numbered",
                    "numbered" if burst.ignored else "ignored"))

        # keep only results that certainly leave before the reset
        boundary = len(lines) if segment.cut is not None or segment.reset else None
        first_line = len(outcome.lines)
        bases = [burst.base for burst in segment.bursts if not burst.ignored]
        outcome.segment_starts.append(first_line)
        outcome.segment_descriptors.append((len(outcome.descriptors), len(outcome.descriptors) + len(bases)))
        outcome.descriptors.extend(bases)
        outcome.lines.extend(lines)
        results = 0
        symbols = 0
        for event in events:
            if boundary is not None and not timing.outcome_before(event.number, boundary, search_min):
                if segment.cut is None:
                    raise AmbiguousTiming("burst %d can't be out before the reset" % event.number)
                continue
            position = burst_of[event.number]
            burst = segment.bursts[position]
            result, burst_symbols, details = bdm.process_event(event, burst.base, lags)
            if details.get("peak_ties", 1) > 1:
                raise AmbiguousTiming("burst %d has a tied peak, so the pass order decides it" % event.number)
            if event.number in segment.holds:
                after, sample = segment.holds[event.number]
                outcome.holds.append((len(outcome.symbols) + after, first_line + line_of[sample],
                                      event.number, index))
            outcome.results.append(result)
            outcome.symbols.extend(burst_symbols)
            results += 1
            symbols += len(burst_symbols)
            outcome.reports.append(report_line(index, event, burst, result, details,
                                               truth[position], first_line))
        outcome.segment_counts.append((results, symbols))
    return outcome


def report_line(segment, event, burst, result, details, truth, first_line):
    text = "  seg %d burst %d %-12s s=%4d" % (segment, event.number, bdm.STATUS_NAMES[result.status],
                                                event.offset)
    if result.status != bdm.STATUS_OK:
        text += " noise_a=%d noise_b=%d" % (event.noise_a, event.noise_b)
        return text + (" (%s)" % burst.note if burst.note else "")
    combined, a_alone, b_alone = output_snr(event, details, truth)
    text += " delay=%d (planted %d) bin=%d inc_fine=%d alone=%d snr=%.2f dB" % (
        result.delay, burst.delay, result.bin, result.inc_fine, result.alone,
        decibels(result.snr / 256.0))
    text += " measured A %.2f B %.2f combined %.2f dB" % (decibels(a_alone), decibels(b_alone),
                                                          decibels(combined))
    return text + (" (%s)" % burst.note if burst.note else "")


def output_snr(event, details, truth):
    """Measured SNR of beam A, derotated beam B and the weighted sum, where B is present."""
    weight_a = details["weight_a"]
    weight_b = details["weight_b"]
    a_values = []
    b_values = []
    sums = []
    reference = []
    for n, b in enumerate(details["derotated"]):
        if b is None:
            continue
        a = bdm.x12(event.bank_a[n])
        a_values.append(complex(*a))
        b_values.append(complex(*b))
        sums.append(complex(weight_a * a[0] + weight_b * b[0], weight_a * a[1] + weight_b * b[1]))
        reference.append(truth["symbols"][n])
    if len(reference) < 16:
        return float("nan"), float("nan"), float("nan")
    return measure_snr(sums, reference), measure_snr(a_values, reference), measure_snr(b_values, reference)


# Case files

def write_case(case, outcome, root):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)

    def write(name, values, digits):
        with open(os.path.join(folder, name), "w") as handle:
            for value in values:
                handle.write("%0*x\n" % (digits, value))

    samples = []
    for a_valid, a_start, a_data, b_valid, b_start, b_data in outcome.lines:
        top = (a_start << 3) | (a_valid << 2) | (b_start << 1) | b_valid
        samples.append((top << 64) | (bdm.pack_iq(b_data) << 32) | bdm.pack_iq(a_data))
    write("samples.hex", samples, 17)
    write("descriptors.hex", [base & 0xFFF for base in outcome.descriptors], 3)
    write("results.hex", [result.value() for result in outcome.results], 64)
    write("symbols.hex", [symbol.value() for symbol in outcome.symbols], 13)
    write("segments.hex", outcome.segment_starts, 8)
    write("meta.hex", [len(outcome.lines), len(outcome.descriptors), len(outcome.results),
                       len(outcome.symbols), len(case.segments), case.spacing_hint], 8)

    with open(os.path.join(folder, "case.txt"), "w") as handle:
        handle.write("Generated by model/make_cases.py. Do not edit these files by hand.\n")
        for line in case.summary:
            handle.write(line + "\n")
        for index, segment in enumerate(case.segments):
            start = outcome.segment_starts[index]
            end = (outcome.segment_starts[index + 1] if index + 1 < len(case.segments)
                   else len(outcome.lines))
            low, high = outcome.segment_descriptors[index]
            results, symbols = outcome.segment_counts[index]
            text = "Segment %d: sample lines %d to %d, descriptor lines %d to %d, expected results %d, " \
                   "expected symbols %d." % (index, start, end - 1, low, high - 1, results, symbols)
            handle.write(text + "\n")
            if segment.desc_line:
                handle.write("Segment %d: write no descriptor before sample line %d has been applied, then fill "
                             "the queue and push one more each time a result is popped.\n"
                             % (index, start + outcome.desc_lines[index]))
            else:
                handle.write("Segment %d: write its descriptors, up to four, before its first sample line, then "
                             "push one more each time a result is popped.\n" % index)
            if segment.reset:
                handle.write("Segment %d: its expected results and symbols are all out before its last sample "
                             "line. After that line, apply %s, then enable again. The outcome is the same for "
                             "any single reset input.\n" % (index, segment.reset))
        for symbol_line, until, number, index in outcome.holds:
            handle.write("dec_ready: hold low from the moment symbol line %d (burst %d of segment %d) is "
                         "taken until sample line %d has been applied, and high at every other time.\n"
                         % (symbol_line, number, index, until))
        if not outcome.holds:
            handle.write("dec_ready: hold high throughout.\n")
        for line in case.extra:
            handle.write(line + "\n")
        handle.write("Not compared: result word 7 (core cycle count) of every result. Every other bit is "
                     "compared.\n")
        handle.write("After the last sample line, drive both valid inputs low and wait for every expected "
                     "result and symbol.\n")


# Case definitions

def workload_case(rng):
    bursts = []
    for number in range(8):
        delay = rng.randint(-40, 60)
        offset = rng.randint(-20, 20)
        lag = delay - offset
        lag_low = max(-64, lag - rng.randint(5, 58))
        base = lag_low + offset
        bursts.append(Burst(base=base, delay=delay, offset=offset, freq=rng.uniform(-0.006, 0.006),
                            phase=rng.random(), a_power=rng.uniform(0.5, 1.0), b_power=rng.uniform(0.2, 1.0),
                            a_noise=0.05, b_noise=0.08))
    summary = ["Sustained load: eight burst pairs at the rated spacing of 3,072 clk_smp cycles "
               "(one pair every 6,144 clk_core cycles), no burst dropped.",
               "Print FIGURE cycles_per_pair from this run."]
    return Case("workload", summary, [Segment(bursts, lead=800)], spacing_hint=RATED_SPACING)


def unequal_snr_case(rng):
    first = dict(a_power=1.0, a_noise=0.1, b_power=0.1, b_noise=0.1)
    second = dict(a_power=0.625, a_noise=0.475, b_power=0.16, b_noise=0.04)
    bursts = []
    for number, levels in enumerate((first, second, first, second)):
        delay = rng.randint(-30, 30)
        offset = rng.randint(-10, 10)
        bursts.append(Burst(base=delay - 31, delay=delay, offset=offset, freq=rng.uniform(-0.005, 0.005),
                            phase=rng.random(), **levels))
    summary = ["Unequal beam SNR: bursts 0 and 2 have beam A signal 1.0 noise 0.1 and beam B signal 0.1 "
               "noise 0.1, bursts 1 and 3 beam A 0.625 and 0.475 and beam B 0.16 and 0.04 (powers, "
               "1.0 is 10,000 rms on the 16-bit samples).",
               "Both give the same unique-word power and peak, so the weights and SNR rest on the noise "
               "trackers."]
    return Case("unequal_snr", summary, [Segment(bursts, lead=800)], spacing_hint=RATED_SPACING)


def edge_lags_case(rng):
    # delay = L + s, base = lag_low + s
    # A fixed frequency replaces the drawn one after the draw, so that the other bursts keep their values
    layout = [
        (-40, -40, 10, None, "lowest lag, negative"),
        (63, 0, -3, 3, "highest lag, positive, in bin 3, beam B leaves the bank at the end"),
        (20, 20, 0, None, "lowest lag, positive"),
        (-1, -64, 7, None, "highest lag, negative, lowest window"),
        (-64, -64, -5, None, "lowest lag of the lowest window"),
        (895, 832, 2, None, "highest lag of the highest window"),
    ]
    bursts = []
    for lag, lag_low, offset, fixed_freq, note in layout:
        freq = rng.choice((-3, -1, 1, 3)) / 512.0
        if fixed_freq is not None:
            freq = fixed_freq / 512.0
        bursts.append(Burst(base=lag_low + offset, delay=lag + offset, offset=offset,
                            freq=freq, phase=rng.random(),
                            a_power=0.8, b_power=0.6, a_noise=0.04, b_noise=0.04, note=note))
    summary = ["Peaks at the window edges: the lowest and highest lag of the window with both signs of lag, "
               "the lowest (-64) and highest (832) bank lag of a window, and lags at which n + L leaves "
               "the bank during the combine stream, so beam A alone is sent there.",
               "Burst 1 peaks at the highest lag in bin 3, the last lane of the last pass that the peak "
               "search scans."]
    return Case("edge_lags", summary, [Segment(bursts, lead=768)], spacing_hint=RATED_SPACING)


def drops_case(rng):
    def plain(base, delay, offset, **extra):
        return Burst(base=base, delay=delay, offset=offset, freq=rng.uniform(-0.005, 0.005), phase=rng.random(),
                     a_power=0.8, b_power=0.5, a_noise=0.05, b_noise=0.05, **extra)

    bursts = [
        plain(-20, 5, 5),
        plain(100, 12, 0, b_start=False, b_signal=False, spacing=1800),
        plain(-30, -7, -7, spacing=1800),
        plain(40, 3, 2, a_start=False, a_signal=False, spacing=5200),
        plain(-10, 64, 64, spacing=1800),
        plain(40, 73, 63, spacing=2000),
        plain(120, 140, -63, spacing=1800),
        plain(500, 63, 63, spacing=2700),
    ]
    # hold the combine of burst 5 so that burst 7 finds both pairs busy
    hold_start = bursts_start(bursts, 800, 7) + 20
    segment = Segment(bursts, lead=800, trail=1500, desc_line=bursts_start(bursts, 800, 2) + 1600,
                      holds={5: (999, hold_start)})
    summary = ["Lost and late beams and dropped bursts, with every result checked against its descriptor.",
               "Burst 0 is normal. Burst 1 has no beam B start (MISSING_B). Burst 2 starts while both pairs "
               "wait for descriptors, so it is dropped with s = -7.",
               "Burst 3 has no beam A start (MISSING_A). In burst 4 beam B starts after 64 samples "
               "(MISSING_B). Bursts 5 and 6 join at s = 63 and s = -63.",
               "Burst 7 starts 20 lines before dec_ready rises again, while burst 5 still has 24 symbols to "
               "send and burst 6 waits, so it is dropped. The pair of burst 5 is then released, most likely "
               "between the two starts of burst 7, and beam B (s = 63) must still join the dropped burst "
               "wherever the release falls. No start follows, and the DROPPED result must still come out."]
    return Case("drops", summary, [segment])


def bursts_start(bursts, lead, index):
    position = lead
    for number in range(1, index + 1):
        position += bursts[number].spacing
    return position


def freq_between_bins_case(rng):
    layout = [0.0, 2.0 / 512, -2.0 / 512, 1.7 / 512]
    bursts = []
    for freq in layout:
        delay = rng.randint(-20, 40)
        offset = rng.randint(-15, 15)
        bursts.append(Burst(base=delay - 30, delay=delay, offset=offset, freq=freq, phase=rng.random(),
                            a_power=0.8, b_power=0.7, a_noise=0.03, b_noise=0.03))
    gaps = [(rng.randint(10, 11000), rng.randint(1, 6)) for _ in range(60)]
    summary = ["Frequency offsets midway between bins (0, +1/256 and -1/256 cycle per sample) and at "
               "1.7/512, so the pilot pass must correct half a bin.",
               "Both valid inputs drop together on some lines inside and outside bursts, and those lines carry "
               "garbage data and random start bits that must be ignored."]
    return Case("freq_between_bins", summary, [Segment(bursts, lead=800, gaps=gaps)])


def start_offset_case(rng):
    bursts = [
        Burst(base=10, delay=40, offset=40, freq=1.0 / 512, phase=0.3, a_power=0.8, b_power=0.6,
              a_noise=0.04, b_noise=0.04),
        Burst(base=-20, delay=40, offset=40, freq=-0.004, phase=0.7, a_power=0.8, b_power=0.6,
              a_noise=0.04, b_noise=0.04),
        Burst(base=35, delay=40, offset=40, freq=0.002, phase=0.1, a_power=0.8, b_power=0.6,
              a_noise=0.04, b_noise=0.04),
    ]
    summary = ["Beam B's copy arrives 40 samples after beam A's and both start markers are exact (s = 40, "
               "L = 0), with bases 10, -20 and 35 around it. Every delay must be 40."]
    return Case("start_offset", summary, [Segment(bursts, lead=800)], spacing_hint=RATED_SPACING)


def window_error_case(rng):
    layout = [
        (833 + 5, 5, 10, "lag_low 833"),
        (-65 - 3, -3, -30, "lag_low -65"),
        (-64 + 4, 4, -40, "lag_low -64, allowed"),
        (832 - 2, -2, 850, "lag_low 832, allowed"),
        (2047, -6, 10, "largest base"),
        (-2048, 6, 10, "smallest base"),
    ]
    bursts = []
    for base, offset, delay, note in layout:
        bursts.append(Burst(base=base, delay=delay, offset=offset, freq=0.001, phase=rng.random(),
                            a_power=0.8, b_power=0.6, a_noise=0.04, b_noise=0.04, note=note))
    summary = ["Window check: bank lags lag_low = base - s of 833 and -65 and the 12-bit base extremes give "
               "WINDOW_ERROR, while -64 and 832 are searched."]
    return Case("window_error", summary, [Segment(bursts, lead=800)], spacing_hint=RATED_SPACING)


def reset_mid_burst_case(rng):
    def plain(base, delay, offset):
        return Burst(base=base, delay=delay, offset=offset, freq=rng.uniform(-0.005, 0.005), phase=rng.random(),
                     a_power=0.8, b_power=0.5, a_noise=0.05, b_noise=0.05)

    first = [plain(-10, 12, 3), plain(0, 25, -4), plain(-30, -5, 0)]
    for burst in first[1:]:
        burst.spacing = 4200
    cut = 800 + 2 * 4200 + 500
    segments = [
        Segment(first, lead=800, cut=cut, reset="rst_smp_n"),
        Segment([plain(-40, -12, 8), plain(10, 33, -9)], lead=600, cut=600 + 4200 + 500, reset="hresetn"),
        Segment([plain(-25, 0, 0), plain(5, 30, 11)], lead=600),
    ]
    segments[1].bursts[1].spacing = 4200
    segments[2].bursts[1].spacing = 3072
    summary = ["Resets in mid-traffic: segment 0 is cut in the middle of burst 2's capture, segment 1 in the "
               "middle of burst 1's capture, and segment 2 is fresh traffic.",
               "Burst numbers and noise estimates restart from 0 after each reset."]
    return Case("reset_mid_burst", summary, segments)


def reset_mid_search_case(rng):
    def plain(base, delay, offset):
        return Burst(base=base, delay=delay, offset=offset, freq=rng.uniform(-0.005, 0.005), phase=rng.random(),
                     a_power=0.8, b_power=0.5, a_noise=0.05, b_noise=0.05)

    first = [plain(-10, 12, 3), plain(0, 25, -4)]
    first[1].spacing = 4200
    cut = 800 + 4200 + bdm.BANK_SIZE + 300
    segments = [
        Segment(first, lead=800, cut=cut, reset="rst_core_n"),
        Segment([plain(-40, -12, 8), plain(10, 33, -9)], lead=600),
    ]
    summary = ["Reset of the core while a search runs: segment 0 is cut 300 lines after burst 1 is "
               "captured, so burst 1 gives no result and no symbol. Segment 1 is fresh traffic from burst 0."]
    return Case("reset_mid_search", summary, segments)


def low_level_case(rng):
    def plain(a_power, a_noise, b_power, b_noise, note):
        delay = rng.randint(-30, 30)
        offset = rng.randint(-10, 10)
        return Burst(base=delay - 31, delay=delay, offset=offset, freq=rng.uniform(-0.005, 0.005),
                     phase=rng.random(), a_power=a_power, a_noise=a_noise, b_power=b_power, b_noise=b_noise,
                     note=note)

    # Place mean_a two below a square, where the floor of the root shows every low bit of P_A. A noise-free
    # QPSK burst at 16 * v on each component rounds to exactly v in 12 bits, so mean_a is 2 * v * v and N_A is 0.
    def noise_free(component):
        return 2.0 * (component / UNIT) ** 2

    bursts = [
        plain(0.02, 0.002, 0.8, 0.05, "beam A 16 dB down"),
        plain(noise_free(16 * 41), 0.0, 0.8, 0.05, "beam A noise-free, mean_a 3,362"),
        plain(0.8, 0.05, 0.01, 0.002, "beam B 19 dB down"),
        plain(noise_free(16 * 239), 0.0, 0.6, 0.05, "beam A noise-free, mean_a 114,242"),
        plain(0.005, 0.0005, 0.8, 0.05, "beam A 22 dB down"),
    ]
    summary = ["Low levels: beam A 16 dB and 22 dB below its usual power of 0.8, where its 6-bit search "
               "samples are mostly 0 and +-1, and beam B 19 dB down in burst 2.",
               "Bursts 1 and 3 have a noise-free beam A at 656 and 3,824 on each component, so N_A is 0 and the "
               "divisors take max(N_A, 1), and mean_a is 3,362 and 114,242, two below 58 and 338 squared. Every "
               "low bit of the unique-word power then shows in amp_a."]
    return Case("low_level", summary, [Segment(bursts, lead=800)], spacing_hint=RATED_SPACING)


def queue_full_start_case(rng):
    def plain(base, delay, spacing, **extra):
        return Burst(base=base, delay=delay, offset=0, freq=rng.uniform(-0.005, 0.005), phase=rng.random(),
                     a_power=0.8, b_power=0.5, a_noise=0.05, b_noise=0.05, spacing=spacing, **extra)

    lead = 600
    spacing = bdm.BANK_SIZE + 30
    segments = []
    for edge, first_bases, hold, trail in ((1, (-20, -30), 3600, 6000), (2, (900, -100), 800, 256)):
        bursts = [
            plain(first_bases[0], 7, spacing),
            plain(first_bases[1], -5, spacing),
            plain(-10, 3, spacing, note="no pair free"),
            plain(-25, -2, spacing, note="no pair free, fills the event queue"),
            Burst(base=0, delay=0, spacing=bdm.BANK_SIZE - 1 + edge, freq=0.002, phase=rng.random(), a_power=0.1,
                  b_power=0.1, a_noise=0.05, b_noise=0.05, ignored=True),
            plain(-15, 9, bdm.BANK_SIZE - 1 + 150),
        ]
        ignored_end = bursts_start(bursts, lead, 4) + bdm.BANK_SIZE

        # Hold the lines between the ignored burst and the next one invalid, so that the next burst's noise
        # estimates still cover the ignored samples while it waits for a free pair.
        segments.append(Segment(bursts, lead=lead, trail=trail, desc_line=ignored_end + 16,
                                gaps=[(ignored_end + 80, hold)], reset="rst_smp_n" if edge == 1 else None))
    summary = ["Start while the event queue is full: bursts 0 to 3 arrive before any descriptor, 30 samples "
               "apart. Bursts 0 and 1 take both pairs, 2 and 3 are dropped, and their four events fill the "
               "queue.",
               "A weaker burst then starts in both beams on the first clk_smp edge after the last sample of "
               "burst 3 (segment 0) or on the second edge (segment 1). It must be ignored, so it takes no "
               "number and its samples count as noise.",
               "Descriptors follow, and the next burst, which arrives once a pair is free, must be burst 4. "
               "Its noise estimates include the ignored samples. In segment 1 the descriptors of bursts 0 "
               "and 1 put the window outside the bank, so both pairs come back at once and burst 4 follows "
               "sooner."]
    return Case("queue_full_start", summary, segments)


def negative_lags_case(rng):
    # (bank lag, lag_low, gap before the burst)
    layout = [(-60, -64, 0), (-36, -60, 1300), (-10, -40, 1300), (40, 10, 2100)]
    bursts = []
    for lag, lag_low, gap in layout:
        bursts.append(Burst(base=lag_low, delay=lag, offset=0, freq=-1.0 / 256, phase=rng.random(), a_power=0.36,
                            b_power=0.36, a_noise=0.00125, b_noise=0.00125, spacing=bdm.BANK_SIZE + gap,
                            note="L = %d" % lag))

    # Beam B's copy starts up to 60 samples before its start marker. The lead and gaps keep those samples
    # in the noise tracker's unfinished group at every start, so that noise_b stays the noise alone.
    summary = ["Negative bank lags: beam B carries each symbol 60, 36 and 10 samples before beam A, with both "
               "starts on the same cycle (s = 0), and 40 samples after it in burst 3.",
               "Both beams have amplitude 6,000 with noise 250 rms per component, and beam B is offset by "
               "-1/256 cycle per sample, midway between bins 0 and 1. The pilot must run from n0 = -L, so "
               "that inc_fine and theta0 are right, and amp_b must divide the peak by the 128 + L products that "
               "lie in the bank."]
    return Case("negative_lags", summary, [Segment(bursts, lead=600)])


def weak_beam_a_case(rng):
    # (true delay, phase increment of beam B per sample)
    layout = [(100, 128 + 40), (250, -128 - 48), (400, 128 - 24)]
    bursts = []
    gap = 1300
    previous = 0
    for delay, increment in layout:
        bursts.append(Burst(base=delay - 20, delay=delay, offset=0, freq=increment / 65536.0, phase=rng.random(),
                            a_power=0.0036, a_noise=0.0128, a_gap_noise=0.02, b_power=0.64, b_noise=0.0008,
                            spacing=previous + bdm.BANK_SIZE + gap))
        previous = delay
    summary = ["Weak beam A: beam A has amplitude 600 with noise 800 rms per component in the burst and 1,000 rms "
               "in the 1,300 samples before it, so amp_a is 0. Beam B has amplitude 8,000 with noise 200 rms, "
               "in bins 1 and 2 with a residual of up to 48 phase units per sample.",
               "Both starts are on the same cycle (s = 0), and the true delays are 100, 250 and 400. Beam B "
               "takes the whole weight, and snr comes from beam B alone."]
    return Case("weak_beam_a", summary, [Segment(bursts, lead=gap)])


def missed_window_case(rng):
    # (true delay, phase increment of beam B per sample)
    layout = [(200, -128 + 36), (350, -128 - 52), (500, -128 + 12)]
    bursts = []
    gap = 1300
    previous = 0
    for delay, increment in layout:
        bursts.append(Burst(base=delay + 100, delay=delay, offset=0, freq=increment / 65536.0, phase=rng.random(),
                            a_power=0.36, a_noise=0.0018, b_power=0.36, b_noise=0.0018,
                            spacing=previous + bdm.BANK_SIZE + gap))
        previous = delay
    summary = ["Missed window: both beams have amplitude 6,000 with noise 300 rms per component (23.0 dB), and beam "
               "B carries beam A's symbols at a constant phase, in bin 1 with a residual of up to 52 phase units "
               "per sample.",
               "Both starts are on the same cycle (s = 0), and the true delays are 200, 350 and 500. The bases are "
               "300, 450 and 600, so the window covers delays 100 to 163 above the true one and holds no copy of "
               "beam B. The peak is one of noise, so beam B keeps under a quarter of the weight, and the combined "
               "symbols lose 8 to 10 dB on beam A alone instead of the 22 dB of an even split."]
    return Case("missed_window", summary, [Segment(bursts, lead=gap)])


CASES = [workload_case, unequal_snr_case, edge_lags_case, drops_case, freq_between_bins_case,
         start_offset_case, window_error_case, reset_mid_burst_case, reset_mid_search_case,
         low_level_case, queue_full_start_case, negative_lags_case, weak_beam_a_case, missed_window_case]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                                                      "cases"))
    parser.add_argument("--lags", type=int, default=bdm.LAGS)
    parser.add_argument("--pair-max", type=int, default=3300,
                        help="longest captured pair in clk_smp cycles")
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()

    for index, factory in enumerate(CASES):
        rng = random.Random(1000 + index)
        case = factory(rng)
        if arguments.only and case.name not in arguments.only:
            continue
        print("case %s" % case.name, flush=True)
        outcome = run_case(case, arguments.lags, arguments.pair_max, pair_min=1400, search_min=1000,
                           seed=2000 + index)
        for line in outcome.reports:
            print(line, flush=True)
        write_case(case, outcome, arguments.out)
        print("  wrote %d sample lines, %d results, %d symbols" % (len(outcome.lines), len(outcome.results),
                                                                 len(outcome.symbols)), flush=True)


if __name__ == "__main__":
    main()
