#!/usr/bin/env python3
# Illinois-BDM model self-test

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bdm_model as bdm
from make_cases import UNIT, decibels, measure_snr, qpsk, quantize

ROTATION_SIGN = 1
TRACKING_SIGN = 1
TRACK_SHIFTS = (bdm.TRACK_KP, bdm.TRACK_KI)
TRACKING_LIMIT = 25.0
EMPTY_HALF_RULE = True

# The 6-bit search samples and a residual of half a bin take up to 12% off the peak's magnitude.
AMPLITUDE_TOLERANCE = 0.15

# In a window without beam B's copy, the noise peak keeps up to a fifth of the weight. The misaligned copy of
# beam B then costs the combined symbols up to 11.3 dB on beam A alone at 23 dB.
MISSED_WINDOW_LOSS_DB = 12.0


# Burst synthesis

def make_banks(seed, lag, freq, phase, a_power, a_noise, b_power, b_noise):
    rng = random.Random(seed)
    symbols = qpsk(rng, bdm.BANK_SIZE)
    a_sigma = UNIT * math.sqrt(a_noise / 2.0)
    b_sigma = UNIT * math.sqrt(b_noise / 2.0)
    bank_a = []
    bank_b = []
    for i in range(bdm.BANK_SIZE):
        noise = complex(rng.gauss(0.0, a_sigma), rng.gauss(0.0, a_sigma))
        bank_a.append(quantize(UNIT * math.sqrt(a_power) * symbols[i] + noise))
    for i in range(bdm.BANK_SIZE):
        value = complex(rng.gauss(0.0, b_sigma), rng.gauss(0.0, b_sigma))
        n = i - lag
        if 0 <= n < bdm.BANK_SIZE:
            value += UNIT * math.sqrt(b_power) * symbols[n] * cmath.exp(2j * math.pi * (phase + freq * n))
        bank_b.append(quantize(value))

    # measure each beam's noise as the tracker would between bursts
    noise = []
    for sigma in (a_sigma, b_sigma):
        tracker = bdm.NoiseTracker()
        for _ in range(bdm.NOISE_GROUP):
            tracker.add(quantize(complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma))))
        noise.append(tracker.estimate)
    event = bdm.Event(0, bdm.STATUS_OK, 0, noise[0], noise[1], bank_a, bank_b, 0, 0)
    return event, symbols


def run_tracked(event, base):
    return bdm.process_event(event, base, rotation_sign=ROTATION_SIGN, kp=TRACK_SHIFTS[0], ki=TRACK_SHIFTS[1],
                             tracking_sign=TRACKING_SIGN, empty_half_rule=EMPTY_HALF_RULE)


def block_angles(event, details):
    """Phase of B' against A in degrees, over each block of 128 symbols."""
    angles = []
    for block in range(8):
        total = 0j
        for n in range(block * 128, block * 128 + 128):
            b = details["derotated"][n]
            if b is None:
                continue
            a = bdm.x12(event.bank_a[n])
            total += complex(*b) * complex(*a).conjugate()
        angles.append(math.degrees(cmath.phase(total)))
    return angles


def phase_error(measured, planted):
    return abs(((measured - planted + 32768) % 65536) - 32768)


def beam_snrs(event, symbols, outputs, derotated):
    """Measured SNR of beam A, derotated beam B and the combiner output where B is present."""
    present = [n for n in range(bdm.BANK_SIZE) if derotated[n] is not None]
    reference = [symbols[n] for n in present]
    a = [complex(*bdm.x12(event.bank_a[n])) for n in present]
    b = [complex(*derotated[n]) for n in present]
    y = [complex(outputs[n].i, outputs[n].q) for n in present]
    return measure_snr(a, reference), measure_snr(b, reference), measure_snr(y, reference)


# Checks

