#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional ECO patch from a new netlist
# ============================================================================

import argparse
import gzip
import math
import random
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock_pins = set()


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        direction = None
        depth = 0
        cell_depth = pin_depth = -1
        with open_text(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                    cell_depth = depth
                match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match and cell is not None:
                    pin = match.group(2)
                    pin_depth = depth
                    direction = None
                if cell is not None and re.match(r"(ff|latch|statetable|memory)\s*[\(\{]", text):
                    cell.sequential = True
                if cell is not None and "clock_gating_integrated_cell" in text:
                    cell.sequential = True
                if pin is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", text)
                    if match:
                        direction = match.group(1)
                        if direction == "input":
                            cell.inputs.append(pin)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match and direction == "output":
                        cell.outputs[pin] = match.group(1)
                    if re.match(r"clock\s*:\s*true", text):
                        cell.clock_pins.add(pin)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    if direction == "output" and pin not in cell.outputs:
                        cell.outputs[pin] = None
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def compile_function(text):
    """Liberty Boolean function to a Python expression over big integers"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        token = take()
        if token == "!":
            value = f"(~{parse_unary()} & M)"
        elif token == "(":
            value = parse_or()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(~{value} & M)"
        return value

    expression = parse_or()
    return eval(f"lambda v, M: {expression}")


# ----------------------------------------------------------------------------
# Gate netlists
# ----------------------------------------------------------------------------
def pin_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        self.read(path)
        self.drivers = {}
        self.loads = defaultdict(list)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        identifier = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
        statements = re.split(r";", text)
        for statement in statements:
            statement = statement.strip()
            if not statement or statement.startswith("module") or statement.startswith("endmodule"):
                statement = statement.replace("endmodule", "").strip()
                if not statement or statement.startswith("module"):
                    continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "wire", "inout"):
                match = re.match(r"(input|output|wire|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
                names = [name.strip() for name in match.group(5).split(",") if name.strip()]
                if head in ("input", "output"):
                    for name in names:
                        name = name.lstrip("\\").strip()
                        if match.group(2):
                            high, low = int(match.group(3)), int(match.group(4))
                            step = 1 if high >= low else -1
                            bits = [f"{name}[{index}]" for index in range(low, high + step, step)]
                        else:
                            bits = [name]
                        (self.inputs if head == "input" else self.outputs).extend(bits)
                continue
            if head == "assign":
                match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
                self.aliases[self.net_name(match.group(1))] = self.net_name(match.group(2))
                continue
            match = re.match(r"([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise SystemExit(f"eco_patch: cannot read statement in {path}: {statement[:120]}")
            master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
                if net.startswith("{"):
                    bits = [bit for bit in net.strip("{} \n").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = self.net_name(bit)
                elif net:
                    pins[pin] = self.net_name(net)
            self.instances[name] = (master, pins)

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith("\\"):
            text = text[1:].strip()
        match = re.match(r"\d*'b([01])$", text)
        if match:
            return f"<const{match.group(1)}>"
        return re.sub(r"\s+", "", text)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net

    def connect(self, cells):
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None and not pins:
                continue
            if cell is None:
                raise SystemExit(f"eco_patch: no Liberty cell for {master} ({name})")
            for pin, net in list(pins.items()):
                net = self.resolve(net)
                pins[pin] = net
                if pin_base(pin) in cell.outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.outputs:
            self.loads[self.resolve(port)].append(("<port>", port))


# ----------------------------------------------------------------------------
# Random simulation
# ----------------------------------------------------------------------------
# Each source (input port, output of a register, clock gate or macro) gets
# the same random words in both netlists, keyed by its name. Blocks of the
# words lean towards 0 or 1, so that wide AND and OR terms also toggle.
WORDS = 32
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1
LEANS = [0, 0, 1, -1, 2, -2, 3, -3, 0, 1, -1, 2, -2, 4, -4, 0] * 2


def source_value(key, held):
    if key in held:
        return MASK if held[key] else 0
    generator = random.Random(key)
    value = 0
    for lean in LEANS:
        word = generator.getrandbits(64)
        for _ in range(abs(lean)):
            other = generator.getrandbits(64)
            word = word | other if lean > 0 else word & other
        value = (value << 64) | word
    return value


def simulate(netlist, cells, held):
    values = {"<const0>": 0, "<const1>": MASK}
    for port in netlist.inputs:
        values[port] = source_value("port:" + port, held)
    pending = {}
    ready = []
    for name, (master, pins) in netlist.instances.items():
        if master not in cells:
            continue
        cell = cells[master]
        if cell.sequential or any(function is None for function in cell.outputs.values()):
            for pin, net in pins.items():
                if pin_base(pin) in cell.outputs:
                    values[net] = source_value(f"out:{name}/{pin}", held)
            continue
        needed = [pins[pin] for pin in cell.inputs if pin in pins]
        pending[name] = len(needed)
        if not needed:
            ready.append(name)
    waiting = defaultdict(list)
    for name, count in pending.items():
        master, pins = netlist.instances[name]
        for pin in cells[master].inputs:
            if pin in pins:
                waiting[pins[pin]].append(name)
    for net in list(values):
        for name in waiting.get(net, []):
            pending[name] -= 1
            if pending[name] == 0:
                ready.append(name)
    functions = {}
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        master, pins = netlist.instances[name]
        cell = cells[master]
        inputs = {pin: values.get(pins.get(pin), 0) for pin in cell.inputs}
        for pin, function in cell.outputs.items():
            if pin not in pins:
                continue
            key = (master, pin)
            if key not in functions:
                functions[key] = compile_function(function)
            net = pins[pin]
            values[net] = functions[key](inputs, MASK)
            for load in waiting.get(net, []):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
    unsettled = [name for name, count in pending.items() if count > 0]
    netlist.order = order
    netlist.functions = functions
    return values, unsettled


# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
def sinks(netlist, cells):
    """Data pins of registers, clock gates and macros, and output ports"""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        if master not in cells:
            continue
        cell = cells[master]
        if not (cell.sequential or any(function is None for function in cell.outputs.values())):
            continue
        for pin, net in pins.items():
            base = pin_base(pin)
            if base in cell.inputs and base not in cell.clock_pins:
                found[(name, pin)] = net
    for port in netlist.outputs:
        found[("<port>", port)] = netlist.resolve(port)
    return found


def evaluate(netlist, cells, name, values):
    master, pins = netlist.instances[name]
    cell = cells[master]
    inputs = {pin: values.get(pins.get(pin), 0) for pin in cell.inputs}
    result = {}
    for pin in cell.outputs:
        if pin in pins:
            key = (master, pin)
            if key not in netlist.functions:
                netlist.functions[key] = compile_function(cell.outputs[pin])
            result[pins[pin]] = netlist.functions[key](inputs, MASK)
    return result


def is_gate(netlist, cells, name):
    master = netlist.instances[name][0]
    cell = cells.get(master)
    return cell is not None and not cell.sequential and all(function is not None for function in cell.outputs.values())


def fanout_gates(netlist, cells, start):
    """Combinational gates reached from the gates in start, in evaluation order"""
    seen = set()
    stack = list(start)
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        master, pins = netlist.instances[name]
        for pin, net in pins.items():
            if pin_base(pin) in cells[master].outputs:
                for load, _ in netlist.loads.get(net, []):
                    if load != "<port>" and load not in seen and is_gate(netlist, cells, load):
                        stack.append(load)
    return sorted(seen, key=netlist.position.__getitem__)


def fanin_gates(netlist, cells, nets, depth):
    found = set()
    frontier = list(nets)
    for _ in range(depth):
        following = []
        for net in frontier:
            driver = netlist.drivers.get(net)
            if driver is None or not is_gate(netlist, cells, driver[0]) or driver[0] in found:
                continue
            found.add(driver[0])
            master, pins = netlist.instances[driver[0]]
            following.extend(pins[pin] for pin in cells[master].inputs if pin in pins)
        frontier = following
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--ignore", nargs="*", default=[])
    parser.add_argument("--focus", nargs="+", required=True)
    parser.add_argument("--depth", type=int, default=2)
    parser.add_argument("--trace", default="")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    held = {}
    for item in arguments.hold:
        name, value = item.split("=")
        held["port:" + name] = int(value)

    frozen = Netlist(arguments.frozen)
    frozen.connect(cells)
    new = Netlist(arguments.new)
    new.connect(cells)
    frozen_values, frozen_unsettled = simulate(frozen, cells, held)
    new_values, new_unsettled = simulate(new, cells, held)
    report = open(arguments.report, "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    say(f"frozen netlist: {len(frozen.instances)} cells, {len(frozen_unsettled)} not settled")
    say(f"new netlist:    {len(new.instances)} cells, {len(new_unsettled)} not settled")
    if frozen_unsettled or new_unsettled:
        raise SystemExit("eco_patch: a combinational loop or an undriven input left cells without a value")
    frozen.position = {name: index for index, name in enumerate(frozen.order)}

    # Changed sinks: by register, clock gate, macro or port name
    frozen_sinks = sinks(frozen, cells)
    new_sinks = sinks(new, cells)
    ignored = lambda key: any(re.fullmatch(pattern.replace("*", ".*"), key[1] if key[0] == "<port>" else key[0])
                              for pattern in arguments.ignore)
    changed = {}
    for key, net in sorted(new_sinks.items()):
        if key not in frozen_sinks:
            raise SystemExit(f"eco_patch: {key[0]}/{key[1]} of the new netlist is not in the frozen one")
        if ignored(key):
            continue
        if new_values[net] != frozen_values[frozen_sinks[key]]:
            changed[key] = new_values[net]
    say(f"sinks: {len(new_sinks)}, changed: {len(changed)}")
    for name, pin in sorted(changed):
        say(f"  changed {name}/{pin}")

    # Functions of the new cones that the frozen netlist already has
    by_value = defaultdict(list)
    for net, value in frozen_values.items():
        if not net.startswith("<"):
            by_value[value].append(net)
    new_cone = fanin_gates(new, cells, [new_sinks[key] for key in changed], 1000)
    ingredients = {}
    for name in new_cone:
        master, pins = new.instances[name]
        for pin in cells[master].inputs:
            net = pins.get(pin)
            value = new_values.get(net)
            if value is not None and value in by_value:
                ingredients[value] = by_value[value]
    say(f"new cones: {len(new_cone)} gates, {len(ingredients)} functions found in the frozen netlist")

    # Rewiring: an input pin of a frozen gate in the changed cones moves to a
    # frozen net that computes one of the new cones' functions. The move that
    # mends the most changed sinks and breaks none is kept, until none helps.
    sink_nets = defaultdict(list)
    for key, net in frozen_sinks.items():
        if not ignored(key):
            wanted = new_values[new_sinks[key]] if key in new_sinks else frozen_values[net]
            sink_nets[net].append((key, wanted))
    focus = [name for name in frozen.instances
             if any(re.fullmatch(re.escape(pattern).replace("\\*", ".*"), name) for pattern in arguments.focus)]
    if not focus:
        raise SystemExit("eco_patch: no register of the frozen netlist matches --focus")
    # Candidates: inputs of the gates that the focus registers drive, through
    # inverters and buffers, each with the unit of its register. Repair and
    # remapped gates carry no unit in their names.
    nets = []
    for name in focus:
        master, pins = frozen.instances[name]
        nets.extend((net, name.split(".")[0]) for pin, net in pins.items() if pin_base(pin) in cells[master].outputs)
    focus_nets = set(net for net, _ in nets)
    candidates = []
    for _ in range(arguments.depth):
        following = []
        for net, where in nets:
            for name, pin in frozen.loads.get(net, []):
                if name != "<port>" and is_gate(frozen, cells, name):
                    candidates.append((name, pin, where))
                    master, pins = frozen.instances[name]
                    if master.startswith(("INV", "BUF", "HB")):
                        following.extend((pins[output], where) for output in cells[master].outputs if output in pins)
        nets = following
    candidates = sorted(set(candidates))
    def unit(name):
        return name.split(".")[0]

    # The focus registers' first gates in the new netlist, by unit: each is
    # an existing frozen net of the same unit with its function, or else a
    # new copy of the gate whose inputs the frozen netlist has.
    sources = []
    first = set()
    for name in new.instances:
        if not any(re.fullmatch(re.escape(pattern).replace("\\*", ".*"), name) for pattern in arguments.focus):
            continue
        master, pins = new.instances[name]
        for pin, net in pins.items():
            if pin_base(pin) in cells[master].outputs:
                first.update(load for load, _ in new.loads.get(net, []) if load != "<port>" and is_gate(new, cells, load))
    second = set()
    for name in first:
        master, pins = new.instances[name]
        for output in cells[master].outputs:
            if output in pins:
                second.update(load for load, _ in new.loads.get(pins[output], []) if load != "<port>" and is_gate(new, cells, load))
    inverter = min(name for name, cell in cells.items() if name.startswith("INVx1_") and name.endswith("_R"))

    def frozen_net(value, where):
        found = [candidate for candidate in by_value.get(value, []) if unit(candidate) == where or candidate in focus_nets]
        return min(found) if found else None

    # Each function is offered in both polarities, since the frozen netlist
    # may use the complement of what the new one computes
    for load in sorted(first | second):
        load_master, load_pins = new.instances[load]
        for output in cells[load_master].outputs:
            if output not in load_pins:
                continue
            value = new_values[load_pins[output]]
            complement_net = frozen_net(~value & MASK, unit(load))
            if complement_net:
                sources.append((unit(load), ~value & MASK, complement_net, None))
            existing = frozen_net(value, unit(load))
            if existing:
                sources.append((unit(load), value, existing, None))
                continue
            complement = frozen_net(~value & MASK, unit(load))
            if complement:
                sources.append((unit(load), value, f"<new:{load}>", (inverter, {"A": complement}, "Y")))
                continue
            inputs = {}
            for input_pin in cells[load_master].inputs:
                found = frozen_net(new_values.get(load_pins.get(input_pin)), unit(load))
                if not found:
                    break
                inputs[input_pin] = found
            else:
                sources.append((unit(load), value, f"<new:{load}>", (load_master, inputs, output)))
    plans = {item[2]: item[3] for item in sources if item[3] is not None}
    ingredients = sorted(set((item[0], item[1], item[2]) for item in sources), key=lambda item: item[2])
    say(f"focus: {len(focus)} registers, {len(ingredients)} functions of their first gates in the new netlist")
    say(f"rewiring: {len(candidates)} gate inputs behind the focus registers")

    def mismatches(values, gates, local=None):
        """Sinks behind the gates that differ, their differing vector bits, and sinks broken"""
        local = local or {}
        nets = set()
        for gate in gates:
            master, pins = frozen.instances[gate]
            nets.update(pins[pin] for pin in cells[master].outputs if pin in pins)
        count = 0
        distance = 0
        broken = 0
        for net in nets:
            value = local[net] if net in local else values.get(net)
            for key, wanted in sink_nets.get(net, []):
                if value != wanted:
                    count += 1
                    distance += bin(value ^ wanted).count("1")
                    if key not in changed:
                        broken += 1
        return count, distance, broken

    def trial(values, name, pin, net):
        master, pins = frozen.instances[name]
        old = pins[pin]
        pins[pin] = net
        gates = fanout_gates(frozen, cells, [name])
        local = {}
        lookup = lambda key: local[key] if key in local else values.get(key)
        for gate in gates:
            gate_master, gate_pins = frozen.instances[gate]
            inputs = {input_pin: lookup(gate_pins.get(input_pin)) or 0 for input_pin in cells[gate_master].inputs}
            for output_pin in cells[gate_master].outputs:
                if output_pin in gate_pins:
                    key = (gate_master, output_pin)
                    if key not in frozen.functions:
                        frozen.functions[key] = compile_function(cells[gate_master].outputs[output_pin])
                    local[gate_pins[output_pin]] = frozen.functions[key](inputs, MASK)
        pins[pin] = old
        return gates, local

    values = dict(frozen_values)
    rewires = []
    gate_plans = {}
    remaining = len(changed)
    while remaining:
        best = None
        for name, pin, where in candidates:
            current = frozen.instances[name][1][pin]
            for source_unit, value, net in ingredients:
                if source_unit != where or value == values.get(current):
                    continue
                values[net] = value
                gates, local = trial(values, name, pin, net)
                count_before, before, _ = mismatches(values, gates)
                count_after, after, broken = mismatches(values, gates, local)
                cost = 1 if net.startswith("<new:") and net not in gate_plans else 0
                score = (count_before - count_after, before - after, -cost)
                if arguments.trace and arguments.trace in name:
                    print(f"    try {name}/{pin} -> {net}: {before} -> {after}, broken {broken}")
                if broken == 0 and after < before and (best is None or score > best[0]):
                    best = (score, name, pin, net, local)
        if best is None:
            break
        (_, gain, _), name, pin, net, local = best
        old = frozen.instances[name][1][pin]
        frozen.instances[name][1][pin] = net
        frozen.loads[old].remove((name, pin))
        frozen.loads[net].append((name, pin))
        values.update(local)
        if net.startswith("<new:"):
            gate_plans[net] = True
        remaining = sum(1 for key in changed if values.get(frozen_sinks[key]) != changed[key])
        rewires.append((name, pin, old, net))
        say(f"  rewire {name}/{pin}: {old} -> {net}, {gain} vector bits mended, {remaining} sinks left")

    left = [key for key in changed if values.get(frozen_sinks[key]) != changed[key]]
    say(f"rewired pins: {len(rewires)}, changed sinks left: {len(left)}")
    with open(arguments.patch, "w") as handle:
        for net in sorted(gate_plans):
            master, inputs, output = plans[net]
            name = "eco1_" + net[5:-1].split(".")[0].replace("[", "").replace("]", "") + "_" + re.sub(r"\W", "", net[5:-1].split(".")[-1])
            connections = " ".join(f"{pin} {{{inputs[pin]}}}" for pin in sorted(inputs))
            handle.write(f"create {name} {master} {output} {{{net}}} {connections}\n")
            say(f"  new cell {name} ({master}) for {net}")
        for name, pin, old, net in rewires:
            handle.write(f"rewire {{{name}}} {pin} {{{old}}} {{{net}}}\n")
    report.close()
    if left:
        for name, pin in left:
            print(f"  not mended: {name}/{pin}")
        raise SystemExit("eco_patch: rewiring left changed sinks")


if __name__ == "__main__":
    main()
