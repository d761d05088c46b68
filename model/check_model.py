#!/usr/bin/env python3
"""Reference model checks"""

import math
import os
import random
import sys
import time
from fractions import Fraction

# pin numpy to one thread
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dsm_model as model

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
    note = f"  ({detail})" if detail else ""
    print(f"  {'pass' if condition else 'FAIL'}  {name}{note}", flush=True)


def section(title):
    print(title, flush=True)


# Reference formulas, one sample at a time

def exact_round(a, f):
    magnitude = math.floor(abs(Fraction(a, 2 ** f)) + Fraction(1, 2))
    return magnitude if a >= 0 else -magnitude


def exact_sat(a):
    return min(max(a, -32768), 32767)


def plain_halfband(x, coeffs, frac):
    taps = len(coeffs)

    def at(s):
        return x[s] if 0 <= s < len(x) else 0

    y = []
    for s in range(len(x)):
        y.append(at(s - taps))
        total = sum(c * (at(s - k) + at(s - 2 * taps + 1 + k)) for k, c in enumerate(coeffs))
        y.append(exact_sat(exact_round(total, frac)))
    return y


def plain_weight(b_i, b_q, w_i, w_q):
    return (exact_sat(exact_round(w_i * b_i - w_q * b_q, 15)),
            exact_sat(exact_round(w_i * b_q + w_q * b_i, 15)))


def plain_modulator(x):
    d = {}
    codes = []
    flags = []
    for n, value in enumerate(x):
        u = value - math.floor(Fraction(value, 8))
        y = u - 2 * d.get(n - 2, 0) - d.get(n - 4, 0)
        raw = math.floor(Fraction(y, 2048))
        d[n] = y - 2048 * raw
        code = min(max(raw, -16), 15)
        codes.append(code)
        flags.append(code != raw)
    return codes, flags


