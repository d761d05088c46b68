#!/usr/bin/env python3
# Timing of the hand-off views in a chip-side wrapper

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_handoff import (ParseError, SETUP_ARCS, insertion_delays, liberty_pins, port_clocks,  # noqa: E402
                           read_liberty, related_clocks)

CORNER_LABELS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# Port groups of the macro, in the order of the constraints
GROUPS = [
    ("stream_valid, stream_data", r"stream_valid|stream_data\[\d+\]"),
    ("stream_ready", r"stream_ready"),
    ("frame_sync", r"frame_sync"),
    ("drive_data", r"drive_data\[\d+\]"),
    ("status_*", r"status_\w+"),
    ("ring_in_*", r"ring_in_\w+?(\[\d+\])?"),
    ("ring_out_*", r"ring_out_\w+?(\[\d+\])?"),
    ("scan_in", r"scan_in\[\d+\]"),
    ("scan_out", r"scan_out\[\d+\]"),
    ("rst_n, ring_rst_n", r"rst_n|ring_rst_n"),
    ("scan_en", r"scan_en"),
]
CHAIN_GROUPS = {"scan_in", "scan_out"}


def view_name(design, mode, corner):
    return f"{design}_{corner}.lib" if mode == "func" else f"{design}_{mode}_{corner}.lib"


def macro_ports(netlist, design):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", netlist.read_text(encoding="utf-8"), flags=re.S)
    match = re.search(rf"\bmodule\s+{design}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ParseError(f"{netlist} has no module {design}")
    declarations = []
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?([^;]+);",
                                   match.group(2), re.M):
        direction, bus, names = declaration.groups()
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise ParseError(f"port name {name!r} of {design} needs escaping")
            declarations.append((direction, (bus or "").strip(), name))
    header = [name.strip() for name in match.group(1).split(",") if name.strip()]
    if sorted(header) != sorted(name for _, _, name in declarations):
        raise ParseError(f"the header of {design} and its port declarations differ")
    return declarations


def write_wrapper(path, design, declarations):
    names = [name for _, _, name in declarations]
    lines = [f"// Chip-side wrapper of {design}, written by scripts/handoff_timing.py",
             f"module {design}_chip ({', '.join(names)});"]
    for direction, bus, name in declarations:
        lines.append(f"  {direction} {bus + ' ' if bus else ''}{name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines += [f"  {design} u_macro ({connections});", "endmodule", ""]
    path.write_text("\n".join(lines))


def statements(text):
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.rstrip() for line in joined.splitlines()]


def port_list(words):
    return re.findall(r"\[get_ports \{([^}]*)\}\]", words)


def chip_constraints(text, pins):
    clock_ports = set()
    insertion = insertion_delays(pins)
    lines = []
    for line in statements(text):
        command = line.split()[0] if line.split() else ""
        if not command or command.startswith("#"):
            lines.append(line)
        elif command == "create_clock":
            clock_ports.update(port_list(line))
            lines.append(line)
        elif command in ("set_clock_uncertainty", "set_false_path", "set_load", "set_case_analysis", "set_timing_derate"):
            lines.append(line)
        elif command in ("current_design", "set_propagated_clock"):
            continue
        elif command == "set_driving_cell":
            if not set(port_list(line)) & clock_ports:
                lines.append(line)
        elif command in ("set_input_delay", "set_output_delay"):
            lines.append(re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line))
        elif command == "set_max_delay" and "-ignore_clock_latency" in line and "get_ports" in line:
            # Cut a port bound that ignores clock latency by the capturing clock's insertion delay
            # The view's setup arc on such a port counts from the clock pin less the macro's insertion
            # delay, and a bound that ignores clock latency does not add the insertion back.
            match = re.fullmatch(r"set_max_delay -ignore_clock_latency\s+-from (\[list .*\]|\[get_ports \{[^}]*\}\])"
                                 r"\s+(-?[\d.]+)", line)
            if not match:
                raise ParseError(f"unparsed port bound: {line}")
            for port in port_list(match.group(1)):
                clocks = related_clocks(pins[port], SETUP_ARCS) if port in pins else set()
                if not clocks or not clocks <= set(insertion):
                    raise ParseError(f"the view gives {port} no setup arc to a clock with an insertion delay")
                bound = float(match.group(2)) - max(insertion[clock] for clock in clocks)
                lines.append(f"set_max_delay -ignore_clock_latency -from [get_ports {{{port}}}] {bound:.4f}")
        elif command == "set_max_delay" and "get_ports" not in line:
            lines.append(line)
        else:
            raise ParseError(f"constraint that the chip-side copy does not know: {line}")
    return "\n".join(lines) + "\n"


