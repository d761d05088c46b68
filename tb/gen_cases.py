#!/usr/bin/env python3
"""Bench vector generator"""

import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dsm_model as model

CHANNELS = 16
CASES = os.path.join(ROOT, "tests", "cases")
FORMAT = 0x44534D02

# words of the bench's vector memory
VECTOR_WORDS = 131072

# The bench keeps the stream at most HOLD samples past an arm point until the
# arm or length write has left for the ring, and SPREAD more samples can be
# consumed before it certainly reaches the core: 23 ring cycles at full rate,
# for a clk period of 0.9 ns or more (the bench's PERIOD_MIN_NS).
HOLD = 8
SPREAD = 64


class Segment:
    def __init__(self, samples, frame_length, streams, stream_map):
        self.samples = samples
        self.frame_length = frame_length
        self.streams = streams
        self.stream_map = stream_map
        self.syncs = []
        self.lengths = []
        self.commits = []

    def sync(self, sample):
        self.syncs.append(sample)

    def length(self, write_at, value):
        self.lengths.append((write_at, value))

    def commit(self, s0, arm_at, method, weights, mutes=()):
        self.commits.append((s0, arm_at, method, weights, frozenset(mutes)))


def to_word(value):
    return value & 0xFFFF


def weight(magnitude, phase):
    def part(x):
        return max(-32768, min(32767, round(x * 32768)))
    return (part(magnitude * math.cos(phase)), part(magnitude * math.sin(phase)))


def random_weights(rng, count, low=0.35, high=0.9):
    return [weight(rng.uniform(low, high), rng.uniform(-math.pi, math.pi)) for _ in range(count)]


def tones(rng, count, amplitude, tone_count=3):
    parts = []
    for _ in range(tone_count):
        frequency = rng.uniform(-0.2, 0.2)
        phase = rng.uniform(0, 2 * math.pi)
        parts.append((frequency, phase))

    samples = []
    for s in range(count):
        i = q = 0.0
        for frequency, phase in parts:
            angle = 2 * math.pi * frequency * s + phase
            i += math.cos(angle)
            q += math.sin(angle)
        scale = amplitude / tone_count
        i = round(i * scale + rng.gauss(0, 40))
        q = round(q * scale + rng.gauss(0, 40))
        samples.append((max(-32768, min(32767, i)), max(-32768, min(32767, q))))
    return samples


def full_scale(rng, count):
    top = 32767
    bottom = -32768
    samples = []
    while len(samples) < count:
        kind = rng.randrange(5)
        span = rng.randrange(6, 24)
        for k in range(span):
            if kind == 0:
                samples.append((top, top))
            elif kind == 1:
                samples.append((bottom, bottom))
            elif kind == 2:
                samples.append((top, bottom) if k % 2 else (bottom, top))
            elif kind == 3:
                samples.append((rng.choice((top, bottom)), rng.choice((top, bottom))))
            else:
                samples.append((rng.randrange(-2000, 2000), rng.randrange(-2000, 2000)))
    return samples[:count]


def frame_starts(segment):
    count = len(segment.samples)
    starts = model.frame_starts(count, segment.frame_length, segment.syncs)

    # place each length write at the first frame start it can reach
    changes = [(0, segment.frame_length)]
    for write_at, value in segment.lengths:
        first = model.commit_sample(starts, write_at)
        latest = model.commit_sample(starts, write_at + HOLD + SPREAD)
        if first is None or first != latest:
            raise ValueError(f"length write at {write_at} has no certain frame start")
        changes.append((first, value))
        starts = model.frame_starts(count, changes, segment.syncs)
    return starts


def check_commits(segment, starts):
    for s0, arm_at, method, _, _ in segment.commits:
        first = model.commit_sample(starts, arm_at)
        if method == "flowing":
            latest = model.commit_sample(starts, arm_at + HOLD + SPREAD)
        else:
            latest = first
        if first != s0 or latest != s0:
            raise ValueError(f"commit planned at {s0} lands at {first} or {latest}")


# Give every channel whose mutes differ from the rest of its stream a stream
# of its own, with the same weights, so that the vectors hold a group a stream.
def mute_streams(segment):
    keys = []
    channel_map = []
    for channel in range(CHANNELS):
        pattern = tuple(channel in mutes for _, _, _, _, mutes in segment.commits)
        key = (segment.stream_map[channel], pattern)
        if key not in keys:
            keys.append(key)
        channel_map.append(keys.index(key))
    return keys, channel_map


