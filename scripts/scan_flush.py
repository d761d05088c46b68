#!/usr/bin/env python3
"""Scan flush of a routed netlist."""

import argparse
import json
import os
import random
import re
import sys
import traceback

MODEL_DIR = os.path.join("platforms", "asap7", "verilog", "stdcell")
MODEL_SUFFIX = "_ASAP7_75t_R"
KIT_SUFFIX = re.compile(r"_ASAP7_75t_([A-Z]+)$")
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP_CELLS = re.compile(r"^SDF[HL]x")
LATCH_CELLS = re.compile(r"^DLLx")
BUFFER_CELLS = re.compile(r"^(BUF|HB\d)")
INVERTER_CELLS = re.compile(r"^(INV|CKINV)")
GATE_CELLS = re.compile(r"^ICGx")
REGISTER_CELLS = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
TILE = "dsm_tile"
PERIOD_NS = 10.0
CLOCKS = ("clk", "ring_clk")
RESETS = {"clk": "rst_n", "ring_clk": "ring_rst_n"}
RESET_CYCLES = 32

# Delay of every flop and latch output in the model copies, in ns. The clock tree of a netlist has
# no delay in simulation, so a flop on a deep branch would otherwise take the new value of a flop on
# a shallow branch in the same edge.
OUTPUT_DELAY_NS = 0.05


class FlushError(Exception):
    pass


def fail(message):
    raise FlushError(message)


def counted(number, word):
    return f"{number} {word}" if number == 1 else f"{number} {word}s"


# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        _, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    with open(path) as handle:
        items = tokens(handle.read())
    modules = {}
    position = 0
    count = len(items)

    def statement(start):
        end = start
        while end < count and items[end] != ";":
            end += 1
        if end == count:
            fail(f"{path}: statement without ';' after '{' '.join(items[start:start + 6])}'")
        return items[start:end], end + 1

    while position < count:
        if items[position] != "module":
            fail(f"{path}: expected 'module', found '{items[position]}'")
        header, position = statement(position)
        module = Module(plain(header[1]))
        module.port_order = [plain(item) for item in header[2:] if item not in "(),"]
        while True:
            if position >= count:
                fail(f"{path}: module {module.name} has no endmodule")
            word = items[position]
            if word == "endmodule":
                position += 1
                break
            body, position = statement(position)
            if word in ("input", "output", "inout", "wire"):
                msb = lsb = None
                rest = body[1:]
                if rest and rest[0] == "[":
                    msb, lsb = int(rest[1]), int(rest[3])
                    rest = rest[5:]
                for name in rest:
                    if name != ",":
                        if word != "wire":
                            module.ports[plain(name)] = (word, msb, lsb)
            elif word == "assign":
                if len(body) != 4 or body[2] != "=":
                    fail(f"{path}: unparsed assign '{' '.join(body)}'")
                module.assigns.append((plain(body[1]), plain(body[3])))
            else:
                module.instances.append(parse_instance(path, body))
        for port in module.port_order:
            if port not in module.ports:
                fail(f"{path}: port {port} of {module.name} has no declaration")
        modules[module.name] = module
    return modules


def parse_instance(path, body):
    if len(body) < 4 or body[2] != "(" or body[-1] != ")":
        fail(f"{path}: unparsed statement '{' '.join(body[:8])}'")
    cell, name = body[0], plain(body[1])
    pins = {}
    position = 3
    while position < len(body) - 1:
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or body[position + 2] != "(":
            fail(f"{path}: unparsed pin list of {name}")
        pin = plain(body[position + 1])
        position += 3
        depth, expression = 1, []
        while True:
            item = body[position]
            position += 1
            if item == "(":
                depth += 1
            elif item == ")":
                depth -= 1
                if depth == 0:
                    break
            expression.append(item)
        pins[pin] = expression
    return cell, name, pins


def bits_of(expression, path, owner):
    """Net bits of a pin expression, most significant first."""
    if expression and expression[0] == "{":
        if expression[-1] != "}":
            fail(f"{path}: unparsed concatenation on {owner}")
        inner = expression[1:-1]
    else:
        inner = expression
    bits, current = [], []
    for item in inner + [","]:
        if item == ",":
            if current:
                bits.append(net_name(current, path, owner))
            current = []
        else:
            current.append(item)
    return bits


