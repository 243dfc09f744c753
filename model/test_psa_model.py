# ------------------------------------------------------------------------------
# test_psa_model.py : unit tests of the reference model
# ------------------------------------------------------------------------------

import math
import os
import random
import sys
import tempfile
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import psa_model as model
import welford_pipeline

M2_MARKER_LIMIT = (1 << 44) - (1 << 32)

# ------------------------------------------------------------------------------
# Checks shared by the tests and by the mutant tests
# ------------------------------------------------------------------------------

def exact_rnd(value, shift):
    quotient = Fraction(value, 1 << shift)
    magnitude = math.floor(abs(quotient) + Fraction(1, 2))
    return magnitude if quotient >= 0 else -magnitude


def rnd_failures(function, samples=2000, seed=1):
    rng = random.Random(seed)
    failures = []
    cases = [(v, s) for s in range(1, 8) for v in range(-300, 301)]
    cases += [(rng.randint(-(1 << 40), 1 << 40), rng.randint(0, 24)) for _ in range(samples)]
    for value, shift in cases:
        if function(value, shift) != exact_rnd(value, shift):
            failures.append((value, shift))
    return failures


def cordic_failures(function, samples=20000, seed=2):
    # Phase error grows as 1/r at small magnitudes, because the shifted X runs out of bits.
    rng = random.Random(seed)
    failures = []
    for _ in range(samples):
        radius = math.exp(rng.uniform(math.log(2), math.log(46000)))
        angle = rng.uniform(-math.pi, math.pi)
        i = model.sat_s(round(radius * math.cos(angle)), 16)
        q = model.sat_s(round(radius * math.sin(angle)), 16)
        radius = math.hypot(i, q)
        if radius == 0:
            continue
        magnitude, phase = function(i, q)
        expected = math.atan2(q, i) / (2 * math.pi) * 65536
        phase_error = abs((phase - expected + 32768) % 65536 - 32768)
        if abs(magnitude - radius) > 2 or phase_error > 1.5 + 8000 / radius:
            failures.append((i, q, magnitude, phase))
    return failures


def welford_failures(update, devs):
    # Compare with exact rational mean and M2 against a bound built from the
    # rounding of each step: 1/2 LSB of the mean plus the error of the 18-bit
    # 1/n, carried by e_n = sum(k * rho_k) / n, then the product error in M2.
    failures = []
    mean = m2 = 0
    exact_mean = Fraction(0)
    exact_m2 = Fraction(0)
    weighted = Fraction(0)
    mean_bound = Fraction(0)
    m2_bound = Fraction(0)
    for n, dev in enumerate(devs, 1):
        x = dev * 16
        delta = x - mean
        previous_bound = mean_bound
        previous_exact = exact_mean
        mean, m2 = update(mean, m2, dev, n)
        exact_mean = previous_exact + (x - previous_exact) / n
        exact_m2 += (x - previous_exact) * (x - exact_mean)
        if n >= 2:
            weighted += n * (Fraction(1, 2) + Fraction(abs(delta), 1 << 19))
            mean_bound = weighted / n
            m2_bound += (previous_bound * abs(x - exact_mean)
                         + mean_bound * abs(x - previous_exact)
                         + previous_bound * mean_bound + 32)
        if abs(mean - exact_mean) > mean_bound:
            failures.append((n, "mean", mean, float(exact_mean), float(mean_bound)))
        if abs(m2 * 64 - exact_m2) > m2_bound:
            failures.append((n, "m2", m2, float(exact_m2 / 64), float(m2_bound / 64)))
        if failures:
            break
    return failures


def welford_sequences(seed=3):
    rng = random.Random(seed)
    sequences = []
    for length in (2, 3, 7, 40, 300):
        for spread in (1, 3, 200, 20000):
            centre = rng.randint(-12000, 12000)
            sequences.append([model.sat_s(centre + rng.randint(-spread, spread), 16)
                              for _ in range(length)])
    sequences.append([32767, -32768] * 50)
    sequences.append([0, 1] * 60)
    return sequences


def silent_line():
    return (0, 0, 0, 0)


def trigger_line(frac=0):
    return (0, 0, 1, frac)


# ------------------------------------------------------------------------------
# Arithmetic primitives
# ------------------------------------------------------------------------------