def expected_groups(segment, keys):
    count = len(segment.samples)
    commits = []
    for index, (s0, _, _, weights, _) in enumerate(segment.commits):
        commits.append((s0, [weights[base] for base, _ in keys], [pattern[index] for _, pattern in keys]))
    groups = model.simulate(segment.samples, commits, len(keys), 4 * count)
    words = []
    clipped = []
    for stream in groups:
        clipped.append(any(group[4] for group in stream))
        for v0, v1, v2, v3, overload in stream:
            words.append(model.pack_drive((v0, v1, v2, v3)) | (int(overload) << 20))
    return words, clipped


def segment_words(segment, base):
    starts = frame_starts(segment)
    check_commits(segment, starts)
    keys, channel_map = mute_streams(segment)
    expected, stream_clipped = expected_groups(segment, keys)
    count = len(segment.samples)

    # clipping by channel, as the callers check it
    clipped = [stream_clipped[channel_map[channel]] for channel in range(CHANNELS)]

    samples = [(to_word(i) << 16) | to_word(q) for i, q in segment.samples]
    commits = []
    for s0, arm_at, method, weights, mutes in segment.commits:
        commits += [s0, arm_at, 1 if method == "flowing" else 0]
        for channel in range(CHANNELS):
            w_i, w_q = weights[segment.stream_map[channel]]
            commits.append((to_word(w_i) << 16) | to_word(w_q))
        commits.append(sum(1 << channel for channel in mutes))
    lengths = []
    for write_at, value in segment.lengths:
        lengths += [write_at, value]

    # header, then the tables in a fixed order
    tables = [samples, channel_map, expected, commits, starts, list(segment.syncs), lengths]
    header_size = 16
    offsets = []
    position = base + header_size
    for table in tables:
        offsets.append(position)
        position += len(table)
    header = [
        count,
        segment.frame_length,
        len(keys),
        4 * count,
        len(segment.commits),
        len(starts),
        len(segment.syncs),
        len(segment.lengths),
    ] + offsets
    header += [0] * (header_size - len(header))
    words = header
    for table in tables:
        words += table
    return words, starts, clipped


def write_case(name, segments):
    words = [FORMAT, CHANNELS, len(segments)]
    base = 3 + len(segments)
    offsets = []
    bodies = []
    summary = []
    clipped = []
    for segment in segments:
        offsets.append(base)
        body, starts, segment_clipped = segment_words(segment, base)
        clipped.append(segment_clipped)
        bodies.append(body)
        base += len(body)
        muted = sorted(set().union(*[mutes for *_, mutes in segment.commits]))
        summary.append(f"{len(segment.samples)} samples, {len(segment.commits)} commits, "
                       f"{len(starts)} frame starts, channels muted at some commit: {muted}")
    words += offsets
    for body in bodies:
        words += body
    if len(words) > VECTOR_WORDS:
        raise ValueError(f"{name}: {len(words)} words, the bench holds {VECTOR_WORDS}")

    path = os.path.join(CASES, name + ".hex")
    with open(path, "w") as handle:
        handle.write("// Generated by tb/gen_cases.py from model/dsm_model.py, do not edit\n")
        for word in words:
            handle.write(f"{word & 0xFFFFFFFF:x}\n")
    size = os.path.getsize(path)
    print(f"{name}: {len(segments)} segments, {len(words)} words, {size // 1024} kB", flush=True)
    for index, line in enumerate(summary):
        print(f"  segment {index}: {line}", flush=True)
    return clipped