def plain_chain(samples, commits, channels, n_groups, initial_weights):
    count = -(-4 * n_groups // 16)
    x = [samples[s] if s < len(samples) else (0, 0) for s in range(count)]
    b_i = plain_halfband([i for i, _ in x], model.HB1_COEFFS, model.HB1_FRAC)
    b_q = plain_halfband([q for _, q in x], model.HB1_COEFFS, model.HB1_FRAC)
    result = []
    for channel in range(channels):

        # pick the weight of each broadcast sample
        p_i = []
        p_q = []
        for j in range(len(b_i)):
            w = initial_weights[channel]
            for s0, weights in commits:
                if j >= 2 * s0:
                    w = weights[channel]
            pi, pq = plain_weight(b_i[j], b_q[j], *w)
            p_i.append(pi)
            p_q.append(pq)

        # interpolate each rail by 8
        for coeffs, frac in ((model.HB2_COEFFS, 11), (model.HB3_COEFFS, 8), (model.HB4_COEFFS, 4)):
            p_i = plain_halfband(p_i, coeffs, frac)
            p_q = plain_halfband(p_q, coeffs, frac)

        # select lanes and modulate
        lanes = []
        for n in range(4 * n_groups):
            k = n % 4
            lanes.append([p_i[n], exact_sat(-p_q[n]), exact_sat(-p_i[n]), p_q[n]][k])
        codes, flags = plain_modulator(lanes)
        result.append([(*codes[4 * m:4 * m + 4], any(flags[4 * m:4 * m + 4])) for m in range(n_groups)])
    return result


def random_word(rng):
    pick = rng.random()
    if pick < 0.1:
        return rng.choice((-32768, -32767, 32767, 32766, 0, -1))
    return rng.randint(-32768, 32767)


def main():
    rng = random.Random(20240611)

    # check rounding
    section("rounding")
    ties = [((1, 1), 1), ((-1, 1), -1), ((3, 1), 2), ((-3, 1), -2),
            ((5, 2), 1), ((-5, 2), -1), ((6, 2), 2), ((-6, 2), -2), ((7, 2), 2), ((-7, 2), -2)]
    for (a, f), expected in ties:
        check(f"round_away({a}, {f}) = {expected}", model.round_away(a, f) == expected,
              f"got {model.round_away(a, f)}")
    mismatches = 0
    for _ in range(20000):
        a = rng.randint(-(1 << 40), 1 << 40)
        f = rng.randint(1, 24)
        mismatches += model.round_away(a, f) != exact_round(a, f)
    check("round_away equals exact rounding on 20000 random values", mismatches == 0, f"{mismatches} differ")

    # check saturation
    section("saturation")
    check("sat16 clips both ends", (model.sat16(40000), model.sat16(-40000), model.sat16(-32768)) == (32767, -32768, -32768))
    weight_cases = [
        ((-32768, 0, -32768, 0), (32767, 0)),
        ((-32768, -32768, -32768, 0), (32767, 32767)),
        ((-32768, 32767, -32768, -32768), (32767, 1)),
        ((32767, -32768, -32768, -32768), (-32768, 1)),
        ((16384, 16384, 1, -1), (1, 0)),
        ((-16384, 0, 1, 0), (-1, 0)),
        ((16383, 0, 1, 0), (0, 0)),
    ]
    for args, expected in weight_cases:
        check(f"weight{args} = {expected}", model.weight(*args) == expected, f"got {model.weight(*args)}")
    mismatches = 0
    for _ in range(20000):
        args = [random_word(rng) for _ in range(4)]
        mismatches += model.weight(*args) != plain_weight(*args)
    check("weight equals the exact formula on 20000 random cases", mismatches == 0, f"{mismatches} differ")
    lanes = model.upconvert([-32768] * 4, [-32768] * 4)
    check("upconvert negation saturates", lanes == [-32768, 32767, 32767, -32768], f"got {lanes}")
    lanes = model.upconvert([1, 2, 3, 4], [10, 20, 30, 40])
    check("upconvert lane signs I, -Q, -I, Q", lanes == [1, -20, -3, 40], f"got {lanes}")

    # check halfband sets
    section("halfbands")
    for name, (coeffs, frac) in model.HALFBANDS.items():
        check(f"{name} twice-sum equals 2^{frac}", 2 * sum(coeffs) == 1 << frac, f"2*sum = {2 * sum(coeffs)}")

    for name, (coeffs, frac) in model.HALFBANDS.items():
        taps = len(coeffs)
        for level in (32767, -32768, 1000, -1):
            y = model.halfband([level] * 40, coeffs, frac)
            check(f"{name} DC gain 1 at {level}", all(value == level for value in y[4 * taps:]))

    for name, (coeffs, frac) in model.HALFBANDS.items():
        taps = len(coeffs)
        amplitude = 1 << frac if frac <= 15 else 1 << 14
        y = model.halfband([amplitude] + [0] * (2 * taps + 2), coeffs, frac)
        odd = y[1::2]
        even = y[0::2]
        symmetric = list(coeffs) + list(reversed(coeffs))

        # Compare HB1 with a rounded copy. An exact copy would need an impulse of 2^17,
        # which is beyond the input range.
        if amplitude == 1 << frac:
            expected = symmetric
            how = "exact copy"
        else:
            expected = [exact_round(c * amplitude, frac) for c in symmetric]
            how = "copy scaled by 1/8 and rounded"
        check(f"{name} impulse odd phase is the coefficient {how}", odd[:2 * taps] == expected and not any(odd[2 * taps:]),
              f"got {odd[:2 * taps]}")
        check(f"{name} impulse even phase is a delay of {taps}", even[taps] == amplitude and sum(map(abs, even)) == amplitude)

    for name, (coeffs, frac) in model.HALFBANDS.items():
        x = [random_word(rng) for _ in range(400)]
        check(f"{name} equals the plain formula on random input", model.halfband(x, coeffs, frac) == plain_halfband(x, coeffs, frac))

    # drive HB1 with the sign pattern of its coefficients so that the odd phase overshoots
    taps = len(model.HB1_COEFFS)
    signs = [32767 if c > 0 else -32768 for c in model.HB1_COEFFS]
    y = model.halfband(signs + list(reversed(signs)), model.HB1_COEFFS, model.HB1_FRAC)
    check("HB1 saturates on overshoot", y[2 * (2 * taps - 1) + 1] == 32767, f"got {y[2 * (2 * taps - 1) + 1]}")

    # check the modulator on a worked example
    section("modulator")
    # n  x        u = x - floor(x/8)       y = u - 2 d[n-2] - d[n-4]       d = y mod 2048   v = floor(y/2048)
    # 0   8000     8000 - 1000 = 7000      7000                            7000 - 6144 = 856     3
    # 1  -5000    -5000 + 625 = -4375      -4375                          -4375 + 6144 = 1769   -3
    # 2   12345    12345 - 1543 = 10802    10802 - 1712 = 9090             9090 - 8192 = 898     4
    # 3  -1       -1 + 1 = 0               0 - 3538 = -3538               -3538 + 4096 = 558    -2
    # 4   0        0                       0 - 1796 - 856 = -2652         -2652 + 4096 = 1444   -2
    # 5   32767    32767 - 4095 = 28672    28672 - 1116 - 1769 = 25787     25787 - 24576 = 1211  12
    # 6  -32768   -32768 + 4096 = -28672   -28672 - 2888 - 898 = -32458   -32458 + 32768 = 310  -16
    # 7  -30432   -30432 + 3804 = -26628   -26628 - 2422 - 558 = -29608   -29608 + 30720 = 1112 -15
    # 8  -30000   -30000 + 3750 = -26250   -26250 - 620 - 1444 = -28314   -28314 + 28672 = 358  -14
    x = [8000, -5000, 12345, -1, 0, 32767, -32768, -30432, -30000]
    u, y, d, v, flags = model.modulator_trace(x)
    check("worked example u", u == [7000, -4375, 10802, 0, 0, 28672, -28672, -26628, -26250], f"got {u}")
    check("worked example y", y == [7000, -4375, 9090, -3538, -2652, 25787, -32458, -29608, -28314], f"got {y}")
    check("worked example d", d == [856, 1769, 898, 558, 1444, 1211, 310, 1112, 358], f"got {d}")
    check("worked example codes", v == [3, -3, 4, -2, -2, 12, -16, -15, -14], f"got {v}")
    check("worked example has no overload", not any(flags))

    # feed the same stream in pieces through a kept state
    state = [0, 0, 0, 0]
    first, _ = model.modulator(x[:4], state)
    second, _ = model.modulator(x[4:], state)
    check("modulator state carries across calls", first + second == v)

    # check the loop identity and ranges on random lane values
    x = [random_word(rng) for _ in range(100000)]
    u, y, d, v, flags = model.modulator_trace(x)
    identity = all(flag or code * 2048 + error == total for code, error, total, flag in zip(v, d, y, flags))
    check("v*2^11 + d == y wherever not clipped", identity)
    check("d in 0..2047", min(d) >= 0 and max(d) <= 2047, f"{min(d)}..{max(d)}")
    spread = [scaled - total for scaled, total in zip(u, y)]
    check("y in [u-6141, u]", min(spread) >= 0 and max(spread) <= 6141, f"u - y in {min(spread)}..{max(spread)}")
    check("codes never exceed 14", max(v) <= 14, f"max {max(v)}")
    check("modulator equals the plain formula", (v, flags) == plain_modulator(x))
    clipped = sum(flags)
    check("random stream exercises clipping", clipped > 0, f"{clipped} clipped samples")

    # check the clip threshold over every lane value
    lowest_safe = min(value for value in range(-32768, 32768) if value - (value >> 3) - 6141 >= -32768)
    check("lowest lane value that can never clip is -30431", lowest_safe == -30431, f"got {lowest_safe}")
    peak = (32767 - (32767 >> 3)) >> 11
    check("largest possible code is 14", peak == 14, f"got {peak}")

    # Build the worst state first. Lane values -2 and -4 leave d[0] = d[2] = 2047 (y = -1, then
    # -3 - 4094 = -4097), so lane 4 sees y = u - 6141.
    codes, flags = model.modulator([-2, 0, -4, 0, -30431])
    check("-30431 at the worst state gives -16 without overload", codes[4] == -16 and not flags[4], f"code {codes[4]}")
    codes, flags = model.modulator([-2, 0, -4, 0, -30432])
    check("-30432 at the worst state clips (y = -32769)", codes[4] == -16 and flags[4], f"code {codes[4]}, overload {flags[4]}")

    # check the whole chain against the plain formulas
    section("chain")
    channels = 3
    n_groups = 160
    samples = [(random_word(rng), random_word(rng)) for _ in range(35)]
    initial = [(random_word(rng), random_word(rng)) for _ in range(channels)]
    commits = [(13, [(random_word(rng), random_word(rng)) for _ in range(channels)]),
               (27, [(-32768, 0), (32767, -32768), (0, 0)])]
    fast = model.simulate(samples, commits, channels, n_groups, initial)
    plain = plain_chain(samples, commits, channels, n_groups, initial)
    check("simulate equals the plain chain on 3 channels with 2 commits", fast == plain)
    overloads = sum(group[4] for rows in fast for group in rows)
    check("plain chain comparison covers overload", overloads > 0, f"{overloads} groups with overload")
    detail = model.simulate_detail(samples, commits, channels, n_groups, initial)
    check("simulate_detail groups equal simulate", detail["groups"] == fast)
    check("detail streams have the expected lengths",
          (len(detail["b"]), len(detail["p"][0]), len(detail["h"][0]), len(detail["d"][0])) == (80, 80, 640, 640))
    check("samples past the end count as 0", detail["x"][-1] == (0, 0) and len(samples) < len(detail["x"]))

    # check commit alignment
    section("commit alignment")
    s0 = 37
    old = [(20000, -9000), (-32768, 0)]
    new = [(-12000, 25000), (16384, 16384)]
    samples = [(rng.randint(-20000, 20000), rng.randint(-20000, 20000)) for _ in range(120)]
    detail = model.simulate_detail(samples, [(s0, new)], 2, 480, old)
    for channel in range(2):
        b = detail["b"]
        p = detail["p"][channel]
        before = all(p[j] == model.weight(*b[j], *old[channel]) for j in range(2 * s0))
        after = all(p[j] == model.weight(*b[j], *new[channel]) for j in range(2 * s0, len(b)))
        distinct = all(model.weight(*b[j], *old[channel]) != model.weight(*b[j], *new[channel]) for j in (2 * s0 - 1, 2 * s0))
        check(f"channel {channel}: new weight from b[{2 * s0}] on, old before", before and after and distinct)
    plain = model.simulate(samples, [], 2, 480, old)
    changed = model.simulate(samples, [(s0, new)], 2, 480, old)
    first = min((m for m in range(480) if plain[0][m] != changed[0][m]), default=None)
    check(f"groups before {4 * s0 + 1} are unchanged by the commit", plain[0][:4 * s0 + 1] == changed[0][:4 * s0 + 1],
          f"first changed group {first}")
    same = model.simulate(samples, [(s0, [new[0], new[0]])], 2, 480, [old[0], old[0]])
    check("channels with equal weights give equal codes", same[0] == same[1])

    # check the drive mute
    section("drive mute")
    s1 = 61
    mutes_on = [True, False]
    mutes_off = [False, False]
    muted = model.simulate(samples, [(s0, new, mutes_on), (s1, new, mutes_off)], 2, 480, old)
    first = model.first_muted_group(s0)
    last = model.first_muted_group(s1) - 1
    zero = (0, 0, 0, 0, False)
    check(f"the first muted group of a commit at sample {s0} is {first}", first == 4 * s0 + 1)
    check(f"channel 0 shows code 0 in groups {first} to {last} only",
          all(group == zero for group in muted[0][first:last + 1]) and muted[0][first - 1] == changed[0][first - 1]
          and muted[0][last + 1] == changed[0][last + 1])
    check("an unmute resumes the unmuted codes", muted[0][last + 1:] == changed[0][last + 1:])
    check("a muted group changes nothing outside it", muted[0][:first] == changed[0][:first])
    check("an unmuted channel keeps its codes", muted[1] == changed[1])
    moving = sum(1 for group in changed[0][first:last + 1] if group != zero)
    check("the muted groups would move without the mute", moving > 0, f"{moving} groups")
    kept = model.simulate(samples, [(s0, new, mutes_on), (s1, old)], 2, 480, old)
    check("a commit without mutes keeps the active mute",
          all(group == zero for group in kept[0][first:]) and kept[1] == model.simulate(samples, [(s0, new), (s1, old)], 2, 480, old)[1])
    clipped = [(-32768, -32768)] * 120
    loud = model.simulate(clipped, [(0, [(32767, 0), (32767, 0)], [True, False])], 2, 480, [(32767, 0), (32767, 0)])
    check("a muted channel never shows overload", not any(group[4] for group in loud[0]) and any(group[4] for group in loud[1]))
    detail = model.simulate_detail(samples, [(s0, new, mutes_on)], 2, 480, old)
    check("simulate_detail applies the mute", detail["groups"] == model.simulate(samples, [(s0, new, mutes_on)], 2, 480, old))

    # check stall independence
    section("stall independence")
    print("  The model is indexed by consumed sample and output sample, never by cycle, so no stall pattern"
          " can change its values. The testbench places group m in enabled output cycle m + L_GROUP.")
    long_run = model.simulate(samples, [(s0, new)], 2, 480, old)
    short_run = model.simulate(samples, [(s0, new)], 2, 100, old)
    check("a shorter run is a prefix of a longer one", [rows[:100] for rows in long_run] == short_run)
    altered = samples[:50] + [(32767, -32768)] * 70
    tail_run = model.simulate(altered, [(s0, new)], 2, 480, old)
    check("samples from x[50] on leave groups 0..199 alone", [rows[:200] for rows in tail_run] == [rows[:200] for rows in long_run])

    # check the frame timebase
    section("frame timebase")
    frame_cases = [
        ("length 4, free-running", (20, 4, set()), [0, 5, 10, 15]),
        ("frame_sync pending at 7 restarts the count", (20, 4, {7}), [0, 5, 7, 12, 17]),
        ("frame_sync pending at a natural start", (20, 4, {10}), [0, 5, 10, 15]),
        ("frame_sync pending at sample 0", (12, 4, {0}), [0, 5, 10]),
        ("length 0 starts a frame on every sample", (4, 0, set()), [0, 1, 2, 3]),
        ("reset length 0x0FFF", (9000, 0x0FFF, set()), [0, 4096, 8192]),
        ("length change inside a frame waits for the next start", (20, [(0, 4), (7, 2)], set()), [0, 5, 10, 13, 16, 19]),
        ("length change at a frame start applies to that frame", (20, [(0, 4), (10, 2)], set()), [0, 5, 10, 13, 16, 19]),
        ("length change one sample after a start", (20, [(0, 4), (11, 2)], set()), [0, 5, 10, 15, 18]),
        ("length change then frame_sync", (20, [(0, 4), (7, 2)], {8}), [0, 5, 8, 11, 14, 17]),
    ]
    for name, args, expected in frame_cases:
        got = model.frame_starts(*args)
        check(name, got == expected, f"got {got}")
    starts = [0, 5, 10]
    check("commit sample is the next frame start", model.commit_sample(starts, 6) == 10)
    check("commit sample may be the arming frame start", model.commit_sample(starts, 5) == 5)
    check("no frame start left gives None", model.commit_sample(starts, 11) is None)

    # check the head's rule against a walk of its synchronizers
    section("ring head after a ring reset")
    edges = 80
    differ = []
    for idle_edge in range(-2, 60):
        walk = model.head_walk(idle_edge, edges)
        first = model.first_tile_write_edge(idle_edge)
        if walk != [edge >= first for edge in range(1, edges + 1)]:
            differ.append(idle_edge)
    check("the rule equals the walk for core idle edges -2 to 59", not differ, f"{len(differ)} differ")
    early = [i for i in range(0, 60) if any(model.head_walk(i, model.RING_ACCEPT_EDGE - 1))]
    check(f"no tile write is taken before edge {model.RING_ACCEPT_EDGE}", not early, f"{len(early)} idle edges take one")
    check(f"a core idle by the rise opens the head at edge {model.RING_ACCEPT_EDGE}",
          model.first_tile_write_edge(0) == model.RING_ACCEPT_EDGE == model.head_walk(0, edges).index(True) + 1)
    open_early = [i for i in range(1, 60)
                  if any(taken and edge < i + model.HEAD_LAG - 1 for edge, taken in enumerate(model.head_walk(i, edges), 1))]
    check("the head never takes a write before the core's idle level has passed both flops", not open_early,
          f"{len(open_early)} idle edges open early")
    lag = all(model.head_walk(i, edges)[i:i + 2] == [False, True] for i in range(model.RING_ACCEPT_EDGE, 60))
    check(f"past edge {model.RING_ACCEPT_EDGE}, the write at idle edge + 1 is dropped and at + 2 taken", lag)
    old = model.head_walk(0, edges, busy_reset="nodes").index(True) + 1
    check("release 1.1's busy reset opens the head at edge 9 with the core idle", old == 9, f"edge {old}")

    # check noise shaping with a complex tone at one channel
    section("noise shaping")
    groups = 4096
    settle = 512
    points = 4 * groups
    tone_bin = 91
    amplitude = 4096
    count = (groups + settle) // 4
    phase = 2 * numpy.pi * tone_bin * numpy.arange(count) / (points // 16)
    samples = list(zip(numpy.round(amplitude * numpy.cos(phase)).astype(int).tolist(),
                       numpy.round(amplitude * numpy.sin(phase)).astype(int).tolist()))
    rows = model.simulate(samples, [], 1, groups + settle, [(0x7FFF, 0)])[0][settle:]
    codes = numpy.array([code for group in rows for code in group[:4]], dtype=float)
    window = numpy.blackman(points)
    spectrum = numpy.abs(numpy.fft.rfft((codes - codes.mean()) * window)) / (window.sum() / 2)
    power = spectrum ** 2
    expected_bin = points // 4 + tone_bin
    peak_bin = int(numpy.argmax(power[16:])) + 16
    check("largest line is at fs/4 + the tone offset", peak_bin == expected_bin,
          f"bin {peak_bin}, expected {expected_bin} of {points}")
    expected_level = amplitude * 0x7FFF / 32768 * 7 / 8 / 2048
    level_db = 20 * math.log10(spectrum[peak_bin] / expected_level)
    check("tone level within 0.1 dB of 7/8 of the input", abs(level_db) < 0.1, f"{level_db:+.3f} dB")

    # smooth the noise and find its minimum
    noise = power.copy()
    noise[:16] = numpy.nan
    noise[expected_bin - 8:expected_bin + 9] = numpy.nan
    width = 129
    smooth = numpy.array([numpy.nanmean(noise[max(0, k - width // 2):k + width // 2 + 1]) for k in range(len(noise))])
    minimum_bin = int(numpy.nanargmin(smooth))
    offset = (minimum_bin - points // 4) / points
    check("noise minimum within 0.005 fs of fs/4", abs(offset) < 0.005, f"minimum at {minimum_bin / points:.4f} fs")
    # compare the suppression around fs/4 with the NTF
    band = slice(points // 4 - points // 45, points // 4 + points // 45 + 1)
    low = slice(16, points // 8)
    omega = 2 * numpy.pi * numpy.arange(len(power)) / points
    shaping = numpy.abs(1 + numpy.exp(-2j * omega)) ** 4
    shaping[numpy.isnan(noise)] = numpy.nan
    measured = 10 * math.log10(numpy.nanmean(noise[low]) / numpy.nanmean(noise[band]))
    predicted = 10 * math.log10(numpy.nanmean(shaping[low]) / numpy.nanmean(shaping[band]))
    check("noise suppression around fs/4 within 3 dB of (1 + z^-2)^2", abs(measured - predicted) < 3,
          f"{measured:.1f} dB measured, {predicted:.1f} dB predicted")

    # check speed on the bench size
    section("speed")
    channels = 16
    n_groups = 3000
    samples = [(random_word(rng), random_word(rng)) for _ in range(n_groups // 4)]
    initial = [(random_word(rng), random_word(rng)) for _ in range(channels)]
    commits = [(300, [(random_word(rng), random_word(rng)) for _ in range(channels)])]
    start = time.perf_counter()
    model.simulate(samples, commits, channels, n_groups, initial)
    seconds = time.perf_counter() - start
    check("16 channels x 3000 groups in under 10 s", seconds < 10, f"{seconds:.2f} s")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