class RoundingTest(unittest.TestCase):

    def test_ties_away_from_zero(self):
        self.assertEqual(model.rnd(1, 1), 1)
        self.assertEqual(model.rnd(-1, 1), -1)
        self.assertEqual(model.rnd(3, 1), 2)
        self.assertEqual(model.rnd(-3, 1), -2)
        self.assertEqual(model.rnd(6, 2), 2)
        self.assertEqual(model.rnd(-6, 2), -2)
        self.assertEqual(model.rnd(5, 2), 1)
        self.assertEqual(model.rnd(-5, 2), -1)
        self.assertEqual(model.rnd(-7, 0), -7)

    def test_against_exact(self):
        self.assertEqual(rnd_failures(model.rnd), [])

    def test_saturation(self):
        self.assertEqual(model.sat_s(40000, 16), 32767)
        self.assertEqual(model.sat_s(-40000, 16), -32768)
        self.assertEqual(model.sat_s(-5, 16), -5)
        self.assertEqual(model.sat_u(-1, 44), 0)
        self.assertEqual(model.sat_u(1 << 44, 44), (1 << 44) - 1)


class NcoTest(unittest.TestCase):

    def test_table_values(self):
        self.assertEqual(len(model.NCO_TABLE), 256)
        self.assertEqual(model.NCO_TABLE[0], 101)
        self.assertEqual(model.NCO_TABLE[255], 32767)
        self.assertEqual(model.NCO_TABLE[127], 23099)
        self.assertEqual(model.NCO_TABLE, sorted(model.NCO_TABLE))

    def test_quadrants(self):
        step = 1 << 22
        for index in range(1024):
            sin, cos = model.nco_sincos(index * step + 12345)
            angle = 2 * math.pi * (index + 0.5) / 1024
            self.assertLessEqual(abs(sin - 32767 * math.sin(angle)), 0.5)
            self.assertLessEqual(abs(cos - 32767 * math.cos(angle)), 0.5)

    def test_mixer(self):
        self.assertEqual(model.mix(2047, 0, 32767), (32751, 0))
        self.assertEqual(model.mix(-2048, 32767, 0), (0, 32767))
        self.assertEqual(model.mix(1, 1024, 1024), (1, -1))
        self.assertEqual(model.mix(-1, 1024, 1024), (-1, 1))


class HalfbandTest(unittest.TestCase):

    def test_dc_gain(self):
        for level in (-32768, -1000, 1, 12345, 32767):
            y = model.halfband([level] * 40, [level] * 40)
            self.assertEqual(y[11:], [level] * 29)

    def test_nyquist_rejected(self):
        y = model.halfband([3000] * 40, [-3000] * 40)
        self.assertEqual(y[11:], [0] * 29)

    def test_impulse_response(self):
        impulse = [0] * 20
        impulse[0] = 1 << 14
        y = model.halfband(impulse, [0] * 20)
        self.assertEqual(y[5], 1 << 13)
        y = model.halfband([0] * 20, impulse)
        expected = [model.rnd(tap << 14, 17) for tap in model.HALFBAND_TAPS]
        self.assertEqual(y[:12], expected)
        self.assertEqual(sum(model.HALFBAND_TAPS) + model.HALFBAND_CENTRE, 1 << 17)


class FarrowTest(unittest.TestCase):

    def test_zero_fraction_returns_y0(self):
        # The 1/6 constant is 10923/65536, a gain of 1 + 2^-15, which lifts exact
        # halves to the next code from |y0| = 2^14 on.
        rng = random.Random(4)
        for _ in range(2000):
            neighbours = [rng.randint(-32768, 32767) for _ in range(3)]
            y0 = rng.randint(-16383, 16383)
            self.assertEqual(model.farrow(neighbours[0], y0, neighbours[1], neighbours[2], 0), y0)
        self.assertEqual(model.farrow(0, 16384, 0, 0, 0), 16385)
        self.assertEqual(model.farrow(0, 32767, 0, 0, 0), 32767)
        self.assertEqual(model.farrow(0, -32768, 0, 0, 0), -32768)

    def test_cubic_is_exact(self):
        rng = random.Random(5)
        for _ in range(2000):
            a, b, c, d = (rng.uniform(-40, 40) for _ in range(4))
            cubic = lambda t: a * t ** 3 + b * t ** 2 + c * t + d * 100
            values = [round(cubic(t)) for t in (-1, 0, 1, 2)]
            frac = rng.randint(0, 4095)
            expected = cubic(frac / 4096)
            got = model.farrow(*values, frac)
            self.assertLessEqual(abs(got - expected), 3, (values, frac))