def net_name(items, path, owner):
    if len(items) == 1:
        return plain(items[0])
    if len(items) == 4 and items[1] == "[" and items[3] == "]":
        return f"{plain(items[0])}[{items[2]}]"
    fail(f"{path}: unparsed net '{' '.join(items)}' on {owner}")


def cell_base(cell):
    match = KIT_SUFFIX.search(cell)
    return cell[:match.start()] if match else None


# Chain report

def read_chains(path):
    if not os.path.isfile(path):
        fail(f"missing chain report {path}")
    chains = []
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0] != ["chain", "clock", "flops", "polarity", "first", "last"]:
        fail(f"{path}: header line missing or changed")
    for fields in lines[1:]:
        if len(fields) != 6 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path}: unparsed line '{' '.join(fields)}'")
        if fields[1] not in CLOCKS or fields[3] not in ("true", "inverting"):
            fail(f"{path}: unknown clock or polarity in '{' '.join(fields)}'")
        chains.append({
            "chain": int(fields[0]),
            "clock": fields[1],
            "flops": int(fields[2]),
            "inverting": fields[3] == "inverting",
            "first": fields[4].replace("\\", ""),
            "last": fields[5].replace("\\", ""),
        })
    if not chains:
        fail(f"{path}: no chains")
    if [chain["chain"] for chain in chains] != list(range(len(chains))):
        fail(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


# Chain trace through the netlist

class Tracer:
    def __init__(self, module, path, tile=None, tile_summary=None):
        self.module = module
        self.path = path
        self.tile = tile
        self.tile_summary = tile_summary or {}
        self.loads = {}
        self.nets_of = {}
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("assign", left, None))
        for cell, name, pins in module.instances:
            base = cell_base(cell)
            if base and FLOP_CELLS.match(base):
                self.add(pins, "SI", ("flop", name, "QN"))
            elif base and LATCH_CELLS.match(base):
                self.add(pins, "D", ("latch", name, "Q"))
            elif base and BUFFER_CELLS.match(base):
                self.add(pins, "A", ("buffer", name, "Y"))
            elif base and INVERTER_CELLS.match(base):
                self.add(pins, "A", ("inverter", name, "Y"))
            elif cell == TILE and tile is not None:
                for index, net in self.tile_bits(name, pins, "scan_in").items():
                    self.loads.setdefault(net, []).append(("tile", name, index))
            if base or cell == TILE:
                self.nets_of[name] = pins
        for port in module.port_order:
            direction = module.ports[port][0]
            if direction == "output" and port == "scan_out":
                for bit in module.port_bits(port):
                    self.loads.setdefault(bit, []).append(("port", bit, None))

    def tile_bits(self, name, pins, port):
        """Nets on a tile port of an instance, by bit index."""
        names = self.tile.port_bits(port)
        nets = bits_of(pins.get(port, []), self.path, name)
        if len(nets) != len(names):
            fail(f"{self.path}: {name} has {len(nets)} nets on {port}, not {len(names)}")
        return {int(re.search(r"\[(\d+)\]$", bit).group(1)): net for bit, net in zip(names, nets)}

    def add(self, pins, pin, load):
        if pin not in pins:
            fail(f"{self.path}: {load[1]} has no {pin} pin")
        net = bits_of(pins[pin], self.path, load[1])
        if len(net) != 1:
            fail(f"{self.path}: {load[1]} pin {pin} is not one net")
        self.loads.setdefault(net[0], []).append(load)

    def output_net(self, name, pin):
        net = bits_of(self.nets_of[name][pin], self.path, name)
        return net[0] if len(net) == 1 else None

    def next_elements(self, net, inverted):
        """Scan elements reached from a net through buffers and inverters."""
        found, stack, seen = [], [(net, inverted)], set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for kind, name, extra in self.loads.get(current, []):
                if kind == "assign":
                    stack.append((name, parity))
                elif kind in ("buffer", "inverter"):
                    output = self.output_net(name, "Y") if "Y" in self.nets_of[name] else None
                    if output:
                        stack.append((output, parity ^ (kind == "inverter")))
                else:
                    found.append((kind, name, extra, parity))
        return found

    def trace(self, index):
        start = f"scan_in[{index}]"
        if "scan_in" not in self.module.ports:
            fail(f"{self.path}: no scan_in port")
        net, inverted = start, False
        flops, latches, elements = 0, 0, []
        limit = len(self.module.instances) + 1
        while True:
            found = self.next_elements(net, inverted)
            if len(found) != 1:
                described = ", ".join(f"{kind} {name}" for kind, name, _, _ in found) or "nothing"
                return {"error": f"after {flops} flops the chain reaches {described}",
                        "flops": flops, "inverting": inverted, "latches": latches,
                        "elements": elements}
            kind, name, extra, inverted = found[0]
            if kind == "port":
                return {"end": name, "flops": flops, "inverting": inverted, "latches": latches,
                        "elements": elements, "ends_in_latch": bool(elements) and elements[-1][0] == "latch"}
            if kind == "flop":
                flops += 1
                inverted = not inverted
                elements.append(("flop", name))
                net = self.output_net(name, "QN")
            elif kind == "latch":
                latches += 1
                elements.append(("latch", name))
                net = self.output_net(name, "Q")
            elif kind == "tile":
                summary = self.tile_summary.get(extra)
                if summary is None:
                    return {"error": f"no traced tile chain {extra}", "flops": flops,
                            "inverting": inverted, "latches": latches, "elements": elements}
                flops += summary["flops"]
                latches += summary["latches"]
                inverted ^= summary["inverting"]
                elements.append(("tile_in", f"{name}/scan_in[{extra}]"))
                elements.append(("latch", f"{name}/scan_out[{extra}]"))
                net = self.tile_bits(name, self.nets_of[name], "scan_out")[extra]
            if net is None:
                return {"error": f"{name} has no single output net", "flops": flops,
                        "inverting": inverted, "latches": latches, "elements": elements}
            if len(elements) > limit:
                return {"error": "chain loops", "flops": flops, "inverting": inverted,
                        "latches": latches, "elements": elements}


