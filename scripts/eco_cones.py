#!/usr/bin/env python3
"""Functional ECO patch: the changed registers' fan-in cones of a new netlist, for a routed database.

Registers keep their names from synthesis to layout, so both netlists are simulated from the same
random values on every register output and input port (4096 patterns, seeded by the name). A register
of the new netlist is changed when it is new or when its data input computes other values than in the
routed netlist. Each changed cone is copied back to the first nets whose values a net of the routed
netlist already computes, so buffers, resizes and restructuring in the layout do not matter. Cells of
the routed netlist that drive nothing afterwards are removed.

Random values miss a difference that needs a rare input, such as one address of a decoder. So every
comparison whose two cones depend on at most EXACT_INPUTS register outputs and ports is repeated over
all their input values. A match of wider cones rests on the random values alone, and the sign-off's
equivalence check proves the patched layout against the new netlist.

With --method cut, each changed register input is patched instead at the first pins of its routed cone
where the function changes, as a hand ECO would be. For every gate input of the cone, the values that the
pin must carry are found by holding it low and high and comparing the endpoints with the new netlist, on
the random patterns and on the minterms where the two cones differ and their neighbours. The pin is then
reconnected to a routed net that carries those values, or to an inverter or a two-input gate of its own
net and a routed net, or to a copy of a new net, whichever adds the fewest cells. Each cut is accepted only
when the comparison of every endpoint behind it agrees (exhaustive for narrow cones), and every routed cell that still computes
the same function stays in place. A register input with no such cut takes the cone copy.

The output is a Tcl data file of eco_* commands that the level's ECO script defines.
"""

import argparse
import gzip
import hashlib
import multiprocessing
import os
import random
import re
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
EXACT_INPUTS = 28
CHUNK_INPUTS = 20


def read_liberty(paths):
    """Output functions of the combinational cells, as Python expressions over pin values."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell ", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            if re.search(r"\b(ff|latch|clock_gating_integrated_cell)\b", body):
                continue
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", body, flags=re.S):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function and re.search(r"direction\s*:\s*output", pin.group(2)):
                    outputs[pin.group(1)] = compile_function(function.group(1))
            if outputs:
                functions[name] = outputs
    return functions


def compile_function(text):
    expression = text.replace("*", "&").replace("+", "|").replace("!", "~")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"^\s*1\s*$", "-1", expression)
    return eval(f"lambda v, m: ({expression}) & m")


def read_lef_pins(paths):
    """Pin directions of every cell and macro, bus bits included."""
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}        # instance -> (type, {pin: net})
        self.ports = {}        # port bit -> direction
        self.driver = {}       # net -> (instance, pin) or ("PORT", name)
        self.loads = defaultdict(list)
        self.directions = directions
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                self.declare(head, statement)
                continue
            if head in ("wire", "reg", "supply0", "supply1"):
                continue
            if head == "assign":
                raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
            if not match:
                raise SystemExit(f"{path}: unparsed statement: {statement[:80]}")
            cell_type, name, pins = match.groups()
            if re.match(r"^(FILLER|TAPCELL|DECAP)", cell_type):
                continue
            name = unescape(name)
            if cell_type not in self.directions:
                raise SystemExit(f"{path}: cell {cell_type} of {name} is in no LEF")
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", pins, flags=re.S):
                if expression:
                    connections.update(self.expand(cell_type, pin, expression))
            self.cells[name] = (cell_type, connections)
        for name, (cell_type, connections) in self.cells.items():
            for pin, net in connections.items():
                direction = self.directions[cell_type].get(pin)
                if direction is None:
                    raise SystemExit(f"{path}: pin {pin} of {cell_type} is in no LEF")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("PORT", port)
            else:
                self.loads[port].append(("PORT", port))

    def expand(self, cell_type, pin, expression):
        """Bits of one pin connection: a net, or a concatenation on a bus pin."""
        if not expression.startswith("{"):
            return {pin: net_name(expression)}
        parts = [part for part in re.split(r"\s*,\s*", expression.strip("{} \n")) if part]
        bits = sorted((int(name[len(pin) + 1:-1]) for name in self.directions[cell_type]
                       if name.startswith(pin + "[")), reverse=True)
        if len(bits) != len(parts):
            raise SystemExit(f"{cell_type}/{pin}: {len(parts)} nets for {len(bits)} bits")
        return {f"{pin}[{bit}]": net_name(part) for bit, part in zip(bits, parts)}

    def declare(self, direction, statement):
        match = re.match(r"^\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
        _, high, low, names = match.groups()
        for name in re.split(r"\s*,\s*", names.strip()):
            name = unescape(name)
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def net_name(expression):
    expression = expression.strip()
    if re.fullmatch(r"1'b[01]", expression):
        return "CONST" + expression[-1]
    if expression.startswith("\\"):
        return unescape(expression)
    return re.sub(r"\s+", "", expression)


def source_value(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(PATTERNS)


class Simulation:
    """Values of every net of one netlist over the random patterns."""

    def __init__(self, netlist, functions, sources=None, mask=MASK):
        self.netlist = netlist
        self.functions = functions
        self.mask = mask
        self.sources = sources or source_value
        self.values = {"CONST0": 0, "CONST1": mask}

    def is_source(self, cell_type):
        return cell_type not in self.functions

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                raise SystemExit(f"net {current} has no driver")
            instance, pin = source
            if instance == "PORT":
                self.values[current] = self.sources(("PORT", pin))
                stack.pop()
                continue
            cell_type, connections = self.netlist.cells[instance]
            if self.is_source(cell_type):
                self.values[current] = self.sources(("REG", instance, pin))
                stack.pop()
                continue
            inputs = {p: n for p, n in connections.items() if self.netlist.directions[cell_type][p] != "OUTPUT"}
            pending = [n for n in inputs.values() if n not in self.values]
            if pending:
                stack.extend(pending)
                if len(stack) > 500000:
                    raise SystemExit("simulation stack too deep: a combinational loop?")
                continue
            self.values[current] = self.functions[cell_type][pin]({p: self.values[n] for p, n in inputs.items()}, self.mask)
            stack.pop()
        return self.values[net]

    def source_of(self, net):
        """The register output or port that drives a net, or None for a net of a gate."""
        if net.startswith("CONST"):
            return None
        source = self.netlist.driver[net]
        if source[0] == "PORT":
            return ("PORT", source[1])
        if self.is_source(self.netlist.cells[source[0]][0]):
            return ("REG", source[0], source[1])
        return None

    def support(self, net, limit):
        """Sources of a net's cone, or None past limit."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current.startswith("CONST"):
                continue
            seen.add(current)
            source = self.source_of(current)
            if source is not None:
                found.add(source)
                if len(found) > limit:
                    return None
                continue
            instance, _ = self.netlist.driver[current]
            cell_type, connections = self.netlist.cells[instance]
            for pin, other in connections.items():
                if self.netlist.directions[cell_type][pin] != "OUTPUT":
                    stack.append(other)
        return found

    def program(self, net):
        """The cone of a net as steps in order: (slot, function, {pin: slot}), with sources and constants first."""
        slots = {}
        sources = []
        steps = []
        stack = [net]
        while stack:
            current = stack[-1]
            if current in slots:
                stack.pop()
                continue
            if current.startswith("CONST"):
                slots[current] = ("CONST", current[-1])
                stack.pop()
                continue
            source = self.source_of(current)
            if source is not None:
                slots[current] = ("SOURCE", source)
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            cell_type, connections = self.netlist.cells[instance]
            pins = {p: n for p, n in connections.items() if self.netlist.directions[cell_type][p] != "OUTPUT"}
            pending = [n for n in pins.values() if n not in slots]
            if pending:
                stack.extend(pending)
                continue
            slots[current] = ("STEP", len(steps))
            steps.append((self.functions[cell_type][pin], {p: slots[n] for p, n in pins.items()}))
            stack.pop()
        return slots[net], steps

    @staticmethod
    def run(program, inputs, mask):
        result, steps = program
        values = []

        def value(slot):
            kind, key = slot
            if kind == "STEP":
                return values[key]
            if kind == "SOURCE":
                return inputs[key]
            return mask if key == "1" else 0

        for function, pins in steps:
            values.append(function({p: value(slot) for p, slot in pins.items()}, mask))
        return value(result)


