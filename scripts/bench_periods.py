#!/usr/bin/env python3
"""Testbench runs at other core periods"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The clock gate cell that the RTL instantiates, as the bench's other scripts use it
GATE_MODEL = "tb/models/ICGx1_ASAP7_75t_L.sv"

# Lines of a run log that tell what the run reached
COVERAGE_PATTERNS = (
    r"ERROR",
    r"transmit enable switched off",
    r"transmit enable takes",
    r"stalls of 1, 2, 3, 4, 5\+",
    r"freezes after 0 to",
    r"tile writes at ring edges",
    r"last underrun",
    r"freeze in slot",
    r"train of \d+ tile writes",
    r"ring_out stops",
    r"head edges",
    r"SUMMARY",
)


class RunError(Exception):
    pass


def read_design(path):
    try:
        with open(os.path.join(ROOT, path)) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise RunError(f"cannot read {path}: {error}")
    bench = design.get("bench") or {}
    for key in ("top", "files", "plusargs"):
        if not bench.get(key):
            raise RunError(f"{path} has no bench {key}")
    if len(bench["plusargs"]) > 12:
        raise RunError(f"{path} has {len(bench['plusargs'])} runs, more than twelve")
    return design


def level_name(path):
    return os.path.splitext(os.path.basename(path))[0]


def build(design, work, threads):
    bench = design["bench"]

    # Take the design's files ahead of the bench's, and each file once
    files = [GATE_MODEL]
    for name in design["files"] + bench["files"]:
        if name not in files:
            files.append(name)
    for name in files:
        if not os.path.isfile(os.path.join(ROOT, name)):
            raise RunError(f"missing {name}")

    obj = os.path.join(work, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "--Mdir", obj, "-o", "bench", "-j", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
    if bench.get("timescale"):
        command += ["--timescale", bench["timescale"]]
    for folder in (design.get("inc") or []) + (bench.get("inc") or []):
        command.append(f"-I{folder}")
    for define in (design.get("defines") or []) + (bench.get("defines") or []):
        command.append(f"-D{define}")
    command += files

    log = os.path.join(work, "build.log")
    print(f"  building {bench['top']} from {len(files)} files, log in {log}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    binary = os.path.join(obj, "bench")
    if status != 0 or not os.path.isfile(binary):
        raise RunError(f"build failed (exit {status}), see {log}")
    print(f"  built in {time.time() - start:.0f} s", flush=True)
    return binary


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(log_text, status):
    lines = [line for line in log_text.splitlines() if line.strip()]

    # Drop the simulator's own closing report, whose lines start with a dash
    while lines and lines[-1].startswith("- "):
        lines.pop()
    for line in lines:
        if re.search(r"\bERROR\b|BENCH FAIL|%Error|Assertion failed", line):
            return line.strip()
    if status != 0:
        return f"exit {status}"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "no BENCH PASS as the last line"
    return None


def run_one(binary, plusargs, period, log, limit_s):
    # Append the core period last, as sign-off does
    command = [binary, "+verilator+quiet"] + plusargs.split() + [f"+period_ns={period}"]
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=limit_s)
        text = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as error:
        text = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        text += f"\ntimed out after {limit_s} s\n"
        status = -1
    seconds = time.time() - start
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.write(text)
    problem = judge(text, status) if status != -1 else f"timed out after {limit_s} s"
    notes = [line.strip() for line in text.splitlines()
             if any(re.search(pattern, line) for pattern in COVERAGE_PATTERNS)]
    return problem, seconds, notes


def main():
    parser = argparse.ArgumentParser(description="Run every bench entry of the design files at given core periods.")
    parser.add_argument("--design", action="append", default=[],
                        help="design file (default: designs/dsm_top.json and designs/dsm_tile.json)")
    parser.add_argument("--period", action="append", required=True, help="core period in ns, repeatable")
    parser.add_argument("--out", default="build/bench-work/periods", help="work folder")
    parser.add_argument("-j", "--jobs", type=int, default=6, help="build threads and parallel runs")
    parser.add_argument("--reuse", action="store_true", help="run the bench built by an earlier call")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run may take")
    args = parser.parse_args()
    designs = args.design or ["designs/dsm_top.json", "designs/dsm_tile.json"]
    out = os.path.join(ROOT, args.out)

    for period in args.period:
        try:
            if float(period) <= 0.0:
                raise ValueError
        except ValueError:
            print(f"bench periods: bad period {period}")
            print("FAIL")
            return 2

    rows = []
    failed = 0
    for path in designs:
        level = level_name(path)
        work = os.path.join(out, level)
        os.makedirs(work, exist_ok=True)
        print(f"bench periods: {level} ({path})", flush=True)
        try:
            design = read_design(path)
            binary = os.path.join(work, "obj", "bench") if args.reuse else build(design, work, args.jobs)
            if not os.path.isfile(binary):
                raise RunError(f"no bench binary in {work}/obj to reuse")
        except RunError as error:
            print(f"  {error}")
            print("FAIL")
            return 2

        # Run every entry at every period, the runs side by side
        for period in args.period:
            jobs = {}
            with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
                for plusargs in design["bench"]["plusargs"]:
                    name = run_name(plusargs)
                    log = os.path.join(work, f"run.{period}.{name}.log")
                    jobs[name] = pool.submit(run_one, binary, plusargs, period, log, args.timeout)
            total = 0.0
            for name, job in jobs.items():
                problem, seconds, notes = job.result()
                total += seconds
                verdict = "pass" if problem is None else "FAIL"
                if problem is not None:
                    failed += 1
                print(f"  {period} ns {name}: {verdict} in {seconds:.1f} s" + (f", {problem}" if problem else ""),
                      flush=True)
                rows.append({"level": level, "period_ns": period, "run": name, "verdict": verdict,
                             "problem": problem, "seconds": round(seconds, 2), "notes": notes})
            print(f"  {period} ns: {len(jobs)} runs, {total:.1f} s together", flush=True)

    with open(os.path.join(out, "results.json"), "w") as handle:
        json.dump(rows, handle, indent=1)
    print(f"bench periods: {len(rows) - failed} of {len(rows)} runs passed, results in {args.out}/results.json")
    print("PASS" if failed == 0 else "FAIL")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