class CordicTest(unittest.TestCase):

    def test_axes(self):
        self.assertEqual(model.cordic(1000, 0)[1], 0)
        self.assertEqual(model.cordic(0, 1000)[1], 16384 + 1)
        self.assertEqual(model.cordic(-1000, 0)[1], 32768)
        self.assertEqual(model.cordic(0, -1000)[1], 49152)
        self.assertEqual(model.cordic(-32768, -32768)[0], 46341)

    def test_against_atan2_and_hypot(self):
        self.assertEqual(cordic_failures(model.cordic), [])


class ReciprocalTest(unittest.TestCase):

    def test_values(self):
        self.assertEqual(model.recip(2), 131072)
        self.assertEqual(model.recip(3), 87381)
        self.assertEqual(model.recip(4095), 64)
        for n in range(2, 4096):
            r = model.recip(n)
            self.assertLessEqual(abs(Fraction(r) - Fraction(1 << 18, n)), Fraction(1, 2))
            self.assertEqual(r, math.floor(Fraction(1 << 18, n) + Fraction(1, 2)))
            self.assertLess(r, 1 << 18)

    def test_range(self):
        for n in (0, 1, 4096):
            with self.assertRaises(ValueError):
                model.recip(n)


# ------------------------------------------------------------------------------
# Welford update
# ------------------------------------------------------------------------------

class WelfordTest(unittest.TestCase):

    def test_first_burst_loads(self):
        self.assertEqual(model.welford_update(12345, 999, -7, 1), (-112, 0))

    def test_against_exact(self):
        for devs in welford_sequences():
            self.assertEqual(welford_failures(model.welford_update, devs), [], devs[:4])

    def test_one_lsb_pattern(self):
        # True M2 is 2048 * 2047 / 4095 = 1023.75 LSB^2, so 4095 quarter units.
        mean = m2 = 0
        for n in range(1, 4096):
            mean, m2 = model.welford_update(mean, m2, (n - 1) & 1, n)
        self.assertLessEqual(abs(m2 - 4095), 4095 * 0.02)
        self.assertLessEqual(abs(mean - 8), 1)

    def test_full_scale_alternating(self):
        exact = 4095 * 65535 ** 2
        for first, second in ((-32768, 32767), (32767, -32768)):
            mean = m2 = 0
            highest = 0
            for n in range(1, 4096):
                dev = first if n & 1 else second
                mean, m2 = model.welford_update(mean, m2, dev, n)
                highest = max(highest, m2)
                self.assertLess(m2, M2_MARKER_LIMIT)
                self.assertNotEqual(m2 >> 28, 0xFFFF)
            self.assertLess(highest, (1 << 44) - 1)
            self.assertLess(abs(m2 - exact), exact * 1e-4)
            self.assertGreater(m2, (1 << 44) * 0.99)


# ------------------------------------------------------------------------------
# Path and packet
# ------------------------------------------------------------------------------

