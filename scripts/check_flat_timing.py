#!/usr/bin/env python3
"""Flat timing check of the macro"""

import argparse
import os
import re
import sys

CORNERS = ("SS", "FF")
MODES = ("func", "shift")
REPORT_FILES = ("summary.txt", "setup.rpt", "hold.rpt", "boundary.rpt", "enable.rpt", "latency.rpt",
                "registers.txt", "ring_registers.txt", "ring.rpt", "run.log", "exit_status")
BOUNDARY_GROUPS = ("bcast_i", "bcast_q", "bcast_strobe", "bcast_commit", "tile_run", "tile_rst",
                   "tile_ring_rst", "ring_in", "ring_out", "overload", "drive_data", "scan_in", "scan_out")
TILE_SKEW_LIMIT_PS = 80.0
BLOCK_SKEW_LIMIT_PS = 100.0
SLACK_DIGITS_PS = 0.15
LATENCY_DIGITS_PS = 0.15

NUMBER = r"-?\d+(?:\.\d+)?"
SLACK = NUMBER + r"|none"
NAME = r"\S+"
SUMMARY_LINES = {
    "corner": re.compile(r"corner (SS|FF|TT)$"),
    "mode": re.compile(r"mode (func|shift)$"),
    "tile_netlist": re.compile(r"tile_netlist (\S+)$"),
    "top_netlist": re.compile(r"top_netlist (\S+)$"),
    "tile_spef": re.compile(r"tile_spef (\S+)$"),
    "top_spef": re.compile(r"top_spef (\S+)$"),
    "sdc": re.compile(r"sdc (\S+)$"),
    "library": re.compile(r"library (\S+)$"),
    "tiles": re.compile(r"tiles (\d+)$"),
    "tile": re.compile(r"tile (\S+)$"),
    "tile_spef_reads": re.compile(r"tile_spef_reads (\d+)$"),
    "unannotated_drivers": re.compile(r"unannotated_drivers (\d+)$"),
    "partially_unannotated_drivers": re.compile(r"partially_unannotated_drivers (-?\d+)$"),
    "setup_worst_ps": re.compile(rf"setup_worst_ps ({NUMBER})$"),
    "setup_tns_ps": re.compile(rf"setup_tns_ps ({NUMBER})$"),
    "hold_worst_ps": re.compile(rf"hold_worst_ps ({NUMBER})$"),
    "hold_tns_ps": re.compile(rf"hold_tns_ps ({NUMBER})$"),
    "boundary": re.compile(rf"boundary ({NAME}) ({NAME}) setup ({SLACK}) hold ({SLACK})$"),
    "enable": re.compile(rf"enable ({NAME}) ({NAME}) start ({NAME}) clock ({NAME}) setup ({SLACK}) hold ({SLACK})$"),
    "enable_gates": re.compile(rf"enable_gates ({NAME}) (\d+)$"),
    "paths": re.compile(rf"paths (setup|hold) (top|tile|across) ({SLACK})$"),
    "registers_unclocked": re.compile(r"registers_unclocked (\d+)$"),
    "registers_falling": re.compile(r"registers_falling (\d+)$"),
    "latency": re.compile(rf"latency ({NAME}) registers (\d+)(?: min ({NUMBER}) max ({NUMBER}) spread ({NUMBER}))?$"),
    "ring_registers_unclocked": re.compile(r"ring_registers_unclocked (\d+)$"),
    "ring_registers_falling": re.compile(r"ring_registers_falling (\d+)$"),
    "ring_latency": re.compile(
        rf"ring_latency ({NAME}) registers (\d+)(?: min ({NUMBER}) max ({NUMBER}) spread ({NUMBER}))?$"),
    "ring_hop": re.compile(
        rf"ring_hop ({NAME}) ({NAME}) setup_endpoints (\d+) setup ({SLACK}) hold_endpoints (\d+) hold ({SLACK})$"),
    "ring_hops": re.compile(r"ring_hops (\d+)$"),
    "ring_hop_worst": re.compile(rf"ring_hop_worst setup ({SLACK}) hold ({SLACK})$"),
    "run_seconds": re.compile(r"run_seconds (\d+)$"),
    "complete": re.compile(r"complete$"),
}
REPORT_SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)")


class Judge:
    def __init__(self):
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL: {text}", flush=True)

    def judge(self, passed, text):
        if passed:
            print(f"PASS: {text}", flush=True)
        else:
            self.fail(text)


