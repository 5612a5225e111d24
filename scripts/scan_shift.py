#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chains traced and shifted in a netlist
# ============================================================================

import argparse
import glob
import os
import re
import shlex
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "scan", "scan_shift_tb.sv")
FLAVOURS = ("R", "L", "SL")
CELL_FILES = ("SEQ_RVT_TT_220101", "SIMPLE_RVT_TT_201020", "INVBUF_RVT_TT_201020",
              "AO_RVT_TT_201020", "OA_RVT_TT_201020")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell and macro models
# ----------------------------------------------------------------------------
def read_cell_pins(path, masters):
    """Adds the input and output pins of each module in a kit model file."""
    name = None
    for line in open(path):
        words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*", line)
        if not words:
            continue
        if words[0] == "module":
            name = words[1]
            masters[name] = {"inputs": [], "outputs": []}
        elif words[0] == "endmodule":
            name = None
        elif name and words[0] in ("input", "output") and line.strip().endswith(";"):
            masters[name][words[0] + "s"] += words[1:]


def flavour_copy(source, target, flavour):
    """Writes a kit model file with its cells renamed to another Vt flavour.

    The primitives are left out, because the original file defines them."""
    text = open(source).read()
    text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
    text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text)
    with open(target, "w") as file:
        file.write(text)


def macro_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), flags=re.M))
    return names


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]|\S")