class PathTest(unittest.TestCase):

    def tone(self, length, triggers, amplitude=1500, frequency=0.25, frac=0):
        lines = []
        for j in range(length):
            time = 2 * j
            samples = [round(amplitude * math.cos(2 * math.pi * frequency * (time + s) + 0.7))
                       for s in (0, 1)]
            lines.append((samples[0], samples[1], int(j in triggers), frac))
        return lines, round(frequency * (1 << 32))

    def test_trigger_rules(self):
        lines = [silent_line()] * 100
        for j in (3, 8, 9, 17, 24, 39, 41, 42, 44, 45, 57, 60):
            lines[j] = trigger_line()
        result = model.run_path(lines, 16, 2, 0)
        # line 3 precedes the enable, 9 and 17 fall in the reference window,
        # 24 follows it back to back, 39 falls in burst 1, 42 and 44 meet the
        # enable before it falls 4 lines after burst 2 starts, 45 and later
        # are ignored
        self.assertEqual(result["accepted"], [8, 24, 41])
        self.assertEqual(result["missed"], 5)
        self.assertTrue(result["complete"])

    def test_incomplete_gives_no_packet(self):
        lines = [silent_line()] * 40
        lines[10] = trigger_line()
        result = model.run_path(lines, 8, 1, 0)
        self.assertFalse(result["complete"])
        self.assertEqual(result["beats"], [])

    def test_missed_saturates(self):
        lines = [trigger_line()] * 70000
        result = model.run_path(lines[:70000], 1024, 4095, 0)
        self.assertEqual(result["missed"], 0xFFFF)

    def test_steady_tone_has_no_deviation(self):
        # start after the halfband has filled with the tone
        lines, tuning = self.tone(200, (24, 56, 88, 120))
        result = model.run_path(lines, 32, 3, tuning, path=1)
        beats = result["beats"]
        self.assertEqual(len(beats), 1 + 2 * 32)
        self.assertEqual(beats[0], 0xFFFF_8000_0000_0000 | (32 << 36) | (3 << 24))
        self.assertEqual(beats[1:], [0] * 64)
        magnitudes = [point[4] for point in model.run_path(lines, 32, 3, tuning, trace=True)["points"]]
        self.assertLessEqual(max(magnitudes) - min(magnitudes), 40)
        self.assertLessEqual(abs(magnitudes[0] - 1500 * 8), 40)

    def test_fill_lines_are_ignored(self):
        lines, tuning = self.tone(200, (8, 40, 72, 104))
        noisy = [(2047, -2048, 1, 5)] * model.FILL + lines[model.FILL:]
        self.assertEqual(model.run_path(noisy, 32, 3, tuning)["beats"],
                         model.run_path(lines, 32, 3, tuning)["beats"])

    def test_header_and_state_layout(self):
        self.assertEqual(model.header_beat(1, 1024, 4095, 0x1234), 0xFFFF_C00F_FF00_1234)
        self.assertEqual(model.header_beat(1, 1024, 4095, 0x1234, 1), 0xFFFF_C00F_FF01_1234)
        self.assertEqual(model.header_beat(0, 8, 1, 0, 1), 0xFFFF_0080_0101_0000)
        self.assertEqual(model.state_beat(-1, (1 << 44) - 1), (1 << 64) - 1)
        self.assertEqual(model.state_beat(-16, 3), (3 << 20) | 0xFFFF0)


# ------------------------------------------------------------------------------
# Saturation flag
# ------------------------------------------------------------------------------

def flag_window_case(output_offset, sign=1, window=8, gap=4):
    # Both bursts at fraction 0, one halfband output steered past the field at
    # trigger 0 + output_offset
    first = gen_cases.FLAG_FIRST
    triggers = [first, first + window + gap]
    samples = gen_cases.steer(0, {first + output_offset: 1}, (sign, 0))
    case = gen_cases.FlagCase("probe", 0, window, triggers, [0, 0], samples, set())
    return model.run_path(gen_cases.flag_stim(case), window, 1, 0)


