#!/usr/bin/env python3
"""Negative test of the flat timing check"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_flat_timing.py")
RUNNER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tools", "flat_timing.sh")
RUNS = ("SS.func", "SS.shift", "FF.func", "FF.shift")


def run_check(reports):
    result = subprocess.run([sys.executable, CHECK, "--reports", reports], capture_output=True, text=True,
                            timeout=600)
    return result.returncode, result.stdout + result.stderr


def edit(path, pattern, replacement, count=1):
    with open(path) as channel:
        text = channel.read()
    text, made = re.subn(pattern, replacement, text, count=count, flags=re.MULTILINE)
    if made == 0:
        raise RuntimeError(f"no line of {path} matches {pattern!r}")
    with open(path, "w") as channel:
        channel.write(text)


def summary_value(folder, key):
    with open(os.path.join(folder, "summary.txt")) as channel:
        return [line.split(" ", 1)[1].rstrip("\n") for line in channel if line.startswith(key + " ")]


def shift_registers(folder, tile, offset, only_first, file_name="registers.txt", key="latency"):
    """Delay the clock at one register, or at every register, of a tile, and update the summary."""
    registers = os.path.join(folder, file_name)
    latency = {}
    lines = []
    moved = False
    with open(registers) as channel:
        for line in channel:
            if line.startswith("#"):
                lines.append(line)
                continue
            pin, early, late = line.split()
            early, late = float(early), float(late)
            if pin.startswith(tile + "/") and not (only_first and moved):
                early += offset
                late += offset
                moved = True
            lines.append(f"{pin} {early:.3f} {late:.3f}\n")
            middle = (early + late) / 2
            owner = pin.split("/", 1)[0] if "/" in pin else "top"
            for part in ("block", owner):
                low, high, count = latency.get(part, (middle, middle, 0))
                latency[part] = (min(low, middle), max(high, middle), count + 1)
    with open(registers, "w") as channel:
        channel.writelines(lines)
    for part in ("block", tile):
        low, high, count = latency[part]
        edit(os.path.join(folder, "summary.txt"), rf"^{key} {re.escape(part)} registers .*$",
             f"{key} {part} registers {count} min {low:.1f} max {high:.1f} spread {high - low:.1f}")


def negative_setup(reports):
    folder = os.path.join(reports, "SS.func")
    edit(os.path.join(folder, "summary.txt"), r"^setup_worst_ps .*$", "setup_worst_ps -12.0")
    edit(os.path.join(folder, "summary.txt"), r"^setup_tns_ps .*$", "setup_tns_ps -12.0")
    edit(os.path.join(folder, "setup.rpt"), r"^(\s*)-?\d+\.\d+(\s+)slack \(MET\)", r"\1-12.0\2slack (VIOLATED)")


def negative_hold(reports):
    folder = os.path.join(reports, "FF.shift")
    edit(os.path.join(folder, "summary.txt"), r"^hold_worst_ps .*$", "hold_worst_ps -3.0")
    edit(os.path.join(folder, "summary.txt"), r"^hold_tns_ps .*$", "hold_tns_ps -3.0")
    edit(os.path.join(folder, "hold.rpt"), r"^(\s*)-?\d+\.\d+(\s+)slack \(MET\)", r"\1-3.0\2slack (VIOLATED)")


def negative_tile_skew(reports):
    folder = os.path.join(reports, "SS.func")
    tile = summary_value(folder, "tile")[5]
    shift_registers(folder, tile, 90.0, only_first=True)


def negative_block_skew(reports):
    folder = os.path.join(reports, "FF.func")
    tile = summary_value(folder, "tile")[-1]
    shift_registers(folder, tile, 200.0, only_first=False)


def negative_ring_tile_skew(reports):
    folder = os.path.join(reports, "FF.shift")
    tile = summary_value(folder, "tile")[2]
    shift_registers(folder, tile, 90.0, True, "ring_registers.txt", "ring_latency")


def negative_ring_block_skew(reports):
    folder = os.path.join(reports, "SS.func")
    tile = summary_value(folder, "tile")[0]
    shift_registers(folder, tile, 200.0, False, "ring_registers.txt", "ring_latency")


def drop_summary_lines(folder, pattern):
    edit(os.path.join(folder, "summary.txt"), pattern + r".*\n", "", count=0)


def negative_ring_latency_lines(reports):
    drop_summary_lines(os.path.join(reports, "SS.shift"), r"^ring_latency ")


def negative_ring_hop_lines(reports):
    drop_summary_lines(os.path.join(reports, "FF.shift"), r"^ring_hop")


def negative_ring_report(reports):
    os.remove(os.path.join(reports, "SS.func", "ring.rpt"))


def negative_ring_hop_missing(reports):
    folder = os.path.join(reports, "FF.func")
    hops = summary_value(folder, "ring_hop")
    drop_summary_lines(folder, r"^ring_hop " + re.escape(hops[8]))
    edit(os.path.join(folder, "summary.txt"), r"^ring_hops \d+$", f"ring_hops {len(hops) - 1}")


def negative_ring_hop_stray(reports):
    folder = os.path.join(reports, "SS.shift")
    hops = summary_value(folder, "ring_hop")
    tile = hops[3].split(" ")[1]
    edit(os.path.join(folder, "summary.txt"), r"^(ring_hops )\d+$", rf"\g<1>{len(hops) + 1}")
    edit(os.path.join(folder, "summary.txt"), r"^ring_hops ",
         f"ring_hop top {tile} setup_endpoints 1 setup 9500.0 hold_endpoints 1 hold 150.0\nring_hops ")


def set_hop_slack(folder, side, index, value):
    """Give one hop a slack, and make it the worst of the summary and of ring.rpt."""
    hops = summary_value(folder, "ring_hop")
    field = re.escape(hops[index].split(" setup_endpoints")[0])
    edit(os.path.join(folder, "summary.txt"), rf"^(ring_hop {field} .*\b{side} )-?\d+\.\d+",
         rf"\g<1>{value:.1f}")
    edit(os.path.join(folder, "summary.txt"), rf"^(ring_hop_worst .*\b{side} )-?\d+\.\d+", rf"\g<1>{value:.1f}")
    path = os.path.join(folder, "ring.rpt")
    with open(path) as channel:
        text = channel.read()
    title = f"Worst {side} path of the ring hops"
    head, found, tail = text.partition(title)
    if not found:
        raise RuntimeError(f"no {title!r} in {path}")
    tail, made = re.subn(r"^(\s*)-?\d+\.\d+(\s+)slack \(MET\)", rf"\g<1>{value:.1f}\2slack (VIOLATED)", tail,
                         count=1, flags=re.MULTILINE)
    if made == 0:
        raise RuntimeError(f"no slack line after {title!r} in {path}")
    with open(path, "w") as channel:
        channel.write(head + found + tail)


def negative_ring_hop_hold(reports):
    set_hop_slack(os.path.join(reports, "FF.func"), "hold", 5, -4.0)


def negative_ring_hop_setup(reports):
    set_hop_slack(os.path.join(reports, "SS.shift"), "setup", 12, -6.0)


def negative_ring_hop_unparsed(reports):
    edit(os.path.join(reports, "FF.shift", "summary.txt"), r"^(ring_hop head .* hold )\S+$", r"\1n/a")


def negative_enable(reports):
    folder = os.path.join(reports, "SS.shift")
    edit(os.path.join(folder, "summary.txt"), r"^(enable (\S+) \S+ start )\S+", r"\1\2/held_q")


def negative_missing(reports):
    os.remove(os.path.join(reports, "FF.func", "enable.rpt"))


def negative_unparsed(reports):
    with open(os.path.join(reports, "SS.shift", "summary.txt")) as channel:
        lines = channel.readlines()
    lines.insert(3, "worst slack somewhere\n")
    with open(os.path.join(reports, "SS.shift", "summary.txt"), "w") as channel:
        channel.writelines(lines)


def negative_crash(reports):
    folder = os.path.join(reports, "FF.shift")
    edit(os.path.join(folder, "summary.txt"), r"^complete\n", "")
    with open(os.path.join(folder, "exit_status"), "w") as channel:
        channel.write("1\n")


def rerun_with_tile_spef(reports, make_spef):
    """Rerun SS func from a copy of its inputs whose tile parasitics make_spef writes."""
    folder = os.path.join(reports, "SS.func")
    values = {key: summary_value(folder, key)
              for key in ("tile_netlist", "top_netlist", "tile_spef", "top_spef", "library")}
    source = os.path.join(reports, "bad_source")
    for level in ("dsm_tile", "dsm_top"):
        os.makedirs(os.path.join(source, level, "layout"))
        os.makedirs(os.path.join(source, level, "parasitics"))
    os.symlink(values["tile_netlist"][0], os.path.join(source, "dsm_tile", "layout", "final.v"))
    os.symlink(values["top_netlist"][0], os.path.join(source, "dsm_top", "layout", "final.v"))
    os.symlink(values["top_spef"][0], os.path.join(source, "dsm_top", "parasitics", "SS.spef"))
    make_spef(values, os.path.join(source, "dsm_tile", "parasitics", "SS.spef"))
    environment = dict(os.environ, FLAT_LIB_FILES_SS=" ".join(values["library"]))
    environment.setdefault("THREADS", "2")
    result = subprocess.run([RUNNER, source, "SS", "func", folder], env=environment, capture_output=True, text=True,
                            timeout=1800)
    print("\n".join("   " + line for line in result.stdout.splitlines()[-3:]), flush=True)


def negative_top_spef_as_tile(reports):
    rerun_with_tile_spef(reports, lambda values, path: os.symlink(values["top_spef"][0], path))


def negative_tile_spef_one_net(reports):
    def first_net_only(values, path):
        nets = 0
        with open(values["tile_spef"][0]) as source, open(path, "w") as target:
            for line in source:
                nets += line.startswith("*D_NET")
                if nets > 1:
                    break
                target.write(line)
    rerun_with_tile_spef(reports, first_net_only)


CASES = (
    ("setup slack below zero at SS", negative_setup, r"^FAIL: SS func setup: worst slack -12\.0"),
    ("hold slack below zero at FF", negative_hold, r"^FAIL: FF shift hold: worst slack -3\.0"),
    ("one register 90 ps late in a tile", negative_tile_skew, r"^FAIL: SS func clk skew within a tile"),
    ("one tile 200 ps late", negative_block_skew, r"^FAIL: FF func clk skew across the block"),
    ("one ring register 90 ps late in a tile", negative_ring_tile_skew,
     r"^FAIL: FF shift ring_clk skew within a tile: [89]\d\.\d ps"),
    ("ring_clk of one tile 200 ps late", negative_ring_block_skew,
     r"^FAIL: SS func ring_clk skew across the block: 2\d\d\.\d ps"),
    ("ring_clk latency lines missing", negative_ring_latency_lines,
     r"^FAIL: SS shift: ring_clk latency: ring_registers\.txt lists [1-9]\d* registers, the summary None"),
    ("ring hop lines missing", negative_ring_hop_lines, r"^FAIL: FF shift: no ring hops in summary\.txt"),
    ("missing ring report", negative_ring_report, r"^FAIL: SS func: missing reports ring\.rpt"),
    ("one ring hop missing", negative_ring_hop_missing, r"^FAIL: FF func: ring hop \S+ -> \S+ is missing"),
    ("ring hop from the top into a tile", negative_ring_hop_stray,
     r"^FAIL: SS shift: ring hop top -> \S+ is not a hop of the ring"),
    ("ring hop hold slack below zero at FF", negative_ring_hop_hold,
     r"^FAIL: FF func ring hop \S+ -> \S+: setup [\d.]+ ps, hold -4\.0 ps"),
    ("ring hop setup slack below zero at SS", negative_ring_hop_setup,
     r"^FAIL: SS shift ring hop \S+ -> \S+: setup -6\.0 ps"),
    ("unparsed ring hop line", negative_ring_hop_unparsed,
     r"^FAIL: FF shift: unparsed line \d+ of summary\.txt: 'ring_hop head "),
    ("enable from a tile register", negative_enable, r"^FAIL: SS shift: enable reaches"),
    ("missing enable report", negative_missing, r"^FAIL: FF func: missing reports enable\.rpt"),
    ("unparsed summary line", negative_unparsed, r"^FAIL: SS shift: unparsed line 4 of summary\.txt"),
    ("crashed run", negative_crash, r"^FAIL: FF shift: the run did not finish"),
    ("top parasitics read as the tile's", negative_top_spef_as_tile, r"^FAIL: SS func: the run did not finish"),
    ("tile parasitics of one net only", negative_tile_spef_one_net,
     r"^FAIL: SS func: loaded drivers without parasitics [1-9]"),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", default="build/flat-timing", help="reports of a whole flat timing run")
    arguments = parser.parse_args()

    # Check the good reports first, so that each failure below is known to come from its edit
    print(f"== check of the reports in {arguments.reports}", flush=True)
    status, good = run_check(arguments.reports)
    print(f"== it ends with {status}, {good.count(chr(10) + 'FAIL: ')} failures", flush=True)

    failures = 0
    for name, derive, expected in CASES:
        print(f"== bad input: {name}", flush=True)
        with tempfile.TemporaryDirectory(prefix="flat_timing_") as scratch:
            reports = os.path.join(scratch, "reports")
            os.makedirs(reports)
            for run in RUNS:
                source = os.path.join(arguments.reports, run)
                if not os.path.isdir(source):
                    print(f"FAIL: no reports in {source} to derive the bad input from")
                    return 1
                shutil.copytree(source, os.path.join(reports, run))
            try:
                derive(reports)
            except (OSError, RuntimeError, IndexError, subprocess.TimeoutExpired) as error:
                print(f"FAIL: {name}: the bad input could not be made: {error}")
                failures += 1
                continue
            status, output = run_check(reports)
        reason = re.compile(expected, re.MULTILINE)
        found = reason.search(output)
        if status == 0:
            print(f"FAIL: {name}: the check passed")
            failures += 1
        elif not found:
            print(f"FAIL: {name}: the check failed, but not for this reason")
            print("\n".join("   " + line for line in output.splitlines() if line.startswith("FAIL")))
            failures += 1
        elif reason.search(good):
            print(f"FAIL: {name}: the good reports already fail for this reason, so the case proves nothing")
            failures += 1
        else:
            print(f"PASS: {name}: the check fails with: {found.group(0)}...")

    if failures:
        print(f"FAIL: negative test of the flat timing check, {failures} of {len(CASES)} cases")
        return 1
    print(f"PASS: negative test of the flat timing check, the check fails on all {len(CASES)} bad inputs")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL: negative test ended with {type(error).__name__}: {error}")
        sys.exit(1)
