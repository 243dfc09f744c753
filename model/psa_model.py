# ------------------------------------------------------------------------------
# psa_model.py : bit-exact reference model of one analysis path
# ------------------------------------------------------------------------------

import math

FILL = 8

HEADER_MARKER = 0xFFFF

# ------------------------------------------------------------------------------
# Rounding and saturation
# ------------------------------------------------------------------------------

def rnd(value, shift):
    # Divide by 2^shift, round to nearest with ties away from zero.
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def sat_s(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def sat_s_flag(value, bits):
    clamped = sat_s(value, bits)
    return clamped, clamped != value


def sat_u(value, bits):
    high = (1 << bits) - 1
    return 0 if value < 0 else high if value > high else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


# ------------------------------------------------------------------------------
# NCO and mixer
# ------------------------------------------------------------------------------

NCO_TABLE = [round_half_away(32767 * math.sin(2 * math.pi * (k + 0.5) / 1024))
             for k in range(256)]


def nco_sincos(phase):
    theta = (phase >> 22) & 0x3FF
    quadrant = theta >> 8
    index = theta & 0xFF
    near = NCO_TABLE[index]
    far = NCO_TABLE[255 - index]
    if quadrant == 0:
        return near, far
    if quadrant == 1:
        return far, -near
    if quadrant == 2:
        return -near, -far
    return -far, near


def mix(x, sin, cos):
    i = sat_s(rnd(x * cos, 11), 16)
    q = sat_s(rnd(-x * sin, 11), 16)
    return i, q


# ------------------------------------------------------------------------------
# Halfband decimator
# ------------------------------------------------------------------------------

HALFBAND = {1: 40607, 3: -10880, 5: 4124, 7: -1378, 9: 317, 11: -22}

# Coefficient of x1[c - i], tap offset 2i - 11
HALFBAND_TAPS = [HALFBAND[abs(2 * i - 11)] for i in range(12)]

HALFBAND_CENTRE = 65536


def halfband_flags(x0, x1):
    count = len(x0)
    if len(x1) != count:
        raise ValueError("halfband inputs differ in length")
    y = []
    saturated = []
    for c in range(count):
        acc = HALFBAND_CENTRE * x0[c - 5] if c >= 5 else 0
        for i, tap in enumerate(HALFBAND_TAPS):
            if c - i >= 0:
                acc += tap * x1[c - i]
        value, flag = sat_s_flag(rnd(acc, 17), 16)
        y.append(value)
        saturated.append(flag)
    return y, saturated


def halfband(x0, x1):
    return halfband_flags(x0, x1)[0]


# ------------------------------------------------------------------------------
# Farrow aligner
# ------------------------------------------------------------------------------

def farrow_rounded(ym, y0, y1, y2, frac):
    a3 = -ym + 3 * y0 - 3 * y1 + y2
    a2 = 3 * ym - 6 * y0 + 3 * y1
    a1 = -2 * ym - 3 * y0 + 6 * y1 - y2
    a0 = 6 * y0
    t2 = a2 + rnd(a3 * frac, 12)
    t1 = a1 + rnd(t2 * frac, 12)
    t0 = a0 + rnd(t1 * frac, 12)
    return rnd(t0 * 10923, 16)


def farrow_flag(ym, y0, y1, y2, frac):
    return sat_s_flag(farrow_rounded(ym, y0, y1, y2, frac), 16)


def farrow(ym, y0, y1, y2, frac):
    return farrow_flag(ym, y0, y1, y2, frac)[0]


# ------------------------------------------------------------------------------
# CORDIC
# ------------------------------------------------------------------------------

CORDIC_ANGLES = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326,
                 163, 81, 41, 20, 10, 5, 3, 1]

CORDIC_GAIN = 39797


def cordic(i, q):
    if i < 0:
        x, y, z = -i * 8, -q * 8, 1 << 19
    else:
        x, y, z = i * 8, q * 8, 0
    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
    phase = rnd(z, 4) & 0xFFFF
    magnitude = sat_u(rnd(x * CORDIC_GAIN, 19), 16)
    return magnitude, phase


# ------------------------------------------------------------------------------
# Compare, reciprocal and Welford update
# ------------------------------------------------------------------------------

def deviation_flag(magnitude, phase, ref_magnitude, ref_phase):
    amp_dev, flag = sat_s_flag(magnitude - ref_magnitude, 16)
    ph_dev = to_signed(phase - ref_phase, 16)
    return amp_dev, ph_dev, flag


def deviation(magnitude, phase, ref_magnitude, ref_phase):
    return deviation_flag(magnitude, phase, ref_magnitude, ref_phase)[:2]


def recip(n):
    if not 2 <= n <= 4095:
        raise ValueError("1/n is defined for n = 2 to 4095")
    return ((1 << 19) + n) // (2 * n)


def welford_update(mean, m2, dev, n):
    x = dev * 16
    if n == 1:
        return x, 0
    delta = x - mean
    new_mean = sat_s(mean + rnd(delta * recip(n), 18), 20)
    delta2 = x - new_mean
    new_m2 = sat_u(m2 + rnd(delta * delta2, 6), 44)
    return new_mean, new_m2


# ------------------------------------------------------------------------------
# Results packet
# ------------------------------------------------------------------------------