def read_summary(path, judge, label):
    summary = {"library": [], "tile": [], "boundary": [], "enable": [], "enable_gates": {}, "latency": {},
               "ring_latency": {}, "ring_hop": [], "paths": {}}
    with open(path) as channel:
        lines = channel.read().splitlines()
    for index, line in enumerate(lines, 1):
        key = line.split(" ", 1)[0]
        pattern = SUMMARY_LINES.get(key)
        match = pattern.match(line) if pattern else None
        if not match:
            judge.fail(f"{label}: unparsed line {index} of summary.txt: {line!r}")
            continue
        values = match.groups()
        if key in ("library", "tile"):
            summary[key].append(values[0])
        elif key in ("boundary", "enable", "ring_hop"):
            summary[key].append(values)
        elif key == "enable_gates":
            summary[key][values[0]] = int(values[1])
        elif key == "paths":
            summary[key][values[:2]] = number(values[2])
        elif key in ("latency", "ring_latency"):
            summary[key][values[0]] = values[1:]
        elif key == "ring_hop_worst":
            summary[key] = values
        elif key == "complete":
            summary[key] = index == len(lines)
        else:
            summary[key] = values[0]
    return summary


def report_slacks(path):
    slacks = []
    with open(path) as channel:
        for line in channel:
            match = REPORT_SLACK.match(line)
            if match:
                slacks.append(float(match.group(1)))
    return slacks


