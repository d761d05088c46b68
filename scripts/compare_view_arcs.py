#!/usr/bin/env python3
# Hand-off view arcs against the routed port paths

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_handoff import ParseError, liberty_pins, read_liberty, read_text, timing_groups  # noqa: E402

STATES = ("derated", "nominal")
EDGES = ("rise", "fall")
DELAYS = ("max", "min")
SCOPES = ("all", "top", "latches")


# Liberty tables

def numbers(text, where):
    try:
        return [float(item) for item in text.replace(" ", "").split(",") if item != ""]
    except ValueError:
        raise ParseError(f"unparsed numbers in {where}: {text!r}")


def lookup_templates(library):
    found = {}
    for group in library["groups"]:
        if group["name"] != "lu_table_template":
            continue
        attributes = group["attributes"]
        variables = [attributes[key] for key in ("variable_1", "variable_2") if key in attributes]
        indices = {name: numbers(arguments[0], f"template {group['arguments'][0]}")
                   for name, arguments in group["complex"] if name in ("index_1", "index_2")}
        found[group["arguments"][0]] = (variables, [indices.get(f"index_{number + 1}") for number in range(len(variables))])
    return found


def axis_step(axis, value):
    if len(axis) == 1:
        return 0, 0.0
    low = 0
    while low < len(axis) - 2 and value > axis[low + 1]:
        low += 1
    return low, (value - axis[low]) / (axis[low + 1] - axis[low])


def table_value(table, templates, inputs, where):
    name = table["arguments"][0] if table["arguments"] else ""
    rows = [arguments for key, arguments in table["complex"] if key == "values"]
    if len(rows) != 1:
        raise ParseError(f"{where}: {len(rows)} values attributes")
    grid = [numbers(row, where) for row in rows[0]]
    if name == "scalar":
        return grid[0][0]
    if name not in templates:
        raise ParseError(f"{where}: unknown template {name}")
    variables, indices = templates[name]
    own = {key: numbers(arguments[0], where) for key, arguments in table["complex"] if key in ("index_1", "index_2")}
    indices = [own.get(f"index_{number + 1}", index) for number, index in enumerate(indices)]
    for variable in variables:
        if variable not in inputs:
            raise ParseError(f"{where}: no value for {variable}")
    if any(index is None for index in indices):
        raise ParseError(f"{where}: a table index is missing")
    if len(variables) == 1:
        if len(grid) != 1 or len(grid[0]) != len(indices[0]):
            raise ParseError(f"{where}: the values do not fill a table of {len(indices[0])} points")
        row = grid[0]
        low, fraction = axis_step(indices[0], inputs[variables[0]])
        high = min(low + 1, len(row) - 1)
        return row[low] + fraction * (row[high] - row[low])
    if len(grid) != len(indices[0]) or any(len(values) != len(indices[1]) for values in grid):
        raise ParseError(f"{where}: the values do not fill a {len(indices[0])} x {len(indices[1])} table")
    row, row_fraction = axis_step(indices[0], inputs[variables[0]])
    column, column_fraction = axis_step(indices[1], inputs[variables[1]])
    next_row = min(row + 1, len(grid) - 1)
    next_column = min(column + 1, len(grid[0]) - 1)

    def along(values):
        return values[column] + column_fraction * (values[next_column] - values[column])

    return along(grid[row]) + row_fraction * (along(grid[next_row]) - along(grid[row]))


def timing_group(pin, name, related, kind, early=None):
    found = []
    for timing in timing_groups(pin):
        attributes = timing["attributes"]
        if attributes.get("related_pin") != related or attributes.get("timing_type") != kind:
            continue
        if early is not None and ("sdf_cond" in attributes) != early:
            continue
        found.append(timing)
    label = kind if early is None else f"{'early' if early else 'late'} {kind}"
    if len(found) != 1:
        towards = f" to {related}" if related else ""
        raise ParseError(f"{name} has {len(found)} {label} arcs{towards}, not one")
    return found[0]


def group_values(timing, tables, templates, inputs, where):
    values = []
    for table_name in tables:
        matches = [table for table in timing["groups"] if table["name"] == table_name]
        if len(matches) != 1:
            raise ParseError(f"{where} has {len(matches)} {table_name} tables")
        values.append(table_value(matches[0], templates, inputs, f"{where} {table_name}"))
    return values


# Views