def test_clean_burst():
    lag = 17
    freq = 3.0 / 512
    phase = 0.2
    event, _ = make_banks(1, lag, freq, phase, 0.8, 0.001, 0.6, 0.001)
    result, symbols, details = bdm.process_event(event, -10, rotation_sign=ROTATION_SIGN)
    print("  clean burst: delay %d bin %d phase %d (planted %d, 3, %d) inc_fine %d" % (
        result.delay, result.bin, result.phase, lag, round(phase * 65536), result.inc_fine))
    assert result.status == bdm.STATUS_OK
    assert result.delay == lag
    assert result.bin == 3
    assert phase_error(result.phase, round(phase * 65536)) < 200
    assert abs(result.inc_fine) <= 2, "inc_fine %d on a burst that sits on its bin" % result.inc_fine
    assert result.alone == lag
    assert len(symbols) == bdm.BANK_SIZE and symbols[0].first and symbols[-1].last


def test_unequal_snr_weights():
    cases = [("A 1.0/0.1, B 0.1/0.1", (1.0, 0.1, 0.1, 0.1)),
             ("A 0.625/0.475, B 0.16/0.04", (0.625, 0.475, 0.16, 0.04))]
    freq = 1.0 / 512
    phase = 0.3
    lag = 5
    for name, levels in cases:
        gains = []
        tracked_gains = []
        for seed in range(4):
            event, symbols = make_banks(10 + seed, lag, freq, phase, *levels)
            result, _, details = bdm.process_event(event, -20, rotation_sign=ROTATION_SIGN)
            assert result.delay == lag

            # combine with the model's weights on the planted phase, which isolates the weights
            theta = round(phase * 65536)
            increment = round(freq * 65536)
            outputs, derotated, _, _ = bdm.combine(event.bank_a, event.bank_b, lag, theta, increment,
                                                details["weight_a"], details["weight_b"], details["snr"],
                                                ROTATION_SIGN, tracking_sign=0)
            snr_a, snr_b, snr_y = beam_snrs(event, symbols, outputs, derotated)

            # the same through the pilot and the tracking, for the record
            _, tracked, tracked_details = run_tracked(event, -20)
            end_a, end_b, end_y = beam_snrs(event, symbols, tracked, tracked_details["derotated"])
            print("  %s seed %d: weight_a %d snr field %.2f dB, A %.2f B %.2f combined %.2f dB, "
                  "tracked B %.2f combined %.2f dB (inc_fine %d)" % (
                      name, seed, details["weight_a"], decibels(details["snr"] / 256.0), decibels(snr_a),
                      decibels(snr_b), decibels(snr_y), decibels(end_b), decibels(end_y), details["inc_fine"]))
            gains.append(decibels(snr_y) - decibels(max(snr_a, snr_b)))
            tracked_gains.append(decibels(end_y) - decibels(max(snr_a, snr_b)))
        assert min(gains) > 0.0, "combined SNR below the better beam in %s" % name
        assert min(tracked_gains) > 0.0, "tracked combined SNR below the better beam in %s" % name


def test_frequency_between_bins():
    lag = 9
    phase = 0.65
    for freq in (0.0, 2.0 / 512, -2.0 / 512):
        event, _ = make_banks(30, lag, freq, phase, 0.8, 0.0005, 0.7, 0.0005)
        result, symbols, details = run_tracked(event, -40)
        assert result.delay == lag

        worst = max(abs(angle) for angle in block_angles(event, details))
        print("  frequency %+.5f: bin %d inc_fine %d, worst block phase %.1f degrees" % (
            freq, result.bin, result.inc_fine, worst))
        expected = round((freq - (2 * result.bin - 3) / 512.0) * 65536)
        assert abs(result.inc_fine - expected) <= 4, "inc_fine %d, expected %d" % (result.inc_fine, expected)
        assert worst < 15.0, "beam B drifts %.1f degrees from beam A" % worst