def chain_ends(elements):
    first = next((name for kind, name in elements if kind in ("flop", "tile_in")), None)
    last = None
    for kind, name in elements:
        if kind == "flop":
            last = name
        elif kind == "latch" and "/scan_out[" in name:
            last = name
    return first, last


def compare_trace(chains, traced):
    results = []
    for chain in chains:
        result = traced[chain["chain"]]
        problems = []
        if "error" in result:
            problems.append(result["error"])
        else:
            first, last = chain_ends(result["elements"])
            if result["flops"] != chain["flops"]:
                problems.append(f"{counted(result['flops'], 'flop')} in the netlist")
            if result["inverting"] != chain["inverting"]:
                problems.append("opposite polarity in the netlist")
            if result["end"] != f"scan_out[{chain['chain']}]":
                problems.append(f"ends at {result['end']}")
            if not result["ends_in_latch"]:
                problems.append("no lockup latch at scan_out")
            if first != chain["first"]:
                problems.append(f"first element {first}")
            if last != chain["last"]:
                problems.append(f"last element {last}")
        results.append(problems)
    return results


def check_structure(module, path, traced):
    """Scan flops left off the chains and SE pins that scan_en misses."""
    problems, others = [], []
    on_chains = {name for result in traced.values() for kind, name in result["elements"] if kind == "flop"}
    off_chains = [name for cell, name, _ in module.instances
                  if cell_base(cell) and FLOP_CELLS.match(cell_base(cell)) and name not in on_chains]
    if off_chains:
        problems.append(f"{counted(len(off_chains), 'scan flop')} on no chain, first {off_chains[0]}")

    # Follow scan_en through buffers and inverters
    drivers = {}
    for cell, name, pins in module.instances:
        base = cell_base(cell)
        inverting = bool(base and INVERTER_CELLS.match(base))
        if base and (BUFFER_CELLS.match(base) or inverting) and "A" in pins and "Y" in pins:
            source = bits_of(pins["A"], path, name)
            target = bits_of(pins["Y"], path, name)
            if len(source) == 1 and len(target) == 1:
                drivers.setdefault(source[0], []).append((target[0], inverting))
    for target, source in module.assigns:
        drivers.setdefault(source, []).append((target, False))
    seen, stack = {}, [("scan_en", False)]
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            if seen[net] != inverted:
                problems.append(f"scan_en reaches {net} both true and inverted")
            continue
        seen[net] = inverted
        stack.extend((target, inverted ^ flip) for target, flip in drivers.get(net, []))
    missed, checked = [], {}
    for cell, name, pins in module.instances:
        base = cell_base(cell)
        if cell == TILE or (base and (FLOP_CELLS.match(base) or GATE_CELLS.match(base))):
            pin = "scan_en" if cell == TILE else "SE"
            kind = TILE if cell == TILE else re.sub(r"x.*", "", base)
            checked[kind] = checked.get(kind, 0) + 1
            net = bits_of(pins.get(pin, []), path, name)
            if len(net) != 1 or seen.get(net[0]) is not False:
                missed.append(name)
        elif base and REGISTER_CELLS.match(base) and not LATCH_CELLS.match(base):
            others.append(re.sub(r"x.*", "", base))
    if missed:
        problems.append(f"scan_en misses {counted(len(missed), 'SE pin')}, first {missed[0]}")
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(checked.items()))
    listed = ", ".join(f"{others.count(kind)} {kind}" for kind in sorted(set(others))) or "none"
    return problems, f"scan_en pins checked on {summary}; registers off the chains: {listed}"