def read_view(path, design, ports, clocks, loads, slew, edges):
    library = read_liberty(path)
    templates = lookup_templates(library)
    _, pins, _ = liberty_pins(library, design)
    arcs = {}
    for clock in sorted(set(clocks.values())):
        if clock not in pins:
            raise ParseError(f"{path.name} has no clock pin {clock}")
        where = f"{path.name} {clock}"
        inputs = {"input_net_transition": slew}
        earliest = group_values(timing_group(pins[clock], clock, None, "min_clock_tree_path"), ["cell_rise", "cell_fall"],
                                templates, inputs, where)
        latest = group_values(timing_group(pins[clock], clock, None, "max_clock_tree_path"), ["cell_rise", "cell_fall"],
                              templates, inputs, where)
        arcs[clock] = {"insertion_min": earliest[0], "insertion_max": latest[0],
                       "insertion_min_fall": earliest[1], "insertion_max_fall": latest[1]}
    for port in ports:
        if port not in pins:
            raise ParseError(f"{path.name} has no pin {port}")
        pin = pins[port]
        clock = clocks[port]
        where = f"{path.name} {port}"
        direction = pin["attributes"].get("direction")
        if direction == "output":
            capacitance = pin["attributes"].get("capacitance")
            if capacitance is None:
                raise ParseError(f"{where} has no capacitance")
            total = loads[port] + float(capacitance)
            inputs = {"input_net_transition": slew, "total_output_net_capacitance": total}
            kind = "falling_edge" if edges[port] == "fall" else "rising_edge"
            late = group_values(timing_group(pin, port, clock, kind, early=False), ["cell_rise", "cell_fall"],
                                templates, inputs, where)
            early = group_values(timing_group(pin, port, clock, kind, early=True), ["cell_rise", "cell_fall"],
                                 templates, inputs, where)
            arcs[port] = {"direction": "output", "late": max(late), "early": min(early), "load": total,
                          "edge": edges[port]}
        elif direction == "input":
            inputs = {"related_pin_transition": slew, "constrained_pin_transition": slew}
            setup = group_values(timing_group(pin, port, clock, "setup_rising"), ["rise_constraint", "fall_constraint"],
                                 templates, inputs, where)
            hold = group_values(timing_group(pin, port, clock, "hold_rising"), ["rise_constraint", "fall_constraint"],
                                templates, inputs, where)
            arcs[port] = {"direction": "input", "setup": max(setup), "hold": max(hold)}
        else:
            raise ParseError(f"{where} has direction {direction}")
    unsampled = sorted(name for name, pin in pins.items() if name not in ports and name not in clocks.values()
                       and pin["attributes"].get("direction") in ("input", "output"))
    return arcs, unsampled


# Hand-off constraints

def read_budgets(path, ports):
    text = read_text(path).replace("\\\n", " ")
    periods, uncertainty, derates, loads, delays = {}, {}, {}, {}, {}
    for line in text.splitlines():
        line = line.strip()
        if match := re.fullmatch(r"create_clock -name (\S+) -period ([\d.]+) .*", line):
            periods[match.group(1)] = float(match.group(2))
        elif match := re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)", line):
            uncertainty[(match.group(3), match.group(1))] = float(match.group(2))
        elif match := re.fullmatch(r"set_timing_derate -(early|late) ([\d.]+)", line):
            derates[match.group(1)] = float(match.group(2))
        elif match := re.fullmatch(r"set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]", line):
            loads[match.group(2)] = float(match.group(1))
        elif line.startswith(("set_input_delay", "set_output_delay")):
            match = re.fullmatch(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] -(max|min) "
                                 r"-add_delay -reference_pin \[get_pins \{([^}]+)\}\] \[get_ports \{([^}]+)\}\]", line)
            if not match:
                raise ParseError(f"unparsed port delay in {path.name}: {line}")
            side, value, clock, delay, reference, port = match.groups()
            delays[(port, delay)] = {"side": side, "value": float(value), "clock": clock, "reference": reference}
    if set(derates) != {"early", "late"}:
        raise ParseError(f"{path.name} has no early and late derate")
    budgets = {}
    for port in ports:
        for delay in DELAYS:
            if (port, delay) not in delays:
                raise ParseError(f"{path.name} gives {port} no {delay} delay")
        entry = {delay: delays[(port, delay)] for delay in DELAYS}
        clock = entry["max"]["clock"]
        if clock not in periods or (clock, "setup") not in uncertainty or (clock, "hold") not in uncertainty:
            raise ParseError(f"{path.name} has no period or uncertainty of {clock}")
        entry.update(clock=clock, period=periods[clock], setup_uncertainty=uncertainty[(clock, "setup")],
                     hold_uncertainty=uncertainty[(clock, "hold")])
        if entry["max"]["side"] == "output":
            if port not in loads:
                raise ParseError(f"{path.name} gives output {port} no load")
            entry["load"] = loads[port]
        budgets[port] = entry
    return budgets, derates