def test_phase_tracking():
    bursts = [("DR-1 case 2", (11, 5, 1.0 / 512, 0.3, 0.625, 0.475, 0.16, 0.04), -20),
              ("between bins", (31, 9, 2.0 / 512, 0.65, 0.8, 0.05, 0.7, 0.05), -40)]
    failures = []
    for name, levels, base in bursts:
        event, symbols = make_banks(*levels)
        result, _, details = bdm.process_event(event, base, rotation_sign=ROTATION_SIGN, tracking_sign=0)
        drift = block_angles(event, details)
        result, outputs, details = run_tracked(event, base)
        angles = block_angles(event, details)
        snr_a, snr_b, snr_y = beam_snrs(event, symbols, outputs, details["derotated"])
        print("  %s: inc_fine %d, segment errors %s" % (name, result.inc_fine, details["errors"]))
        print("  %s: B against A by block, untracked %s degrees" % (name, " ".join("%.0f" % x for x in drift)))
        print("  %s: B against A by block, tracked %s degrees, combined %.2f dB (A %.2f, B %.2f)" % (
            name, " ".join("%.0f" % x for x in angles), decibels(snr_y), decibels(snr_a), decibels(snr_b)))
        worst = max(abs(angle) for angle in angles)
        if worst >= TRACKING_LIMIT:
            failures.append("%s: beam B strays %.1f degrees from beam A, limit %.0f" % (name, worst, TRACKING_LIMIT))
    assert not failures, "; ".join(failures)


def test_negative_lags():
    freq = -2.0 / 512
    phase = 0.15
    failures = []
    for seed, lag in enumerate((-64, -60, -36, -10, 40)):
        event, symbols = make_banks(40 + seed, lag, freq, phase, 0.36, 0.00125, 0.36, 0.00125)
        lag_low = max(bdm.LAG_LOW_MIN, lag - 20)
        result, outputs, details = run_tracked(event, lag_low)
        snr_a, snr_b, snr_y = beam_snrs(event, symbols, outputs, details["derotated"])
        expected_fine = round((freq - (2 * result.bin - 3) / 512.0) * 65536)
        theta_error = phase_error(details["theta0"], round(phase * 65536))
        amplitude = UNIT * math.sqrt(0.36) / 16
        print("  lag %d: n0 %d bin %d inc_fine %d (expected %d) theta0 error %d amp_a %d m %d amp_b %d (planted %.0f), "
              "combined %.2f dB (A %.2f, B %.2f)" % (
                  lag, details["n0"], result.bin, result.inc_fine, expected_fine, theta_error, result.amp_a,
                  details["products"], result.amp_b, amplitude, decibels(snr_y), decibels(snr_a), decibels(snr_b)))
        assert result.delay == lag and result.alone == abs(lag)
        assert details["n0"] == max(0, -lag)

        # collect every fault, since a wrong window shows in several figures
        if abs(result.inc_fine - expected_fine) > 4:
            failures.append("lag %d: inc_fine %d, expected %d" % (lag, result.inc_fine, expected_fine))
        if theta_error > 800:
            failures.append("lag %d: theta0 %d phase units from the planted phase" % (lag, theta_error))
        if details["products"] != bdm.UNIQUE_WORD + min(lag, 0):
            failures.append("lag %d: m %d, expected %d" % (lag, details["products"], bdm.UNIQUE_WORD + min(lag, 0)))
        if abs(result.amp_b - amplitude) > AMPLITUDE_TOLERANCE * amplitude:
            failures.append("lag %d: amp_b %d against %.0f planted, %.2f of it" % (
                lag, result.amp_b, amplitude, result.amp_b / amplitude))
        if decibels(snr_y) < decibels(max(snr_a, snr_b)) + 2.0:
            failures.append("lag %d: combined %.2f dB gains under 2 dB on the better beam at %.2f dB" % (
                lag, decibels(snr_y), decibels(max(snr_a, snr_b))))
    assert not failures, "; ".join(failures)


def test_empty_half():
    lag = 20
    event, _ = make_banks(45, lag, 1.0 / 512, 0.4, 0.8, 0.001, 0.6, 0.001)

    # blank beam B under the first half of the pilot, so that z1 sums to 0
    for index in range(lag, lag + 64):
        event.bank_b[index] = (0, 0)
    fine = bdm.pilot(event.bank_a, event.bank_b, lag, 2, ROTATION_SIGN, EMPTY_HALF_RULE)
    angle, _ = bdm.cordic(fine["z2"][0], fine["z2"][1], 32)
    print("  z1 %s z2 %s: inc_fine %d theta0 %d, angle(z2) %d" % (
        fine["z1"], fine["z2"], fine["inc_fine"], fine["theta0"], angle))
    assert fine["z1"] == (0, 0)
    assert fine["inc_fine"] == 0, "inc_fine %d with an empty half" % fine["inc_fine"]
    assert fine["theta0"] == angle


