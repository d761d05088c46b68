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
    for s0, weights, *_ in commits:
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
    for s0, weights, *_ in commits:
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


def first_muted_group(s0):
    """Return the first group that a commit at sample s0 mutes or unmutes."""
    return LANES * s0 + 1


def _mute_schedule(commits, channel):
    schedule = [(0, False)]
    for commit in commits:
        if len(commit) < 3 or commit[2] is None:
            continue
        s0, _, mutes = commit
        start = first_muted_group(operator.index(s0))
        if schedule[-1][0] == start:
            schedule.pop()
        schedule.append((start, bool(mutes[channel])))
    return schedule


def _apply_mutes(groups, commits, channel):
    schedule = _mute_schedule(commits, channel)
    bounds = [start for start, _ in schedule[1:]] + [len(groups)]
    muted = list(groups)
    for (start, mute), end in zip(schedule, bounds):
        if mute:
            for m in range(start, min(end, len(groups))):
                muted[m] = (0, 0, 0, 0, False)
    return muted


def simulate(samples, commits, channels, n_groups, initial_weights=None):
    """Return, for every channel, groups m = 0 .. n_groups-1 of (v0, v1, v2, v3, overload).

    samples are the consumed inputs x[s] as (i, q). commits are (s0, weights)
    or (s0, weights, mutes) sorted by s0, weights holding (w_i, w_q) and mutes
    a flag for every channel. The weights apply to broadcast samples b[j] with
    j >= 2*s0, and the mutes to groups from first_muted_group(s0) on. A commit
    without mutes keeps the active mutes, which are clear after reset."""
    for commit in commits:
        if len(commit) == 3 and commit[2] is not None and len(commit[2]) != channels:
            raise ValueError("a commit needs one mute a channel")
    _, _, outputs = _run(samples, commits, channels, n_groups, initial_weights, False)
    return [_apply_mutes(_groups(out["v"], out["overload"], n_groups), commits, channel)
            for channel, out in enumerate(outputs)]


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
    detail["groups"] = [_apply_mutes(_groups(out["v"], out["overload"], n_groups), commits, channel)
                        for channel, out in enumerate(outputs)]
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


# Ring head after a ring reset. Edges are rising edges of ring_clk counted from
# the rise of ring_rst_n as 1, 2 and so on, and clk edges are counted from the
# named core event in the same way.
RING_ACCEPT_EDGE = 7
HEAD_LAG = 3
IDLE_AFTER_COMMIT = 2
IDLE_AFTER_CORE_RESET = 5
ARM_DROP_EDGE = 5
IDLE_AFTER_ARM_DROP = 4
RING_RESET_STAGES = 4


def first_tile_write_edge(idle_edge):
    """Return the first ring_clk edge after a ring reset at which the head takes a tile write.

    idle_edge is the first ring_clk edge after the clk edge at which the core
    returned to idle, counted from the rise of ring_rst_n, or 0 or less for a
    core that was idle before the rise. No arm may have passed the head since
    the reset. Every earlier tile write comes back DROPPED, and words before
    RING_ACCEPT_EDGE are discarded."""
    return max(RING_ACCEPT_EDGE, idle_edge + HEAD_LAG - 1)


def head_walk(idle_edge, edges, busy_reset="root"):
    """Step the ring's reset and busy synchronizers edge by edge after a ring reset.

    Returns, for ring_clk edges 1 .. edges, whether the head takes a tile write
    offered there. busy_reset "root" resets the busy synchronizer from the ring
    reset synchronizer's output, "nodes" from the ring nodes' reset as release
    1.1 does."""
    if busy_reset not in ("root", "nodes"):
        raise ValueError("busy_reset is root or nodes")

    # every register holds its reset value before edge 1
    sync_meta = sync_out = 1
    tree = [1] * RING_RESET_STAGES
    busy_meta = busy_seen = 1
    taken = []
    for edge in range(1, edges + 1):
        busy = 0 if edge >= idle_edge else 1
        nodes_reset = tree[-1]
        taken.append(not nodes_reset and not busy_seen)

        # update every register from the values before the edge
        held = sync_out if busy_reset == "root" else nodes_reset
        busy_meta, busy_seen = (1, 1) if held else (busy, busy_meta)
        tree = [sync_out] + tree[:-1]
        sync_meta, sync_out = 0, sync_meta
    return taken