# Routed report

def read_routed(path, ports):
    if not path.is_file():
        raise ParseError(f"no routed report {path}")
    lines = read_text(path).splitlines()
    if not lines or lines[-1] != "end":
        raise ParseError(f"{path} stops early")
    routed = {"paths": {}, "arrivals": {}, "latency": {}, "references": {}}
    for line in lines[:-1]:
        fields = line.split()
        try:
            if len(fields) == 2 and fields[0] in ("corner", "mode", "slew", "tiles"):
                routed[fields[0]] = fields[1]
            elif len(fields) == 3 and fields[0] == "reference":
                routed["references"][fields[1]] = fields[2]
            elif (len(fields) == 9 and fields[0] == "output" and fields[1] in STATES and fields[3] in DELAYS
                  and fields[7] in EDGES):
                routed["paths"][(fields[1], fields[2], fields[3])] = {
                    "arrival": float(fields[4]), "slack": float(fields[5]), "start": fields[6], "edge": fields[7],
                    "launch": float(fields[8])}
            elif len(fields) == 9 and fields[0] == "input" and fields[1] in STATES and fields[3] in DELAYS:
                routed["paths"][(fields[1], fields[2], fields[3])] = {
                    "data": float(fields[4]), "margin": float(fields[5]), "capture": float(fields[6]),
                    "slack": float(fields[7]), "end": fields[8]}
            elif len(fields) == 6 and fields[0] == "arrival" and fields[1] in STATES:
                routed["arrivals"][(fields[1], fields[3])] = (float(fields[4]), float(fields[5]))
            elif len(fields) == 8 and fields[0] == "latency" and fields[1] in STATES and fields[3] in SCOPES:
                routed["latency"][(fields[1], fields[2], fields[3])] = {
                    "count": int(fields[4]), "earliest": float(fields[5]), "latest": float(fields[6]),
                    "mean": float(fields[7])}
            else:
                raise ValueError
        except ValueError:
            raise ParseError(f"unparsed line of {path}: {line}")
    for key in ("corner", "mode", "slew", "tiles"):
        if key not in routed:
            raise ParseError(f"{path} has no {key} line")
    for state in STATES:
        for port in ports:
            for delay in DELAYS:
                if (state, port, delay) not in routed["paths"]:
                    raise ParseError(f"{path} has no {state} {delay} path at {port}")
        for clock in routed["references"]:
            for scope in ("all", "top"):
                if (state, clock, scope) not in routed["latency"]:
                    raise ParseError(f"{path} has no {state} latency of {clock} over {scope}")
    if not routed["references"]:
        raise ParseError(f"{path} names no reference pin")
    return routed


def launch_edges(routed, ports, path):
    edges = {}
    for port in ports:
        found = {routed["paths"][(state, port, delay)].get("edge") for state in STATES for delay in DELAYS}
        if found == {None}:
            continue
        if len(found) != 1:
            raise ParseError(f"{path}: the paths of {port} start on different clock edges")
        edges[port] = found.pop()
    return edges


def reference_arrival(routed, state, pin, path):
    if (state, pin) not in routed["arrivals"]:
        raise ParseError(f"{path} has no {state} arrival at the reference pin {pin}")
    return routed["arrivals"][(state, pin)]


# Comparison

# The side of a check on which the view is optimistic: a smaller late arc, setup or hold, or a larger early arc
OPTIMISTIC_SIGN = {"clock to output, late": -1, "clock to output, early": 1, "setup": -1, "hold": -1}