# Simulation inputs

def write_models(flow_home, suffixes, folder):
    source = os.path.join(flow_home, MODEL_DIR)
    if not os.path.isdir(source):
        fail(f"missing cell models in $FLOW_HOME/{MODEL_DIR}")
    names = sorted(name for name in os.listdir(source) if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    if not names:
        fail(f"no cell model files in $FLOW_HOME/{MODEL_DIR}")
    os.makedirs(folder, exist_ok=True)
    written = []
    for name in names:
        with open(os.path.join(source, name)) as handle:
            text = handle.read()
        if "_SEQ_" in name:
            text, outputs = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);",
                                    rf"buf #({OUTPUT_DELAY_NS}) (\1, \2);", text)
            if outputs == 0:
                fail(f"no flop outputs found in {name}")
        for suffix in suffixes:
            target = os.path.join(folder, name.replace("RVT", suffix + "VT"))
            with open(target, "w") as handle:
                handle.write(f"// Generated by scripts/scan_flush.py from $FLOW_HOME/{MODEL_DIR}/{name}\n")
                handle.write(text.replace(MODEL_SUFFIX, f"_ASAP7_75t_{suffix}"))
            written.append(target)
    return written


def write_netlist_copy(source, target):
    """Copy of a netlist without tap, filler and decap cells."""
    with open(source) as handle:
        lines = handle.readlines()
    dropped = 0
    with open(target, "w") as handle:
        handle.write(f"// Generated by scripts/scan_flush.py from {os.path.basename(source)}\n")
        skipping = False
        for line in lines:
            words = line.split()
            if not skipping and words and PHYSICAL_CELLS.match(words[0]) and KIT_SUFFIX.search(words[0]):
                skipping = True
                dropped += 1
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            handle.write(line)
    return dropped


def patterns_for(chains, margin, seed):
    generator = random.Random(seed)
    return ["".join(generator.choice("01") for _ in range(chain["flops"] + margin)) for chain in chains]


