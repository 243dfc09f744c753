#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gen_vectors.py : Welford and reciprocal unit test vectors
# ------------------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import psa_model  # noqa: E402

# Cycles from a burst's trigger, when its reciprocal starts, to its first
# point at the Welford input
TRIGGER_DISTANCE = 25

RECIP_SPACING = 8

# Command kinds of stim.hex
KIND_CYCLE = 0
KIND_READ = 1
KIND_WAIT = 2
KIND_END = 3
KIND_RECIP = 4


def line(kind, start=0, start_n=0, valid=0, last=0, burst=0, point=0, amp=0, ph=0):
    value = (kind << 76) | (start << 75) | (valid << 74) | (last << 73)
    value |= (start_n & 0xFFF) << 60
    value |= (burst & 0xFFF) << 48
    value |= (point & 0x3FF) << 32
    value |= (amp & 0xFFFF) << 16
    value |= ph & 0xFFFF
    return f"{value:020x}"


def state_word(mean_amp, m2_amp, mean_ph, m2_ph):
    low = psa_model.state_beat(mean_amp, m2_amp)
    high = psa_model.state_beat(mean_ph, m2_ph)
    return f"{(high << 64) | low:032x}"


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

class Case:
    """Bursts of one window at the Welford input, with the gap before each."""

    def __init__(self, name, window, deviations, gaps):
        self.name = name
        self.window = window
        self.deviations = deviations
        self.gaps = gaps


def random_case(rng, name, window, bursts, gap, spread):
    deviations = []
    for _ in range(bursts):
        burst = []
        for _ in range(window):
            amp = max(-32768, min(32767, int(rng.gauss(0, spread))))
            ph = max(-32768, min(32767, int(rng.gauss(0, spread))))
            burst.append((amp, ph))
        deviations.append(burst)
    if callable(gap):
        gaps = [gap() for _ in range(bursts)]
    elif isinstance(gap, list):
        gaps = [gap[n % len(gap)] for n in range(bursts)]
    else:
        gaps = [gap] * bursts
    return Case(name, window, deviations, gaps)


def pattern_case(name, window, bursts, values):
    # Point k starts the pattern at its own phase, so that neighbours differ.
    deviations = []
    for n in range(bursts):
        burst = []
        for k in range(window):
            amp = values[(n + k) % len(values)]
            ph = values[(n + k + 1) % len(values)]
            burst.append((amp, ph))
        deviations.append(burst)
    return Case(name, window, deviations, [0] * bursts)


def build_cases(rng):
    cases = []
    cases.append(random_case(rng, "random_w16", 16, 24, 0, 8000.0))
    cases.append(random_case(rng, "random_full", 8, 24, 0, 40000.0))
    cases.append(random_case(rng, "random_long", 8, 600, 0, 20000.0))
    for window in (8, 9, 10, 11, 12, 13):
        cases.append(random_case(rng, f"w{window}_b2b", window, 24, 0, 300.0))
    cases.append(random_case(rng, "w8_gap3", 8, 24, 3, 300.0))
    cases.append(random_case(rng, "w8_gap4", 8, 24, 4, 300.0))
    # Alternating gaps leave a write queued while the next update of its
    # point is in W2, the only schedules that need the queue compare.
    cases.append(random_case(rng, "w9_gaps_2_1", 9, 24, [2, 1], 300.0))
    cases.append(random_case(rng, "w10_gaps_1_0", 10, 24, [1, 0], 300.0))
    for window in (9, 10):
        cases.append(random_case(rng, f"w{window}_short_gaps", window, 40,
                                 lambda: rng.randint(0, 3), 300.0))
    for index in range(4):
        window = rng.randint(8, 40)
        cases.append(random_case(rng, f"w{window}_gaps_{index}", window, 20,
                                 lambda: rng.randint(0, 16), 2000.0))
    cases.append(random_case(rng, "w1024", 1024, 20, 0, 500.0))
    cases.append(pattern_case("one_lsb", 8, 4095, [0, 1]))
    cases.append(pattern_case("extremes", 8, 4095, [32767, -32768]))
    return cases


# ------------------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------------------

def recip_sweep(stim):
    for n in range(2, 4096):
        stim.append(line(KIND_RECIP, start=1, start_n=n, amp=psa_model.recip(n) >> 16,
                         ph=psa_model.recip(n) & 0xFFFF))
        stim.extend(line(KIND_CYCLE) for _ in range(RECIP_SPACING - 1))
    stim.extend(line(KIND_CYCLE) for _ in range(16))


def case_stimulus(case, stim, expect):
    window = case.window
    bursts = len(case.deviations)

    # First point of every burst, and its trigger TRIGGER_DISTANCE cycles earlier
    firsts = []
    cycle = TRIGGER_DISTANCE
    for n in range(bursts):
        cycle += case.gaps[n] if n else 0
        firsts.append(cycle)
        cycle += window
    length = cycle

    slots = [dict() for _ in range(length)]
    for n, first in enumerate(firsts):
        slots[first - TRIGGER_DISTANCE]["start"] = n + 1
        for k in range(window):
            amp, ph = case.deviations[n][k]
            slots[first + k]["point"] = (n + 1, k, amp, ph, k == window - 1)

    for slot in slots:
        start_n = slot.get("start", 0)
        if "point" in slot:
            burst, point, amp, ph, last = slot["point"]
            stim.append(line(KIND_CYCLE, start=int(start_n > 0), start_n=start_n, valid=1,
                             last=int(last), burst=burst, point=point, amp=amp, ph=ph))
        else:
            stim.append(line(KIND_CYCLE, start=int(start_n > 0), start_n=start_n))

    # Sequential reference
    state = [(0, 0, 0, 0)] * window
    for n in range(bursts):
        for k in range(window):
            amp, ph = case.deviations[n][k]
            mean_amp, m2_amp, mean_ph, m2_ph = state[k]
            mean_amp, m2_amp = psa_model.welford_update(mean_amp, m2_amp, amp, n + 1)
            mean_ph, m2_ph = psa_model.welford_update(mean_ph, m2_ph, ph, n + 1)
            state[k] = (mean_amp, m2_amp, mean_ph, m2_ph)

    stim.append(line(KIND_WAIT))
    for k in range(window):
        stim.append(line(KIND_READ, point=k))
        expect.append(state_word(*state[k]))
    return state


def main():
    parser = argparse.ArgumentParser(description="Write the Welford unit test vectors.")
    parser.add_argument("out", type=Path, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    stim = []
    expect = []
    recip_sweep(stim)
    peak_m2 = 0
    for case in build_cases(rng):
        state = case_stimulus(case, stim, expect)
        peak_m2 = max(peak_m2, max(max(s[1], s[3]) for s in state))
        stim.extend(line(KIND_CYCLE) for _ in range(4))
    stim.append(line(KIND_END))

    args.out.mkdir(parents=True, exist_ok=True)
    note = f"// Generated by tests/units/welford/gen_vectors.py --seed {args.seed}"
    (args.out / "stim.hex").write_text("\n".join([note] + stim) + "\n")
    (args.out / "expect.hex").write_text("\n".join([note] + expect) + "\n")
    print(f"{len(stim)} stimulus lines, {len(expect)} expected words, "
          f"largest M2 {peak_m2} (2^44 = {1 << 44})")


if __name__ == "__main__":
    main()