def header_beat(path, window, bursts, missed, saturated=0):
    return ((HEADER_MARKER << 48) | ((path & 1) << 47) | ((window & 0x7FF) << 36)
            | ((bursts & 0xFFF) << 24) | ((saturated & 1) << 16) | (missed & 0xFFFF))


def state_beat(mean, m2):
    return ((m2 & ((1 << 44) - 1)) << 20) | (mean & 0xFFFFF)


# ------------------------------------------------------------------------------
# One path, port level
# ------------------------------------------------------------------------------

def downconvert_flags(stim, tuning):
    # Line j is mixed with phase 2*F*j (sample 0) and 2*F*j + F (sample 1).
    i0, q0, i1, q1 = [], [], [], []
    for j, line in enumerate(stim):
        s0, s1 = line[0], line[1]
        phase = (2 * tuning * j) & 0xFFFFFFFF
        sin, cos = nco_sincos(phase)
        a, b = mix(s0, sin, cos)
        i0.append(a)
        q0.append(b)
        sin, cos = nco_sincos((phase + tuning) & 0xFFFFFFFF)
        a, b = mix(s1, sin, cos)
        i1.append(a)
        q1.append(b)
    yi, flag_i = halfband_flags(i0, i1)
    yq, flag_q = halfband_flags(q0, q1)
    return yi, yq, flag_i, flag_q


def downconvert(stim, tuning):
    return downconvert_flags(stim, tuning)[:2]


# The enable output is low from this many lines after the trigger of the last burst.
ENABLE_FALL = 4


def accept_triggers(stim, window, bursts):
    accepted = []
    missed = 0
    window_end = None
    enable_end = len(stim)
    for j in range(FILL, len(stim)):
        if j >= enable_end:
            break
        if not stim[j][2]:
            continue
        if window_end is not None and j < window_end:
            missed = min(missed + 1, 0xFFFF)
            continue
        accepted.append(j)
        window_end = j + window
        if len(accepted) == bursts + 1:
            enable_end = j + ENABLE_FALL
    return accepted, missed


def run_path(stim, window, bursts, tuning, path=0, trace=False):
    if not 8 <= window <= 1024:
        raise ValueError("window length out of range")
    if not 1 <= bursts <= 4095:
        raise ValueError("burst count out of range")

    # Lines 0..FILL-1 precede the enable and carry zero samples.
    lines = [(0, 0, 0, 0)] * FILL + [tuple(line) for line in stim[FILL:]]
    accepted, missed = accept_triggers(lines, window, bursts)
    result = {"beats": [], "missed": missed, "accepted": accepted,
              "complete": len(accepted) == bursts + 1}
    if not result["complete"]:
        return result

    # The port drives zero samples after the last line.
    needed = accepted[-1] + window + 8
    if len(lines) < needed:
        lines = lines + [(0, 0, 0, 0)] * (needed - len(lines))
    yi, yq, flag_i, flag_q = downconvert_flags(lines, tuning)

    reference = []
    mean_amp = [0] * window
    m2_amp = [0] * window
    mean_ph = [0] * window
    m2_ph = [0] * window
    points = []
    saturations = []
    for burst, start in enumerate(accepted):
        frac = lines[start][3] & 0xFFF
        for k in range(window):
            b = start + 5 + k
            zi, far_i = farrow_flag(yi[b - 1], yi[b], yi[b + 1], yi[b + 2], frac)
            zq, far_q = farrow_flag(yq[b - 1], yq[b], yq[b + 1], yq[b + 2], frac)
            magnitude, phase = cordic(zi, zq)
            events = [("halfband I", c) for c in range(b - 1, b + 3) if flag_i[c]]
            events += [("halfband Q", c) for c in range(b - 1, b + 3) if flag_q[c]]
            events += [(name, b + 2) for name, flag in (("farrow I", far_i), ("farrow Q", far_q)) if flag]
            if burst == 0:
                reference.append((magnitude, phase))
                amp_dev = ph_dev = None
            else:
                amp_dev, ph_dev, dev_flag = deviation_flag(magnitude, phase, *reference[k])
                if dev_flag:
                    events.append(("deviation", b + 2))
                mean_amp[k], m2_amp[k] = welford_update(mean_amp[k], m2_amp[k],
                                                        amp_dev, burst)
                mean_ph[k], m2_ph[k] = welford_update(mean_ph[k], m2_ph[k],
                                                      ph_dev, burst)
            for name, line in events:
                saturations.append((burst, k, start + k, line, name))
            if trace:
                points.append((burst, k, zi, zq, magnitude, phase, amp_dev, ph_dev))

    saturated = int(bool(saturations))
    beats = [header_beat(path, window, bursts, missed, saturated)]
    for k in range(window):
        beats.append(state_beat(mean_amp[k], m2_amp[k]))
        beats.append(state_beat(mean_ph[k], m2_ph[k]))
    result["beats"] = beats
    result["saturations"] = saturations
    result["saturated"] = saturated
    result["state"] = list(zip(mean_amp, m2_amp, mean_ph, m2_ph))
    if trace:
        result["points"] = points
    return result


def flag_lines(result):
    # Line t + k of the first saturating point, and the earliest line whose
    # samples reach any saturation that counts
    events = result.get("saturations", [])
    if not events:
        return None, None
    return min(event[2] for event in events), min(event[3] for event in events)