def exhaustive_patterns(count):
    """One value a source: bit j of source i is bit i of j."""
    size = 1 << count
    patterns = []
    for index in range(count):
        block = 1 << index
        if block >= 8:
            unit = bytes(block // 8) + b"\xff" * (block // 8)
            value = int.from_bytes(unit * (size // (2 * block)), "little")
        else:
            byte = 0
            for bit in range(8):
                if (bit >> index) & 1:
                    byte |= 1 << bit
            value = int.from_bytes(bytes([byte]) * max(1, size // 8), "little") & ((1 << size) - 1)
        patterns.append(value)
    return patterns, (1 << size) - 1


def same_function(first, first_net, second, second_net, strict=False):
    """Whether two nets compute the same values: exactly for narrow cones, else by the random values.

    With strict, nets whose cones are too wide for the exact comparison count as different.
    """
    if first.of(first_net) != second.of(second_net):
        return False
    support_first = first.support(first_net, EXACT_INPUTS)
    support_second = second.support(second_net, EXACT_INPUTS)
    if support_first is None or support_second is None:
        return not strict
    sources = sorted(support_first | support_second)
    if len(sources) > EXACT_INPUTS:
        return not strict

    # Walk the input values in blocks, the sources past the block's width held constant in each
    first_program = first.program(first_net)
    second_program = second.program(second_net)
    width = min(len(sources), CHUNK_INPUTS)
    patterns, mask = exhaustive_patterns(width)
    for block in range(1 << (len(sources) - width)):
        inputs = dict(zip(sources, patterns))
        for index, source in enumerate(sources[width:]):
            inputs[source] = mask if (block >> index) & 1 else 0
        if Simulation.run(first_program, inputs, mask) != Simulation.run(second_program, inputs, mask):
            return False
    return True


# Cut patch

FOCUS_MINTERMS = 64
CUT_TRIES = 400
TWO_INPUT_GATES = (("AND2x2", lambda a, b, m: a & b), ("OR2x2", lambda a, b, m: a | b),
                   ("NAND2xp33", lambda a, b, m: ~(a & b) & m), ("NOR2xp33", lambda a, b, m: ~(a | b) & m),
                   ("XOR2xp5", lambda a, b, m: a ^ b), ("XNOR2xp5", lambda a, b, m: ~(a ^ b) & m))


class LoopError(Exception):
    """A patch that would close a combinational loop."""


class Patched:
    """The routed netlist with the patch's edits applied."""

    def __init__(self, routed):
        self.directions = routed.directions
        self.cells = {name: (cell_type, dict(pins)) for name, (cell_type, pins) in routed.cells.items()}
        self.ports = dict(routed.ports)
        self.driver = dict(routed.driver)
        self.loads = defaultdict(list, {net: list(users) for net, users in routed.loads.items()})

    def copy(self):
        other = Patched.__new__(Patched)
        other.directions = self.directions
        other.cells = {name: (cell_type, dict(pins)) for name, (cell_type, pins) in self.cells.items()}
        other.ports = self.ports
        other.driver = dict(self.driver)
        other.loads = defaultdict(list, {net: list(users) for net, users in self.loads.items()})
        return other

    def output(self, instance):
        cell_type, pins = self.cells[instance]
        return [net for pin, net in pins.items() if self.directions[cell_type][pin] == "OUTPUT"]

    def inputs(self, instance):
        cell_type, pins = self.cells[instance]
        return {pin: net for pin, net in pins.items() if self.directions[cell_type][pin] != "OUTPUT"}

    def reconnect(self, instance, pin, net):
        pins = self.cells[instance][1]
        old = pins.get(pin)
        if old is not None:
            self.loads[old].remove((instance, pin))
        pins[pin] = net
        self.loads[net].append((instance, pin))
        return old

    def add_cell(self, name, cell_type, pins):
        self.cells[name] = (cell_type, {})
        for pin, net in pins.items():
            if self.directions[cell_type][pin] == "OUTPUT":
                self.cells[name][1][pin] = net
                self.driver[net] = (name, pin)
            else:
                self.reconnect(name, pin, net)

    def remove_cell(self, name):
        cell_type, pins = self.cells.pop(name)
        for pin, net in pins.items():
            if self.directions[cell_type][pin] == "OUTPUT":
                del self.driver[net]
            else:
                self.loads[net].remove((name, pin))


def inside_nets(netlist, functions, sources):
    """Nets that gates compute from the given sources and constants alone."""
    inside = {"CONST0", "CONST1"}
    waiting = {}
    ready = []
    for net, (instance, pin) in netlist.driver.items():
        if instance == "PORT":
            if ("PORT", pin) in sources:
                inside.add(net)
            continue
        cell_type = netlist.cells[instance][0]
        if cell_type not in functions:
            if ("REG", instance, pin) in sources:
                inside.add(net)
    gates = {}
    for instance, (cell_type, pins) in netlist.cells.items():
        if cell_type not in functions:
            continue
        needed = set(net for pin, net in pins.items() if netlist.directions[cell_type][pin] != "OUTPUT")
        gates[instance] = needed
        if not needed:
            ready.append(instance)
        for net in needed:
            waiting.setdefault(net, []).append(instance)
    pending = {instance: len(needed) for instance, needed in gates.items()}
    for net in list(inside):
        for instance in waiting.get(net, []):
            pending[instance] -= 1
            if pending[instance] == 0:
                ready.append(instance)
    while ready:
        instance = ready.pop()
        cell_type, pins = netlist.cells[instance]
        for pin, net in pins.items():
            if netlist.directions[cell_type][pin] == "OUTPUT" and net not in inside:
                inside.add(net)
                for other in waiting.get(net, []):
                    pending[other] -= 1
                    if pending[other] == 0:
                        ready.append(other)
    return inside


def fanout(netlist, functions, instance):
    """Gates from a gate on to the sources' inputs and ports, in order, and the endpoints that they reach."""
    order = []
    endpoints = set()
    state = {}
    stack = [(instance, False)]
    while stack:
        current, done = stack.pop()
        if done:
            state[current] = 2
            order.append(current)
            continue
        if current in state:
            continue
        state[current] = 1
        stack.append((current, True))
        cell_type = netlist.cells[current][0]
        for net in [n for p, n in netlist.cells[current][1].items() if netlist.directions[cell_type][p] == "OUTPUT"]:
            if net in netlist.ports and netlist.ports[net] == "output":
                endpoints.add(("PORT", net))
            for user, pin in netlist.loads.get(net, []):
                if user == "PORT":
                    endpoints.add(("PORT", pin))
                elif netlist.cells[user][0] not in functions:
                    endpoints.add((user, pin))
                elif state.get(user) == 1:
                    raise LoopError(user)
                elif user not in state:
                    stack.append((user, False))
    order.reverse()
    return order, endpoints


def endpoint_net(netlist, endpoint):
    instance, pin = endpoint
    if instance == "PORT":
        return pin
    return netlist.cells[instance][1].get(pin)


def narrow(simulation, net):
    return net.startswith("CONST") or simulation.support(net, EXACT_INPUTS) is not None


def cut_patch(routed, new, functions, directions, changed, added, is_register, report):
    """Patch each changed register input at a pin of its routed cone, else by a copy of its new cone."""
    patched = Patched(routed)
    lines = []
    counter = {"cell": 0, "net": 0}
    lost_loads = []
    suffix = re.search(r"(_ASAP7_\w+)$", next(t for t, _ in routed.cells.values() if "_ASAP7_" in t)).group(1)

    def new_name(kind):
        counter[kind] += 1
        return f"eco_{kind}_{counter[kind] - 1}"

    def edit_reconnect(instance, pin, net):
        old = patched.reconnect(instance, pin, net)
        if old is not None:
            lost_loads.append(old)
        lines.append(f"eco_reconnect {{{instance}}} {pin} {{{net}}}")

    def edit_cell(cell_type, pins):
        name = new_name("cell")
        lines.append(f"eco_cell {{{name}}} {cell_type}")
        connections = {}
        for pin, net in pins.items():
            if directions[cell_type][pin] == "OUTPUT":
                lines.append(f"eco_net {net}")
        for pin, net in sorted(pins.items(), key=lambda item: directions[cell_type][item[0]] != "OUTPUT"):
            lines.append(f"eco_connect {{{name}}} {pin} {{{net}}}")
            connections[pin] = net
        patched.add_cell(name, cell_type, connections)
        return name

    # Copy a net of the new netlist, reusing every patched net that computes its values
    def copy_net(net, new_sim, patched_sim, by_value, mapped):
        if net in mapped:
            return mapped[net]
        value = new_sim.of(net)
        for candidate in by_value.get(value, []):
            if same_function(new_sim, net, patched_sim, candidate, strict=narrow(new_sim, net)):
                mapped[net] = candidate
                return candidate
        source = new.driver.get(net)
        if source is None or source[0] == "PORT":
            raise SystemExit(f"net {net} has no match and no driving cell")
        instance, out_pin = source
        cell_type, pins = new.cells[instance]
        if is_register(new, instance):
            raise SystemExit(f"register output {net} has no match in the layout")
        inputs = {pin: copy_net(other, new_sim, patched_sim, by_value, mapped)
                  for pin, other in sorted(pins.items()) if directions[cell_type][pin] != "OUTPUT"}
        outputs = {}
        for pin, other in pins.items():
            if directions[cell_type][pin] == "OUTPUT":
                outputs[pin] = new_name("net")
                mapped[other] = outputs[pin]
        edit_cell(cell_type, {**outputs, **inputs})
        return mapped[net]

    def value_index(patched_sim):
        index = {}
        for net, source in patched.driver.items():
            if source[0] != "PORT" and patched.cells[source[0]][0] in functions:
                rank = 1 if re.match(r"^(BUF|HB\d)", patched.cells[source[0]][0]) else 0
            else:
                rank = 2 if source[0] == "PORT" else 0
            index.setdefault(patched_sim.of(net), []).append((rank, net))
        return {value: [net for _, net in sorted(nets)] for value, nets in index.items()}

    # Registers that the change adds are copied whole
    if added:
        new_sim = Simulation(new, functions)
        patched_sim = Simulation(patched, functions)
        by_value = value_index(patched_sim)
        mapped = {}
        for name in added:
            cell_type, pins = new.cells[name]
            match = re.match(r"^DFFHQNx(\d)(_ASAP7_75t_\w+)$", cell_type)
            if not match:
                raise SystemExit(f"new register {name} of type {cell_type} has no scan twin")
            master = f"SDFHx{match.group(1)}{match.group(2)}"
            lines.append(f"eco_cell {{{name}}} {master}")
            for pin, net in pins.items():
                if directions[cell_type][pin] == "OUTPUT":
                    target = new_name("net")
                    mapped[net] = target
                    lines.append(f"eco_net {target}")
                    lines.append(f"eco_connect {{{name}}} {pin} {{{target}}}")
            patched.cells[name] = (master, {})
            for pin, net in pins.items():
                if directions[cell_type][pin] == "OUTPUT":
                    patched.cells[name][1][pin] = mapped[net]
                    patched.driver[mapped[net]] = (name, pin)
        for name in added:
            cell_type, pins = new.cells[name]
            for pin, net in sorted(pins.items()):
                if directions[cell_type][pin] == "OUTPUT":
                    continue
                if pin == "CLK":
                    source = new.driver[net]
                    root = source[1] if source[0] == "PORT" else source[0]
                    lines.append(f"eco_clock {{{name}}} {{{root}}}")
                    continue
                target = copy_net(net, new_sim, patched_sim, by_value, mapped)
                lines.append(f"eco_connect {{{name}}} {pin} {{{target}}}")
                patched.reconnect(name, pin, target)
            lines.append(f"eco_scan {{{name}}}")
            report.append(f"  added {name}: copied with its cone")

    def required(endpoint, new_sim, patched_sim):
        instance, pin = endpoint
        if instance == "PORT":
            if pin in new.ports:
                return new_sim.of(pin)
        elif instance in new.cells and pin in new.cells[instance][1]:
            return new_sim.of(new.cells[instance][1][pin])
        return patched_sim.of(endpoint_net(patched, endpoint))

    def still_changed(target, new_sim, patched_sim):
        name, pin = target
        net = new.cells[name][1][pin]
        return not same_function(new_sim, net, patched_sim, patched.cells[name][1][pin], strict=narrow(new_sim, net))

    open_targets = list(changed)
    tried = set()
    fixes = 0
    while open_targets and fixes < CUT_TRIES:
        target = open_targets[0]
        name, pin = target
        new_sim = Simulation(new, functions)
        patched_sim = Simulation(patched, functions)
        new_net = new.cells[name][1][pin]
        routed_net = patched.cells[name][1][pin]
        support = (new_sim.support(new_net, EXACT_INPUTS) or set()) | (patched_sim.support(routed_net, EXACT_INPUTS) or set())
        wide = (new_sim.support(new_net, EXACT_INPUTS) is None or patched_sim.support(routed_net, EXACT_INPUTS) is None
                or len(support) > EXACT_INPUTS)

        # Patterns: the random ones, then minterms where the nets differ and their neighbours
        minterms = []
        if not wide:
            sources = sorted(support)
            programs = (new_sim.program(new_net), patched_sim.program(routed_net))
            width = min(len(sources), CHUNK_INPUTS)
            patterns, mask = exhaustive_patterns(width)
            blocks = 1 << (len(sources) - width)
            for block in range(blocks):
                inputs = dict(zip(sources, patterns))
                for index, source in enumerate(sources[width:]):
                    inputs[source] = mask if (block >> index) & 1 else 0
                differ = Simulation.run(programs[0], inputs, mask) ^ Simulation.run(programs[1], inputs, mask)
                taken = 0
                while differ and taken < max(1, FOCUS_MINTERMS // blocks) and len(minterms) < FOCUS_MINTERMS:
                    bit = (differ & -differ).bit_length() - 1
                    differ &= differ - 1
                    minterm = {source: (bit >> index) & 1 for index, source in enumerate(sources[:width])}
                    minterm.update({source: (block >> index) & 1 for index, source in enumerate(sources[width:])})
                    minterms.append(minterm)
                    taken += 1
        focus = []
        for minterm in minterms:
            focus.append(minterm)
            for source in minterm:
                neighbour = dict(minterm)
                neighbour[source] ^= 1
                focus.append(neighbour)
        total = PATTERNS + len(focus)
        total_mask = (1 << total) - 1
        focused = {}
        for source in support:
            bits = 0
            for index, pattern in enumerate(focus):
                if pattern[source]:
                    bits |= 1 << index
            focused[source] = bits

        def sources_of(key):
            value = source_value(key)
            if len(focus):
                seed = int.from_bytes(hashlib.sha256(repr(("FOCUS", key)).encode()).digest()[:8], "little")
                extra = focused[key] if key in focused else random.Random(seed).getrandbits(len(focus))
                value |= extra << PATTERNS
            return value

        new_focus = Simulation(new, functions, sources_of, total_mask)
        patched_focus = Simulation(patched, functions, sources_of, total_mask)
        pool = sorted(inside_nets(patched, functions, support)) if not wide else sorted(patched.driver)
        pool = [net for net in pool if not net.startswith("CONST")]
        new_pool = sorted(inside_nets(new, functions, support)) if not wide else []

        # Cells that a copy of a new net would add, where no routed net computes the same values
        new_default = Simulation(new, functions)
        patched_default = Simulation(patched, functions)
        known = set(value_index(patched_default))
        costs = {}

        def copy_cost(net, depth=0):
            if net in costs:
                return costs[net]
            if net.startswith("CONST") or new_default.of(net) in known or depth > 40:
                costs[net] = 0
                return 0
            source = new.driver.get(net)
            if source is None or source[0] == "PORT" or is_register(new, source[0]):
                costs[net] = 0
                return 0
            cell_type, pins = new.cells[source[0]]
            costs[net] = 1 + sum(copy_cost(other, depth + 1) for pin, other in pins.items()
                                 if directions[cell_type][pin] != "OUTPUT")
            return costs[net]

        # Candidate pins: every gate input of the routed cone, and the register input itself
        cone_gates = []
        seen = set()
        stack = [routed_net]
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("CONST"):
                continue
            seen.add(net)
            source = patched.driver.get(net)
            if source is None or source[0] == "PORT" or patched.cells[source[0]][0] not in functions:
                continue
            cone_gates.append(source[0])
            stack.extend(patched.inputs(source[0]).values())
        candidates = [(name, pin)] + [(gate, gate_pin) for gate in cone_gates for gate_pin in sorted(patched.inputs(gate))]

        best = []
        for instance, gate_pin in candidates:
            if instance == name:
                order, endpoints = [], {(name, pin)}
            else:
                order, endpoints = fanout(patched, functions, instance)
            if len(endpoints) > 64:
                continue
            if target not in endpoints:
                continue

            # Values at the endpoints with the pin held low and high
            def forced(value):
                local = {}
                for gate in order:
                    cell_type, pins = patched.cells[gate]
                    ins = {}
                    for gpin, net in pins.items():
                        if directions[cell_type][gpin] == "OUTPUT":
                            continue
                        if gate == instance and gpin == gate_pin:
                            ins[gpin] = value
                        else:
                            ins[gpin] = local[net] if net in local else patched_focus.of(net)
                    for gpin, net in pins.items():
                        if directions[cell_type][gpin] == "OUTPUT":
                            local[net] = functions[cell_type][gpin](ins, total_mask)
                results = {}
                for endpoint in endpoints:
                    if endpoint == (instance, gate_pin):
                        results[endpoint] = value
                    else:
                        net = endpoint_net(patched, endpoint)
                        results[endpoint] = local[net] if net in local else patched_focus.of(net)
                return results

            low = forced(0)
            high = forced(total_mask)
            need = 0
            care = 0
            valid = True
            others = {}
            for endpoint in endpoints:
                want = required(endpoint, new_focus, patched_focus)
                if endpoint in open_targets and endpoint != target:
                    others[endpoint] = want
                    continue
                sensitive = low[endpoint] ^ high[endpoint]
                if (low[endpoint] ^ want) & ~sensitive & total_mask:
                    valid = False
                    break
                value = (low[endpoint] ^ want) & sensitive
                if (need ^ value) & care & sensitive:
                    valid = False
                    break
                need |= value
                care |= sensitive
            if not valid or not care:
                continue
            fanout_nets = set()
            for gate in order:
                fanout_nets.update(patched.output(gate))
            original = patched.cells[instance][1][gate_pin]
            present = patched_focus.of(original)

            # Rewire to a net that the layout has, through an inverter or a two-input gate if needed
            options = []
            for net in pool:
                if net in fanout_nets or net == original:
                    continue
                value = patched_focus.of(net)
                if not (value ^ need) & care:
                    options.append((0, ("net", net)))
                elif not (~value ^ need) & care:
                    options.append((1, ("inv", net)))
                else:
                    for cell, function in TWO_INPUT_GATES:
                        if not (function(present, value, total_mask) ^ need) & care:
                            options.append((1, ("gate", cell, net)))
                            break
                        if not (function(present, ~value & total_mask, total_mask) ^ need) & care:
                            options.append((2, ("gate", cell, "inverted", net)))
                            break
            for net in new_pool:
                value = new_focus.of(net)
                if not (value ^ need) & care:
                    options.append((copy_cost(net), ("copy", net)))
            for cost, option in sorted(options, key=lambda item: item[0])[:20]:
                if (target, instance, gate_pin, option) in tried:
                    continue

                # Count the other changed inputs that the same option puts right
                if option[0] in ("net", "copy"):
                    value = (patched_focus if option[0] == "net" else new_focus).of(option[1])
                elif option[0] == "inv":
                    value = ~patched_focus.of(option[1]) & total_mask
                else:
                    function = dict(TWO_INPUT_GATES)[option[1]]
                    other = patched_focus.of(option[-1])
                    value = function(present, ~other & total_mask if option[2] == "inverted" else other, total_mask)
                fixed = 1 + sum(1 for endpoint, want in others.items()
                                if ((low[endpoint] & ~value) | (high[endpoint] & value)) == want)
                best.append(((cost + 1) / fixed, cost, len(best), instance, gate_pin, option))

        # Take the cheapest option that the exact comparison accepts
        best.sort()
        applied = False
        for _, cost, _, instance, gate_pin, option in best[:CUT_TRIES]:
            tried.add((target, instance, gate_pin, option))
            snapshot = (patched.copy(), list(lines), dict(counter), list(lost_loads))
            before = Simulation(snapshot[0], functions)
            if option[0] == "net":
                edit_reconnect(instance, gate_pin, option[1])
            elif option[0] == "inv":
                output = new_name("net")
                edit_cell(f"INVx1{suffix}", {"Y": output, "A": option[1]})
                edit_reconnect(instance, gate_pin, output)
            elif option[0] == "gate":
                other = option[-1]
                if option[2] == "inverted":
                    other = new_name("net")
                    edit_cell(f"INVx1{suffix}", {"Y": other, "A": option[-1]})
                output = new_name("net")
                original = patched.cells[instance][1][gate_pin]
                edit_cell(f"{option[1]}{suffix}", {"Y": output, "A": original, "B": other})
                edit_reconnect(instance, gate_pin, output)
            else:
                patched_default = Simulation(patched, functions)
                mapped = {}
                first = counter["cell"]
                output = copy_net(option[1], Simulation(new, functions), patched_default, value_index(patched_default), mapped)
                edit_reconnect(instance, gate_pin, output)
                option = ("copy", option[1], "as", output, f"({counter['cell'] - first} cells)")
            after = Simulation(patched, functions)
            reference = Simulation(new, functions)
            try:
                endpoints = fanout(patched, functions, instance)[1] if instance != name else {(name, pin)}
                good = True
            except LoopError:
                endpoints = set()
                good = False
            for endpoint in endpoints:
                if endpoint in open_targets and endpoint != target:
                    continue
                net = endpoint_net(patched, endpoint)
                inst, epin = endpoint
                if inst == "PORT" and epin in new.ports:
                    good = same_function(reference, epin, after, net, strict=narrow(reference, epin))
                elif inst != "PORT" and inst in new.cells and epin in new.cells[inst][1]:
                    wanted = new.cells[inst][1][epin]
                    good = same_function(reference, wanted, after, net, strict=narrow(reference, wanted))
                else:
                    kept = endpoint_net(snapshot[0], endpoint)
                    good = same_function(before, kept, after, net, strict=narrow(before, kept))
                if not good:
                    break
            if good:
                right = [endpoint for endpoint in sorted(endpoints) if endpoint in open_targets
                         and not still_changed(endpoint, reference, after)]
                report.append(f"  cut at {instance}/{gate_pin}, {' '.join(option)}: "
                              f"{', '.join(f'{n}/{p}' for n, p in right)}")
                applied = True
                break
            patched.__dict__.update(snapshot[0].__dict__)
            lines[:] = snapshot[1]
            counter.update(snapshot[2])
            lost_loads[:] = snapshot[3]
        fixes += 1
        new_sim = Simulation(new, functions)
        patched_sim = Simulation(patched, functions)
        if not applied:
            # No cut: copy the new cone into the register input
            mapped = {}
            output = copy_net(new_net, new_sim, patched_sim, value_index(patched_sim), mapped)
            edit_reconnect(name, pin, output)
            report.append(f"  cone at {name}/{pin}: no cut found, its new cone copied")
            patched_sim = Simulation(patched, functions)
        open_targets = [item for item in open_targets if still_changed(item, new_sim, patched_sim)]

    if open_targets:
        raise SystemExit(f"{len(open_targets)} register inputs still differ after {CUT_TRIES} fixes")

    # Remove the cells that drive nothing any more
    removed = []
    candidates = [patched.driver[net][0] for net in lost_loads if net in patched.driver]
    while candidates:
        instance = candidates.pop()
        if instance == "PORT" or instance not in patched.cells or instance.startswith("eco_"):
            continue
        cell_type = patched.cells[instance][0]
        if cell_type not in functions:
            continue
        outputs = patched.output(instance)
        if any(patched.loads.get(net) or patched.ports.get(net) == "output" for net in outputs):
            continue
        inputs = list(patched.inputs(instance).values())
        patched.remove_cell(instance)
        removed.append(instance)
        candidates.extend(patched.driver[net][0] for net in inputs if net in patched.driver)
    for instance in removed:
        lines.append(f"eco_remove {{{instance}}}")
    cells = sum(1 for line in lines if line.startswith("eco_cell"))
    return lines, removed, cells, counter["net"]


COMPARE = None


def compare_input(item):
    _, _, net, routed_net = item
    new_sim, routed_sim = COMPARE
    return not same_function(new_sim, net, routed_sim, routed_net)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--out", required=True, help="Tcl data file to write")
    parser.add_argument("--report", required=True, help="text report of the patch")
    parser.add_argument("--method", choices=("cone", "cut"), default="cone",
                        help="copy each changed cone whole, or patch it at a pin of the routed cone")
    args = parser.parse_args()

    functions = read_liberty(args.liberty)
    directions = read_lef_pins(args.lef)
    routed = Netlist(args.routed, directions)
    new = Netlist(args.new, directions)
    routed_sim = Simulation(routed, functions)
    new_sim = Simulation(new, functions)
    print(f"== {len(functions)} cell functions, {len(routed.cells)} routed cells, {len(new.cells)} new cells")

    def is_register(netlist, name):
        cell_type = netlist.cells[name][0]
        return cell_type not in functions and not cell_type.startswith("ICG")

    def buffer_like(netlist, instance):
        cell_type = netlist.cells[instance][0]
        return re.match(r"^(BUF|HB\d)", cell_type) is not None

    # Index the routed nets by their values, a gate's own net ahead of a buffered copy and a port's net
    routed_by_value = {}
    for net, source in routed.driver.items():
        value = routed_sim.of(net)
        if value in (0, MASK):
            continue
        rank = 2 if source[0] == "PORT" else 1 if buffer_like(routed, source[0]) else 0
        routed_by_value.setdefault(value, []).append((rank, net))
    for candidates in routed_by_value.values():
        candidates.sort()

    # Compare registers and clock gates, input by input, on several processes
    added = []
    inputs = []
    for name in sorted(new.cells):
        cell_type, pins = new.cells[name]
        if not is_register(new, name) and not cell_type.startswith("ICG"):
            continue
        if name not in routed.cells:
            if cell_type.startswith("ICG"):
                raise SystemExit(f"new clock gate {name}: not handled")
            added.append(name)
            continue
        for pin, net in sorted(pins.items()):
            # Scan connections exist only in the layout
            if directions[cell_type].get(pin) == "OUTPUT" or pin == "CLK" or re.match(r"^(SI|SE|scan_)", pin):
                continue
            inputs.append((name, pin, net, routed.cells[name][1].get(pin, "CONST0")))
    global COMPARE
    COMPARE = (new_sim, routed_sim)
    with multiprocessing.get_context("fork").Pool(int(os.environ.get("THREADS", "4"))) as pool:
        differs = pool.map(compare_input, inputs, chunksize=8)
    changed = [(name, pin) for (name, pin, _, _), differ in zip(inputs, differs) if differ]
    for name, pin in changed:
        if new.cells[name][0].startswith("ICG"):
            raise SystemExit(f"the enable of clock gate {name} changes: not handled")
    gone = [name for name in routed.cells if is_register(routed, name) and name not in new.cells
            and not name.startswith("scan_lockup")]
    if gone:
        raise SystemExit(f"registers of the routed netlist missing from the new one: {gone[:10]}")
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and not port.startswith("scan_out"):
            if not same_function(new_sim, port, routed_sim, port):
                raise SystemExit(f"output {port} changes without a register: not handled")

    if args.method == "cut":
        paths = []
        lines, removed, cells, nets = cut_patch(routed, new, functions, directions, changed, added, is_register, paths)
        with open(args.out, "w") as out:
            out.write("# Generated by scripts/eco_cones.py: the functional patch of the ECO\n")
            out.write("\n".join(lines) + "\n")
        with open(args.report, "w") as report:
            report.write(f"registers added {len(added)}\n")
            for name in added:
                report.write(f"  added {name}\n")
            report.write(f"register inputs changed {len(changed)}\n")
            for name, pin in changed:
                report.write(f"  changed {name}/{pin}\n")
            report.write(f"fixes {len(paths)}\n")
            report.write("\n".join(paths) + "\n")
            report.write(f"cells added {cells}\n")
            for line in lines:
                if line.startswith("eco_cell"):
                    report.write(f"  added {line.split(None, 1)[1]}\n")
            report.write(f"nets created {nets}\n")
            report.write(f"cells removed {len(removed)}\n")
            for instance in removed:
                report.write(f"  removed {instance} {routed.cells[instance][0]}\n")
        print(f"== cut patch: {len(added)} registers added, {len(changed)} register inputs changed, "
              f"{len(paths)} fixes, {cells} cells added, {len(removed)} cells removed")
        return

    # Copy the cones
    lines = []
    copied = {}
    net_map = {}
    created = []

    def routed_net(net):
        if net in net_map:
            return net_map[net]
        value = new_sim.of(net)
        if value == 0 or value == MASK:
            source = new.driver.get(net)
            if source is None or source[0] == "PORT":
                raise SystemExit(f"net {net} is constant with no driving cell")
        else:
            for _, candidate in routed_by_value.get(value, []):
                if same_function(new_sim, net, routed_sim, candidate):
                    net_map[net] = candidate
                    return candidate
        source = new.driver.get(net)
        if source is None or source[0] == "PORT":
            raise SystemExit(f"net {net} has no match and no driving cell")
        copy_cell(source[0])
        return net_map[net]

    def copy_cell(instance):
        if instance in copied:
            return copied[instance]
        cell_type, connections = new.cells[instance]
        register = is_register(new, instance)
        if register:
            match = re.match(r"^DFFHQNx(\d)(_ASAP7_75t_\w+)$", cell_type)
            if not match:
                raise SystemExit(f"new register {instance} of type {cell_type} has no scan twin")
            name = instance
            master = f"SDFHx{match.group(1)}{match.group(2)}"
        else:
            name = f"eco_cell_{len(copied)}"
            master = cell_type
        copied[instance] = name
        lines.append(f"eco_cell {{{name}}} {master}")
        inputs = []
        for pin, net in sorted(connections.items()):
            if directions[cell_type][pin] == "OUTPUT":
                target = f"eco_net_{len(created)}"
                created.append(target)
                net_map[net] = target
                lines.append(f"eco_net {target}")
                lines.append(f"eco_connect {{{name}}} {pin} {{{target}}}")
            elif pin == "CLK" and register:
                source = new.driver[net]
                root = source[1] if source[0] == "PORT" else source[0]
                lines.append(f"eco_clock {{{name}}} {{{root}}}")
            else:
                inputs.append((pin, net))
        for pin, net in inputs:
            lines.append(f"eco_connect {{{name}}} {pin} {{{routed_net(net)}}}")
        if register:
            lines.append(f"eco_scan {{{name}}}")
        return name

    for name in added:
        copy_cell(name)
    for name, pin in changed:
        target = routed_net(new.cells[name][1][pin])
        lines.append(f"eco_reconnect {{{name}}} {pin} {{{target}}}")

    # Remove the routed cells that drive nothing once the changed inputs have moved
    loads = {net: list(users) for net, users in routed.loads.items()}
    for name, pin in changed:
        old = routed.cells[name][1][pin]
        loads[old] = [user for user in loads.get(old, []) if user != (name, pin)]
    used = set()
    for line in lines:
        if line.startswith(("eco_connect", "eco_reconnect")):
            used.add(line.rsplit("{", 1)[1].rstrip("}"))
    removed = []
    candidates = [routed.driver[routed.cells[name][1][pin]][0] for name, pin in changed
                  if routed.cells[name][1][pin] in routed.driver]
    while candidates:
        instance = candidates.pop()
        if instance == "PORT" or instance in removed or is_register(routed, instance):
            continue
        cell_type, connections = routed.cells[instance]
        if cell_type.startswith("ICG"):
            continue
        outputs = [net for pin, net in connections.items() if directions[cell_type][pin] == "OUTPUT"]
        if any(loads.get(net) or net in used for net in outputs):
            continue
        removed.append(instance)
        for pin, net in connections.items():
            if directions[cell_type][pin] != "OUTPUT":
                loads[net] = [user for user in loads.get(net, []) if user != (instance, pin)]
                if net in routed.driver:
                    candidates.append(routed.driver[net][0])
    for instance in removed:
        lines.append(f"eco_remove {{{instance}}}")

    cells = sum(1 for line in lines if line.startswith("eco_cell"))
    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_cones.py: the functional patch of the ECO\n")
        out.write("\n".join(lines) + "\n")
    with open(args.report, "w") as report:
        report.write(f"registers added {len(added)}\n")
        for name in added:
            report.write(f"  added {name}\n")
        report.write(f"register inputs changed {len(changed)}\n")
        for name, pin in changed:
            report.write(f"  changed {name}/{pin}\n")
        report.write(f"cells copied {cells}\n")
        for instance, name in copied.items():
            report.write(f"  copied {name} {new.cells[instance][0]}\n")
        report.write(f"nets created {len(created)}\n")
        report.write(f"cells removed {len(removed)}\n")
        for instance in removed:
            report.write(f"  removed {instance} {routed.cells[instance][0]}\n")
    print(f"== patch: {len(added)} registers added, {len(changed)} register inputs changed, "
          f"{cells} cells copied, {len(removed)} cells removed")


if __name__ == "__main__":
    main()
