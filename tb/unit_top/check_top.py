"""Check the top unit testbench log against the reference model"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import dsm_model  # noqa: E402

CHANNELS = 16
FRAME_LENGTH = 9
D_DRIVE = 4


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def unpack(word):
    return tuple(signed16(((word >> (5 * k)) & 0x1F) << 11) >> 11 for k in range(4))


def main(path):
    failures = []
    x = []
    broadcast = []
    consumes = []
    syncs = []
    weights = {}
    cycles = []
    status = None
    overloads = {}
    clear_cycle = None
    overload_read = None
    for line in Path(path).read_text().splitlines():
        kind, *fields = line.split()
        if kind == "P":
            break
        numbers = [None if "x" in field or "z" in field else int(field) for field in fields]
        if None in numbers and not (kind == "D" and numbers[1] == 0):
            failures.append(f"unknown value out of reset: {line[:60]}")
            continue
        if kind == "X":
            x.append((numbers[1], numbers[2]))
        elif kind == "B":
            broadcast.append((numbers[1], numbers[2], numbers[3]))
        elif kind == "F":
            consumes.append((numbers[0], numbers[1]))
        elif kind == "S":
            syncs.append(numbers[0])
        elif kind == "W":
            weights.setdefault(numbers[0], [None] * CHANNELS)[numbers[1]] = (numbers[2], numbers[3])
        elif kind == "D" and None not in numbers:
            cycles.append(numbers)
        elif kind == "Q":
            status = numbers[0]
        elif kind == "O":
            overloads[numbers[0]] = numbers[1]
        elif kind == "C":
            clear_cycle = numbers[0]
        elif kind == "V":
            overload_read = numbers[0]
    print(f"read {len(x)} samples, {len(broadcast)} broadcast samples, {len(cycles)} cycles")

    # broadcast samples against the first halfband
    count = len(broadcast) // 2
    b_i = dsm_model.halfband([i for i, _ in x[:count]], dsm_model.HB1_COEFFS, dsm_model.HB1_FRAC)
    b_q = dsm_model.halfband([q for _, q in x[:count]], dsm_model.HB1_COEFFS, dsm_model.HB1_FRAC)
    for j, (i, q, _) in enumerate(broadcast[:2 * count]):
        if (i, q) != (b_i[j], b_q[j]):
            failures.append(f"b[{j}] is ({i}, {q}), model ({b_i[j]}, {b_q[j]})")
    print(f"checked b[0] to b[{2 * count - 1}] against the model")

    # frame starts by the rule of the specification
    frame_count = 0
    pending = False
    sync_index = 0
    for s, (cycle, start) in enumerate(consumes):
        while sync_index < len(syncs) and syncs[sync_index] < cycle:
            pending = True
            sync_index += 1
        expected = s == 0 or pending or frame_count == FRAME_LENGTH + 1
        if expected:
            frame_count = 0
            pending = False
        frame_count += 1
        if bool(start) != expected:
            failures.append(f"sample {s} in cycle {cycle}: frame start {start}, expected {int(expected)}")
    print(f"checked {len(consumes)} frame decisions against {len(syncs)} frame_sync pulses")

    # commit tags on even samples at frame starts
    tags = [j for j, (_, _, commit) in enumerate(broadcast) if commit]
    commits = []
    for round_number, j in enumerate(tags, start=1):
        if j % 2 or not consumes[j // 2][1]:
            failures.append(f"commit tag on b[{j}], not on the even sample of a frame start")
        commits.append((j // 2, weights[round_number]))
    print(f"commit tags at samples {[j // 2 for j in tags]}")
    if status is not None:
        committed = len(tags) == 3
        if (status >> 8) != len(tags) or bool(status & 2) != committed:
            failures.append(f"COMMIT_STATUS 0x{status:04x} does not match {len(tags)} commits")

    # drive outputs: a new group exactly D_DRIVE cycles after status_run
    run = {numbers[0]: numbers[2] for numbers in cycles}
    groups = [[] for _ in range(CHANNELS)]
    for numbers in cycles:
        cycle = numbers[0]
        drive = numbers[7:7 + CHANNELS]
        if run.get(cycle - D_DRIVE, 0):
            for c in range(CHANNELS):
                groups[c].append(unpack(drive[c]))
        elif any(drive):
            failures.append(f"cycle {cycle}: drive not zero in a frozen cycle")
    print(f"{len(groups[0])} enabled output cycles")

    # underrun exactly where an enabled core finds no sample in slot 0
    # The enable is logged as synchronized, one cycle before it acts.
    slot = 0
    underruns = 0
    enable = 0
    for numbers in cycles:
        cycle, reset_n, running, underrun = numbers[:4]
        enabled = enable
        enable = numbers[6]
        if not reset_n:
            slot = 0
            continue
        expected = bool(enabled) and slot == 0 and not running
        if bool(underrun) != expected and cycle > 20:
            failures.append(f"cycle {cycle}: status_underrun {underrun}, expected {int(expected)}")
            break
        underruns += underrun
        if running:
            slot = (slot + 1) % 4
    print(f"{underruns} underrun cycles checked")

    # find the group latency, then compare every channel
    initial = [(0, 0)] * CHANNELS
    n_groups = len(groups[0])
    model = dsm_model.simulate(x, commits, CHANNELS, n_groups, initial)
    latency = None
    for offset in range(0, 64):
        if all(groups[c][offset:offset + 200] == [g[:4] for g in model[c][:200]] for c in range(CHANNELS)):
            latency = offset
            break
    if latency is None:
        failures.append("no group latency makes the drive outputs match the model")
    else:
        compared = n_groups - latency
        for c in range(CHANNELS):
            seen = groups[c][latency:]
            wanted = [g[:4] for g in model[c][:compared]]
            for m, (a, b) in enumerate(zip(seen, wanted)):
                if a != b:
                    failures.append(f"channel {c} group {m}: {a}, model {b}")
                    break
            if any(groups[c][:latency][k] != (0, 0, 0, 0) for k in range(latency)):
                failures.append(f"channel {c}: a group before group 0 is not zero")
        print(f"L_GROUP {latency}, compared {compared} groups on {CHANNELS} channels")

    # status_overload three cycles after the tiles, sticky bits since the clear
    for numbers in cycles:
        cycle = numbers[0]
        if numbers[5] != int(overloads.get(cycle - 3, 0) != 0):
            failures.append(f"cycle {cycle}: status_overload {numbers[5]} against the tiles")
            break
    since_clear = 0
    for cycle, mask in overloads.items():
        if clear_cycle is not None and cycle > clear_cycle + 100:
            since_clear |= mask
    print(f"overload in {len(overloads)} cycles, channels 0x{since_clear:04x} after the clear,"
          f" OVERLOAD read 0x{overload_read or 0:04x}")
    if overload_read is not None and (overload_read & since_clear) != since_clear:
        failures.append(f"OVERLOAD 0x{overload_read:04x} misses channels 0x{since_clear:04x}")

    for failure in failures[:20]:
        print("FAIL", failure)
    print(f"{0 if failures else 1} passed, {1 if failures else 0} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else "top_unit.log"))