def write_testbench(path, module, chains, patterns, cycles):
    width = len(chains)
    lines = ["// Generated by scripts/scan_flush.py", "`timescale 1ns/1ps", "", "module tb;", ""]
    inputs = []
    for port in module.port_order:
        direction, msb, lsb = module.ports[port]
        span = "" if msb is None else f"[{msb}:{lsb}] "
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {span}{port};")
        if direction == "input":
            inputs.append(port)
    for missing in ("scan_en", "scan_in", "scan_out") + CLOCKS:
        if missing not in module.ports:
            fail(f"{module.name} has no port {missing}")
    if module.ports["scan_in"][1] != width - 1 or module.ports["scan_out"][1] != width - 1:
        fail(f"{module.name} scan ports are not {width} bits wide")
    lines.append("")
    for index, pattern in enumerate(patterns):
        lines.append(f"  localparam bit [{len(pattern) - 1}:0] PATTERN_{index} = {len(pattern)}'b{pattern[::-1]};")
    lines += ["", f"  {module.name} dut ("]
    lines.append(",\n".join(f"    .{port}({port})" for port in module.port_order))
    lines += ["  );", ""]

    # Hold every functional input low, tile_run included, so that a clock gate whose test enable
    # misses scan_en stops its flops.
    lines.append("  // Hold the functional inputs and enable shift")
    lines.append("  initial begin")
    for port in inputs:
        if port in CLOCKS or port == "scan_in" or port in RESETS.values():
            continue
        value = "'1" if port == "scan_en" else "'0"
        lines.append(f"    {port} = {value};")
    lines.append("  end")
    lines.append("")

    # One shift loop a clock
    done = []
    for offset, clock in enumerate(CLOCKS):
        members = [chain for chain in chains if chain["clock"] == clock]
        resets = [RESETS[clock]] if RESETS[clock] in inputs else []
        lines.append(f"  // Shift the {clock} chains")
        lines.append(f"  bit {clock}_done = {0 if members else 1};")
        done.append(f"{clock}_done")
        lines.append("  initial begin")
        lines.append(f"    {clock} = 1'b0;")
        for reset in resets:
            lines.append(f"    {reset} = 1'b0;")
        if not members:
            lines += [f"    forever #{PERIOD_NS / 2} {clock} = ~{clock};", "  end", ""]
            continue
        lines.append(f"    #{offset * PERIOD_NS / 4};")
        lines.append(f"    for (int cycle = -{2 * RESET_CYCLES}; cycle < {cycles[clock]}; cycle++) begin")
        for reset in resets:
            lines.append(f"      if (cycle == -{RESET_CYCLES}) {reset} = 1'b1;")
        lines.append("      #1;")
        for chain in members:
            index = chain["chain"]
            length = len(patterns[index])
            lines.append(f"      scan_in[{index}] = (cycle >= 0 && cycle < {length}) ? PATTERN_{index}[cycle] : 1'b0;")
        lines.append(f"      #{PERIOD_NS / 2 - 2};")
        lines.append(f"      if (cycle >= 0) $display(\"SHIFT {clock} %0d %b %b\", cycle, scan_in, scan_out);")
        lines.append(f"      #1 {clock} = 1'b1;")
        lines.append(f"      #{PERIOD_NS / 2} {clock} = 1'b0;")
        lines.append("    end")
        lines.append(f"    {clock}_done = 1;")
        lines.append(f"    forever #{PERIOD_NS / 2} {clock} = ~{clock};")
        lines += ["  end", ""]

    # Finish and watchdog
    longest = max(cycles.values()) + 2 * RESET_CYCLES + 4
    lines.append("  initial begin")
    lines.append(f"    wait ({' && '.join(done)});")
    lines.append("    $display(\"SCAN FLUSH DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    #{longest * PERIOD_NS};")
    lines.append("    $fatal(1, \"scan flush did not finish\");")
    lines.append("  end")
    lines += ["", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")

    # Read the chain report and netlists
    print(f"scan flush: reading {arguments.chains}")
    chains = read_chains(arguments.chains)
    print(f"scan flush: reading {arguments.netlist}")
    modules = read_netlist(arguments.netlist)
    if arguments.level not in modules:
        fail(f"{arguments.netlist} has no module {arguments.level}")
    module = modules[arguments.level]
    netlists = [(arguments.netlist, module)]
    tile_module = None
    tile_summary = {}
    structure_inputs = []
    if arguments.level != TILE:
        if not arguments.tile_netlist or not arguments.tile_chains:
            fail("a level with tiles needs --tile-netlist and --tile-chains")
        print(f"scan flush: reading {arguments.tile_netlist}")
        tiles = read_netlist(arguments.tile_netlist)
        if TILE not in tiles:
            fail(f"{arguments.tile_netlist} has no module {TILE}")
        tile_module = tiles[TILE]
        tile_chains = read_chains(arguments.tile_chains)
        tile_tracer = Tracer(tile_module, arguments.tile_netlist)
        for chain in tile_chains:
            result = tile_tracer.trace(chain["chain"])
            if "error" in result:
                fail(f"tile chain {chain['chain']} does not trace: {result['error']}")
            tile_summary[chain["chain"]] = result
        structure_inputs.append((TILE, tile_module, arguments.tile_netlist, tile_summary))
        netlists.insert(0, (arguments.tile_netlist, tile_module))
        count = sum(1 for cell, _, _ in module.instances if cell == TILE)
        print(f"scan flush: {count} tile instances")

    # Trace every chain
    tracer = Tracer(module, arguments.netlist, tile_module, tile_summary)
    traced = {chain["chain"]: tracer.trace(chain["chain"]) for chain in chains}
    structure_inputs.append((module.name, module, arguments.netlist, traced))
    problems = compare_trace(chains, traced)
    for chain, found in zip(chains, problems):
        state = "matches the report" if not found else "DIFFERS: " + "; ".join(found)
        print(f"scan flush: trace of chain {chain['chain']}: {traced[chain['chain']]['flops']} flops, {state}")
    structure = []
    for name, netlist_module, path, results in structure_inputs:
        found, summary = check_structure(netlist_module, path, results)
        print(f"scan flush: {name}: {summary}")
        for problem in found:
            print(f"scan flush: {name}: {problem}")
            structure.append(f"{name}: {problem}")

    # Write models, netlist copies and testbench
    suffixes = set()
    for _, netlist_module in netlists:
        for cell, _, _ in netlist_module.instances:
            match = KIT_SUFFIX.search(cell)
            if match:
                suffixes.add(match.group(1))
    models = write_models(flow_home, sorted(suffixes), os.path.join(arguments.out, "cells"))
    sources = []
    for source, netlist_module in netlists:
        target = os.path.join(arguments.out, netlist_module.name + ".v")
        dropped = write_netlist_copy(source, target)
        print(f"scan flush: {netlist_module.name}: {len(netlist_module.instances) - dropped} cells kept, {dropped} tap, filler and decap cells dropped")
        sources.append(target)
    patterns = patterns_for(chains, arguments.margin, arguments.seed)
    cycles = {}
    for clock in CLOCKS:
        lengths = [chain["flops"] + len(patterns[chain["chain"]]) for chain in chains if chain["clock"] == clock]
        cycles[clock] = max(lengths) if lengths else 0
    testbench = os.path.join(arguments.out, "tb.sv")
    write_testbench(testbench, module, chains, patterns, cycles)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("\n".join(models + sources + [testbench]) + "\n")
    plan = {"level": arguments.level, "margin": arguments.margin, "seed": arguments.seed,
            "cycles": cycles, "width": len(chains), "chains": chains, "patterns": patterns,
            "trace": problems, "structure": structure}
    with open(os.path.join(arguments.out, "plan.json"), "w") as handle:
        json.dump(plan, handle, indent=1)
    print(f"scan flush: {len(chains)} chains, {cycles['clk']} clk and {cycles['ring_clk']} ring_clk shift cycles, margin {arguments.margin}")
    return 0


# Log judgement

def find_shift(observed, pattern, inverting):
    """Smallest latency at which the whole pattern appears, or None."""
    flip = {"0": "1", "1": "0"}
    expected = "".join(flip[bit] for bit in pattern) if inverting else pattern
    position = observed.find(expected)
    return position if position >= 0 else None


def judge(arguments):
    plan_path = os.path.join(arguments.out, "plan.json")
    if not os.path.isfile(plan_path):
        fail(f"missing {plan_path}")
    with open(plan_path) as handle:
        plan = json.load(handle)
    if not os.path.isfile(arguments.log):
        fail(f"missing simulation log {arguments.log}")

    # Collect the shift lines of each clock
    width = plan["width"]
    shift_line = re.compile(rf"^SHIFT (\w+) (\d+) ([01xzXZ]{{{width}}}) ([01xzXZ]{{{width}}})$")
    samples = {clock: {} for clock in CLOCKS}
    finished = False
    with open(arguments.log, errors="replace") as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("SHIFT"):
                match = shift_line.match(line)
                if not match or match.group(1) not in samples:
                    fail(f"unparsed line '{line[:80]}'")
                cycle = int(match.group(2))
                if cycle in samples[match.group(1)]:
                    fail(f"cycle {cycle} of {match.group(1)} logged twice")
                samples[match.group(1)][cycle] = (match.group(3).lower(), match.group(4).lower())
            elif line == "SCAN FLUSH DONE":
                finished = True
    if not finished:
        fail("the simulation did not reach its end")
    for clock in CLOCKS:
        if sorted(samples[clock]) != list(range(plan["cycles"][clock])):
            fail(f"{len(samples[clock])} of {plan['cycles'][clock]} {clock} cycles in the log")

    # Compare each chain
    for problem in plan["structure"]:
        print(f"structure FAIL: {problem}")
    failures = 0
    for chain, pattern, problems in zip(plan["chains"], plan["patterns"], plan["trace"]):
        index, flops = chain["chain"], chain["flops"]
        column = width - 1 - index
        rows = samples[chain["clock"]]
        driven = "".join(rows[cycle][0][column] for cycle in range(len(pattern)))
        observed = "".join(rows[cycle][1][column] for cycle in range(len(rows)))
        window = observed[flops:flops + len(pattern)]
        flip = {"0": "1", "1": "0"}
        expected = "".join(flip[bit] for bit in pattern) if chain["inverting"] else pattern
        unknown = sum(1 for bit in window if bit not in "01")
        wrong = sum(1 for seen, want in zip(window, expected) if seen != want)
        notes = []
        if driven != pattern:
            notes.append("scan_in did not carry the pattern")
        if unknown:
            notes.append(f"{unknown} X/Z bits")
        if wrong:
            notes.append(f"{wrong} of {len(pattern)} bits wrong")
            found = find_shift(observed, pattern, chain["inverting"])
            other = find_shift(observed, pattern, not chain["inverting"])
            if found is not None:
                notes.append(f"pattern arrives after {counted(found, 'cycle')}")
            elif other is not None:
                notes.append(f"pattern arrives inverted after {counted(other, 'cycle')}")
            else:
                notes.append("pattern never arrives whole")
        if problems:
            notes.append("trace: " + "; ".join(problems))
        polarity = "inverting" if chain["inverting"] else "true"
        head = f"chain {index:2d} {chain['clock']:8s} {flops:5d} flops {polarity:9s}"
        if notes:
            failures += 1
            print(f"{head} FAIL: {', '.join(notes)}")
        else:
            print(f"{head} PASS: {len(pattern)} bits after {flops} cycles")
    return failures, len(plan["structure"])


def main():
    parser = argparse.ArgumentParser(description="Scan flush of a routed netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="trace the chains and write the testbench")
    setup.add_argument("--level", required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True)
    setup.add_argument("--tile-netlist")
    setup.add_argument("--tile-chains")
    setup.add_argument("--out", required=True)
    setup.add_argument("--margin", type=int, default=64)
    setup.add_argument("--seed", type=int, default=1)
    verdict = commands.add_parser("judge", help="compare the simulation log with the patterns")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--log", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "prepare":
            prepare(arguments)
            print("scan flush: testbench written")
            return 0
        failures, structure = judge(arguments)
    except FlushError as error:
        print(f"scan flush: {error}")
        print("FAIL")
        return 1
    except Exception:
        traceback.print_exc()
        print("FAIL")
        return 1
    if failures or structure:
        print(f"FAIL: {counted(failures, 'chain')} and {counted(structure, 'structure check')} failed")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