def compare(corner, view, routed, budgets, derates, ports, routed_path):
    arc_rows, slack_rows, arc_gaps = [], [], []
    for port in ports:
        arc = view[port]
        budget = budgets[port]
        clock = budget["clock"]
        insertion = view[clock]
        paths = {(state, delay): routed["paths"][(state, port, delay)] for state in STATES for delay in DELAYS}
        flat_pin = routed["references"].get(clock)
        if flat_pin is None:
            raise ParseError(f"{routed_path} names no reference pin of {clock}")
        signoff_pin = budget["max"]["reference"]
        if budget["min"]["reference"] != signoff_pin:
            raise ParseError(f"{port} has two reference pins")
        flat = reference_arrival(routed, "derated", flat_pin, routed_path)
        signoff = reference_arrival(routed, "derated", signoff_pin, routed_path)
        signoff_nominal = reference_arrival(routed, "nominal", signoff_pin, routed_path)
        period = budget["period"]
        setup_uncertainty = budget["setup_uncertainty"]
        hold_uncertainty = budget["hold_uncertainty"]
        maximum = budget["max"]["value"]
        minimum = budget["min"]["value"]
        setup_path = paths[("derated", "max")]
        hold_path = paths[("derated", "min")]

        # Slack as the ideal-clock view run reads it, and as the routed top does from its reference pin
        # The view run takes the macro's latest insertion off a late arc and off a hold check, and its
        # earliest off an early arc and off a setup check. The routed top counts a budget from the
        # reference pin's late arrival for setup and its early arrival for hold.
        # An output that a latch drives is launched by the falling edge, half a period late. The arc
        # counts from that edge, and so does the insertion of the view run.
        if arc["direction"] == "output":
            launch = setup_path["launch"]
            suffix = "_fall" if arc["edge"] == "fall" else ""
            insertion_max = insertion["insertion_max" + suffix]
            insertion_min = insertion["insertion_min" + suffix]
            routed_arcs = {"clock to output, late": ("max", arc["late"], derates["late"]),
                           "clock to output, early": ("min", arc["early"], derates["early"])}
            for label, (delay, value, derate) in routed_arcs.items():
                nominal = paths[("nominal", delay)]["arrival"] - paths[("nominal", delay)]["launch"]
                derated = paths[("derated", delay)]["arrival"] - paths[("derated", delay)]["launch"]
                arc_rows.append((port, corner, label, arc["load"], value, nominal, value - nominal, derate * value,
                                 derated, derate * value - derated))
                arc_gaps.append((port, corner, label, derate * value - derated))
            late_arc = derates["late"] * arc["late"]
            early_arc = derates["early"] * arc["early"]
            view_setup = period - setup_uncertainty - maximum - launch - (late_arc - insertion_max)
            view_hold = hold_path["launch"] + early_arc - insertion_min - hold_uncertainty + minimum
            rebuilt = {"setup": period - setup_uncertainty - maximum + flat[1] - setup_path["arrival"],
                       "hold": hold_path["arrival"] - flat[0] - hold_uncertainty + minimum}
            shift = {"setup": signoff[1] - flat[1], "hold": flat[0] - signoff[0]}
            parts = {"setup": (setup_path["arrival"] - launch - late_arc, -(signoff[1] - signoff_nominal[1]),
                               insertion_max - signoff_nominal[1]),
                     "hold": (early_arc - (hold_path["arrival"] - hold_path["launch"]), signoff[0] - signoff_nominal[0],
                              signoff_nominal[0] - insertion_min)}
        else:
            setup = {state: paths[(state, "max")]["data"] + paths[(state, "max")]["margin"]
                     - paths[(state, "max")]["capture"] for state in STATES}
            hold = {state: paths[(state, "min")]["capture"] + paths[(state, "min")]["margin"]
                    - paths[(state, "min")]["data"] for state in STATES}
            for label, value, routed_values in (("setup", arc["setup"], setup), ("hold", arc["hold"], hold)):
                arc_rows.append((port, corner, label, "-", value, routed_values["nominal"],
                                 value - routed_values["nominal"], value, routed_values["derated"],
                                 value - routed_values["derated"]))
                arc_gaps.append((port, corner, label, value - routed_values["derated"]))
            view_setup = period - setup_uncertainty - maximum - insertion["insertion_min"] - arc["setup"]
            view_hold = minimum - hold_uncertainty + insertion["insertion_max"] - arc["hold"]
            rebuilt = {"setup": period - setup_uncertainty - maximum - flat[1] - setup["derated"],
                       "hold": minimum + flat[0] - hold_uncertainty - hold["derated"]}
            shift = {"setup": flat[1] - signoff[1], "hold": signoff[0] - flat[0]}
            parts = {"setup": (setup["derated"] - arc["setup"], signoff[1] - signoff_nominal[1],
                               signoff_nominal[1] - insertion["insertion_min"]),
                     "hold": (hold["derated"] - arc["hold"], -(signoff[0] - signoff_nominal[0]),
                              insertion["insertion_max"] - signoff_nominal[0])}

        # Check the split against the slack that the timer reported
        views = {"setup": view_setup, "hold": view_hold}
        reported = {"setup": setup_path["slack"], "hold": hold_path["slack"]}
        for check in ("setup", "hold"):
            if abs(rebuilt[check] - reported[check]) > 0.05:
                raise ParseError(f"{routed_path}: the {check} slack of {port} is {reported[check]:.2f} ps, but its "
                                 f"parts give {rebuilt[check]:.2f} ps")
            routed_signoff = reported[check] + shift[check]
            gap = views[check] - routed_signoff
            if abs(gap - sum(parts[check])) > 0.05:
                raise ParseError(f"{port} {check}: a gap of {gap:.2f} ps, but its parts add up to "
                                 f"{sum(parts[check]):.2f} ps")
            slack_rows.append((port, corner, check, views[check], reported[check], routed_signoff, gap,
                               *parts[check]))
    return arc_rows, slack_rows, arc_gaps