def exempt_ports(text):
    held = {}
    no_hold = set()
    for line in statements(text):
        match = re.match(r"set_case_analysis (\S+) \[get_ports \{([^}]*)\}\]", line)
        if match:
            for port in match.group(2).split():
                held[port] = match.group(1)
        if line.startswith("set_false_path -hold") and "-to" not in line:
            no_hold.update(port for group in port_list(line) for port in group.split())
    return held, no_hold


def group_of(port, chain_clocks):
    for label, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            if label in CHAIN_GROUPS:
                clocks = sorted(chain_clocks.get(port, []))
                return f"{label} ({', '.join(clocks) or 'no clock'})"
            return label
    return None


def read_report(path):
    if not path.is_file():
        raise ParseError(f"no report {path}")
    ports, clocks, periods = {}, [], []
    lines = path.read_text(encoding="utf-8").splitlines()
    if not lines or lines[-1] != "end":
        raise ParseError(f"{path} stops early")
    for line in lines[:-1]:
        fields = line.split()
        if len(fields) == 2 and fields[0] == "clock":
            clocks.append(fields[1])
        elif len(fields) == 3 and fields[0] == "period":
            periods.append((fields[1], float(fields[2])))
        elif len(fields) == 5 and fields[0] == "port" and fields[3] in ("max", "min"):
            ports.setdefault(fields[1], {})[fields[3]] = None if fields[4] == "none" else float(fields[4])
        else:
            raise ParseError(f"unparsed line of {path}: {line}")
    return ports, clocks, periods


def judge(run, ports, clocks, periods, held, no_hold, chain_clocks, failures):
    groups = {}
    for port, slacks in sorted(ports.items()):
        group = group_of(port, chain_clocks)
        if group is None:
            failures.append(f"{run}: port {port} belongs to no port group")
            continue
        entry = groups.setdefault(group, {"ports": 0, "max": None, "min": None, "held": None, "missing": []})
        entry["ports"] += 1
        if port in held:
            entry["held"] = held[port]
            continue
        for delay in ("max", "min"):
            slack = slacks.get(delay)
            if slack is None:
                if delay == "max" or port not in no_hold:
                    entry["missing"].append(f"{port} {'setup' if delay == 'max' else 'hold'}")
                continue
            entry[delay] = slack if entry[delay] is None else min(entry[delay], slack)
    for group, entry in groups.items():
        for item in entry["missing"][:5]:
            failures.append(f"{run}: {group} is unconstrained at {item}")
        for delay, label in (("max", "setup"), ("min", "hold")):
            if entry[delay] is not None and entry[delay] < 0:
                failures.append(f"{run}: {group} misses its {label} budget by {-entry[delay]:.1f} ps")
    if not clocks:
        failures.append(f"{run}: no clock reaches a port")
    if not periods:
        failures.append(f"{run}: no clock period is checked against the view")
    for pin, slack in periods:
        if slack < 0:
            failures.append(f"{run}: the clock period at {pin} is {-slack:.1f} ps below the view's minimum period")
    return groups