class SaturationFlagTest(unittest.TestCase):

    def test_field_ends(self):
        self.assertEqual(model.sat_s_flag(32767, 16), (32767, False))
        self.assertEqual(model.sat_s_flag(32766, 16), (32766, False))
        self.assertEqual(model.sat_s_flag(32768, 16), (32767, True))
        self.assertEqual(model.sat_s_flag(-32768, 16), (-32768, False))
        self.assertEqual(model.sat_s_flag(-32767, 16), (-32767, False))
        self.assertEqual(model.sat_s_flag(-32769, 16), (-32768, True))

    def test_halfband_ends(self):
        taps = model.HALFBAND_TAPS
        for sign in (1, -1):
            x1 = [sign * 32767 * (1 if tap > 0 else -1) for tap in reversed(taps)]
            x0 = [0] * 6 + [sign * 32767] + [0] * 5
            y, flags = model.halfband_flags(x0, x1)
            self.assertEqual((y[11], flags[11]), (32767 if sign > 0 else -32768, True))
            self.assertFalse(any(flags[:11]))
        for target, component, direction in ((32767, 0, (1, 0)), (-32768, 0, (-1, 0)), (32766, 0, (1, 0)),
                                             (-32767, 0, (-1, 0)), (32767, 1, (0, 1))):
            output = gen_cases.Q_OUTPUT if component else 40
            tuning = gen_cases.TUNING_Q if component else gen_cases.TUNING_I
            samples = gen_cases.trimmed(tuning, output, direction, component, target)
            lines = [tuple(samples.get(j, [0, 0])) + (0, 0) for j in range(output + 1)]
            yi, yq, flag_i, flag_q = model.downconvert_flags(lines, tuning)
            self.assertEqual((yq if component else yi)[output], target)
            self.assertFalse(flag_i[output] or flag_q[output])

    def test_farrow_ends(self):
        self.assertEqual(model.farrow_flag(0, 32767, 0, 0, 0), (32767, True))
        self.assertEqual(model.farrow_flag(0, 32766, 0, 0, 0), (32767, False))
        self.assertEqual(model.farrow_flag(0, 32765, 0, 0, 0), (32766, False))
        self.assertEqual(model.farrow_flag(0, -32767, 0, 0, 0), (-32768, False))
        self.assertEqual(model.farrow_flag(0, -32768, 0, 0, 0), (-32768, True))
        self.assertEqual(model.farrow_flag(-27000, 27000, 27000, -27000, 2048), (32767, True))
        self.assertEqual(model.farrow_flag(27000, -27000, -27000, 27000, 2048), (-32768, True))
        self.assertEqual(model.farrow_rounded(-27000, 27000, 27000, -27000, 2048), 33751)

    def test_deviation_ends(self):
        self.assertEqual(model.deviation_flag(32767, 0, 0, 0)[::2], (32767, False))
        self.assertEqual(model.deviation_flag(32768, 0, 0, 0)[::2], (32767, True))
        self.assertEqual(model.deviation_flag(46341, 0, 13574, 0)[::2], (32767, False))
        self.assertEqual(model.deviation_flag(0, 0, 32768, 0)[::2], (-32768, False))
        self.assertEqual(model.deviation_flag(0, 0, 32769, 0)[::2], (-32768, True))
        self.assertEqual(model.deviation_flag(1, 0, 32768, 0)[::2], (-32767, False))

    def test_outputs_read_by_a_window(self):
        # ym of point 0 is y[t + 4] and y2 of point W - 1 is y[t + W + 6]
        counted = {3: 0, 4: 1, 8 + 6: 1, 8 + 7: 0, 12 + 3: 0, 12 + 4: 1, 12 + 14: 1, 12 + 15: 0}
        for offset, expected in counted.items():
            for sign in (1, -1):
                result = flag_window_case(offset, sign)
                self.assertEqual(result["saturated"], expected, (offset, sign))
                if expected:
                    self.assertTrue(all(event[4] == "halfband I" for event in result["saturations"]))

    def test_reference_points_have_no_deviation(self):
        cases = {case.name: case for case in gen_cases.flag_case_list()}
        result = model.run_path(gen_cases.flag_stim(cases["large_steady"]), 8, 1, gen_cases.TUNING_IQ, trace=True)
        reference = [point[4] for point in result["points"] if point[0] == 0]
        self.assertGreater(max(reference), 32767)
        self.assertEqual(result["saturated"], 0)

    def test_flag_cases(self):
        for case in gen_cases.flag_case_list():
            stim = gen_cases.flag_stim(case)
            result = model.run_path(stim, case.window, case.bursts, case.tuning)
            self.assertEqual(result["saturated"], int(bool(case.rescales)), case.name)
            self.assertEqual({event[4] for event in result["saturations"]}, case.rescales, case.name)

    def test_header_carries_flag(self):
        for case in gen_cases.flag_case_list():
            result = model.run_path(gen_cases.flag_stim(case), case.window, case.bursts, case.tuning, path=1)
            header = result["beats"][0]
            self.assertEqual((header >> 16) & 1, result["saturated"], case.name)
            self.assertEqual((header >> 17) & 0x7F, 0, case.name)
            self.assertEqual(header & ~(1 << 16), model.header_beat(1, case.window, case.bursts, 0), case.name)

    def test_last_point_of_last_burst(self):
        cases = {case.name: case for case in gen_cases.flag_case_list()}
        case = cases["sat_dev_last"]
        result = model.run_path(gen_cases.flag_stim(case), case.window, case.bursts, case.tuning)
        self.assertEqual(case.bursts, 3)
        self.assertEqual({event[:2] for event in result["saturations"]}, {(case.bursts, case.window - 1)})
        self.assertEqual(result["beats"][0] >> 16 & 1, 1)

    def test_flag_lines(self):
        result = flag_window_case(4)
        first = gen_cases.FLAG_FIRST
        self.assertEqual(model.flag_lines(result), (first, first + 4))
        result = flag_window_case(12 + 14, -1)
        self.assertEqual(model.flag_lines(result), (first + 12 + 7, first + 12 + 14))
        self.assertEqual(model.flag_lines(flag_window_case(3)), (None, None))


