"""Data path reference model"""

import operator

HB1_COEFFS = (205, -867, 2394, -5464, 11343, -24273, 82198)
HB1_FRAC = 17
HB2_COEFFS = (-5, 49, -245, 1225)
HB2_FRAC = 11
HB3_COEFFS = (3, -25, 150)
HB3_FRAC = 8
HB4_COEFFS = (-1, 9)
HB4_FRAC = 4

HALFBANDS = {
    "HB1": (HB1_COEFFS, HB1_FRAC),
    "HB2": (HB2_COEFFS, HB2_FRAC),
    "HB3": (HB3_COEFFS, HB3_FRAC),
    "HB4": (HB4_COEFFS, HB4_FRAC),
}

SAMPLE_MIN = -32768
SAMPLE_MAX = 32767
WEIGHT_FRAC = 15
ERROR_BITS = 11
ERROR_MASK = (1 << ERROR_BITS) - 1
CODE_MIN = -16
CODE_MAX = 15
LANES = 4

# HB1 to HB4 interpolate by 2 each
INTERPOLATION = 16


def round_away(a, f):
    return (a + (1 << (f - 1)) - (a < 0)) >> f


def sat16(a):
    if a < SAMPLE_MIN:
        return SAMPLE_MIN
    if a > SAMPLE_MAX:
        return SAMPLE_MAX
    return a


def signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def halfband(x, coeffs, frac):
    taps = len(coeffs)
    count = len(x)
    padded = [0] * (2 * taps) + list(x)

    # accumulate the odd phase one coefficient pair at a time
    sums = [0] * count
    for k, c in enumerate(coeffs):
        newer = padded[2 * taps - k:2 * taps - k + count]
        older = padded[1 + k:1 + k + count]
        sums = [acc + c * (a + b) for acc, a, b in zip(sums, newer, older)]

    # round and saturate
    half = 1 << (frac - 1)
    odd = [min(max((a + half - (a < 0)) >> frac, SAMPLE_MIN), SAMPLE_MAX) for a in sums]

    # interleave with the delayed input
    y = [0] * (2 * count)
    y[0::2] = padded[taps:taps + count]
    y[1::2] = odd
    return y


def weight(b_i, b_q, w_i, w_q):
    p_i = sat16(round_away(w_i * b_i - w_q * b_q, WEIGHT_FRAC))
    p_q = sat16(round_away(w_i * b_q + w_q * b_i, WEIGHT_FRAC))
    return p_i, p_q


def upconvert(h_i, h_q):
    lanes = [0] * len(h_i)
    lanes[0::4] = h_i[0::4]
    lanes[1::4] = [sat16(-a) for a in h_q[1::4]]
    lanes[2::4] = [sat16(-a) for a in h_i[2::4]]
    lanes[3::4] = h_q[3::4]
    return lanes


def modulator_trace(x, state=None):
    """Run the modulator on lane values x, returning lists u, y, d, v, overload.

    state is an optional list [d[n-4], d[n-3], d[n-2], d[n-1]] that is updated
    in place, so a long stream can be fed in pieces."""
    history = state if state is not None else [0, 0, 0, 0]
    d4, d3, d2, d1 = history
    u_list = []
    y_list = []
    d_list = []
    v_list = []
    flags = []

    for value in x:
        u = value - (value >> 3)
        y = u - 2 * d2 - d4
        error = y & ERROR_MASK
        code = y >> ERROR_BITS
        clipped = code < CODE_MIN or code > CODE_MAX

        # Clip only the code. The error fed back is taken before the clip, so the
        # loop state stays bounded under any input.
        if code < CODE_MIN:
            code = CODE_MIN
        elif code > CODE_MAX:
            code = CODE_MAX

        u_list.append(u)
        y_list.append(y)
        d_list.append(error)
        v_list.append(code)
        flags.append(clipped)
        d4, d3, d2, d1 = d3, d2, d1, error

    history[:] = [d4, d3, d2, d1]
    return u_list, y_list, d_list, v_list, flags


def modulator(x, state=None):
    """Return the codes and overload flags for lane values x (see modulator_trace)."""
    _, _, _, codes, flags = modulator_trace(x, state)
    return codes, flags


def pack_drive(codes):
    word = 0
    for k, code in enumerate(codes):
        word |= (code & 0x1F) << (5 * k)
    return word


def _word(value, what):
    value = operator.index(value)
    if value < SAMPLE_MIN or value > SAMPLE_MAX:
        raise ValueError(f"{what} {value} is outside -32768 to 32767")
    return value


def _weight_schedule(commits, channel, initial, sample_count):
    schedule = [(0, initial)]
    last = -1
    for s0, weights in commits:
        if s0 < last:
            raise ValueError("commits must be sorted by commit sample")
        last = s0
        if s0 >= sample_count:
            break
        start = 2 * s0
        if schedule[-1][0] == start:
            schedule.pop()
        schedule.append((start, tuple(weights[channel])))
    return tuple(schedule)