def test_weak_beam_a():
    rng = random.Random(50)
    tracker = bdm.NoiseTracker()
    sigma = UNIT * math.sqrt(0.02 / 2.0)
    for _ in range(bdm.NOISE_GROUP):
        tracker.add(quantize(complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma))))
    failures = []
    for seed, lag in enumerate((100, 250, 400)):
        event, symbols = make_banks(51 + seed, lag, (128 + 40) / 65536.0, 0.6, 0.0036, 0.0128, 0.64, 0.0008)

        # beam A's noise was measured at 1,000 rms, above its power in the burst
        event.noise_a = tracker.estimate
        result, outputs, details = run_tracked(event, lag - 30)
        snr_a, snr_b, snr_y = beam_snrs(event, symbols, outputs, details["derotated"])
        weight_b = 32768 - result.weight_a
        print("  lag %d: mean_a %d noise_a %d amp_a %d r_a %d amp_b %d weight_b %d (%.3f) snr field %.2f dB, "
              "combined %.2f dB (A %.2f, B %.2f)" % (
                  lag, details["mean_a"], event.noise_a, result.amp_a, details["rms_a"], result.amp_b, weight_b,
                  weight_b / 32768.0, decibels(result.snr / 256.0), decibels(snr_y), decibels(snr_a),
                  decibels(snr_b)))
        assert result.delay == lag
        if result.amp_a != 0:
            failures.append("lag %d: amp_a %d with beam A below its noise" % (lag, result.amp_a))
        if weight_b <= 0.95 * 32768:
            failures.append("lag %d: beam B keeps %d of 32768, not over 95%%" % (lag, weight_b))
        if result.snr != details["snr_b"] or details["snr_b"] == 0:
            failures.append("lag %d: snr %d, snr_b %d, beam B alone should give it" % (
                lag, result.snr, details["snr_b"]))
        if decibels(snr_y) < decibels(snr_b) - 0.5:
            failures.append("lag %d: combined %.2f dB, more than 0.5 dB below beam B alone" % (
                lag, decibels(snr_y)))
    assert not failures, "; ".join(failures)


def test_missed_window():
    failures = []
    for seed, (lag, increment) in enumerate(((200, -128 + 36), (350, -128 - 52), (500, -128 + 12))):
        event, symbols = make_banks(60 + seed, lag, increment / 65536.0, 0.25, 0.36, 0.0018, 0.36, 0.0018)

        # search delays 100 to 163 above the true one, where beam B has no copy
        result, outputs, details = run_tracked(event, lag + 100)
        snr_a, snr_b, snr_y = beam_snrs(event, symbols, outputs, details["derotated"])
        weight_b = 32768 - result.weight_a
        loss = decibels(snr_a) - decibels(snr_y)
        print("  true lag %d: peak at %d |C| %d amp_a %d amp_b %d weight_b %d (%.3f) snr field %.2f dB, "
              "combined %.2f dB (A %.2f, B %.2f), %.2f dB below beam A" % (
                  lag, result.delay, details["magnitude"], result.amp_a, result.amp_b, weight_b, weight_b / 32768.0,
                  decibels(result.snr / 256.0), decibels(snr_y), decibels(snr_a), decibels(snr_b), loss))
        assert lag + 100 <= result.delay < lag + 100 + bdm.LAG_COUNT
        if weight_b >= 32768 // 4:
            failures.append("lag %d: beam B keeps %d of 32768 with no copy in the window" % (lag, weight_b))
        if loss > MISSED_WINDOW_LOSS_DB:
            failures.append("lag %d: combined %.2f dB, %.2f dB below beam A alone, limit %.0f dB" % (
                lag, decibels(snr_y), loss, MISSED_WINDOW_LOSS_DB))
    assert not failures, "; ".join(failures)