# ------------------------------------------------------------------------------
# Welford state pipeline
# ------------------------------------------------------------------------------

class PipelineTest(unittest.TestCase):

    def test_short_windows_see_fresh_operands(self):
        deepest = 0
        for window in range(8, 21):
            for gap in range(0, 7):
                errors, stats, _ = welford_pipeline.simulate(welford_pipeline.PLAN, window, [gap] * 3)
                self.assertEqual(errors, [], (window, gap))
                self.assertEqual(stats["meets_inside"], 0)
                deepest = max(deepest, stats["deepest_queue"])
        self.assertEqual(deepest, welford_pipeline.QUEUE_ENTRIES)

    def test_first_plan_goes_stale(self):
        for window, gap in ((11, 0), (12, 0), (13, 0), (8, 3), (8, 4)):
            errors, _, _ = welford_pipeline.simulate(welford_pipeline.FIRST_PLAN, window, [gap] * 3)
            self.assertNotEqual(errors, [], (window, gap))
        for window, gap in ((10, 0), (14, 0), (8, 5)):
            errors, stats, _ = welford_pipeline.simulate(welford_pipeline.FIRST_PLAN, window, [gap] * 3)
            self.assertEqual(errors, [], (window, gap))
        _, stats, _ = welford_pipeline.simulate(welford_pipeline.FIRST_PLAN, 20, [0] * 3)
        self.assertGreater(stats["meets_inside"], 0)


# ------------------------------------------------------------------------------
# Committed test cases
# ------------------------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != gen_cases.HEADER:
        raise AssertionError("%s lacks the generated-file comment" % path)
    return [int(line, 16) for line in lines[1:]]


def read_case(directory):
    tuning, window, bursts, length, beats, missed = read_hex(os.path.join(directory, "cfg.hex"))
    stim = []
    for word in read_hex(os.path.join(directory, "stim.hex")):
        if word >> 37:
            raise AssertionError("stimulus word wider than 37 bits")
        stim.append((model.to_signed(word, 12), model.to_signed(word >> 12, 12),
                     (word >> 36) & 1, (word >> 24) & 0xFFF))
    packet = read_hex(os.path.join(directory, "packet.hex"))
    if len(stim) != length or len(packet) != beats:
        raise AssertionError("%s: line counts differ from cfg.hex" % directory)
    return tuning, window, bursts, stim, packet, missed


def all_case_names():
    return [case.name for case in gen_cases.case_list()] + [case.name for case in gen_cases.flag_case_list()]


class CaseFilesTest(unittest.TestCase):

    def test_packets_match_model(self):
        for name in all_case_names():
            directory = os.path.join(gen_cases.CASES_DIR, name)
            tuning, window, bursts, stim, packet, missed = read_case(directory)
            self.assertEqual(stim[:model.FILL], [(0, 0, 0, 0)] * model.FILL)
            result = model.run_path(stim, window, bursts, tuning)
            self.assertEqual(result["missed"], missed, name)
            self.assertEqual(result["beats"], packet, name)
            self.assertEqual(packet[0] >> 47, 0x1FFFE, name)
            self.assertEqual((packet[0] >> 16) & 0xFF, read_hex(os.path.join(directory, "flag.hex"))[0], name)
            point, earliest = model.flag_lines(result)
            expected = [result["saturated"], gen_cases.NO_LINE if point is None else point,
                        gen_cases.NO_LINE if earliest is None else earliest]
            self.assertEqual(read_hex(os.path.join(directory, "flag.hex")), expected, name)

    def test_generator_reproduces_files(self):
        with tempfile.TemporaryDirectory() as scratch:
            for case in gen_cases.case_list():
                gen_cases.write_case(case, scratch)
            for case in gen_cases.flag_case_list():
                gen_cases.write_flag_case(case, scratch)
            for case_name in all_case_names():
                for name in ("cfg.hex", "stim.hex", "packet.hex", "flag.hex"):
                    with open(os.path.join(scratch, case_name, name), "rb") as fresh, \
                         open(os.path.join(gen_cases.CASES_DIR, case_name, name), "rb") as kept:
                        self.assertTrue(fresh.read() == kept.read(), case_name + "/" + name)


