#!/usr/bin/env python3
"""Faulty copies of the stand-in's results, each of which the check must fail."""

import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

CHECK = Path(__file__).with_name("check_standin.py")
FILES = ["route.log", "route.drc.rpt", "standin.def", "timing_SS/summary.txt", "timing_FF/summary.txt"]


def run_check(folder, abstract, tech_lef):
    result = subprocess.run(
        [sys.executable, str(CHECK), "--dir", str(folder), "--abstract", str(abstract), "--tech-lef", str(tech_lef)],
        capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def edit(path, pattern, replacement, count=1):
    text = path.read_text()
    changed, made = re.subn(pattern, replacement, text, count=count, flags=re.M)
    if made == 0:
        raise RuntimeError(f"pattern {pattern!r} not found in {path}")
    path.write_text(changed)


def net_block(text, name):
    match = re.search(rf"^    - {re.escape(name)} .*?;\n", text, re.S | re.M)
    if not match:
        raise RuntimeError(f"net {name} not in the layout")
    return match


# Faults: name, change to the copy, message the check must print
def shift_crossing_net(folder):
    path = folder / "standin.def"
    text = path.read_text()
    block = net_block(text, "cross_10")
    moved = re.sub(r"ROUTED M7 \( (\d+) ", lambda m: f"ROUTED M7 ( {int(m.group(1)) + 64} ", block.group(0), count=1)
    if moved == block.group(0):
        raise RuntimeError("cross_10 does not start with an M7 wire")
    path.write_text(text[:block.start()] + moved + text[block.end():])


def add_marker(folder):
    path = folder / "route.drc.rpt"
    with path.open("a") as channel:
        channel.write("violation type: Short\n\tsrcs: net:cross_0 net:cross_1\n"
                      "\tbbox = (100.0000, 50.0000) - (100.0320, 50.0320) on Layer M7\n")


def wire_over_macro(folder):
    path = folder / "standin.def"
    text = path.read_text()
    block = net_block(text, "net_frame_sync")
    body = block.group(0).rstrip().rstrip(";").rstrip()
    body += "\n      NEW M6 ( 60016 80016 ) ( 70016 * ) ;\n"
    path.write_text(text[:block.start()] + body + text[block.end():])


def unroute_drive_pin(folder):
    path = folder / "standin.def"
    text = path.read_text()
    block = net_block(text, "net_drive_data_8")
    header = block.group(0).split("+ ROUTED")[0].rstrip()
    path.write_text(text[:block.start()] + header + " ;\n" + text[block.end():])


def upper_strap_edge(folder):
    match = re.search(r"^\s+NEW M9 1600 \+ SHAPE STRIPE \( \d+ ([1-9]\d*) \) \( \d+ \d+ \)$",
                      (folder / "standin.def").read_text(), re.M)
    if not match:
        raise RuntimeError("no chip M9 strap starts above the die's south edge")
    return match.group(1)


# Drop the first chip M9 strap that starts on the macro's north edge
def drop_supply_strap(folder):
    edge = upper_strap_edge(folder)
    edit(folder / "standin.def", rf"^\s+NEW M9 1600 \+ SHAPE STRIPE \( \d+ {edge} \) \( \d+ \d+ \)\n", "", 1)


def setup_violation(folder):
    edit(folder / "timing_SS" / "summary.txt", r"^(pin frame_sync direction input setup )\S+", r"\g<1>-1.0")


def budget_exceeded(folder):
    edit(folder / "timing_FF" / "summary.txt", r"^(pin stream_valid .* margin )\S+$", r"\g<1>-5.0")


def missing_corner(folder):
    (folder / "timing_FF" / "summary.txt").unlink()


def unconstrained_pin(folder):
    edit(folder / "timing_SS" / "summary.txt", r"^pin status_run direction output .*$",
         "pin status_run direction output unconstrained")


def unknown_line(folder):
    edit(folder / "timing_SS" / "summary.txt", r"^complete$", "slack_total 0.0\ncomplete")


def unfinished_route(folder):
    edit(folder / "route.log", r"^== routed in \d+ s\n", "")


CASES = [
    ("crossing net moved one track off its own", shift_crossing_net, "crossing net off its track: cross_10"),
    ("router marker", add_marker, "markers in"),
    ("M6 wire over the macro", wire_over_macro, "chip shape over the macro: net_frame_sync: wire on M6"),
    ("drive pin left unrouted", unroute_drive_pin, "macro pin not reached at its shape: net_drive_data_8"),
    ("M9 supply strap removed", drop_supply_strap, "has no chip strap at y"),
    ("setup violation at SS", setup_violation, "SS: frame_sync setup -1.0 ps"),
    ("budget exceeded at FF", budget_exceeded, "FF: stream_valid exceeds its budget"),
    ("FF summary missing", missing_corner, "FF: missing or empty file"),
    ("unconstrained macro pin", unconstrained_pin, "SS: macro pin status_run is unconstrained"),
    ("unknown summary line", unknown_line, "SS: line not understood"),
    ("route did not finish", unfinished_route, "did not finish"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="stand-in results")
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()
    source = Path(args.dir)
    for name in FILES:
        if not (source / name).is_file():
            print(f"FAIL: test-standin: no {source / name}; run make chip-standin first")
            return 1

    # Take the check's messages on the results as they are, so that each fault must add its own
    status, baseline = run_check(source, args.abstract, args.tech_lef)
    print(f"== check on the results as they are: exit {status}")
    missed = []
    with tempfile.TemporaryDirectory(prefix="standin-test-") as temporary:
        for label, fault, expected in CASES:
            folder = Path(temporary) / re.sub(r"\W+", "_", label)
            for name in FILES:
                (folder / name).parent.mkdir(parents=True, exist_ok=True)
                shutil.copyfile(source / name, folder / name)
            if label == "router marker":
                markers = len(re.findall(r"^\s*violation type:", (source / "route.drc.rpt").read_text(), re.M))
                expected = f"the router left {markers + 1} markers in"
            if label == "M9 supply strap removed":
                expected = f"has no chip strap at y {upper_strap_edge(source)}"
            try:
                fault(folder)
            except RuntimeError as error:
                print(f"FAIL: {label}: the fault could not be made ({error})")
                missed.append(label)
                continue
            status, output = run_check(folder, args.abstract, args.tech_lef)
            found = any(expected in line for line in output.splitlines())
            new = not any(expected in line for line in baseline.splitlines())
            if status != 0 and found and new:
                print(f"== {label}: check failed as expected")
            else:
                print(f"FAIL: {label}: exit {status}, expected message {'found' if found else 'missing'}"
                      f"{'' if new else ' (already in the results as they are)'}")
                missed.append(label)
    if missed:
        print(f"FAIL: test-standin, {len(missed)} of {len(CASES)} faults not caught")
        return 1
    print(f"PASS: test-standin, the check failed on all {len(CASES)} faulty copies")
    return 0


if __name__ == "__main__":
    sys.exit(main())