def test_cordic_zero():
    for width in (22, 32):
        angle, magnitude = bdm.cordic(0, 0, width)
        print("  cordic(0, 0) at width %d: angle %d magnitude %d" % (width, angle, magnitude))
        assert (angle, magnitude) == (0, 0)


def test_bank_control():
    def run(a_starts, b_starts, length=1400, popped=None, loud=()):
        front = bdm.FrontEnd(popped=popped)
        events = []
        for line in range(length):
            sample = (1600, 0) if line in loud else (line % 7, -(line % 5))
            event = front.step(line, 1, int(line in a_starts), sample, 1, int(line in b_starts), sample)
            if event is not None:
                events.append(event)
        return events

    joined = run({300}, {363})
    late = run({300}, {364})
    early = run({363}, {300})
    same = run({300}, {300})
    print("  bank control: s=%d, late B status %d, B first s=%d, same cycle s=%d" % (
        joined[0].offset, late[0].status, early[0].offset, same[0].offset))
    assert joined[0].status == bdm.STATUS_OK and joined[0].offset == 63
    assert late[0].status == bdm.STATUS_MISSING_B and late[0].offset == 0
    assert early[0].status == bdm.STATUS_OK and early[0].offset == -63
    assert same[0].offset == 0 and same[0].end_line == 300 + bdm.BANK_SIZE - 1
    assert joined[0].noise_a == joined[0].noise_b

    # fill the event queue, then start on each of the first three edges after
    spacing = bdm.BANK_SIZE + 30
    fill = [300 + number * spacing for number in range(4)]
    last = fill[-1] + bdm.BANK_SIZE - 1
    for edge in (1, 2, 3):
        late = last + edge
        loud = set(range(late, late + bdm.BANK_SIZE))
        events = run(set(fill) | {late}, set(fill) | {late}, length=late + 2 * bdm.BANK_SIZE,
                     popped=lambda number, line: False, loud=loud)
        print("  full queue, start on edge %d after the fourth burst: %d events" % (edge, len(events)))
        assert [event.number for event in events] == [0, 1, 2, 3], "a start into a full queue took a number"

    # pop the first event after the ignored burst, and the next burst takes number 4
    late = last + 1
    front_line = late + bdm.BANK_SIZE
    events = run(set(fill) | {late, front_line}, set(fill) | {late, front_line}, length=front_line + 1200,
                 popped=lambda number, line: line >= late + bdm.BANK_SIZE, loud=set(range(late, late + bdm.BANK_SIZE)))
    print("  queue drained: numbers %s, noise at the next start %d" % ([event.number for event in events],
                                                                     events[-1].noise_a))
    assert [event.number for event in events] == [0, 1, 2, 3, 4]
    assert events[4].open_line == front_line
    assert events[4].noise_a == 10000, "the ignored burst's samples were not counted as noise"


def main():
    global ROTATION_SIGN, TRACKING_SIGN, TRACK_SHIFTS, EMPTY_HALF_RULE

    # Take the wrong settings that every phase check must catch.
    if "--rotation-sign" in sys.argv:
        ROTATION_SIGN = int(sys.argv[sys.argv.index("--rotation-sign") + 1])
    if "--tracking-sign" in sys.argv:
        TRACKING_SIGN = int(sys.argv[sys.argv.index("--tracking-sign") + 1])
    if "--shifts" in sys.argv:
        index = sys.argv.index("--shifts")
        TRACK_SHIFTS = (int(sys.argv[index + 1]), int(sys.argv[index + 2]))
    if "--empty-half-rule" in sys.argv:
        EMPTY_HALF_RULE = bool(int(sys.argv[sys.argv.index("--empty-half-rule") + 1]))

    failures = 0
    for test in (test_clean_burst, test_unequal_snr_weights, test_frequency_between_bins, test_phase_tracking,
                 test_negative_lags, test_empty_half, test_weak_beam_a, test_missed_window, test_cordic_zero,
                 test_bank_control):
        print("%s" % test.__name__, flush=True)
        try:
            test()
            print("  pass", flush=True)
        except AssertionError as error:
            failures += 1
            print("  FAIL %s" % error, flush=True)
    print("%d failed" % failures if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