# ------------------------------------------------------------------------------
# Checks must catch a wrong model
# ------------------------------------------------------------------------------

class MutantTest(unittest.TestCase):

    def test_rnd_ties_toward_positive(self):
        def wrong(value, shift):
            return value if shift == 0 else (value + (1 << (shift - 1))) >> shift
        self.assertNotEqual(rnd_failures(wrong), [])

    def test_cordic_without_quadrant_fold(self):
        def wrong(i, q):
            magnitude, phase = model.cordic(abs(i), q)
            return magnitude, phase
        self.assertNotEqual(cordic_failures(wrong), [])

    def test_welford_with_truncated_mean(self):
        def wrong(mean, m2, dev, n):
            x = dev * 16
            if n == 1:
                return x, 0
            delta = x - mean
            new_mean = mean + ((delta * model.recip(n)) >> 18)
            return new_mean, model.sat_u(m2 + model.rnd(delta * (x - new_mean), 6), 44)
        found = any(welford_failures(wrong, devs) for devs in welford_sequences())
        self.assertTrue(found)

    def flag_cases_disagree(self, wrong_flag):
        kept = model.sat_s_flag
        model.sat_s_flag = wrong_flag
        try:
            for case in gen_cases.flag_case_list():
                result = model.run_path(gen_cases.flag_stim(case), case.window, case.bursts, case.tuning)
                if result["saturated"] != int(bool(case.rescales)):
                    return True
            return False
        finally:
            model.sat_s_flag = kept

    def test_flag_on_end_value(self):
        def wrong(value, bits):
            clamped = model.sat_s(value, bits)
            return clamped, abs(clamped) >= (1 << (bits - 1)) - 1
        self.assertTrue(self.flag_cases_disagree(wrong))

    def test_flag_on_positive_end_only(self):
        def wrong(value, bits):
            clamped = model.sat_s(value, bits)
            return clamped, value > clamped
        self.assertTrue(self.flag_cases_disagree(wrong))

    def test_flag_on_unread_outputs(self):
        cases = {case.name: case for case in gen_cases.flag_case_list()}
        case = cases["unread_hb"]
        yi, yq, flag_i, flag_q = model.downconvert_flags(gen_cases.flag_stim(case), case.tuning)
        self.assertTrue(any(flag_i))
        self.assertEqual(model.run_path(gen_cases.flag_stim(case), case.window, 1, case.tuning)["saturated"], 0)

    def test_header_without_flag(self):
        kept = model.header_beat
        model.header_beat = lambda path, window, bursts, missed, saturated=0: kept(path, window, bursts, missed)
        try:
            differ = []
            for name in all_case_names():
                tuning, window, bursts, stim, packet, missed = read_case(os.path.join(gen_cases.CASES_DIR, name))
                if model.run_path(stim, window, bursts, tuning)["beats"][:1] != packet[:1]:
                    differ.append(name)
        finally:
            model.header_beat = kept
        self.assertIn("sat_dev_last", differ)
        self.assertIn("sat_hb_ip", differ)
        self.assertNotIn("near_far", differ)

    def test_welford_with_whole_lsb_m2(self):
        def wrong(mean, m2, dev, n):
            new_mean, new_m2 = model.welford_update(mean, m2, dev, n)
            return new_mean, model.rnd(new_m2, 2) * 4
        found = any(welford_failures(wrong, devs) for devs in welford_sequences())
        self.assertTrue(found)


if __name__ == "__main__":
    unittest.main()