def cell(entry, delay):
    if entry is None:
        return "--"
    if entry["held"] is not None:
        return f"case {entry['held']}"
    value = entry[delay]
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Time the hand-off views against the macro's port budgets")
    parser.add_argument("--dir", required=True, type=Path, help="hand-off folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--work", required=True, type=Path, help="folder for the wrapper, constraints and logs")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--libs", action="append", default=[], metavar="CORNER=FILES",
                        help="cell libraries of a corner, for the drivers that the constraints name")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--script", type=Path, default=Path(__file__).resolve().parent.parent / "flow/lib/handoff_timing.tcl")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each timing run")
    arguments = parser.parse_args()

    cell_libs = {}
    for item in arguments.libs:
        corner, _, files = item.partition("=")
        cell_libs[corner] = files.split()
    design = arguments.design
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    # Write the wrapper
    declarations = macro_ports(arguments.dir / f"{design}.v", design)
    wrapper = work / f"{design}_chip.v"
    write_wrapper(wrapper, design, declarations)
    print(f"== wrapper {wrapper}: {len(declarations)} ports of {design}, one instance u_macro", flush=True)

    results = {}
    for mode in arguments.modes:
        sdc = arguments.dir / f"{design}.{mode}.sdc"
        text = sdc.read_text(encoding="utf-8")
        held, no_hold = exempt_ports(text)
        chain_clocks = port_clocks(sdc)
        for corner in arguments.corners:
            run = f"{CORNER_LABELS[corner]} {mode}"
            view = arguments.dir / view_name(design, mode, corner)
            if corner not in cell_libs:
                raise ParseError(f"no cell libraries for corner {corner}")
            _, pins, _ = liberty_pins(read_liberty(view), design)
            constraints = work / f"{design}_chip.{mode}.{corner}.sdc"
            constraints.write_text(f"# Chip-side constraints of {design} in mode {mode} at {corner}, written by "
                                   f"scripts/handoff_timing.py from {sdc.name}\n" + chip_constraints(text, pins))
            report = work / f"{mode}_{corner}.rpt"
            report.unlink(missing_ok=True)
            environment = dict(os.environ, TIMING_LIB_FILES=" ".join(cell_libs[corner] + [str(view)]),
                               TIMING_NETLIST=str(wrapper), TIMING_TOP=f"{design}_chip",
                               TIMING_SDC=str(constraints), TIMING_REPORT=str(report))
            print(f"== {run}: {view.name} with {constraints.name}", flush=True)
            log = work / f"{mode}_{corner}.log"
            try:
                with open(log, "w") as output:
                    finished = subprocess.run([arguments.sta, "-no_splash", "-exit", str(arguments.script)],
                                              env=environment, stdout=output, stderr=subprocess.STDOUT,
                                              timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                failures.append(f"{run}: the timing run took longer than {arguments.timeout} s")
                continue
            errors = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("Error")]
            if finished.returncode != 0 or errors:
                failures.append(f"{run}: the timing run failed (exit {finished.returncode}), see {log}")
                for line in errors[:5]:
                    print(f"   {line}")
                continue
            ports, clocks, periods = read_report(report)
            groups = judge(run, ports, clocks, periods, held, no_hold, chain_clocks, failures)
            results[run] = groups
            worst = min((slack for _, slack in periods), default=None)
            print(f"   {len(ports)} ports, clocks {', '.join(clocks)}, minimum period slack "
                  f"{'none' if worst is None else f'{worst:.1f}'}", flush=True)

    # Tabulate the worst slack of each group, setup then hold
    runs = list(results)
    labels = []
    for groups in results.values():
        labels += [label for label in groups if label not in labels]
    order = [label for name, _ in GROUPS for label in labels if label == name or label.startswith(name + " (")]
    rows = [["Port group", "Ports"] + [f"{run} setup/hold" for run in runs]]
    for label in order:
        counts = {groups[label]["ports"] for groups in results.values() if label in groups}
        rows.append([label, "/".join(str(count) for count in sorted(counts))]
                    + [f"{cell(results[run].get(label), 'max')} / {cell(results[run].get(label), 'min')}"
                       for run in runs])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    table = "\n".join("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows)
    (work / "handoff_timing.rpt").write_text(table + "\n")
    print(table)
    print("slack in ps; 'none' is a check that the constraints leave out, 'case' a port held by case analysis")

    for failure in failures:
        print(f"FAIL: {failure}")
    expected = len(arguments.modes) * len(arguments.corners)
    if len(results) != expected and not failures:
        failures.append(f"{expected - len(results)} timing runs gave no result")
        print(f"FAIL: {failures[-1]}")
    if failures:
        print(f"FAIL: view timing of {design}: {len(failures)} problems")
        return 1
    print(f"PASS: every port group of {design} is timed and meets its budget in {', '.join(runs)}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except SystemExit as request:
        status = request.code
        if status:
            print("FAIL: the arguments could not be read")
            status = 1
    except Exception as error:
        print(f"FAIL: {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)