def spread_map(streams):
    return [(c + c // streams) % streams for c in range(CHANNELS)]


def changed(weights, streams, rng):
    result = list(weights)
    for stream in streams:
        result[stream] = random_weights(rng, 1)[0]
    return result


# Full-rate traffic and the acceptance run

def case_traffic():
    rng = random.Random(101)
    samples = tones(rng, 330, 18000)

    # a short loud burst gives the overload flag some work
    samples[150:166] = tones(rng, 16, 32700, tone_count=1)
    segment = Segment(samples, 95, CHANNELS, list(range(CHANNELS)))
    first = random_weights(rng, CHANNELS)
    second = random_weights(rng, CHANNELS)
    for channel in (4, 11):
        first[channel] = weight(0.995, rng.uniform(-math.pi, math.pi))
    segment.commit(0, 0, "frozen", first)
    segment.commit(288, 196, "flowing", second, mutes=(0, 6, 13))
    clipped = write_case("traffic", [segment])
    assert clipped[0][4] and clipped[0][11] and not clipped[0][0]


# Commit protocol

def case_commit():
    rng = random.Random(202)
    streams = 4
    segment = Segment(tones(rng, 440, 16000), 79, streams, spread_map(streams))
    weights = random_weights(rng, streams)
    segment.commit(0, 0, "frozen", weights)

    # armed while frozen on a frame start, tag then frozen in flight
    weights = changed(weights, (0, 1), rng)
    segment.commit(80, 80, "frozen", weights, mutes=(0, 7))

    # no frame_sync, armed early in a frame
    weights = changed(weights, (2, 3), rng)
    segment.commit(240, 162, "flowing", weights, mutes=(7, 12))

    # frame_sync while frozen starts the frame at the next sample
    segment.sync(270)
    weights = changed(weights, (0, 2), rng)
    segment.commit(270, 270, "frozen", weights, mutes=(0, 12))

    # new length from the frame after the write
    segment.length(272, 47)
    weights = changed(weights, (1, 3), rng)
    segment.commit(398, 360, "frozen", weights)
    write_case("commit", [segment])


# Overload at full scale

# Lane values that the negation of lanes 1 and 2 must tell from -32768
NEGATION_CORNERS = [-32768] + [-32768 + (1 << k) for k in range(15)]
CORNER_WEIGHT = (-32768, -32768)
CORNER_HOLD = 40


# With both weight parts at -32768 the products are exact, p_i = b_q - b_i and
# p_q = -(b_i + b_q), and every halfband passes a held level unchanged.
def negation_corners():
    levels = [(32768 - (1 << k), 0) for k in range(15)]
    levels += [(16384, 16384), (16384, -16384)]
    samples = []
    for level in levels:
        samples += [level] * CORNER_HOLD
    return samples


def check_lane_corners(segment):
    count = len(segment.samples)
    commits = [(s0, weights) for s0, _, _, weights, _ in segment.commits]
    detail = model.simulate_detail(segment.samples, commits, segment.streams, 4 * count)

    # count each corner at the negation inputs of every stream
    for stream, h in enumerate(detail["h"]):
        lane1 = [q for _, q in h[1::4]]
        lane2 = [i for i, _ in h[2::4]]
        for value in NEGATION_CORNERS:
            seen = min(lane1.count(value), lane2.count(value))
            if seen < 16:
                raise ValueError(f"stream {stream}: lane value {value} reaches lanes 1 and 2 only {seen} times")
    print(f"  negation corners: {len(NEGATION_CORNERS)} lane values on lanes 1 and 2 of every stream", flush=True)


# Channels muted from the first commit on, one on each clipping stream
OVERLOAD_MUTED = (0, 10, 13)


# A muted channel must clip inside the tile while its drive shows nothing.
def check_muted_clip(segment, channels):
    count = len(segment.samples)
    s0, _, _, weights, _ = segment.commits[0]
    s1 = segment.commits[1][0]
    plain = model.simulate(segment.samples, [(s0, weights)], segment.streams, 4 * count)
    for channel in channels:
        stream = plain[segment.stream_map[channel]]
        hidden = sum(1 for group in stream[1:model.first_muted_group(s1)] if group[4])
        if hidden == 0:
            raise ValueError(f"muted channel {channel} never clips inside the tile")
        print(f"  muted channel {channel}: {hidden} clipping groups hidden by the mute", flush=True)


def case_overload():
    rng = random.Random(303)
    streams = 4
    channel_map = [0, 3, 3, 1, 3, 2, 3, 3, 0, 3, 1, 3, 3, 2, 3, 3]
    segment = Segment(full_scale(rng, 200), 127, streams, channel_map)
    # Quarter-scale parts make many sums a rounding tie in the weight stage.
    weights = [(32767, 0), (-32768, 0), (0, -32768), (8192, -8192)]
    segment.commit(0, 0, "frozen", weights, mutes=OVERLOAD_MUTED)

    # channel 0 clips again once unmuted, channel 3 is muted while it clips
    segment.commit(128, 100, "frozen", weights, mutes=(3, 10, 13))

    # held levels after a core reset, one weight on every channel
    corners = Segment(negation_corners(), 127, 1, [0] * CHANNELS)
    corners.commit(0, 0, "frozen", [CORNER_WEIGHT])
    clipped = write_case("overload", [segment, corners])
    clipping = [channel for channel in range(CHANNELS) if channel_map[channel] != 3 and channel not in (10, 13)]
    assert all(clipped[0][channel] for channel in clipping) and not clipped[0][1]
    assert not clipped[0][10] and not clipped[0][13]
    check_muted_clip(segment, OVERLOAD_MUTED)
    check_lane_corners(corners)


# Core reset alone

def case_reset_core():
    rng = random.Random(404)
    streams = 4
    channel_map = spread_map(streams)
    weights = random_weights(rng, streams)

    # traffic, then a reset while the stream is offered
    first = Segment(tones(rng, 60, 16000), 31, streams, channel_map)
    first.commit(0, 0, "frozen", weights, mutes=(0, 6))

    # active weights are 0 and the active mute clear until the next commit
    second = Segment(tones(rng, 40, 16000), 31, streams, channel_map)

    # after a reset that cancelled an arm, zero weights until the new commit,
    # which takes the pending mutes again
    weights = changed(weights, (0, 3), rng)
    third = Segment(tones(rng, 60, 16000), 31, streams, channel_map)
    third.commit(32, 20, "frozen", weights, mutes=(0, 6, 11))

    # after a long reset
    weights = changed(weights, (1, 2), rng)
    fourth = Segment(tones(rng, 60, 16000), 31, streams, channel_map)
    fourth.commit(0, 0, "frozen", weights, mutes=(6,))
    write_case("reset_core", [first, second, third, fourth])


# Ring reset alone

def case_reset_ring():
    rng = random.Random(505)
    streams = 4
    segment = Segment(tones(rng, 400, 16000), 95, streams, spread_map(streams))
    weights = random_weights(rng, streams)
    segment.commit(0, 0, "frozen", weights, mutes=(0, 10))

    # the core keeps its length and the tiles their mutes across the ring reset
    weights = changed(weights, (0, 1), rng)
    segment.commit(192, 100, "flowing", weights, mutes=(0, 4, 10))

    # tagged, then the ring is reset while the tag is in flight
    weights = changed(weights, (2, 3), rng)
    segment.commit(288, 288, "frozen", weights, mutes=(0, 10, 15))

    # writes after the head has opened again
    weights = changed(weights, (0, 2), rng)
    segment.commit(384, 320, "frozen", weights, mutes=(0, 15))
    write_case("reset_ring", [segment])


# Both resets together

def case_reset_both():
    rng = random.Random(606)
    streams = 4
    channel_map = spread_map(streams)
    weights = random_weights(rng, streams)
    segments = []
    for count, mutes in ((60, (0, 3)), (80, (0, 3)), (80, (3, 8))):
        segment = Segment(tones(rng, count, 16000), 31, streams, channel_map)
        segment.commit(0, 0, "frozen", weights, mutes=mutes)
        segments.append(segment)
    write_case("reset_both", segments)


# Resets during ring-to-core transfers

def case_reset_transfer():
    rng = random.Random(707)
    streams = 4
    channel_map = spread_map(streams)
    weights = random_weights(rng, streams)

    # the resumed stream crosses frame starts 48 and 64
    first = Segment(tones(rng, 72, 16000), 15, streams, channel_map)
    first.commit(0, 0, "frozen", weights)

    # the sweep consumes nothing
    second = Segment([], 15, streams, channel_map)

    # zero weights, then the pending weights from the sweep
    weights = changed(weights, (0, 1, 2, 3), rng)
    third = Segment(tones(rng, 60, 16000), 15, streams, channel_map)
    third.commit(32, 20, "frozen", weights, mutes=(0, 5))
    write_case("reset_transfer", [first, second, third])


# Drive mute

# The sweep freezes the stream once in each cycle of the mute's way from the
# commit sample to the drive pins, one commit for each cycle.
MUTE_SWEEP_FIRST = 570
MUTE_SWEEP_STEP = 12
MUTE_SWEEP_COUNT = 19


def sweep_mutes(index):
    return ((5 * index) % CHANNELS, (5 * index + 3) % CHANNELS, (5 * index + 11) % CHANNELS)


def case_mute():
    rng = random.Random(808)
    streams = 4
    segment = Segment(tones(rng, 810, 16000), 95, streams, spread_map(streams))
    weights = random_weights(rng, streams)
    segment.commit(0, 0, "frozen", weights, mutes=(0, 9))

    # mute and unmute in traffic
    weights = changed(weights, (1,), rng)
    segment.commit(96, 20, "flowing", weights, mutes=(0, 5, 12))
    weights = changed(weights, (2,), rng)
    segment.commit(192, 110, "flowing", weights, mutes=(3, 12))

    # armed with transmission off in mid-frame, then at a frame_sync
    segment.commit(288, 200, "frozen", weights, mutes=(3, 14))
    segment.sync(300)
    segment.commit(300, 300, "frozen", weights, mutes=(7, 14))

    # a cancelled arm passes frame start 396, then writes dropped while armed
    segment.sync(420)
    segment.commit(420, 420, "frozen", weights, mutes=(2, 7, 8))

    # a refused arm, then pending mutes that pass frame start 556
    segment.sync(460)
    segment.commit(460, 460, "frozen", weights, mutes=(2, 8, 11))

    for index in range(MUTE_SWEEP_COUNT):
        s0 = MUTE_SWEEP_FIRST + MUTE_SWEEP_STEP * index
        segment.sync(s0)
        segment.commit(s0, s0, "frozen", weights, mutes=sweep_mutes(index))
    write_case("mute", [segment])


# Ring resets on held commits

# Hold points of the runs: four tagged commits, each held across a ring reset,
# then two arms that a ring reset cancels, then an ordinary commit.
HELD_TAGGED = (64, 128, 192, 256)
HELD_CANCELLED = (270, 275)
HELD_LAST = (352, 330)


def case_reset_held():
    rng = random.Random(909)
    streams = 4
    channel_map = spread_map(streams)
    weights = random_weights(rng, streams)
    first = Segment(tones(rng, 400, 16000), 31, streams, channel_map)
    first.commit(0, 0, "frozen", weights, mutes=(0, 9))
    for index, s0 in enumerate(HELD_TAGGED):
        weights = changed(weights, (index % streams, (index + 1) % streams), rng)
        first.commit(s0, s0, "frozen", weights, mutes=(index, 8 + index, 15 - index))

    # the cancelled arms leave frame start 288 without a commit
    weights = changed(weights, (0, 3), rng)
    first.commit(HELD_LAST[0], HELD_LAST[1], "frozen", weights, mutes=(2, 13))

    # after a core reset inside a ring reset, then one that ends a held commit
    second = Segment(tones(rng, 48, 16000), 31, streams, channel_map)
    second.commit(0, 0, "frozen", weights, mutes=(1, 14))
    weights = changed(weights, (1, 2), rng)
    second.commit(32, 32, "frozen", weights, mutes=(4, 11))
    third = Segment(tones(rng, 60, 16000), 31, streams, channel_map)
    third.commit(0, 0, "frozen", weights, mutes=(5, 10))
    write_case("reset_held", [first, second, third])


# The head's rule after a ring reset, as a table by the ring_clk edge at which
# the core is seen idle
HEAD_FORMAT = 0x44534D48
HEAD_EDGES = 512


def write_head_rule():
    words = [HEAD_FORMAT, model.RING_ACCEPT_EDGE, model.IDLE_AFTER_COMMIT, model.IDLE_AFTER_CORE_RESET,
             model.ARM_DROP_EDGE, model.IDLE_AFTER_ARM_DROP, HEAD_EDGES]
    words += [model.first_tile_write_edge(edge) for edge in range(HEAD_EDGES)]
    path = os.path.join(CASES, "head.hex")
    with open(path, "w") as handle:
        handle.write("// Generated by tb/gen_cases.py from model/dsm_model.py, do not edit\n")
        for word in words:
            handle.write(f"{word:x}\n")
    print(f"head: first tile write edge for core idle edges 0 to {HEAD_EDGES - 1}, {len(words)} words", flush=True)


def main():
    os.makedirs(CASES, exist_ok=True)
    case_traffic()
    case_commit()
    case_overload()
    case_reset_core()
    case_reset_ring()
    case_reset_both()
    case_reset_transfer()
    case_mute()
    case_reset_held()
    write_head_rule()


if __name__ == "__main__":
    main()