def table(header, rows):
    text = [[str(item) if not isinstance(item, float) else f"{item:.1f}" for item in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    return "\n".join("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in text)


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views' arcs with the routed port paths")
    parser.add_argument("--design", default="dsm_top")
    parser.add_argument("--view", action="append", default=[], metavar="CORNER=LIB", required=True)
    parser.add_argument("--routed", action="append", default=[], metavar="CORNER=REPORT", required=True)
    parser.add_argument("--sdc", required=True, type=Path, help="the hand-off constraints of the mode")
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=5.0,
                        help="largest optimism of an arc, in ps, after the chip's derate")
    parser.add_argument("--output", type=Path, help="file for the tables")
    parser.add_argument("--mode", default="func", help="mode of the views, the constraints and the routed reports")
    parser.add_argument("--note", action="append", default=[], help="a line for the report's coverage")
    arguments = parser.parse_args()

    views = dict(item.split("=", 1) for item in arguments.view)
    reports = dict(item.split("=", 1) for item in arguments.routed)
    if set(views) != set(reports):
        raise ParseError(f"views for {sorted(views)} but routed reports for {sorted(reports)}")
    ports = arguments.ports
    print(f"== constraints {arguments.sdc}", flush=True)
    budgets, derates = read_budgets(arguments.sdc, ports)
    clocks = {port: budgets[port]["clock"] for port in ports}
    loads = {port: budgets[port]["load"] for port in ports if "load" in budgets[port]}

    mode = arguments.mode
    arc_rows, slack_rows, arc_gaps, latency_rows, slews, unsampled = [], [], [], [], set(), set()
    for corner in views:
        routed_path = Path(reports[corner])
        routed = read_routed(routed_path, ports)
        if routed["corner"] != corner:
            raise ParseError(f"{routed_path} is of corner {routed['corner']}, not {corner}")
        if routed["mode"] != mode:
            raise ParseError(f"{routed_path} is of mode {routed['mode']}, not {mode}")
        slew = float(routed["slew"])
        slews.add(f"{slew:g}")
        view_path = Path(views[corner])
        print(f"== {mode} at {corner}: {view_path.name} against {routed_path.name}, {routed['tiles']} tiles, "
              f"input slew {slew:g} ps", flush=True)
        edges = launch_edges(routed, ports, routed_path)
        view, left_out = read_view(view_path, arguments.design, ports, clocks, loads, slew, edges)
        unsampled.update(left_out)
        rows = compare(corner, view, routed, budgets, derates, ports, routed_path)
        arc_rows += rows[0]
        slack_rows += rows[1]
        arc_gaps += rows[2]
        for clock in sorted(set(clocks.values())):
            nominal = routed["latency"][("nominal", clock, "all")]
            derated = routed["latency"][("derated", clock, "all")]
            top = routed["latency"][("derated", clock, "top")]
            latches = routed["latency"].get(("nominal", clock, "latches"))
            derated_latches = routed["latency"].get(("derated", clock, "latches"))
            earliest = min([nominal["earliest"]] + ([latches["earliest"]] if latches else []))
            derated_earliest = min([derated["earliest"]] + ([derated_latches["earliest"]] if derated_latches else []))
            latency_rows.append((clock, corner, view[clock]["insertion_min"], earliest, derated_earliest,
                                 view[clock]["insertion_max"], nominal["latest"], derated["latest"], nominal["mean"],
                                 top["mean"]))

    failures, notes = [], []
    for port, corner, label, gap in arc_gaps:
        optimism = OPTIMISTIC_SIGN[label] * gap
        if optimism > arguments.tolerance:
            failures.append(f"{port} at {corner}: the view's {label} arc is {optimism:.1f} ps optimistic "
                            f"(gap {gap:+.1f} ps)")
        elif -optimism > arguments.tolerance:
            notes.append(f"{port} at {corner}: the view's {label} arc is {-optimism:.1f} ps pessimistic "
                         f"(gap {gap:+.1f} ps)")

    latched = sorted(port for port in ports if view[port].get("edge") == "fall")
    text = [
        f"View arcs in mode {mode}",
        "",
        f"Compared: {len(ports)} ports at {', '.join(views)}, {len(arc_gaps)} arcs: {' '.join(ports)}.",
        f"Not compared: every corner but {', '.join(views)}"
        f"{', so the typical corner TT is left out' if 'TT' not in views else ''}, and the {len(unsampled)} ports of "
        "the view that are not in the list.",
        *arguments.note,
        f"Outputs launched on the falling edge (lockup latches), counted from it: {' '.join(latched) or 'none'}.",
        f"Bar: an arc more than {arguments.tolerance:g} ps optimistic fails. An arc more than "
        f"{arguments.tolerance:g} ps pessimistic is listed below and does not fail.",
        "",
        *(f"Optimistic, fails: {failure}" for failure in failures),
        *(f"Pessimistic, note: {note}" for note in notes),
        *([] if failures or notes else ["Every arc lies within the bar on both sides."]),
        "",
        "Arcs of the view against the routed paths (ps), gap = view - routed, at an input slew of "
        f"{', '.join(sorted(slews))} ps",
        "on every input and clock pin. Outputs: clock to output from the clock port, at the load (fF) that the",
        "net of the pin carries; the view's arc times the constraints' derate goes against the derated routed",
        "arrival. Inputs: setup and hold against the clock port, taken from the routed path as data delay plus",
        "the register's check less its clock arrival.",
        "",
        table(["Port", "Corner", "Arc", "Load", "View", "Routed nominal", "Gap", "View derated", "Routed derated",
               "Gap"], arc_rows),
        "",
        "Clock insertion of the view against the routed clock arrivals (ps), registers and latches of the block.",
        "",
        table(["Clock", "Corner", "View min", "Nominal earliest", "Derated earliest", "View max", "Nominal latest",
               "Derated latest", "Nominal mean", "Top's own mean, derated"], latency_rows),
        "",
        "Slack against the macro's budgets (ps): the ideal-clock view run, and the routed top counted from the",
        "reference pin of this flat run and from that of the macro's sign-off (the hand-off constraints). The",
        "gap of the view run over the sign-off reference is the sum of the last three columns: the arcs, the",
        "derate on the reference pin's arrival, and the reference pin's nominal arrival against the view's",
        "insertion.",
        "",
        table(["Port", "Corner", "Check", "View run", "Routed, flat reference", "Routed, sign-off reference", "Gap",
               "Arcs", "Reference derate", "Reference spread"], slack_rows),
        "",
    ]
    report = "\n".join(text)
    print(report)
    if arguments.output:
        arguments.output.write_text(report)

    for note in notes:
        print(f"== note: {note}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"FAIL: view arcs in mode {mode}: {len(failures)} of {len(arc_gaps)} arcs are more than "
              f"{arguments.tolerance:g} ps optimistic against the routed paths")
        return 1
    print(f"PASS: view arcs in mode {mode}: none of {len(arc_gaps)} arcs of {len(ports)} ports at {', '.join(views)} "
          f"is more than {arguments.tolerance:g} ps optimistic against the routed paths ({len(notes)} more than "
          f"{arguments.tolerance:g} ps pessimistic)")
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