def _channel_chain(b_i, b_q, schedule, detail):
    count = len(b_i)

    # apply each weight to its span of broadcast samples
    p_i = []
    p_q = []
    bounds = [start for start, _ in schedule[1:]] + [count]
    for (start, (w_i, w_q)), end in zip(schedule, bounds):
        for j in range(start, end):
            pi, pq = weight(b_i[j], b_q[j], w_i, w_q)
            p_i.append(pi)
            p_q.append(pq)

    # interpolate by 8
    h_i = p_i
    h_q = p_q
    for name in ("HB2", "HB3", "HB4"):
        coeffs, frac = HALFBANDS[name]
        h_i = halfband(h_i, coeffs, frac)
        h_q = halfband(h_q, coeffs, frac)

    lanes = upconvert(h_i, h_q)
    u, y, d, v, flags = modulator_trace(lanes)

    result = {"v": v, "overload": flags}
    if detail:
        result.update({
            "p": list(zip(p_i, p_q)),
            "h": list(zip(h_i, h_q)),
            "lane": lanes,
            "u": u,
            "y": y,
            "d": d,
        })
    return result


def _run(samples, commits, channels, n_groups, initial_weights, detail):
    if initial_weights is None:
        initial_weights = [(0, 0)] * channels
    if len(initial_weights) != channels:
        raise ValueError("initial_weights needs one entry a channel")
    initial_weights = [(_word(w_i, "weight"), _word(w_q, "weight")) for w_i, w_q in initial_weights]
    checked = []
    for s0, weights in commits:
        if len(weights) != channels:
            raise ValueError("a commit needs one weight a channel")
        checked.append((operator.index(s0), [(_word(w_i, "weight"), _word(w_q, "weight")) for w_i, w_q in weights]))
    commits = checked

    # pad the input with zeros up to the last sample that the groups need
    sample_count = (n_groups * LANES + INTERPOLATION - 1) // INTERPOLATION
    x = [(_word(i, "sample"), _word(q, "sample")) for i, q in samples[:sample_count]]
    x += [(0, 0)] * (sample_count - len(x))

    # run HB1 once for every tile
    b_i = halfband([i for i, _ in x], HB1_COEFFS, HB1_FRAC)
    b_q = halfband([q for _, q in x], HB1_COEFFS, HB1_FRAC)

    # run each distinct weight schedule once
    outputs = []
    cache = {}
    for channel in range(channels):
        schedule = _weight_schedule(commits, channel, tuple(initial_weights[channel]), sample_count)
        if schedule not in cache:
            cache[schedule] = _channel_chain(b_i, b_q, schedule, detail)
        outputs.append(cache[schedule])

    return x, list(zip(b_i, b_q)), outputs


def _groups(codes, flags, n_groups):
    groups = []
    for m in range(n_groups):
        lane_codes = codes[LANES * m:LANES * m + LANES]
        overload = any(flags[LANES * m:LANES * m + LANES])
        groups.append((*lane_codes, overload))
    return groups


def simulate(samples, commits, channels, n_groups, initial_weights=None):
    """Return, for every channel, groups m = 0 .. n_groups-1 of (v0, v1, v2, v3, overload).

    samples are the consumed inputs x[s] as (i, q). commits are (s0, weights)
    sorted by s0, weights holding (w_i, w_q) for every channel, and apply to
    broadcast samples b[j] with j >= 2*s0."""
    _, _, outputs = _run(samples, commits, channels, n_groups, initial_weights, False)
    return [_groups(out["v"], out["overload"], n_groups) for out in outputs]


def simulate_detail(samples, commits, channels, n_groups, initial_weights=None):
    """Run as simulate and return every intermediate stream in a dict.

    Keys: x and b (lists of (i, q)), and per channel: p and h (lists of (i, q)),
    lane, u, y, d, v, overload (lists over n) and groups."""
    x, b, outputs = _run(samples, commits, channels, n_groups, initial_weights, True)
    length = LANES * n_groups
    detail = {"x": x, "b": b}
    for key in ("p", "h", "lane", "u", "y", "d", "v", "overload"):
        detail[key] = []
        for out in outputs:
            stream = out[key] if key == "p" else out[key][:length]
            detail[key].append(list(stream))
    detail["groups"] = [_groups(out["v"], out["overload"], n_groups) for out in outputs]
    return detail


def frame_starts(n_samples, frame_length, sync_before):
    """Return the indices of the samples among 0 .. n_samples-1 that start a frame.

    frame_length is the register value, or a list of (s, value) where
    value holds for frames that start at sample s or later. sync_before holds
    the samples that were consumed with a frame_sync pending."""
    if isinstance(frame_length, int):
        changes = [(0, frame_length)]
    else:
        changes = sorted(frame_length, key=lambda change: change[0])
    if not changes or changes[0][0] > 0:
        raise ValueError("frame_length needs a value for sample 0")
    sync_before = set(sync_before)

    starts = []
    change = 0
    length = changes[0][1]
    count = 0
    for s in range(n_samples):
        if s == 0 or s in sync_before or count == length + 1:
            while change + 1 < len(changes) and changes[change + 1][0] <= s:
                change += 1
            length = changes[change][1]
            starts.append(s)
            count = 0
        count += 1
    return starts


def commit_sample(frame_starts, armed_before):
    """Return the first frame start at or after armed_before, or None."""
    for s in frame_starts:
        if s >= armed_before:
            return s
    return None
