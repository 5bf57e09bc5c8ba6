#!/usr/bin/env python3
# Test data from the routed netlists

import argparse
import csv
import glob
import gzip
import os
import re
import sys

GENERATOR = "scripts/test_data.py"
CHAINS = 16
BANKS = 4
CORE_MHZ = 1200.0


class InputError(Exception):
    pass


def progress(message):
    print(f"test_data: {message}", flush=True)


def read_text(path, what):
    if not path or not os.path.isfile(path):
        raise InputError(f"{what} {path or '(not given)'} does not exist")
    if os.path.getsize(path) == 0:
        raise InputError(f"{what} {path} is empty")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


# Liberty

def liberty_files(vts):
    platform = os.environ.get("FLOW_HOME")
    if not platform:
        raise InputError("FLOW_HOME is not set, so the ASAP7 Liberty cannot be found")
    folder = os.path.join(platform, "platforms", "asap7", "lib", "NLDM")
    files = []
    for vt in sorted(vts):
        for group in ("INVBUF", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
            if not found:
                raise InputError(f"no typical {group} {vt} Liberty under {folder}")
            files.append(found[0])
    return files


def strip_quoted(line):
    line = re.sub(r'"[^"]*"', '""', line)
    return line.split('"', 1)[0]


def read_liberty(paths, wanted):
    cells = {}
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    group = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        depth = 0
        cell_depth = 0
        section = None
        with opener(path, "rt") as handle:
            for line in handle:
                bare = strip_quoted(line)
                opened = bare.count("{")
                closed = bare.count("}")
                header = group.match(line) if opened else None
                if header and header.group(1) == "cell":
                    name = header.group(2)
                    cell = {"pins": {}, "ff": None, "latch": None, "icg": None} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                    cell_depth = depth + 1
                elif cell is not None and header and depth == cell_depth:
                    kind, argument = header.group(1), header.group(2)
                    if kind == "pin":
                        section = cell["pins"].setdefault(argument, {})
                    elif kind in ("ff", "latch"):
                        section = {"vars": [item.strip() for item in argument.split(",")]}
                        cell[kind] = section
                    else:
                        section = None
                elif cell is not None and depth == cell_depth and not opened:
                    match = attribute.match(line)
                    if match and match.group(1) == "clock_gating_integrated_cell":
                        cell["icg"] = match.group(2)
                elif cell is not None and depth == cell_depth + 1 and section is not None and not opened:
                    match = attribute.match(line)
                    if match:
                        section[match.group(1)] = match.group(2)
                depth += opened - closed
                if cell is not None and depth < cell_depth:
                    cell = None
                if depth <= cell_depth:
                    section = None
    return cells


def evaluate(expression, values):
    text = expression
    for symbol, word in (("!", " not "), ("*", " and "), ("&", " and "), ("+", " or "), ("|", " or ")):
        text = text.replace(symbol, word)
    names = re.findall(r"[A-Za-z_]\w*", text)
    for name in names:
        if name not in ("not", "and", "or") and name not in values:
            raise InputError(f"Liberty expression {expression} uses {name}, which is not known here")
    if re.search(r"[^\w\s()]", text):
        raise InputError(f"Liberty expression {expression} has an operator this script does not read")
    return bool(eval(text, {"__builtins__": {}}, values))


def classify(name, cell):
    pins = cell["pins"]
    inputs = [pin for pin, data in pins.items() if data.get("direction") == "input"]
    outputs = [pin for pin, data in pins.items() if data.get("direction") == "output"]
    info = {"name": name, "inputs": inputs, "outputs": outputs, "kind": "logic"}
    if cell["icg"]:
        if not cell["icg"].startswith("latch_posedge"):
            raise InputError(f"clock gate {name} is {cell['icg']}, which this script does not trace")
        clock = [pin for pin, data in pins.items() if data.get("clock_gate_clock_pin") == "true"]
        gated = [pin for pin, data in pins.items() if data.get("clock_gate_out_pin") == "true"]
        if len(clock) != 1 or len(gated) != 1:
            raise InputError(f"clock gate {name} has no single clock and output pin in its Liberty")
        info.update(kind="gate", input=clock[0], output=gated[0], inverts=False)
        return info
    if cell["ff"] or cell["latch"]:
        storage = cell["ff"] or cell["latch"]
        state, complement = (storage["vars"] + [None, None])[:2]
        if cell["ff"]:
            clock = storage.get("clocked_on", "")
            data = storage.get("next_state", "")
        else:
            clock = storage.get("enable", "")
            data = storage.get("data_in", "")
        clock_pin = clock.lstrip("!").strip("() ")
        if clock_pin not in inputs:
            return info
        low = clock.strip().startswith("!")
        scan_in = "SI" if "SI" in inputs and "SE" in inputs else None
        data_pin = scan_in or ("D" if "D" in inputs else None)
        if cell["ff"] and not scan_in:
            info["kind"] = "flop"
            return info
        if data_pin is None:
            return info
        inversion = {}
        for output in outputs:
            function = pins[output].get("function", "")
            results = []
            for value in (False, True):
                stored = set()
                others = [pin for pin in inputs if pin not in (clock_pin, data_pin)]
                for other in (False, True):
                    values = {pin: other for pin in others}
                    values.update({"SE": True, data_pin: value, clock_pin: False})
                    stored.add(evaluate(data, values))
                if len(stored) != 1:
                    raise InputError(f"scan data of {name} depends on more than its scan input")
                held = stored.pop()
                results.append(evaluate(function, {state: held, complement: not held}))
            if results[0] == results[1]:
                continue
            inversion[output] = results[1] is False
        info.update(kind="scan flop" if cell["ff"] else "latch", clock=clock_pin, data=data_pin,
                    active=("fall" if low else "rise") if cell["ff"] else ("low" if low else "high"),
                    inversion=inversion)
        return info
    if len(inputs) == 1 and len(outputs) == 1:
        function = re.sub(r"[\s()]", "", pins[outputs[0]].get("function", ""))
        if function == inputs[0]:
            info.update(kind="buffer", input=inputs[0], output=outputs[0], inverts=False)
        elif function == "!" + inputs[0]:
            info.update(kind="buffer", input=inputs[0], output=outputs[0], inverts=True)
        return info
    if len(inputs) == 2 and len(outputs) == 1:
        function = re.sub(r"[\s()]", "", pins[outputs[0]].get("function", ""))
        if function in (f"{inputs[0]}*{inputs[1]}", f"{inputs[1]}*{inputs[0]}",
                        f"{inputs[0]}&{inputs[1]}", f"{inputs[1]}&{inputs[0]}"):
            info.update(kind="and", output=outputs[0])
    return info


# Structural Verilog

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[(){}\[\]:;,.=#])
  | (?P<other>.)
""", re.X | re.S)


def tokens(text, path):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise InputError(f"{path}:{line}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "word"
        result.append((kind, value))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.aliases = []


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.items = tokens(text, path)
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            return (None, None)
        return self.items[self.index]

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise InputError(f"{self.path}: ends in the middle of a statement (truncated?)")
        item = self.items[self.index]
        self.index += 1
        if expected is not None and item[1] != expected:
            raise InputError(f"{self.path}: expected {expected!r}, found {item[1]!r}")
        return item

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, value = self.take()
            if value != "module":
                raise InputError(f"{self.path}: expected a module, found {value!r}")
            module = self.module()
            found[module.name] = module
        if not found:
            raise InputError(f"{self.path}: holds no module")
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.take()[1] != ")":
                pass
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire"):
                bits = self.range_or_bit()
                while True:
                    name = self.take()[1]
                    if bits:
                        module.vectors[name] = bits
                    if value != "wire":
                        module.ports[name] = value
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise InputError(f"{self.path}: assign of unequal widths in {module.name}")
                module.aliases.extend(zip(left, right))
            elif kind == "word":
                self.instance(module, value)
            else:
                raise InputError(f"{self.path}: unexpected {value!r} in module {module.name}")

    def instance(self, module, master):
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)

    def expression(self, module):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.*)", value)
            if not match:
                raise InputError(f"{self.path}: unsized constant {value} in {module.name}")
            width = int(match.group(1) or 32)
            number = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
            return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        if kind != "word":
            raise InputError(f"{self.path}: unexpected {value!r} in a connection of {module.name}")
        selected = self.range_or_bit()
        if selected is None:
            if value in module.vectors:
                msb, lsb = module.vectors[value]
                return [f"{value}[{bit}]" for bit in bit_range(msb, lsb)]
            return [value]
        msb, lsb = selected
        return [f"{value}[{bit}]" for bit in bit_range(msb, lsb)]

    def range_or_bit(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = int(self.take()[1])
        self.take("]")
        return (msb, lsb)


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def port_bits(module, name):
    if name in module.vectors:
        msb, lsb = module.vectors[name]
        return [f"{name}[{bit}]" for bit in bit_range(msb, lsb)]
    return [name]


# Connectivity of one level

class Level:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.port_of = {}
        for name, direction in module.ports.items():
            for bit in port_bits(module, name):
                self.port_of.setdefault(self.find(bit), []).append((bit, direction))
        for master, name, pins in module.instances:
            connections = {}
            for pin, bits in pins.items():
                for pin_bit, net in self.expand(master, pin, bits, name):
                    connections[pin_bit] = self.find(net)
                    direction = self.direction(master, pin)
                    if direction == "input":
                        self.loads.setdefault(connections[pin_bit], []).append((name, pin_bit))
                    elif direction == "output":
                        self.drivers.setdefault(connections[pin_bit], []).append((name, pin_bit))
            self.instances[name] = (master, connections)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def expand(self, master, pin, bits, instance):
        if master in self.blocks:
            names = port_bits(self.blocks[master].module, pin)
            if len(names) != len(bits):
                raise InputError(f"pin {pin} of {instance} has {len(bits)} bits, the {master} port {len(names)}")
            return list(zip(names, bits))
        if len(bits) > 1:
            if master in self.cells:
                raise InputError(f"pin {pin} of cell {instance} is connected to {len(bits)} bits")
            return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
        return [(pin, bits[0])] if bits else []

    def direction(self, master, pin):
        if master in self.blocks:
            return self.blocks[master].module.ports.get(pin)
        cell = self.cells.get(master)
        if cell is None:
            return None
        if pin in cell["inputs"]:
            return "input"
        if pin in cell["outputs"]:
            return "output"
        return None

    def master(self, instance):
        return self.instances[instance][0]

    def net(self, instance, pin):
        return self.instances[instance][1].get(pin)


# Clock tracing

def trace_clock(level, net, memo):
    seen = []
    parity = False
    while True:
        if net in memo:
            source, base = memo[net]
            parity ^= base
            break
        ports = [bit for bit, direction in level.port_of.get(net, []) if direction == "input"]
        if ports:
            source = ports[0]
            memo[net] = (source, False)
            break
        drivers = level.drivers.get(net, [])
        if len(drivers) != 1:
            raise InputError(f"clock net {net} of {level.module.name} has {len(drivers)} drivers")
        instance, pin = drivers[0]
        cell = level.cells.get(level.master(instance))
        if cell is None or cell["kind"] not in ("buffer", "gate"):
            raise InputError(f"clock net {net} of {level.module.name} is driven by {level.master(instance)} "
                             f"{instance}, which is neither a buffer, an inverter nor a clock gate")
        seen.append((net, parity))
        parity ^= cell["inverts"]
        net = level.net(instance, cell["input"])
        if net is None:
            raise InputError(f"clock cell {instance} of {level.module.name} has no input net")
    for earlier, parity_before in seen:
        memo[earlier] = (source, parity ^ parity_before)
    return source, parity


# Scan tracing

def scan_targets(level, net, scan_enable):
    found = []
    queue = [(net, False)]
    visited = set()
    while queue:
        current, parity = queue.pop()
        if current in visited:
            continue
        visited.add(current)
        for bit, direction in level.port_of.get(current, []):
            if direction == "output" and bit.startswith("scan_out["):
                found.append(("port", bit, None, parity))
        for instance, pin in level.loads.get(current, []):
            master = level.master(instance)
            if master in level.blocks:
                if pin.startswith("scan_in["):
                    found.append(("block", instance, pin, parity))
                continue
            cell = level.cells.get(master)
            if cell is None:
                continue
            kind = cell["kind"]
            if kind in ("scan flop", "latch") and pin == cell["data"]:
                found.append((kind, instance, pin, parity))
            elif kind == "buffer" and pin == cell["input"]:
                queue.append((level.net(instance, cell["output"]), parity ^ cell["inverts"]))
            elif kind == "and" and scan_enable is not None:
                others = [other for other in cell["inputs"] if other != pin]
                if all(reaches(level, level.net(instance, other), scan_enable) for other in others):
                    queue.append((level.net(instance, cell["output"]), parity))
    return found


def reaches(level, net, port):
    for _ in range(64):
        if any(bit == port for bit, _ in level.port_of.get(net, [])):
            return True
        drivers = level.drivers.get(net, [])
        if len(drivers) != 1:
            return False
        instance, _ = drivers[0]
        cell = level.cells.get(level.master(instance))
        if cell is None or cell["kind"] != "buffer" or cell["inverts"]:
            return False
        net = level.net(instance, cell["input"])
    return False


def walk(level, net, label, memo, inside=None):
    elements = []
    parity = False
    while True:
        targets = scan_targets(level, net, "scan_en")
        if len(targets) != 1:
            listed = ", ".join(f"{kind} {name}" for kind, name, _, _ in targets) or "nothing"
            raise InputError(f"{label}: net {net} of {level.module.name} reaches {listed}, not one scan load")
        kind, name, pin, wire_parity = targets[0]
        parity ^= wire_parity
        if kind == "port":
            return elements, name, parity

        # Enter a block and clock its cells from this level
        if kind == "block":
            if inside is None:
                raise InputError(f"{label}: {level.module.name} holds a block {name} with no netlist")
            inner, exit_port, inner_parity = inside(level.master(name), pin)
            if not inner:
                raise InputError(f"{label}: {pin} of {name} reaches its scan output through no cell")
            for position, element in enumerate(inner):
                clock_net = level.net(name, element["clock"])
                if clock_net is None:
                    raise InputError(f"{label}: clock pin {element['clock']} of {name} is not connected")
                source, top_parity = trace_clock(level, clock_net, memo)
                elements.append(dict(element, instance=f"{name}/{element['instance']}", clock=source,
                                     block_port=element["clock"],
                                     clock_parity=element["clock_parity"] ^ top_parity,
                                     inverted=element["inverted"] ^ (parity if position == 0 else False)))
            parity = inner_parity
            net = level.net(name, exit_port)
            if net is None:
                raise InputError(f"{label}: {exit_port} of {name} is not connected")
            continue

        # Step through one scan cell
        cell = level.cells[level.master(name)]
        outputs = [output for output in cell["inversion"] if level.net(name, output) is not None]
        if len(outputs) != 1:
            raise InputError(f"{label}: scan cell {name} has {len(outputs)} connected data outputs")
        output = outputs[0]
        clock_net = level.net(name, cell["clock"])
        if clock_net is None:
            raise InputError(f"{label}: scan cell {name} has no clock")
        source, clock_parity = trace_clock(level, clock_net, memo)
        elements.append({
            "instance": name,
            "cell": level.master(name),
            "kind": "flop" if kind == "scan flop" else "lockup",
            "active": cell["active"],
            "clock": source,
            "clock_parity": clock_parity,
            "inverted": parity ^ cell["inversion"][output],
        })
        parity = False
        net = level.net(name, output)


def edge_name(active, parity):
    flipped = {"rise": "fall", "fall": "rise", "low": "high", "high": "low"}
    return flipped[active] if parity else active


def trace_chains(top, bank):
    bank_memo = {}
    top_memo = {}
    bank_walks = {}

    def inside(master, pin):
        if master != bank.module.name:
            raise InputError(f"block {master} is not the bank netlist's module {bank.module.name}")
        if pin not in bank_walks:
            elements, exit_port, parity = walk(bank, bank.find(pin), f"{master} {pin}", bank_memo)
            bank_walks[pin] = (elements, exit_port, parity)
        return bank_walks[pin]

    chains = []
    for chain in range(CHAINS):
        scan_in = f"scan_in[{chain}]"
        if not any(bit == scan_in for bit, _ in top.port_of.get(top.find(scan_in), [])):
            raise InputError(f"the top netlist has no port {scan_in}")
        elements, scan_out, parity = walk(top, top.find(scan_in), f"chain {chain}", top_memo, inside)
        for element in elements:
            element["edge"] = edge_name(element["active"], element["clock_parity"])
        if parity:
            raise InputError(f"chain {chain}: an inverter stands between the last scan cell and {scan_out}")
        chains.append({"chain": chain, "scan_in": scan_in, "scan_out": scan_out, "elements": elements})
        flops = sum(1 for element in elements if element["kind"] == "flop")
        progress(f"chain {chain}: {scan_in} to {scan_out}, {flops} flops, {len(elements) - flops} lockup latches")
    return chains


def clock_path(level, net, cache):
    start = net
    if start not in cache:
        nets = [net]
        while not any(direction == "input" for _, direction in level.port_of.get(net, [])):
            instance, _ = level.drivers[net][0]
            net = level.net(instance, level.cells[level.master(instance)]["input"])
            nets.append(net)
        cache[start] = nets
    return cache[start]


def add_roots(chains, top, bank):
    caches = ({}, {})
    for chain in chains:
        for element in chain["elements"]:
            name = element["instance"]
            if "/" in name:
                block, inner = name.split("/", 1)
                clock_pin = bank.cells[element["cell"]]["clock"]
                nets = [f"{block}/{net}" for net in clock_path(bank, bank.net(inner, clock_pin), caches[1])]
                nets += clock_path(top, top.net(block, element["block_port"]), caches[0])
            else:
                nets = clock_path(top, top.net(name, top.cells[element["cell"]]["clock"]), caches[0])

            # Name the clock by the CTS root nearest the cell
            roots = [net for net in nets if net.split("/")[-1].startswith("clknet_0_")]
            if roots:
                prefix, _, net = roots[0].rpartition("/")
                element["root"] = (prefix + "/" if prefix else "") + net[len("clknet_0_"):]
            else:
                element["root"] = element["clock"]


def level_of(instance):
    return instance.split("/")[0] if "/" in instance else "top"


def check_chains(chains, top, bank):
    problems = []
    used = set()
    for chain in chains:
        elements = chain["elements"]
        if chain["scan_out"] != f"scan_out[{chain['chain']}]":
            problems.append(f"chain {chain['chain']} leaves at {chain['scan_out']}")
        for element in elements:
            if element["instance"] in used:
                problems.append(f"{element['instance']} stands in more than one chain")
            used.add(element["instance"])
            if element["kind"] == "lockup" and element["edge"] != "low":
                problems.append(f"lockup latch {element['instance']} is transparent {element['edge']}")

        # Require a lockup latch wherever the clock, its edge or the level changes
        previous = None
        for position, element in enumerate(elements):
            if element["kind"] != "flop":
                if previous is not None and (level_of(element["instance"]), element["clock"]) != \
                        (level_of(elements[previous]["instance"]), elements[previous]["clock"]):
                    problems.append(f"lockup latch {element['instance']} is not clocked like the flop before it")
                continue
            if previous is not None:
                before = elements[previous]
                domain_before = (level_of(before["instance"]), before["clock"], before["edge"])
                domain_after = (level_of(element["instance"]), element["clock"], element["edge"])
                if domain_before != domain_after and position == previous + 1:
                    problems.append(f"chain {chain['chain']}: no lockup latch between {before['instance']} "
                                    f"and {element['instance']}")
            previous = position

    # Hold the chains to every scan flop of the netlists
    def count(level):
        return sum(1 for master, _ in level.instances.values()
                   if level.cells.get(master, {}).get("kind") == "scan flop")

    flops_top = count(top)
    flops_bank = count(bank)
    traced = sum(1 for chain in chains for element in chain["elements"] if element["kind"] == "flop")
    if traced != flops_top + BANKS * flops_bank:
        problems.append(f"chains hold {traced} scan flops, the netlists {flops_top} + {BANKS} x {flops_bank}")
    return problems, flops_top, flops_bank


def load_netlists(top_path, bank_path):
    modules = {}
    for path, wanted in ((top_path, "coucal_pcl"), (bank_path, "probe_bank")):
        progress(f"reading {path}")
        found = Parser(read_text(path, "netlist"), path).modules()
        if wanted not in found:
            raise InputError(f"{path} holds no module {wanted} (found {', '.join(sorted(found))})")
        modules[wanted] = found[wanted]
    masters = {master for module in modules.values() for master, _, _ in module.instances}
    masters -= set(modules)
    suffixes = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
    vts = set()
    for master in masters:
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if match and match.group(1) in suffixes:
            vts.add(suffixes[match.group(1)])
    progress(f"reading the typical Liberty of {', '.join(sorted(vts))} for {len(masters)} cell types")
    cells = {name: classify(name, cell) for name, cell in read_liberty(liberty_files(vts), masters).items()}
    bank = Level(modules["probe_bank"], cells, {})
    top = Level(modules["coucal_pcl"], cells, {"probe_bank": bank})
    return top, bank


# RTL reading

def rtl_text(root, name):
    text = read_text(os.path.join(root, name), "source")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def need(match, what, name):
    if not match:
        raise InputError(f"{name}: cannot find {what}")
    return match


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] in "({":
            depth += 1
        elif text[index] in ")}":
            depth -= 1
            if depth == 0:
                return index
    raise InputError("unbalanced brackets in a source file")


def split_top(text, separator=","):
    parts, depth, current = [], 0, ""
    for character in text:
        depth += {"(": 1, "{": 1, "[": 1, ")": -1, "}": -1, "]": -1}.get(character, 0)
        if character == separator and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += character
    parts.append(current.strip())
    return parts


def rtl_instances(text):
    found = {}
    header = re.compile(r"\b(\w+)\s*(?:#\s*\((?:.*?)\)\s*)?\b(\w+)\s*\(\s*\.", re.S)
    for match in header.finditer(text):
        if match.group(1) in ("module", "function", "task"):
            continue
        start = text.index("(", match.end(2))
        end = closing(text, start)
        pins = {}
        body = text[start + 1:end]
        for item in split_top(body):
            pin = re.match(r"\.(\w+)\s*\((.*)\)\s*$", item, re.S)
            if pin:
                pins[pin.group(1)] = re.sub(r"\s+", " ", pin.group(2)).strip()
        found[match.group(2)] = (match.group(1), pins, match.start())
    return found


def package_values(root):
    text = rtl_text(root, "rtl/coucal_pkg.sv")
    values = {}
    for match in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text):
        values[match.group(1)] = int(match.group(2))
    return values


def width_of(text, name, values, where):
    match = need(re.search(r"\b(?:logic|input\s+logic|output\s+logic)\s*((?:\[[^\]]+\]\s*)*)\b" + re.escape(name)
                           + r"\s*[;,)]", text), f"the declaration of {name}", where)
    width = 1
    for low_high in re.findall(r"\[([^\]:]+):([^\]]+)\]", match.group(1)):
        bounds = []
        for bound in low_high:
            expression = re.sub(r"[A-Za-z_]\w*", lambda word: str(values[word.group()]) if word.group() in values
                                else word.group(), bound)
            if not re.fullmatch(r"[\d\s+\-*()]+", expression):
                raise InputError(f"{where}: cannot size {name} from [{low_high[0]}:{low_high[1]}]")
            bounds.append(eval(expression, {"__builtins__": {}}))
        width *= abs(bounds[0] - bounds[1]) + 1
    return width


def concatenation(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return split_top(expression[1:-1])
    return [expression]


# Test access port

def state_label(name):
    if name == "RUN_TEST_IDLE":
        return "Run-Test/Idle"
    return "-".join(word if word in ("DR", "IR") else word.capitalize() for word in name.split("_"))


def read_tap(root):
    where = "rtl/tap_controller.sv"
    text = rtl_text(root, where)
    params = {}
    for match in re.finditer(r"localparam\s+logic\s*\[(\d+):0\]\s*(\w+)\s*=\s*(\d+)'([bdh])([0-9a-fA-F_]+)\s*;", text):
        value = int(match.group(5).replace("_", ""), {"b": 2, "d": 10, "h": 16}[match.group(4)])
        params[match.group(2)] = (value, int(match.group(1)) + 1)

    # Build the state machine from the next-state case
    block = need(re.search(r"case\s*\(\s*state\s*\)(.*?)endcase", text, re.S), "the next-state case", where).group(1)
    fsm = {}
    default = None
    for label, high, low in re.findall(r"(\w+)\s*:\s*next_state\s*=\s*tap_tms\s*\?\s*(\w+)\s*:\s*(\w+)\s*;", block):
        if label == "default":
            default = (high, low)
        else:
            fsm[label] = (high, low)
    states = [name for name in params if name in fsm or any(name in pair for pair in fsm.values())]
    for name in states:
        if name not in fsm:
            if default is None:
                raise InputError(f"{where}: state {name} has no next state")
            fsm[name] = default
    if len(fsm) != 16:
        raise InputError(f"{where}: the state machine has {len(fsm)} states, not 16")

    need(re.search(r"else\s+begin\s*tap_tdo\s*<=\s*1'b0\s*;\s*end\s*end\s*endmodule", text),
         "tap_tdo held low outside the shift states", where)

    # Read the instruction register
    width = need(re.search(r"logic\s*\[(\d+):0\]\s*instruction_shift\s*;", text), "instruction_shift", where)
    ir_length = int(width.group(1)) + 1
    shift_width = int(need(re.search(r"logic\s*\[(\d+):0\]\s*data_shift\s*;", text), "data_shift", where).group(1)) + 1
    reset_instruction = need(re.search(r"if\s*\(\s*tap_reset\s*\)\s*begin\s*instruction\s*<=\s*(\w+)\s*;", text),
                             "the instruction loaded in Test-Logic-Reset", where).group(1)
    capture_name = need(re.search(r"state\s*==\s*CAPTURE_IR\s*\)\s*begin\s*instruction_shift\s*<=\s*(\w+)\s*;",
                                  text), "the instruction capture value", where).group(1)

    # Read each data register
    captured = need(re.search(r"case\s*\(\s*instruction\s*\)(.*?)endcase", text, re.S), "the capture case", where)
    shifted = need(re.search(r"case\s*\(\s*instruction\s*\)(.*?)endcase", text[captured.end():], re.S),
                   "the shift case", where)
    lengths = {}
    for label, body in re.findall(r"(\w+)\s*:\s*(begin\s*end|[^;]*;)", shifted.group(1)):
        entry = re.search(r"data_shifted\[(\d+)\]\s*=\s*tap_tdi", body)
        lengths[label] = int(entry.group(1)) + 1 if entry else shift_width
    captures = {}
    for label, body in re.findall(r"(\w+)\s*:\s*(data_captured[^;]*;)", captured.group(1)):
        captures[label] = re.sub(r"\s+", " ", body.split("=", 1)[1].rstrip(";")).strip()
    updates = {}
    for match in re.finditer(r"state\s*==\s*UPDATE_DR\s*&&\s*instruction\s*==\s*(\w+)([^)]*)\)\s*begin\s*"
                             r"(\w+)\s*<=\s*([^;]+);", text):
        condition = match.group(2).strip().lstrip("&").strip()
        effect = f"{match.group(3)} <= {match.group(4).strip()}"
        updates[match.group(1)] = f"{effect} if {condition}" if condition else effect
    for match in re.finditer(r"(\w+)\s*<=\s*\(\s*state\s*==\s*UPDATE_DR\s*\)\s*&&\s*"
                             r"\(\s*instruction\s*==\s*(\w+)\s*\)\s*&&\s*([^;]+);", text):
        updates[match.group(2)] = f"{match.group(1)} <= 1'b1 if {match.group(3).strip()}, for one TCK cycle"
    instructions = sorted({label for label in list(lengths) + list(captures) + list(updates) + [reset_instruction]
                           if label != "default"}, key=lambda label: params.get(label, (0, 0))[0])
    for label in instructions:
        lengths.setdefault(label, lengths.get("default"))
    for label in instructions:
        if label not in params:
            raise InputError(f"{where}: instruction {label} has no code")
    default_length = lengths.get("default")
    if default_length is None:
        raise InputError(f"{where}: no default data register (bypass)")
    named = {params[label][0] for label in instructions}
    bypass_codes = [code for code in range(2 ** ir_length) if code not in named]
    idcode_value = need(re.search(r"IDCODE\s*:\s*data_captured\s*=\s*(\w+)\s*;", text), "the IDCODE capture",
                        where).group(1)
    return {
        "fsm": fsm,
        "params": params,
        "ir_length": ir_length,
        "ir_capture": params[capture_name][0],
        "reset_instruction": reset_instruction,
        "instructions": instructions,
        "lengths": lengths,
        "captures": captures,
        "updates": updates,
        "bypass_codes": bypass_codes,
        "idcode": params[idcode_value][0],
        "text": text,
    }


def check_constants(root, tap):
    checked = 0
    for name in ("model/coucal_model.sv", "tests/bist_gates_tb.sv"):
        text = rtl_text(root, name)
        for match in re.finditer(r"localparam\s+logic\s*\[\d+:0\]\s*(\w+)\s*=\s*\d+'([bh])([0-9a-fA-F_]+)\s*;", text):
            constant, base, digits = match.groups()
            value = int(digits.replace("_", ""), 2 if base == "b" else 16)
            if constant == "IDCODE_VALUE":
                expected = tap["idcode"]
            elif constant == "IR_CAPTURE":
                expected = tap["ir_capture"]
            elif constant == "IR_BYPASS":
                expected = tap["bypass_codes"][-1] if value in tap["bypass_codes"] else None
            elif constant.startswith("IR_") and constant[3:] in tap["params"]:
                expected = tap["params"][constant[3:]][0]
            else:
                continue
            if value != expected:
                raise InputError(f"{name}: {constant} is {value:#x}, the RTL gives {expected}")
            checked += 1
    if checked < 8:
        raise InputError(f"found only {checked} TAP constants in the testbenches to check against the RTL")
    return checked


# TMS recipes from Run-Test/Idle, S standing for the shift bits with TMS high on the last
RECIPES = {
    "reset": ["1", "1", "1", "1", "1", "0"],
    "ir": ["1", "1", "0", "0", "S", "1", "0"],
    "dr": ["1", "0", "0", "S", "1", "0"],
}


def task_body(text, name, where):
    start = need(re.search(r"task\s+automatic\s+" + name + r"\s*\(", text), f"task {name}", where)
    end = text.index("endtask", start.end())
    return text[start.end():end]


def tms_pattern(body):
    pattern = []
    step = re.compile(r"(repeat\s*\(\s*(\d+)\s*\)\s*)?tap_step\(\s*([^,]+?)\s*,"
                      r"|\b(?:tms_request|tap_tms)\s*=\s*1'b([01])\s*;")
    for match in step.finditer(body):
        if match.group(4) is not None:
            pattern.append(match.group(4))
            continue
        value = match.group(3)
        count = int(match.group(2) or 1)
        if value in ("1'b0", "1'b1"):
            pattern.extend([value[-1]] * count)
        elif "==" in value:
            if not pattern or pattern[-1] != "S":
                pattern.append("S")
        else:
            raise InputError(f"cannot read the TMS value {value} of a testbench TAP step")
    return pattern


def check_testbenches(root, tap):
    checks = []
    benches = {
        "tb/coucal_tb.sv": {"ir": "tap_load", "dr": "tap_data", "reset": "tap_to_idle",
                            "start": "request_bist", "status": "bist_status"},
        "tests/bist_gates_tb.sv": {"ir": "tap_load", "dr": "tap_scan", "start": None, "status": "bist_status"},
    }
    for name, tasks in benches.items():
        text = rtl_text(root, name)
        for recipe in ("ir", "dr", "reset"):
            if tasks.get(recipe) is None:
                continue
            found = tms_pattern(task_body(text, tasks[recipe], name))
            if found != RECIPES[recipe]:
                raise InputError(f"{name}: {tasks[recipe]} drives TMS {''.join(found)}, "
                                 f"the sequence here is {''.join(RECIPES[recipe])}")
            checks.append(f"{name} {tasks[recipe]}")

        # Check the register lengths and values the benches shift
        scans = re.findall(r"tap_load\((\w+)\)\s*;\s*(?:\w+\s*\()?\s*(?:tap_data|tap_scan)"
                           r"\(\s*\d+'[dh](\w+)\s*,\s*(\d+)\s*,", text)
        status = task_body(text, tasks["status"], name)
        scans += [("IR_BIST_STATUS", value, length) for value, length in
                  re.findall(r"(?:tap_data|tap_scan)\(\s*\d+'[dh](\w+)\s*,\s*(\d+)\s*,", status)]
        starts = [scan for scan in scans if scan[0] == "IR_BIST_START"]
        if not starts:
            raise InputError(f"{name}: no BIST_START scan found")
        for code, value, length in scans:
            instruction = code[3:] if code.startswith("IR_") else None
            if instruction in tap["lengths"] and int(length) != tap["lengths"][instruction]:
                raise InputError(f"{name}: shifts {length} bits with {instruction}, the RTL register has "
                                 f"{tap['lengths'][instruction]}")
            if instruction == "BIST_START" and int(value, 16 if "h" in value else 10) & 1 != 1:
                raise InputError(f"{name}: shifts {value} into BIST_START")
            checks.append(f"{name} {instruction} {length} bits")
    return checks


def status_fields(tap):
    where = "rtl/tap_controller.sv"
    text = tap["text"]
    expression = tap["captures"].get("BIST_STATUS")
    if expression is None:
        raise InputError(f"{where}: no capture for BIST_STATUS")
    fields = []
    for item in reversed(concatenation(expression)):
        name = item.split("?", 1)[1].split(":", 1)[0].strip() if "?" in item else item
        width = width_of(text, name, {}, where)
        field = re.sub(r"_(synced|stable)$", "", name)
        for bit in range(width):
            fields.append((f"{field}[{bit}]" if width > 1 else field, bit))
    if len(fields) != tap["lengths"]["BIST_STATUS"]:
        raise InputError(f"{where}: BIST_STATUS captures {len(fields)} bits in a {tap['lengths']['BIST_STATUS']}-bit "
                         "register")
    return fields


def memory_of(root, module_file, signal, index, where_from):
    text = rtl_text(root, module_file)
    instances = rtl_instances(text)

    # Find the memory whose read data feeds this mismatch bit
    direct = re.search(r"assign\s+" + signal + r"\[" + str(index) + r"\]\s*=[^;]*?\b(\w+)\[(\d+)\]\s*!=", text)
    if direct:
        data, lane = direct.groups()
        for name, (module, pins, _) in instances.items():
            if re.sub(r"\s", "", pins.get("read_data", "")) == f"{data}[{lane}]":
                return name, module
        raise InputError(f"{module_file}: no memory drives {data}[{lane}]")
    for loop in re.finditer(r"for\s*\(\s*genvar\s+(\w+)[^)]*\)\s*begin\s*:\s*(\w+)", text):
        variable, label = loop.groups()
        depth = 1
        for word in re.finditer(r"\b(begin|end)\b", text[loop.end():]):
            depth += 1 if word.group(1) == "begin" else -1
            if depth == 0:
                break
        body = text[loop.end():loop.end() + word.start()]
        feeds = re.search(r"assign\s+" + signal + r"\[" + variable + r"\]\s*=[^;]*?\b(\w+)\[" + variable + r"\]\s*!=",
                          body)
        if feeds:
            data = feeds.group(1)
            for name, (module, pins, _) in rtl_instances(body).items():
                if re.sub(r"\s", "", pins.get("read_data", "")) == f"{data}[{variable}]":
                    return f"{label}[{index}].{name}", module
    raise InputError(f"{module_file}: cannot find the memory behind {signal}[{index}] ({where_from})")


def macro_in(root, wrapper):
    text = rtl_text(root, f"rtl/{wrapper}.sv")
    match = need(re.search(r"\b(fakeram\w+)\s+(\w+)\s*\(", text), "the memory macro", f"rtl/{wrapper}.sv")
    return match.group(2), match.group(1)


def fail_map(root, top_level, bank_level):
    values = package_values(root)
    top_text = rtl_text(root, "rtl/coucal_pcl.sv")
    bank_text = rtl_text(root, "rtl/probe_bank.sv")
    top_instances = rtl_instances(top_text)
    bank_instances = rtl_instances(bank_text)
    tap_pins = need(top_instances.get("u_tap"), "instance u_tap", "rtl/coucal_pcl.sv")[1]
    source = tap_pins.get("bist_fail")
    assigned = need(re.search(r"assign\s+" + re.escape(source) + r"\s*=\s*(\{[^;]*\})\s*;", top_text),
                    f"the assignment of {source}", "rtl/coucal_pcl.sv").group(1)

    def driver(instances, signal):
        for name, (module, pins, _) in instances.items():
            for pin, expression in pins.items():
                if re.sub(r"\s", "", expression) == signal:
                    yield name, module, pin

    def engine_lanes(instances, fail_signal, where):
        engines = [(name, module) for name, module, pin in driver(instances, fail_signal)
                   if pin == "fail" and module == "mbist_engine"]
        if len(engines) != 1:
            raise InputError(f"{where}: {fail_signal} does not come from one mbist_engine")
        engine = instances[engines[0][0]][1]
        lanes = []
        for part in reversed(concatenation(engine["mismatch"])):
            found = [(name, module, pin) for name, module, pin in driver(instances, part) if pin == "bist_mismatch"]
            if len(found) != 1:
                raise InputError(f"{where}: {part} does not come from one bist_mismatch output")
            lanes.append(found[0])
        return lanes

    engine_text = rtl_text(root, "rtl/mbist_engine.sv")
    need(re.search(r"fail\s*<=\s*fail\s*\|\s*\(\s*mismatch\s*&", engine_text), "fail collected from mismatch by lane",
         "rtl/mbist_engine.sv")

    memories = []
    for part in reversed(concatenation(assigned)):
        width = width_of(top_text, part, values, "rtl/coucal_pcl.sv")
        producers = list(driver(top_instances, part))
        if any(module == "mbist_engine" for _, module, _ in producers):
            for name, module, pin in engine_lanes(top_instances, part, "rtl/coucal_pcl.sv"):
                lane_width = width_of(rtl_text(root, f"rtl/{module}.sv"), pin, values, f"rtl/{module}.sv")
                for index in range(lane_width):
                    path, wrapper = memory_of(root, f"rtl/{module}.sv", pin, index, name)
                    macro, master = macro_in(root, wrapper)
                    memories.append((f"{name}.{path}.{macro}", master, "top"))
        elif any(module == "probe_pipe" for _, module, _ in producers):
            pipe = [name for name, module, _ in producers if module == "probe_pipe"][0]
            pipe_text = rtl_text(root, "rtl/probe_pipe.sv")
            pin = [pin for name, module, pin in producers if name == pipe][0]
            registered = need(re.search(r"\b" + pin + r"\s*<=\s*(\w+)\s*;", pipe_text), f"the register of {pin}",
                              "rtl/probe_pipe.sv").group(1)
            bank_bus = re.sub(r"\s", "", top_instances[pipe][1][registered])
            engines = [pins.get("fail") for module, pins, _ in bank_instances.values() if module == "mbist_engine"]
            if engines != ["bist_fail"]:
                raise InputError("rtl/probe_bank.sv: the port bist_fail does not come from one mbist_engine")
            bank_fail = engine_lanes(bank_instances, "bist_fail", "rtl/probe_bank.sv")
            per_bank = []
            for name, module, lane_pin in bank_fail:
                lane_width = width_of(rtl_text(root, f"rtl/{module}.sv"), lane_pin, values, f"rtl/{module}.sv")
                for index in range(lane_width):
                    path, wrapper = memory_of(root, f"rtl/{module}.sv", lane_pin, index, name)
                    macro, master = macro_in(root, wrapper)
                    per_bank.append((f"{name}.{path}.{macro}", master))
            banks = sorted(((int(re.search(r"\[(\d+)\]", pins["bist_fail"]).group(1)), name)
                            for name, (module, pins, _) in top_instances.items()
                            if module == "probe_bank" and re.sub(r"\s|\[\d+\]", "", pins["bist_fail"]) == bank_bus))
            if [index for index, _ in banks] != list(range(len(banks))) or len(banks) * len(per_bank) != width:
                raise InputError(f"rtl/coucal_pcl.sv: {part} does not gather {width} bank fail bits in bank order")
            for _, bank in banks:
                memories.extend((f"{bank}/{path}", master, bank) for path, master in per_bank)
        else:
            raise InputError(f"rtl/coucal_pcl.sv: cannot tell where {part} comes from")

    # Hold the names to the netlists
    for path, master, level in memories:
        if level == "top":
            entry = top_level.instances.get(path)
        else:
            entry = bank_level.instances.get(path.split("/", 1)[1])
        if entry is None or entry[0] != master:
            raise InputError(f"memory {path} ({master}) is not in the {'top' if level == 'top' else 'bank'} netlist")
    return memories


def run_recipe(tap, state, recipe, length, tdi_bits, tdo_bits):
    steps = []
    shift_count = 0
    for symbol in recipe:
        repeats = length if symbol == "S" else 1
        for index in range(repeats):
            tms = (1 if index == repeats - 1 else 0) if symbol == "S" else int(symbol)
            tdi = tdi_bits[index] if symbol == "S" else 0
            tdo = "0"
            if state in ("SHIFT_IR", "SHIFT_DR"):
                tdo = tdo_bits[shift_count]
                shift_count += 1
            following = tap["fsm"][state][0 if tms else 1]
            steps.append((state, tms, tdi, tdo, following))
            state = following
    if shift_count != length:
        raise InputError(f"the TAP recipe shifted {shift_count} bits, not {length}")
    return steps, state


def tap_sequences(tap, status):
    ir = tap["ir_length"]
    capture = [str((tap["ir_capture"] >> bit) & 1) for bit in range(ir)]
    params = tap["params"]

    # Check that five TMS highs reach Test-Logic-Reset from every state
    for start in tap["fsm"]:
        state = start
        for _ in range(5):
            state = tap["fsm"][state][0]
        if state != "TEST_LOGIC_RESET":
            raise InputError(f"five TMS highs lead from {start} to {state}")

    def ir_load(name):
        code = params[name][0]
        return ("ir", ir, [(code >> bit) & 1 for bit in range(ir)], capture)

    def dr_scan(name, value):
        length = tap["lengths"][name]
        if name == "IDCODE":
            names = [str((tap["idcode"] >> bit) & 1) for bit in range(length)]
        elif name == "BIST_STATUS":
            names = [field for field, _ in status]
        elif name == "BIST_START":
            names = ["0"] * length
        else:
            names = [f"{name}[{bit}]" for bit in range(length)]
        return ("dr", length, [(value >> bit) & 1 for bit in range(length)], names)

    plans = [
        ("reset", "any state", [("reset", 0, [], [])]),
        ("read IDCODE", "Run-Test/Idle after reset", [dr_scan(tap["reset_instruction"], 0)]),
        ("test mode on", "Run-Test/Idle", [ir_load("TEST_MODE"), dr_scan("TEST_MODE", 1)]),
        ("test mode off", "Run-Test/Idle", [ir_load("TEST_MODE"), dr_scan("TEST_MODE", 0)]),
        ("start BIST", "Run-Test/Idle", [ir_load("BIST_START"), dr_scan("BIST_START", 1)]),
        ("read BIST status", "Run-Test/Idle", [ir_load("BIST_STATUS"), dr_scan("BIST_STATUS", 0)]),
        ("poll BIST status", "Run-Test/Idle with BIST_STATUS loaded", [dr_scan("BIST_STATUS", 0)]),
    ]
    sequences = []
    for name, start, parts in plans:
        state = "TEST_LOGIC_RESET" if parts[0][0] == "reset" else "RUN_TEST_IDLE"
        steps = []
        for kind, length, tdi_bits, tdo_bits in parts:
            done, state = run_recipe(tap, state, RECIPES[kind], length, tdi_bits, tdo_bits)
            steps.extend(done)
        if state != "RUN_TEST_IDLE":
            raise InputError(f"sequence {name} ends in {state_label(state)}, not Run-Test/Idle")

        # Leave TDO open during a reset, which may start in a shift state
        if parts[0][0] == "reset":
            steps = [(step[0], step[1], step[2], "x", step[4]) for step in steps]
        sequences.append({"name": name, "start": start, "steps": steps})
    return sequences


# BIST logs

def read_bench_log(path):
    text = read_text(path, "bench log")
    figure = re.search(r"^FIGURE bist_cycles (\d+)\s*$", text, re.M)
    if not figure:
        raise InputError(f"bench log {path} has no 'FIGURE bist_cycles' line")
    if not re.search(r"^BENCH PASS\s*$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        raise InputError(f"bench log {path} does not end in BENCH PASS")
    header = re.search(r"^coucal_tb: test bist, seed (\d+), clk period ([\d.]+) ns", text, re.M)
    if not header:
        raise InputError(f"bench log {path} is not a log of the bist test")
    return {"cycles": int(figure.group(1)), "fail": None}


def read_gates_log(path):
    text = read_text(path, "gate-level BIST log")
    figure = re.search(r"^bist_gates: bist_cycles (\d+) \(limit (\d+)\)\s*$", text, re.M)
    if not figure:
        raise InputError(f"gate-level BIST log {path} has no 'bist_gates: bist_cycles' line")
    status = re.search(r"^bist_gates: BIST_STATUS fail ([0-9a-fA-F]+), running ([01]), done ([01])\s*$", text, re.M)
    if not status:
        raise InputError(f"gate-level BIST log {path} has no final BIST_STATUS line")
    if not re.search(r"^BIST PASS\s*$", text, re.M) or re.search(r"^BIST FAIL", text, re.M):
        raise InputError(f"gate-level BIST log {path} does not show BIST PASS")
    cells = {}
    for level, count in re.findall(r"^bist_gates: (top|bank) .*, (\d+) cells", text, re.M):
        cells[level] = int(count)
    if sorted(cells) != ["bank", "top"]:
        raise InputError(f"gate-level BIST log {path} does not give the cell counts of its netlists")
    return {"cycles": int(figure.group(1)), "limit": int(figure.group(2)), "fail": int(status.group(1), 16),
            "cells": cells}


def read_scan_log(path):
    text = read_text(path, "scan shift log")
    lengths = {}
    found = re.findall(r"^scan: chain (\d+) shifts through (\d+) flops(, inverted)?", text, re.M)
    for chain, length, inverted in found:
        lengths[int(chain)] = (int(length), bool(inverted))
    if not re.search(r"^SCAN PASS\s*$", text, re.M):
        raise InputError(f"scan shift log {path} does not show SCAN PASS")
    if sorted(lengths) != list(range(CHAINS)):
        raise InputError(f"scan shift log {path} gives lengths for {len(lengths)} chains, not {CHAINS}")
    return lengths


def cell_count(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        return sum(1 for line in handle if re.match(r" *[A-Za-z0-9_]*ASAP7_75t", line))


# Output

def shown_path(path, root):
    real = os.path.realpath(path)
    build = os.path.realpath(os.path.join(root, "build"))
    if real.startswith(build + os.sep):
        return os.path.join("build", os.path.relpath(real, build))
    if real.startswith(os.path.realpath(root) + os.sep):
        return os.path.relpath(real, os.path.realpath(root))
    return path


def table(header, rows):
    return {"header": header, "rows": rows}


def write_tables(out, tables):
    os.makedirs(out, exist_ok=True)
    for name, content in tables.items():
        target = os.path.join(out, name)
        with open(target + ".new", "w", newline="") as handle:
            handle.write(f"# Generated by {GENERATOR}\n")
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(content["header"])
            writer.writerows(content["rows"])
        os.replace(target + ".new", target)
        progress(f"wrote {target} ({len(content['rows'])} rows)")


def scan_tables(chains, simulated):
    rows = []
    summary = []
    for chain in chains:
        flop = 0
        per_level = {"top": 0}
        per_level.update({f"u_bank{bank}": 0 for bank in range(BANKS)})
        for position, element in enumerate(chain["elements"], start=1):
            if element["kind"] == "flop":
                flop += 1
                per_level[level_of(element["instance"])] += 1
            rows.append([chain["chain"], position, flop if element["kind"] == "flop" else "", element["instance"],
                         element["kind"], element["clock"], element["edge"], element["root"],
                         int(element["inverted"])])
        inverted = sum(element["inverted"] for element in chain["elements"]) % 2 == 1
        lockups = len(chain["elements"]) - flop
        length, simulated_inverted = simulated[chain["chain"]]
        if (length, simulated_inverted) != (flop, inverted):
            raise InputError(f"chain {chain['chain']}: traced {flop} flops{' inverted' if inverted else ''}, the shift "
                             f"simulation {length}{' inverted' if simulated_inverted else ''}")
        summary.append([chain["chain"], chain["scan_in"], chain["scan_out"], flop,
                        *[per_level[level] for level in ["top"] + [f"u_bank{bank}" for bank in range(BANKS)]],
                        lockups, "yes" if inverted else "no", length])
    return (table(["chain", "position", "flop", "instance", "kind", "clock", "edge", "clock root", "inverted"], rows),
            table(["chain", "scan in", "scan out", "flops", "top", "u_bank0", "u_bank1", "u_bank2", "u_bank3",
                   "lockup latches", "inverted", "simulated"], summary))


def tap_tables(tap, status, memories, sequences):
    ir = tap["ir_length"]
    codes = []
    for name in sorted(tap["instructions"], key=lambda label: tap["params"][label][0]):
        capture = re.sub(r"_(synced|stable)\b", "", tap["captures"].get(name, "0"))
        capture = re.sub(r"(\w+)\s*\?\s*(\w+)\s*:\s*\d+'d0", r"\2 if \1 else 0", capture)
        if name == "IDCODE":
            capture = f"0x{tap['idcode']:08X}"
        codes.append([format(tap["params"][name][0], f"0{ir}b"), name, tap["lengths"][name], capture,
                      tap["updates"].get(name, "")])
    bypass = [format(code, f"0{ir}b") for code in tap["bypass_codes"]]
    runs = []
    for code in bypass:
        value = int(code, 2)
        if runs and int(runs[-1][-1], 2) == value - 1:
            runs[-1].append(code)
        else:
            runs.append([code])
    listed = " and ".join(run[0] if len(run) == 1 else f"{run[0]} to {run[-1]}" for run in runs)
    codes.append([listed, "BYPASS", tap["lengths"]["default"], "0", ""])

    bits = []
    fail_index = 0
    for bit, (field, index) in enumerate(status):
        memory, master = "", ""
        if field.startswith("fail["):
            memory, master, _ = memories[index]
            fail_index += 1
        bits.append([bit, field, memory, master])
    if fail_index != len(memories):
        raise InputError(f"BIST_STATUS holds {fail_index} fail bits for {len(memories)} memories")

    summary = []
    steps = []
    for sequence in sequences:
        tms = "".join(str(step[1]) for step in sequence["steps"])
        tdi = "".join(str(step[2]) for step in sequence["steps"])
        tdo = "".join(step[3] if step[3] in ("0", "1") else "x" for step in sequence["steps"])
        summary.append([sequence["name"], sequence["start"], len(sequence["steps"]), tms, tdi, tdo])
        for cycle, (state, tms_bit, tdi_bit, tdo_bit, following) in enumerate(sequence["steps"], start=1):
            steps.append([sequence["name"], cycle, state_label(state), tms_bit, tdi_bit, tdo_bit,
                          state_label(following)])
    return (table(["code", "instruction", "register bits", "captures", "update"], codes),
            table(["bit", "field", "memory instance", "macro"], bits),
            table(["sequence", "starts in", "TCK cycles", "TMS", "TDI", "TDO"], summary),
            table(["sequence", "cycle", "state", "TMS", "TDI", "TDO", "next state"], steps))


def main():
    parser = argparse.ArgumentParser(description="Scan, TAP and BIST data for the test group")
    parser.add_argument("--top", required=True, help="routed netlist of coucal_pcl")
    parser.add_argument("--bank", required=True, help="routed netlist of probe_bank")
    parser.add_argument("--scan-log", required=True, help="scripts/scan_shift.sh log of the same netlists")
    parser.add_argument("--bench-log", required=True, help="bench log of the bist test on the RTL")
    parser.add_argument("--gates-log", required=True, help="scripts/bist_gates.sh log of the same netlists")
    parser.add_argument("--out", required=True, help="folder for the tables")
    arguments = parser.parse_args()
    root = os.path.realpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

    try:
        # Read the logs first, since they are quick to reject
        bench = read_bench_log(arguments.bench_log)
        progress(f"bench: {bench['cycles']} cycles in {arguments.bench_log}")
        gates = read_gates_log(arguments.gates_log)
        progress(f"gates: {gates['cycles']} cycles, fail bits {gates['fail']:06x}, in {arguments.gates_log}")
        simulated = read_scan_log(arguments.scan_log)
        progress(f"scan shift log: {len(simulated)} chains in {arguments.scan_log}")

        # Trace the chains
        top, bank = load_netlists(arguments.top, arguments.bank)
        chains = trace_chains(top, bank)
        add_roots(chains, top, bank)
        problems, flops_top, flops_bank = check_chains(chains, top, bank)
        for problem in problems:
            print(f"test_data: ERROR: {problem}", file=sys.stderr)
        if problems:
            raise InputError(f"{len(problems)} problems in the scan chains")
        progress(f"chains hold every scan flop: {flops_top} at the top and {flops_bank} in each bank")
        for label, level in (("top", top), ("bank", bank)):
            plain = [name for name, (master, _) in level.instances.items()
                     if top.cells.get(master, {}).get("kind") == "flop"]
            units = sorted({name.split(".")[0] for name in plain})
            progress(f"{len(plain)} flops outside the chains in the {label}: {', '.join(units) or 'none'}")

        # Read the TAP and the fail bits
        tap = read_tap(root)
        checked = check_constants(root, tap)
        progress(f"TAP: {tap['ir_length']}-bit instructions, {len(tap['instructions'])} named, IDCODE "
                 f"0x{tap['idcode']:08X}, {checked} testbench constants agree")
        bench_checks = check_testbenches(root, tap)
        progress(f"TAP: testbench sequences agree ({len(bench_checks)} checks)")
        status = status_fields(tap)
        memories = fail_map(root, top, bank)
        progress(f"BIST_STATUS: {len(status)} bits, {len(memories)} memories found in the netlists")
        sequences = tap_sequences(tap, status)

        # Tie the BIST log to these netlists by their cell counts
        for level, path in (("top", arguments.top), ("bank", arguments.bank)):
            if cell_count(path) != gates["cells"][level]:
                raise InputError(f"the gate-level BIST log counts {gates['cells'][level]} cells in the {level} netlist, "
                                 f"{path} has {cell_count(path)}")
        progress(f"gate-level BIST log ran on netlists of the same size ({gates['cells']['top']} and "
                 f"{gates['cells']['bank']} cells)")

        # Build the tables
        chain_table, summary_table = scan_tables(chains, simulated)
        progress("scan lengths and inversion agree with the shift simulation")

        codes, bits, sequence_table, steps = tap_tables(tap, status, memories, sequences)
        times = []
        for run, log, figure in (("bench, RTL", arguments.bench_log, bench),
                                 ("gates, routed netlists", arguments.gates_log, gates)):
            failing = "not logged"
            if figure["fail"] is not None:
                failing = "none" if figure["fail"] == 0 else f"{figure['fail']:06x}"
            times.append([run, shown_path(log, root), figure["cycles"], f"{figure['cycles'] / CORE_MHZ:.2f}", failing])
        bist_table = table(["run", "log", "cycles", "time at 1.2 GHz (us)", "failing memories"], times)
    except InputError as error:
        print(f"test_data: ERROR: {error}", file=sys.stderr)
        return 1
    except (KeyError, IndexError, ValueError) as error:
        print(f"test_data: ERROR: an input has a form this script does not read ({type(error).__name__}: {error})",
              file=sys.stderr)
        return 1

    write_tables(arguments.out, {
        "scan_chains.csv": chain_table,
        "scan_summary.csv": summary_table,
        "tap_codes.csv": codes,
        "tap_status_bits.csv": bits,
        "tap_sequences.csv": sequence_table,
        "tap_steps.csv": steps,
        "bist_time.csv": bist_table,
    })
    progress("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