def tokens_of(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.module = None
        self.read(path)

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def read(self, path):
        tokens = tokens_of(path)
        position = 0
        modules = 0

        def take(expected=None):
            nonlocal position
            if position >= len(tokens):
                raise Unreadable("netlist ends inside a statement")
            token = tokens[position]
            position += 1
            if expected is not None and token != expected:
                raise Unreadable("expected '%s', found '%s' near token %d" % (expected, token, position))
            return token

        def net_reference():
            token = take()
            if token == "{":
                members = [net_reference()]
                while take() == ",":
                    members.append(net_reference())
                return tuple(members)
            if "'" in token:
                return token
            name = token.lstrip("\\")
            if tokens[position] == "[":
                take("[")
                index = take()
                take("]")
                name = "%s[%s]" % (name, index)
            return name

        while position < len(tokens):
            word = take()
            if word == "module":
                modules += 1
                self.module = take().lstrip("\\")
                while take() != ";":
                    pass
            elif word == "endmodule":
                continue
            elif word in ("input", "output", "inout", "wire"):
                width = None
                if tokens[position] == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    width = (msb, lsb)
                names = []
                while True:
                    names.append(take().lstrip("\\"))
                    if take() == ";":
                        break
                if word in ("input", "output", "inout"):
                    for name in names:
                        self.ports[name] = (word, width)
            elif word == "assign":
                left = net_reference()
                take("=")
                right = net_reference()
                take(";")
                if isinstance(left, tuple) or isinstance(right, tuple):
                    raise Unreadable("concatenation in an assignment near token %d" % position)
                if "'" not in left and "'" not in right:
                    self.alias[self.find(left)] = self.find(right)
            else:
                master = word
                name = take().lstrip("\\")
                take("(")
                pins = {}
                while tokens[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = None if tokens[position] == ")" else net_reference()
                    take(")")
                    if tokens[position] == ",":
                        take(",")
                take(")")
                take(";")
                self.instances[name] = (master, pins)
        if modules != 1:
            raise Unreadable("%d modules, a flat netlist has one" % modules)

    def port_bits(self, name):
        if name not in self.ports:
            return []
        width = self.ports[name][1]
        if width is None:
            return [name]
        low, high = min(width), max(width)
        return ["%s[%d]" % (name, index) for index in range(low, high + 1)]


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
def trace_chains(netlist, masters):
    faults = []
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        if master not in masters:
            continue
        for pin, net in pins.items():
            if isinstance(net, str) and pin in masters[master]["inputs"]:
                loads.setdefault(netlist.find(net), []).append((name, pin))

    def is_scan_flop(master):
        pins = masters[master]
        return "SI" in pins["inputs"] and "CLK" in pins["inputs"] and \
            ("QN" in pins["outputs"] or "Q" in pins["outputs"])

    def repeater(master):
        """Polarity of a buffer or inverter, or None for any other cell."""
        pins = masters[master]
        if len(pins["inputs"]) != 1 or len(pins["outputs"]) != 1:
            return None
        if master.startswith("INV"):
            return 1
        if master.startswith(("BUF", "HB")):
            return 0
        return None

    scan_in = netlist.port_bits("scan_in")
    scan_out = netlist.port_bits("scan_out")
    if not scan_in or len(scan_in) != len(scan_out):
        raise Unreadable("scan_in has %d bits and scan_out %d" % (len(scan_in), len(scan_out)))
    outputs = {netlist.find(bit): index for index, bit in enumerate(scan_out)}

    def next_stops(net):
        """Flop scan inputs and scan outputs reached through buffers and inverters."""
        stops = []
        queue = [(netlist.find(net), 0)]
        seen = set()
        while queue:
            net, polarity = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                stops.append(("port", outputs[net], polarity))
            for name, pin in loads.get(net, []):
                master, pins = netlist.instances[name]
                if pin == "SI" and is_scan_flop(master):
                    stops.append(("flop", name, polarity))
                    continue
                step = repeater(master)
                if step is None:
                    continue
                output = pins.get(masters[master]["outputs"][0])
                if isinstance(output, str):
                    queue.append((netlist.find(output), polarity ^ step))
        return stops

    chains = []
    chained = set()
    for index, bit in enumerate(scan_in):
        flops = []
        polarity = 0
        end = None
        net = bit
        while True:
            stops = next_stops(net)
            if not stops:
                where = "after %s" % flops[-1] if flops else "at its input"
                faults.append("chain %d breaks %s, %d flops in" % (index, where, len(flops)))
                break
            if len(stops) > 1:
                names = ", ".join(str(stop[1]) for stop in stops[:3])
                faults.append("chain %d forks after %d flops, to %s" % (index, len(flops), names))
                break
            kind, stop, step = stops[0]
            polarity ^= step
            if kind == "port":
                end = stop
                if stop != index:
                    faults.append("chain %d ends on scan_out[%d]" % (index, stop))
                break
            if stop in chained:
                faults.append("chain %d reaches %s a second time" % (index, stop))
                break
            chained.add(stop)
            flops.append(stop)
            master, pins = netlist.instances[stop]
            if "QN" in masters[master]["outputs"]:
                polarity ^= 1
                net = pins.get("QN")
            else:
                net = pins.get("Q")
            if net is None:
                faults.append("chain %d stops at %s, whose output is open" % (index, stop))
                break
        chains.append({"flops": flops, "invert": polarity, "end": end})
        if not flops:
            faults.append("chain %d holds no flop" % index)

    ends = [chain["end"] for chain in chains]
    for index in range(len(scan_out)):
        if ends.count(index) != 1:
            faults.append("scan_out[%d] is reached by %d chains" % (index, ends.count(index)))
    scan_flops = [name for name, (master, _) in netlist.instances.items()
                  if master in masters and is_scan_flop(master)]
    return chains, faults, len(scan_flops)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def write_header(path, chains):
    lengths = ", ".join(str(max(1, len(chain["flops"]))) for chain in chains)
    inverts = ", ".join("1'b%d" % chain["invert"] for chain in chains)
    with open(path, "w") as file:
        file.write("// Written by scripts/scan_shift.py from the netlist's chains\n")
        file.write("localparam int CHAINS = %d;\n" % len(chains))
        file.write("localparam int LENGTH [CHAINS] = '{%s};\n" % lengths)
        file.write("localparam bit INVERT [CHAINS] = '{%s};\n" % inverts)


def simulate(netlist_path, chains, build, cells, models, simulator, time_limit):
    """Runs the shift bench, and returns 0 on a pass, 1 on a mismatch, 2 on no result."""
    cell_dir = os.path.join(build, "cells")
    os.makedirs(cell_dir, exist_ok=True)
    write_header(os.path.join(build, "scan_chains.svh"), chains)

    libraries = []
    for name in CELL_FILES:
        source = os.path.join(cells, "asap7sc7p5t_%s.v" % name)
        if not os.path.isfile(source):
            print("scan-shift: missing kit cells %s" % source)
            return 2
        libraries.append(source)
        for flavour in FLAVOURS[1:]:
            target = os.path.join(cell_dir, "%s_%s.v" % (name, flavour))
            flavour_copy(source, target, flavour)
            libraries.append(target)
    physical = os.path.join(cells, "empty.v")
    if os.path.isfile(physical):
        libraries.append(physical)

    files = os.path.join(build, "files.f")
    with open(files, "w") as file:
        file.write("+incdir+%s\n" % build)
        for path in [BENCH, os.path.abspath(netlist_path)] + models:
            file.write(path + "\n")
        for path in libraries:
            file.write("-v %s\n" % path)

    log = os.path.join(build, "shift.log")
    command = shlex.split(simulator) + ["-f", files]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=build,
                                    timeout=time_limit).returncode
    except subprocess.TimeoutExpired:
        print("scan-shift: the simulation ran past %d s, see %s" % (time_limit, log))
        return 2
    except OSError as error:
        print("scan-shift: the simulator did not start (%s)" % error)
        return 2

    lines = open(log, errors="replace").read().splitlines()
    results = [line for line in lines if line.startswith("scan:")]
    for line in results:
        print(line)
    if any(line.startswith("scan: FAIL") for line in results):
        return 1
    if status == 0 and any(line.startswith("scan: PASS") for line in results):
        return 0
    for line in lines[-15:]:
        print("    " + line)
    print("scan-shift: the simulation gave no result (exit %d), see %s" % (status, log))
    return 2


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check(netlist_path, build, cells, models, simulator, time_limit):
    """Traces and shifts, and returns 0 on a pass, 1 on a failed check, 2 on no result."""
    os.makedirs(build, exist_ok=True)
    masters = {}
    for name in CELL_FILES + ("empty",):
        path = os.path.join(cells, "asap7sc7p5t_%s.v" % name if name != "empty" else "empty.v")
        if not os.path.isfile(path):
            print("scan-shift: missing kit cells %s" % path)
            return 2
        read_cell_pins(path, masters)
    for master in list(masters):
        for flavour in FLAVOURS[1:]:
            masters[re.sub(r"_R$", "_" + flavour, master)] = masters[master]
    macros = macro_names(models)

    try:
        netlist = Netlist(netlist_path)
    except (OSError, Unreadable) as error:
        print("scan-shift: %s cannot be read: %s" % (netlist_path, error))
        return 2
    unknown = sorted({master for master, _ in netlist.instances.values()} - set(masters) - macros)
    if unknown:
        print("scan-shift: no model for %s" % ", ".join(unknown[:5]))
        return 2
    try:
        chains, faults, scan_flops = trace_chains(netlist, masters)
    except Unreadable as error:
        print("scan-shift: %s" % error)
        return 2

    with open(os.path.join(build, "chains.txt"), "w") as file:
        for index, chain in enumerate(chains):
            file.write("chain %d %d flops %s\n" % (index, len(chain["flops"]),
                                                   "inverted" if chain["invert"] else "direct"))
            for flop in chain["flops"]:
                file.write("  %s\n" % flop)
    lengths = [len(chain["flops"]) for chain in chains]
    print("scan-shift: %s" % netlist_path)
    print("scan-shift: %d chains traced, %d to %d flops, %d of %d scan flops on chains" %
          (len(chains), min(lengths), max(lengths), sum(lengths), scan_flops))
    for fault in faults:
        print("scan-shift: trace: %s" % fault)

    result = simulate(netlist_path, chains, build, cells, models, simulator, time_limit)
    if result == 2:
        print("FAIL")
        return 2
    if result == 1 or faults:
        print("FAIL")
        return 1
    print("PASS")
    return 0


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
def set_scan_input(text, flop, net):
    """Connects the scan input of one flop to another net."""
    pattern = re.compile(r"(\s%s\s*\([^;]*?\.SI\()([^()]*)(\))" % re.escape(flop_token(flop)), re.S)
    text, count = pattern.subn(lambda m: m.group(1) + net + m.group(3), text, count=1)
    if count != 1:
        raise Unreadable("no scan input of %s in the netlist" % flop)
    return text


def scan_input_of(text, flop):
    match = re.search(r"\s%s\s*\([^;]*?\.SI\(([^()]*)\)" % re.escape(flop_token(flop)), text, re.S)
    if not match:
        raise Unreadable("no scan input of %s in the netlist" % flop)
    return match.group(1)


def flop_token(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else "\\" + name + " "


def selftest(netlist_path, build, cells, models, simulator, time_limit):
    print("Self-test: the netlist as built must pass")
    if check(netlist_path, os.path.join(build, "as_built"), cells, models, simulator, time_limit):
        print("Self-test failed: the netlist as built does not pass")
        return 1
    chains = []
    with open(os.path.join(build, "as_built", "chains.txt")) as file:
        for line in file:
            if line.startswith("chain"):
                chains.append([])
            else:
                chains[-1].append(line.strip())
    text = open(netlist_path).read()

    # A flop in mid-chain has its scan input tied low, and two chains swap
    # their tails at the same depth.
    broken = chains[2][len(chains[2]) // 2]
    first = chains[0][len(chains[0]) // 2]
    second = chains[1][len(chains[1]) // 2]
    cases = {
        "broken": set_scan_input(text, broken, "1'b0"),
        "reordered": set_scan_input(set_scan_input(text, first, scan_input_of(text, second)),
                                    second, scan_input_of(text, first)),
    }
    missed = []
    for name, damaged in cases.items():
        folder = os.path.join(build, name)
        os.makedirs(folder, exist_ok=True)
        path = os.path.join(folder, "damaged.v")
        with open(path, "w") as file:
            file.write(damaged)
        print("\nSelf-test: a copy %s in chains 0 to 2 must fail" % name)
        result = check(path, folder, cells, models, simulator, time_limit)
        log = open(os.path.join(folder, "shift.log"), errors="replace").read()
        if result != 1 or "scan: FAIL" not in log:
            missed.append(name)
        os.remove(path)
    print()
    if missed:
        print("Self-test failed: the simulation passed a copy %s" % " and ".join(missed))
        return 1
    print("Self-test passed: the simulation failed every damaged copy")
    return 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist, traced and shifted")
    parser.add_argument("--netlist", required=True, help="stitched netlist, placement or later")
    parser.add_argument("--build", required=True, help="folder for the bench's files and logs")
    parser.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--models", nargs="*", default=sorted(glob.glob(os.path.join(ROOT, "models", "*.sv"))),
                        help="macro models")
    parser.add_argument("--time-limit", type=int, default=900, help="seconds for one simulation")
    parser.add_argument("--selftest", action="store_true", help="damage copies and expect failures")
    args = parser.parse_args()

    simulator = os.environ.get("SIM", "")
    if not simulator:
        print("scan-shift: SIM names no simulator command")
        print("FAIL")
        return 2
    if not os.path.isfile(args.netlist):
        print("scan-shift: missing %s" % args.netlist)
        print("FAIL")
        return 2
    build = os.path.abspath(args.build)
    if os.path.isdir(build):
        shutil.rmtree(build)
    if args.selftest:
        return selftest(args.netlist, build, args.cells, args.models, simulator, args.time_limit)
    return check(args.netlist, build, args.cells, args.models, simulator, args.time_limit)


if __name__ == "__main__":
    sys.exit(main())