def read_registers(path, judge, label, tiles):
    latency = {}
    count = 0
    with open(path) as channel:
        for index, line in enumerate(channel, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                continue
            fields = line.split(" ")
            try:
                pin, early, late = fields[0], float(fields[1]), float(fields[2])
                if len(fields) != 3:
                    raise ValueError
            except (IndexError, ValueError):
                judge.fail(f"{label}: unparsed line {index} of registers.txt: {line!r}")
                continue
            count += 1
            middle = (early + late) / 2
            head = pin.split("/", 1)[0] if "/" in pin else ""
            owner = head if head in tiles else "top"
            for part in ("block", owner):
                low, high, registers = latency.get(part, (middle, middle, 0))
                latency[part] = (min(low, middle), max(high, middle), registers + 1)
    return latency, count


def number(text):
    return None if text == "none" else float(text)


def check_run(folder, corner, mode, judge, inputs):
    label = f"{corner} {mode}"
    print(f"== {label}: reports in {folder}", flush=True)
    status_file = os.path.join(folder, "exit_status")
    if os.path.isfile(status_file):
        with open(status_file) as channel:
            status = channel.read().strip()
        if status != "0":
            judge.fail(f"{label}: the run did not finish (exit status {status!r}, see run.log)")
            return
    missing = [name for name in REPORT_FILES if not os.path.isfile(os.path.join(folder, name))]
    if missing:
        judge.fail(f"{label}: missing reports {' '.join(missing)}")
        return
    summary = read_summary(os.path.join(folder, "summary.txt"), judge, label)
    if not summary.get("complete"):
        judge.fail(f"{label}: the run did not finish (no last line 'complete' in summary.txt)")
        return

    # Inputs of the run
    judge.judge(summary.get("corner") == corner and summary.get("mode") == mode,
                f"{label}: summary is of corner {summary.get('corner')} and mode {summary.get('mode')}")
    stamp = os.path.getmtime(os.path.join(folder, "summary.txt"))
    for key in ("tile_netlist", "top_netlist", "tile_spef", "top_spef", "sdc"):
        path = summary.get(key)
        if path is None or not os.path.isfile(path):
            judge.fail(f"{label}: input {key} {path} is missing")
        elif os.path.getmtime(path) > stamp:
            judge.fail(f"{label}: input {path} is newer than the reports")
        if key in ("tile_netlist", "top_netlist") and path is not None:
            inputs.setdefault(key, set()).add(path)
    tile_netlist, top_netlist = summary.get("tile_netlist"), summary.get("top_netlist")
    if tile_netlist and top_netlist and os.path.isfile(tile_netlist) and os.path.isfile(top_netlist) \
            and os.path.getmtime(top_netlist) < os.path.getmtime(tile_netlist):
        judge.fail(f"{label}: the top's netlist is older than the tile's, so the top was not built around this tile")
    if not summary["library"]:
        judge.fail(f"{label}: no Liberty file read")
    tiles = int(summary.get("tiles", 0))
    judge.judge(tiles % 2 == 0 and 12 <= tiles <= 16 and len(set(summary["tile"])) == tiles
                and summary.get("tile_spef_reads") == str(tiles),
                f"{label}: {tiles} tiles, tile parasitics read {summary.get('tile_spef_reads')} times")
    judge.judge(summary.get("unannotated_drivers") == "0" and summary.get("partially_unannotated_drivers") == "0",
                f"{label}: loaded drivers without parasitics {summary.get('unannotated_drivers')}, "
                f"in part {summary.get('partially_unannotated_drivers')}")

    # Worst paths, against the full reports
    figures = {}
    for side in ("setup", "hold"):
        worst = summary.get(f"{side}_worst_ps")
        tns = summary.get(f"{side}_tns_ps")
        slacks = report_slacks(os.path.join(folder, f"{side}.rpt"))
        if worst is None or tns is None or not slacks:
            judge.fail(f"{label}: no {side} figure or no path in {side}.rpt")
            continue
        if abs(min(slacks) - float(worst)) > SLACK_DIGITS_PS:
            judge.fail(f"{label}: {side}.rpt worst slack {min(slacks)} ps differs from the summary {worst} ps")
        figures[side] = (float(worst), float(tns))
        print(f"== {label}: worst {side} slack {worst} ps, TNS {tns} ps, {len(slacks)} paths in {side}.rpt")
        parts = {place: summary["paths"].get((side, place)) for place in ("top", "tile", "across")}
        if None in parts.values() or abs(min(parts.values()) - float(worst)) > SLACK_DIGITS_PS:
            judge.fail(f"{label}: worst {side} slack within the top, within a tile and across is {parts}")
        else:
            print(f"== {label}: worst {side} slack within the top {parts['top']:.1f} ps, within a tile "
                  f"{parts['tile']:.1f} ps, across {parts['across']:.1f} ps")

    # Paths across the tile boundary
    tile_names = set(summary["tile"])
    seen = {}
    for group, tile, setup, hold in summary["boundary"]:
        seen[(group, tile)] = (number(setup), number(hold))
    boundary_text = open(os.path.join(folder, "boundary.rpt")).read()
    for group in BOUNDARY_GROUPS:
        rows = [value for (name, tile), value in seen.items() if name == group]
        if len(rows) != tiles or any(None in row for row in rows):
            judge.fail(f"{label}: boundary group {group} lacks a timed path in some tile")
            continue
        worst_setup = min(row[0] for row in rows)
        worst_hold = min(row[1] for row in rows)
        for delay in ("max", "min"):
            if f"Worst {delay} path through {group}\n" not in boundary_text:
                judge.fail(f"{label}: boundary.rpt has no worst {delay} path through {group}")
        print(f"== {label}: boundary {group}: worst setup {worst_setup:.1f} ps, hold {worst_hold:.1f} ps")
        figures.setdefault("boundary", []).append((group, worst_setup, worst_hold))

    # Enable paths to the tile clock gates
    enable_lines = summary["enable"]
    bad_starts = [line for line in enable_lines if "/" in line[2] or line[3] != "clk"]
    reached = [summary["enable_gates"].get(tile, 0) for tile in tile_names]
    judge.judge(len(tile_names) == tiles and min(reached or [0]) >= 1 and not bad_starts,
                f"{label}: enable reaches a clock gate from a top register in each of "
                f"{sum(1 for count in reached if count >= 1)} tiles")
    if enable_lines and all(number(line[4]) is not None and number(line[5]) is not None for line in enable_lines):
        enable_setup = min(number(line[4]) for line in enable_lines)
        enable_hold = min(number(line[5]) for line in enable_lines)
        figures["enable"] = (enable_setup, enable_hold)
        print(f"== {label}: enable to the tile clock gates: worst setup {enable_setup:.1f} ps, "
              f"hold {enable_hold:.1f} ps")
    else:
        judge.fail(f"{label}: enable paths without slack")

    # Clock latency of both clocks, measured again from the register lists
    for clock, file_name, key, prefix in (("clk", "registers.txt", "latency", ""),
                                          ("ring_clk", "ring_registers.txt", "ring_latency", "ring_")):
        skews = check_latency(folder, file_name, summary, key, prefix, clock, judge, label, tile_names)
        if skews:
            figures[f"{clock}_skew"] = skews

    # Ring hops
    hops = check_ring_hops(folder, summary, judge, label, tile_names)
    if hops:
        figures["ring_hops"] = hops
    return figures


def check_latency(folder, file_name, summary, key, prefix, clock, judge, label, tile_names):
    latency, count = read_registers(os.path.join(folder, file_name), judge, label, tile_names)
    listed_parts = summary[key]
    registers = listed_parts.get("block")
    unclocked = summary.get(f"{prefix}registers_unclocked")
    falling = summary.get(f"{prefix}registers_falling")
    if unclocked != "0" or falling != "0":
        judge.fail(f"{label}: registers without a rising {clock} arrival {unclocked}, on the falling edge {falling}")
    if registers is None or int(registers[0]) != count or count == 0:
        judge.fail(f"{label}: {clock} latency: {file_name} lists {count} registers, "
                   f"the summary {registers and registers[0]}")
    for part, (low, high, members) in latency.items():
        listed = listed_parts.get(part)
        if listed is None or listed[3] is None or abs(float(listed[3]) - (high - low)) > LATENCY_DIGITS_PS \
                or int(listed[0]) != members:
            judge.fail(f"{label}: {clock} latency spread of {part} is {high - low:.1f} ps over {members} registers, "
                       f"the summary gives {listed}")
    missing_tiles = [tile for tile in tile_names if tile not in latency]
    if missing_tiles or "block" not in latency:
        judge.fail(f"{label}: no {clock} registers measured in {' '.join(missing_tiles) or 'the block'}")
        return None
    tile_spreads = {tile: latency[tile][1] - latency[tile][0] for tile in tile_names}
    worst_tile = max(tile_spreads, key=tile_spreads.get)
    block = latency["block"][1] - latency["block"][0]
    print(f"== {label}: {clock} spread within a tile {tile_spreads[worst_tile]:.1f} ps ({worst_tile}), "
          f"over the block {block:.1f} ps, {count} registers", flush=True)
    return (worst_tile, tile_spreads[worst_tile]), block


def ring_order(tile_names, judge, label):
    """Nodes of the ring from head to tail, with the tiles placed as the interface numbers them."""
    columns = len(tile_names) // 2
    nodes = {}
    for tile in tile_names:
        match = re.fullmatch(r"g_tile\[(\d+)\]\.u_tile", tile)
        if not match:
            judge.fail(f"{label}: tile {tile} has no channel number")
            return None
        channel = int(match.group(1))
        nodes[channel + 1 if channel < columns else 3 * columns - channel] = tile
    if sorted(nodes) != list(range(1, len(tile_names) + 1)):
        judge.fail(f"{label}: the tiles {' '.join(sorted(tile_names))} do not fill ring nodes 1 to {len(tile_names)}")
        return None
    return ["head"] + [nodes[node] for node in sorted(nodes)] + ["tail"]


def section_slacks(text, title, next_title):
    start = text.find(title)
    if start < 0:
        return []
    end = text.find(next_title, start) if next_title else -1
    part = text[start:end] if end >= 0 else text[start:]
    return [float(match.group(1)) for match in (REPORT_SLACK.match(line) for line in part.splitlines()) if match]


def check_ring_hops(folder, summary, judge, label, tile_names):
    rows = summary["ring_hop"]
    if not rows:
        judge.fail(f"{label}: no ring hops in summary.txt")
        return None
    nodes = ring_order(tile_names, judge, label)
    if nodes is None:
        return None

    # The last tile also reaches the head, through the tail's decode of an arriving arm
    expected = list(zip(nodes[:-1], nodes[1:]))
    arm_return = (nodes[-2], "head")
    hops = {}
    for start, end, setup_ends, setup, hold_ends, hold in rows:
        if (start, end) in hops:
            judge.fail(f"{label}: ring hop {start} -> {end} is listed twice")
        hops[(start, end)] = (int(setup_ends), number(setup), int(hold_ends), number(hold))
    for pair in hops:
        if pair not in expected and pair != arm_return:
            judge.fail(f"{label}: ring hop {pair[0]} -> {pair[1]} is not a hop of the ring")
    for pair in expected:
        if pair not in hops:
            judge.fail(f"{label}: ring hop {pair[0]} -> {pair[1]} is missing")
    if summary.get("ring_hops") != str(len(rows)):
        judge.fail(f"{label}: summary.txt counts {summary.get('ring_hops')} ring hops and lists {len(rows)}")

    timed = {}
    for pair, (setup_ends, setup, hold_ends, hold) in hops.items():
        if setup_ends == 0 or hold_ends == 0 or setup is None or hold is None:
            judge.fail(f"{label}: ring hop {pair[0]} -> {pair[1]} has no timed path")
        else:
            timed[pair] = (setup, hold)
    if not timed:
        return None

    # Worst hop, against the summary and the full paths in ring.rpt
    worst = summary.get("ring_hop_worst")
    worst_setup = min(setup for setup, hold in timed.values())
    worst_hold = min(hold for setup, hold in timed.values())
    if worst is None or None in map(number, worst) or abs(number(worst[0]) - worst_setup) > SLACK_DIGITS_PS \
            or abs(number(worst[1]) - worst_hold) > SLACK_DIGITS_PS:
        judge.fail(f"{label}: worst ring hop slack is setup {worst_setup:.1f} ps, hold {worst_hold:.1f} ps, "
                   f"the summary gives {worst}")
    with open(os.path.join(folder, "ring.rpt")) as channel:
        text = channel.read()
    for side, value, title, next_title in (
            ("setup", worst_setup, "Worst setup path of the ring hops", "Worst hold path of the ring hops"),
            ("hold", worst_hold, "Worst hold path of the ring hops", None)):
        slacks = section_slacks(text, title, next_title)
        if len(slacks) != 1 or abs(slacks[0] - value) > SLACK_DIGITS_PS:
            judge.fail(f"{label}: ring.rpt gives the worst {side} hop path as {slacks}, the summary {value:.1f} ps")
    print(f"== {label}: {len(timed)} ring hops, worst setup {worst_setup:.1f} ps, hold {worst_hold:.1f} ps",
          flush=True)
    return [(pair, timed[pair]) for pair in expected + [arm_return] if pair in timed]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", default="build/flat-timing",
                        help="folder with one CORNER.MODE folder of reports for each run")
    arguments = parser.parse_args()

    judge = Judge()
    inputs = {}
    results = {}
    for corner in CORNERS:
        for mode in MODES:
            folder = os.path.join(arguments.reports, f"{corner}.{mode}")
            try:
                results[(corner, mode)] = check_run(folder, corner, mode, judge, inputs)
            except (OSError, ValueError, KeyError, TypeError) as error:
                judge.fail(f"{corner} {mode}: reports could not be read: {error}")

    # All runs must time the same netlists
    for key, paths in inputs.items():
        if len(paths) != 1:
            judge.fail(f"the runs read different {key} files: {' '.join(sorted(paths))}")

    # Judge the targets
    for (corner, mode), figures in results.items():
        if not figures:
            judge.fail(f"{corner} {mode}: no figures to judge")
            continue
        label = f"{corner} {mode}"
        if corner == "SS" and "setup" in figures:
            worst, tns = figures["setup"]
            judge.judge(worst >= 0 and tns >= 0, f"{label} setup: worst slack {worst:.1f} ps, TNS {tns:.1f} ps")
        elif "setup" in figures:
            print(f"== {label} setup (not a target at this corner): worst slack {figures['setup'][0]:.1f} ps")
        if "hold" in figures:
            worst, tns = figures["hold"]
            judge.judge(worst >= 0 and tns >= 0, f"{label} hold: worst slack {worst:.1f} ps, TNS {tns:.1f} ps")
        if "enable" in figures:
            setup, hold = figures["enable"]
            met = hold >= 0 and (setup >= 0 or corner != "SS")
            judge.judge(met, f"{label} enable to every tile clock gate: setup {setup:.1f} ps, hold {hold:.1f} ps")
        for group, setup, hold in figures.get("boundary", []):
            met = hold >= 0 and (setup >= 0 or corner != "SS")
            judge.judge(met, f"{label} boundary {group}: setup {setup:.1f} ps, hold {hold:.1f} ps")
        for clock in ("clk", "ring_clk"):
            if f"{clock}_skew" not in figures:
                judge.fail(f"{label}: no {clock} skew to judge")
                continue
            (tile, spread), block = figures[f"{clock}_skew"]
            judge.judge(spread <= TILE_SKEW_LIMIT_PS, f"{label} {clock} skew within a tile: {spread:.1f} ps in "
                        f"{tile}, limit {TILE_SKEW_LIMIT_PS:.0f} ps")
            judge.judge(block <= BLOCK_SKEW_LIMIT_PS, f"{label} {clock} skew across the block: {block:.1f} ps, "
                        f"limit {BLOCK_SKEW_LIMIT_PS:.0f} ps")
        if "ring_hops" not in figures:
            judge.fail(f"{label}: no ring hops to judge")
        for (start, end), (setup, hold) in figures.get("ring_hops", []):
            met = hold >= 0 and (setup >= 0 or corner != "SS")
            judge.judge(met, f"{label} ring hop {start} -> {end}: setup {setup:.1f} ps, hold {hold:.1f} ps")

    if judge.failures:
        print(f"FAIL: flat timing, {len(judge.failures)} failures")
        return 1
    print("PASS: flat timing")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL: flat timing check ended with {type(error).__name__}: {error}")
        sys.exit(1)
