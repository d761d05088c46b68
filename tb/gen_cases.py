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
FORMAT = 0x44534D01

# The bench keeps the stream at most HOLD samples past an arm point until the
# arm or length write has left for the ring, and SPREAD more samples can be
# consumed before it certainly reaches the core (23 ring cycles at full rate).
HOLD = 8
SPREAD = 56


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

    def commit(self, s0, arm_at, method, weights):
        self.commits.append((s0, arm_at, method, weights))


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
    for s0, arm_at, method, _ in segment.commits:
        first = model.commit_sample(starts, arm_at)
        if method == "flowing":
            latest = model.commit_sample(starts, arm_at + HOLD + SPREAD)
        else:
            latest = first
        if first != s0 or latest != s0:
            raise ValueError(f"commit planned at {s0} lands at {first} or {latest}")


def expected_groups(segment):
    count = len(segment.samples)
    commits = [(s0, weights) for s0, _, _, weights in segment.commits]
    groups = model.simulate(segment.samples, commits, segment.streams, 4 * count)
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
    expected, clipped = expected_groups(segment)
    count = len(segment.samples)

    samples = [(to_word(i) << 16) | to_word(q) for i, q in segment.samples]
    channel_map = list(segment.stream_map)
    commits = []
    for s0, arm_at, method, weights in segment.commits:
        commits += [s0, arm_at, 1 if method == "flowing" else 0]
        for channel in range(CHANNELS):
            w_i, w_q = weights[segment.stream_map[channel]]
            commits.append((to_word(w_i) << 16) | to_word(w_q))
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
        segment.streams,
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
        summary.append(f"{len(segment.samples)} samples, {len(segment.commits)} commits, "
                       f"{len(starts)} frame starts")
    words += offsets
    for body in bodies:
        words += body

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
    segment.commit(288, 196, "flowing", second)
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
    segment.commit(80, 80, "frozen", weights)

    # no frame_sync, armed early in a frame
    weights = changed(weights, (2, 3), rng)
    segment.commit(240, 162, "flowing", weights)

    # frame_sync while frozen starts the frame at the next sample
    segment.sync(270)
    weights = changed(weights, (0, 2), rng)
    segment.commit(270, 270, "frozen", weights)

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
    commits = [(s0, weights) for s0, _, _, weights in segment.commits]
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


def case_overload():
    rng = random.Random(303)
    streams = 4
    channel_map = [3, 0, 3, 1, 3, 2, 3, 3, 0, 3, 1, 3, 3, 2, 3, 3]
    segment = Segment(full_scale(rng, 200), 127, streams, channel_map)
    # Quarter-scale parts make many sums a rounding tie in the weight stage.
    weights = [(32767, 0), (-32768, 0), (0, -32768), (8192, -8192)]
    segment.commit(0, 0, "frozen", weights)

    # held levels after a core reset, one weight on every channel
    corners = Segment(negation_corners(), 127, 1, [0] * CHANNELS)
    corners.commit(0, 0, "frozen", [CORNER_WEIGHT])
    clipped = write_case("overload", [segment, corners])
    assert all(clipped[0][stream] for stream in range(3)) and not clipped[0][3]
    check_lane_corners(corners)


# Core reset alone

def case_reset_core():
    rng = random.Random(404)
    streams = 4
    channel_map = spread_map(streams)
    weights = random_weights(rng, streams)

    # traffic, then a reset while the stream is offered
    first = Segment(tones(rng, 60, 16000), 31, streams, channel_map)
    first.commit(0, 0, "frozen", weights)

    # active weights are 0 until the next commit
    second = Segment(tones(rng, 40, 16000), 31, streams, channel_map)

    # after a reset that cancelled an arm, zero weights until the new commit
    weights = changed(weights, (0, 3), rng)
    third = Segment(tones(rng, 60, 16000), 31, streams, channel_map)
    third.commit(32, 20, "frozen", weights)

    # after a long reset
    weights = changed(weights, (1, 2), rng)
    fourth = Segment(tones(rng, 60, 16000), 31, streams, channel_map)
    fourth.commit(0, 0, "frozen", weights)
    write_case("reset_core", [first, second, third, fourth])


# Ring reset alone

def case_reset_ring():
    rng = random.Random(505)
    streams = 4
    segment = Segment(tones(rng, 400, 16000), 95, streams, spread_map(streams))
    weights = random_weights(rng, streams)
    segment.commit(0, 0, "frozen", weights)

    # the core keeps its length across the ring reset
    weights = changed(weights, (0, 1), rng)
    segment.commit(192, 100, "flowing", weights)

    # tagged, then the ring is reset while the tag is in flight
    weights = changed(weights, (2, 3), rng)
    segment.commit(288, 288, "frozen", weights)

    # writes after the head has opened again
    weights = changed(weights, (0, 2), rng)
    segment.commit(384, 320, "frozen", weights)
    write_case("reset_ring", [segment])


# Both resets together

def case_reset_both():
    rng = random.Random(606)
    streams = 4
    channel_map = spread_map(streams)
    weights = random_weights(rng, streams)
    segments = []
    for count in (60, 80, 80):
        segment = Segment(tones(rng, count, 16000), 31, streams, channel_map)
        segment.commit(0, 0, "frozen", weights)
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
    third.commit(32, 20, "frozen", weights)
    write_case("reset_transfer", [first, second, third])


def main():
    os.makedirs(CASES, exist_ok=True)
    case_traffic()
    case_commit()
    case_overload()
    case_reset_core()
    case_reset_ring()
    case_reset_both()
    case_reset_transfer()


if __name__ == "__main__":
    main()
