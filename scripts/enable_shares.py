#!/usr/bin/env python3
# ============================================================================
# enable_shares.py : load-enable share of every register bank
# ============================================================================

import argparse
import collections
import csv
import json
import re
import sys

TOP = "truckee"
TEST_CLOCK = "sclk"
COUNT_TAG = "ENABLE_COUNT"
FAILURE = re.compile(r"BENCH FAIL|%Error|Assertion failed|\$error")

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
STORAGE = re.compile(r"^\$_?(a|s|al)?(dff|dlatch|ff|sr|mem)", re.I)
INVERTERS = {"$not", "$logic_not"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$mux", "$pmux", "$buf"}
CLOCK_ORDER = ("lclk", "cclk", "rclk", "sclk")

# Pins a clock passes through. The mux passes rclk on A1 and sclk on B1.
CLOCK_PINS = {
    "ICGx2_ASAP7_75t_R": ("CLK",),
    "OR2x4_ASAP7_75t_R": ("A", "B"),
    "AO22x2_ASAP7_75t_R": ("A1", "B1"),
    "INVx1_ASAP7_75t_R": ("A",),
}

CSV_COLUMNS = ["bank", "clock", "width", "enable_net", "reset_net", "share", "kind", "depth", "example_port"]


class MeasurementError(Exception):
    pass


def number(value):
    if isinstance(value, int):
        return value
    if isinstance(value, str) and value and set(value) <= {"0", "1"}:
        return int(value, 2)
    raise MeasurementError("parameter value %r is no binary number" % (value,))


# ============================================================================
# Yosys design
# ============================================================================

class Design:
    def __init__(self, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise MeasurementError("cannot read the Yosys design %s: %s" % (path, error))
        try:
            module = data["modules"][TOP]
            self.cells = module["cells"]
            self.ports = module["ports"]
            self.netnames = module["netnames"]
        except (KeyError, TypeError):
            raise MeasurementError("%s holds no module %s with cells, ports and nets" % (path, TOP))

        self.inputs = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.inputs[bit] = name

        self.drivers = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                raise MeasurementError("cell %s (%s) has no port directions" % (name, cell["type"]))
            for pin, direction in directions.items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        if isinstance(bit, int):
                            self.drivers[bit] = (name, pin)

        # Names of each bit, the register's own first
        self.names = collections.defaultdict(list)
        for name, net in self.netnames.items():
            if net.get("upto"):
                continue
            marked = bool(net.get("attributes", {}).get("flop_output"))
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((not marked, name.startswith("$"), len(name), name, index))
        for entries in self.names.values():
            entries.sort()

    def bit_name(self, bit):
        if not isinstance(bit, int):
            return "1'b%s" % bit
        entries = self.names.get(bit)
        if not entries:
            return "bit %d" % bit
        name, index = entries[0][3], entries[0][4]
        if len(self.netnames[name]["bits"]) == 1:
            return name
        return "%s[%d]" % (name, index + self.netnames[name].get("offset", 0))

    def is_flop(self, cell):
        return cell["type"] in FLOPS

    def is_macro(self, cell):
        return not cell["type"].startswith("$") and cell["type"] not in CLOCK_PINS


# ============================================================================
# Banks
# ============================================================================

def flop_controls(name, cell):
    kind = cell["type"]
    parameters = cell["parameters"]
    connections = cell["connections"]

    def single(pin):
        bits = connections[pin]
        if len(bits) != 1:
            raise MeasurementError("%s pin %s of %s is %d bits wide" % (kind, pin, name, len(bits)))
        return bits[0]

    clock = single("CLK")
    if not isinstance(clock, int):
        raise MeasurementError("flop %s has the constant clock %s" % (name, clock))
    enable = reset = None
    if kind in ("$dffe", "$sdffe", "$sdffce"):
        enable = (single("EN"), number(parameters["EN_POLARITY"]))
    if kind in ("$sdff", "$sdffe", "$sdffce"):
        reset = (single("SRST"), number(parameters["SRST_POLARITY"]))
    return {
        "clock": (clock, number(parameters["CLK_POLARITY"])),
        "enable": enable,
        "reset": reset,
        "kind": kind,
        "q": connections["Q"],
    }


def gate_class(kind):
    # The reset of a $sdffe acts without the enable, so it joins the gate enable
    return {"$dffe": "enable", "$sdffe": "enable_or_reset", "$sdffce": "enable"}.get(kind, "always")


def collect_banks(design):
    banks = collections.OrderedDict()
    for name in sorted(design.cells):
        cell = design.cells[name]
        if design.is_flop(cell):
            controls = flop_controls(name, cell)
            key = (controls["clock"], gate_class(controls["kind"]), controls["enable"], controls["reset"])
            bank = banks.setdefault(key, {"controls": controls, "bits": [], "types": set()})
            bank["bits"].extend(controls["q"])
            bank["types"].add(controls["kind"])
        elif STORAGE.match(cell["type"]):
            raise MeasurementError("storage cell %s of type %s is not handled" % (name, cell["type"]))
    return list(banks.values())


def register_ranges(indexes):
    indexes = sorted(set(indexes))
    ranges = []
    start = previous = indexes[0]
    for index in indexes[1:] + [None]:
        if index is not None and index == previous + 1:
            previous = index
            continue
        ranges.append("%d" % start if start == previous else "%d:%d" % (previous, start))
        if index is not None:
            start = previous = index
    return ranges


def joined(names, shown=4):
    if len(names) == 1:
        return names[0]
    scopes = [name.split(".") for name in names]
    common = []
    for level in zip(*scopes):
        if len(set(level)) != 1:
            break
        common.append(level[0])
    common = common[: min(len(scope) for scope in scopes) - 1]
    leaves = [".".join(scope[len(common):]) for scope in scopes]
    if len(leaves) > shown:
        leaves = leaves[:shown] + ["+%d more" % (len(leaves) - shown)]
    prefix = ".".join(common) + "." if common else ""
    return "%s{%s}" % (prefix, ", ".join(leaves))


WORD = re.compile(r"^(.*[^\]])\[(\d+)\]$")


def bank_name(design, bits):
    """Name of a bank and, for a bank of array words, the array's name."""
    registers = collections.OrderedDict()
    for bit in bits:
        entries = design.names.get(bit)
        if not entries:
            registers.setdefault("$bit%s" % bit, []).append(0)
            continue
        registers.setdefault(entries[0][3], []).append(entries[0][4])

    parts = []
    words = []
    for name, indexes in sorted(registers.items()):
        width = len(design.netnames.get(name, {"bits": [0]})["bits"])
        if len(set(indexes)) == width:
            parts.append(name)
            words.append(WORD.match(name))
        else:
            parts.append("%s[%s]" % (name, ",".join(reversed(register_ranges(indexes)))))
            words.append(None)

    # A word bank holds the same word of one or more arrays
    array = None
    if all(words) and len({word.group(2) for word in words}) == 1:
        array = joined([word.group(1) for word in words]) + "[*]"
    return joined(parts), array


# ============================================================================
# Clock sources
# ============================================================================

def clock_sources(design, bit, memo, trail=()):
    if bit in memo:
        return memo[bit]
    if bit in trail:
        raise MeasurementError("clock net %s is in a loop" % design.bit_name(bit))
    if bit in design.inputs:
        sources = {design.inputs[bit]}
    else:
        driver = design.drivers.get(bit)
        if driver is None:
            raise MeasurementError("clock net %s has no driver" % design.bit_name(bit))
        cell = design.cells[driver[0]]
        pins = CLOCK_PINS.get(cell["type"])
        if pins is None:
            raise MeasurementError("clock net %s is driven by %s (%s), no clock cell"
                                   % (design.bit_name(bit), driver[0], cell["type"]))
        sources = set()
        for pin in pins:
            for source in cell["connections"][pin]:
                sources |= clock_sources(design, source, memo, trail + (bit,))
    memo[bit] = sources
    return sources


def functional_clock(design, bit, memo):
    sources = clock_sources(design, bit, memo)
    functional = sorted(sources - {TEST_CLOCK}) or sorted(sources)
    if len(functional) != 1:
        raise MeasurementError("clock net %s comes from %s" % (design.bit_name(bit), ", ".join(functional)))
    return functional[0]


# ============================================================================
# Enable cones
# ============================================================================

class Cones:
    """Depth in cells and one reached input port for each net bit."""

    def __init__(self, design):
        self.design = design
        self.memo = {}

    def source_kind(self, bit):
        if not isinstance(bit, int):
            return "constant"
        if bit in self.design.inputs:
            return "port"
        driver = self.design.drivers.get(bit)
        if driver is None:
            raise MeasurementError("net %s in an enable cone has no driver" % self.design.bit_name(bit))
        cell = self.design.cells[driver[0]]
        # The macro models register their read data, so it counts as a flop
        if self.design.is_flop(cell) or self.design.is_macro(cell):
            return "register"
        if cell["type"] in CLOCK_PINS:
            raise MeasurementError("enable cone reaches the clock cell %s" % driver[0])
        return "logic"

    def inputs_of(self, bit):
        name, pin = self.design.drivers[bit]
        cell = self.design.cells[name]
        connections = cell["connections"]
        if cell["type"] in BITWISE:
            # Only the same bit of each data input, and every select bit
            index = connections[pin].index(bit)
            width = len(connections[pin])
            bits = []
            for data in ("A", "B"):
                data_bits = connections.get(data, [])
                lanes = range(index, len(data_bits), width) if data == "B" and cell["type"] == "$pmux" else [index]
                for lane in lanes:
                    if lane < len(data_bits):
                        bits.append(data_bits[lane])
                    elif data_bits and number(cell["parameters"].get("%s_SIGNED" % data, 0)):
                        bits.append(data_bits[-1])
            return bits + connections.get("S", [])
        bits = []
        for port, direction in cell["port_directions"].items():
            if direction == "input":
                bits.extend(connections[port])
        return bits

    def visit(self, start):
        # Depth first without recursion: the cones run hundreds of cells deep
        stack = [(start, False)]
        on_path = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in self.memo and not expanded:
                continue
            kind = self.source_kind(bit)
            if kind != "logic":
                self.memo[bit] = (0, self.design.inputs[bit] if kind == "port" else None)
                continue
            inputs = self.inputs_of(bit)
            if not expanded:
                if bit in on_path:
                    raise MeasurementError("combinational loop through %s" % self.design.bit_name(bit))
                on_path.add(bit)
                stack.append((bit, True))
                for source in inputs:
                    if source not in self.memo:
                        stack.append((source, False))
                continue
            on_path.discard(bit)
            depth = 0
            ports = []
            for source in inputs:
                source_depth, port = self.memo.get(source, (0, None))
                depth = max(depth, source_depth)
                if port:
                    ports.append(port)
            self.memo[bit] = (depth + 1, min(ports) if ports else None)
        return self.memo[start]

    def registered(self, bit):
        kind = self.source_kind(bit)
        if kind == "register":
            return 0
        if kind == "logic":
            name, _ = self.design.drivers[bit]
            cell = self.design.cells[name]
            sources = self.inputs_of(bit)
            single = len(cell["connections"]["A"]) == 1
            if cell["type"] in INVERTERS and single and self.source_kind(sources[0]) == "register":
                return 1
        return None

    def classify(self, bits):
        bits = [bit for bit in bits if isinstance(bit, int)]
        results = [self.visit(bit) for bit in bits]
        ports = sorted(port for _, port in results if port)
        depth = max((depth for depth, _ in results), default=0)
        if ports:
            return "port", depth, ports[0]
        direct = [self.registered(bit) for bit in bits]
        if all(level is not None for level in direct):
            return "registered", max(direct, default=0), ""
        return "registered state", depth, ""


# ============================================================================
# Netlist with counters
# ============================================================================

DECLARATION = re.compile(r"^\s*(?:wire|reg|input|output|inout)\b.*?(\\\S+ |[A-Za-z_][\w$]*)\s*(?:=[^;]*)?;\s*$")
EDGE = re.compile(r"^\s*always @\((?:posedge|negedge) (\\\S+ |[A-Za-z_][\w$]*)\)", re.M)


def declared_names(text):
    names = set()
    for line in text.splitlines():
        match = DECLARATION.match(line)
        if match:
            names.add(match.group(1).lstrip("\\").rstrip())
    return names


def reference(design, declared, bit, preferred=frozenset()):
    if not isinstance(bit, int):
        return "1'b%s" % bit
    entries = design.names.get(bit, [])
    for entry in sorted(entries, key=lambda entry: entry[3] not in preferred):
        name, index = entry[3], entry[4]
        net = design.netnames[name]
        if name not in declared or net.get("offset", 0):
            continue
        if len(net["bits"]) == 1:
            return "\\%s " % name
        return "\\%s [%d]" % (name, index)
    raise MeasurementError("net bit %d has no name declared in the netlist" % bit)


def active(design, declared, control):
    bit, polarity = control
    text = reference(design, declared, bit)
    return text if polarity else "!" + text


def gate_expression(design, declared, controls):
    kind = gate_class(controls["kind"])
    if kind == "always":
        return "1'b1"
    enable = active(design, declared, controls["enable"])
    if kind == "enable_or_reset":
        return "(%s || %s)" % (enable, active(design, declared, controls["reset"]))
    return enable


def counter_block(clocks, banks):
    lines = ["", "  // Enable counters, added for the load-enable measurement"]
    for clock in clocks:
        lines.append("  reg [63:0] clock_edges_%d = 64'd0;" % clock["id"])
    for bank in banks:
        lines.append("  reg [63:0] enable_count_%d = 64'd0;" % bank["id"])

    by_clock = collections.defaultdict(list)
    for bank in banks:
        by_clock[bank["clock_id"]].append(bank)
    for clock in clocks:
        lines.append("")
        lines.append("  always @(%s %s) begin" % ("posedge" if clock["polarity"] else "negedge", clock["reference"]))
        lines.append("    clock_edges_%d <= clock_edges_%d + 64'd1;" % (clock["id"], clock["id"]))
        for bank in by_clock[clock["id"]]:
            lines.append("    if (%s) enable_count_%d <= enable_count_%d + 64'd1;"
                         % (bank["gate"], bank["id"], bank["id"]))
        lines.append("  end")

    lines.append("")
    lines.append("  final begin")
    for clock in clocks:
        lines.append('    $display("%s clock %d %%0d", clock_edges_%d);' % (COUNT_TAG, clock["id"], clock["id"]))
    for bank in banks:
        lines.append('    $display("%s bank %d %%0d", enable_count_%d);' % (COUNT_TAG, bank["id"], bank["id"]))
    lines.append("  end")
    lines.append("")
    return "\n".join(lines) + "\n"


def insert_counters(text, block):
    start = re.search(r"^module\s+%s\s*\(" % TOP, text, re.M)
    if not start:
        raise MeasurementError("netlist holds no module %s" % TOP)
    end = re.compile(r"^endmodule\b", re.M).search(text, start.end())
    if not end:
        raise MeasurementError("module %s has no endmodule" % TOP)
    return text[: end.start()] + block + text[end.start():]


def instrument(args):
    design = Design(args.design)
    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        raise MeasurementError("cannot read the netlist: %s" % error)
    declared = declared_names(text)

    # Counters take the clock name that the flops' own blocks use, so that
    # both wake on one event and read the enables before the edge
    flop_clocks = {name.lstrip("\\").rstrip() for name in EDGE.findall(text)}

    clock_memo = {}
    cones = Cones(design)
    clocks = collections.OrderedDict()
    records = []
    for index, bank in enumerate(collect_banks(design)):
        controls = bank["controls"]
        clock_bit, polarity = controls["clock"]
        clock = clocks.get((clock_bit, polarity))
        if clock is None:
            clock = {
                "id": len(clocks),
                "port": functional_clock(design, clock_bit, clock_memo),
                "net": design.bit_name(clock_bit),
                "polarity": polarity,
                "reference": reference(design, declared, clock_bit, flop_clocks),
            }
            clocks[(clock_bit, polarity)] = clock

        gate_bits = []
        if controls["enable"]:
            gate_bits.append(controls["enable"][0])
        if gate_class(controls["kind"]) == "enable_or_reset":
            gate_bits.append(controls["reset"][0])
        if gate_bits:
            kind, depth, port = cones.classify(gate_bits)
        else:
            kind, depth, port = "none", 0, ""

        name, array = bank_name(design, bank["bits"])
        records.append({
            "id": index,
            "bank": name,
            "array": array,
            "clock_id": clock["id"],
            "clock": clock["port"],
            "width": len(bank["bits"]),
            "types": sorted(bank["types"]),
            "enable_net": "" if not controls["enable"] else
                          ("" if controls["enable"][1] else "!") + design.bit_name(controls["enable"][0]),
            "reset_net": "" if not controls["reset"] else
                         ("" if controls["reset"][1] else "!") + design.bit_name(controls["reset"][0]),
            "kind": kind,
            "depth": depth,
            "example_port": port or "",
            "gate": gate_expression(design, declared, controls),
        })

    with open(args.out, "w") as handle:
        handle.write(insert_counters(text, counter_block(list(clocks.values()), records)))
    with open(args.banks, "w") as handle:
        json.dump({"clocks": list(clocks.values()), "banks": records}, handle, indent=1)

    bits = sum(record["width"] for record in records)
    print("enable-shares: %d banks, %d flop bits, %d clock nets" % (len(records), bits, len(clocks)))
    for clock in clocks.values():
        width = sum(record["width"] for record in records if record["clock_id"] == clock["id"])
        print("  %-5s %-45s %6d bits" % (clock["port"], clock["net"], width))


# ============================================================================
# Simulation log
# ============================================================================

def read_log(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise MeasurementError("cannot read %s: %s" % (path, error))


def judge(lines, path, status=None):
    if status is not None and status != 0:
        raise MeasurementError("the run of %s ended with exit status %d" % (path, status))
    failures = [line for line in lines if FAILURE.search(line)]
    if failures:
        raise MeasurementError("%s reports a failure: %s" % (path, failures[0].strip()))
    closing = [line for line in lines
               if line.strip() and not line.startswith("- ") and "warning" not in line
               and not line.startswith(COUNT_TAG)]
    if not closing or closing[-1].strip() != "BENCH PASS":
        raise MeasurementError("%s does not end with BENCH PASS" % path)
    return [line.strip() for line in lines if line.startswith("FIGURE ")]


def counts_of(lines, path):
    counts = {"clock": {}, "bank": {}}
    pattern = re.compile(r"^%s (clock|bank) (\d+) (\d+)\s*$" % COUNT_TAG)
    for line in lines:
        if not line.startswith(COUNT_TAG):
            continue
        match = pattern.match(line)
        if not match:
            raise MeasurementError("%s: count line not understood: %s" % (path, line.strip()))
        group, index, value = match.group(1), int(match.group(2)), int(match.group(3))
        if index in counts[group]:
            raise MeasurementError("%s: %s %d counted twice" % (path, group, index))
        counts[group][index] = value
    return counts


# ============================================================================
# Report
# ============================================================================

def clock_rank(port):
    return (CLOCK_ORDER.index(port) if port in CLOCK_ORDER else len(CLOCK_ORDER), port)


def row_order(row):
    return clock_rank(row["clock"]), -row["width"], row["bank"]


def array_lines(banks):
    groups = collections.OrderedDict()
    for bank in banks:
        if bank["array"]:
            groups.setdefault((bank["array"], bank["clock"]), []).append(bank)
    lines = []
    for (name, clock), members in groups.items():
        if len(members) < 2:
            continue
        width = sum(member["width"] for member in members)
        widths = sorted({member["width"] for member in members})
        if len(widths) == 1:
            shape = "%d banks of %d bit%s" % (len(members), widths[0], "" if widths[0] == 1 else "s")
        else:
            shape = "%d banks of %d to %d bits" % (len(members), widths[0], widths[-1])
        kinds = sorted({member["kind"] for member in members})
        ports = sorted({member["example_port"] for member in members if member["example_port"]})
        resets = sorted({member["reset_net"] for member in members})
        lines.append({
            "bank": name,
            "clock": clock,
            "width": width,
            "enable_net": shape,
            "reset_net": resets[0] if len(resets) == 1 else "several",
            "share": sum(member["share"] * member["width"] for member in members) / width,
            "kind": kinds[0] if len(kinds) == 1 else "/".join(kinds),
            "depth": max(member["depth"] for member in members),
            "example_port": ports[0] if ports else "",
            "words": len(members),
            "word_width": widths[0],
        })
    return lines


def report(args):
    try:
        with open(args.banks) as handle:
            data = json.load(handle)
        clocks, banks = data["clocks"], data["banks"]
    except (OSError, ValueError, KeyError) as error:
        raise MeasurementError("cannot read the bank list %s: %s" % (args.banks, error))

    lines = read_log(args.log)
    figures = judge(lines, args.log, args.status)
    reference_figures = judge(read_log(args.reference), args.reference, args.reference_status)
    if figures != reference_figures:
        raise MeasurementError("FIGURE lines differ from the RTL run: %s against %s"
                               % ("; ".join(figures), "; ".join(reference_figures)))
    if not figures:
        raise MeasurementError("%s has no FIGURE line" % args.log)

    counts = counts_of(lines, args.log)
    for group, items in (("clock", clocks), ("bank", banks)):
        missing = [item["id"] for item in items if item["id"] not in counts[group]]
        if missing:
            raise MeasurementError("%s: no count line for %d %s(s), the first %s"
                                   % (args.log, len(missing), group, missing[0]))
        extra = set(counts[group]) - {item["id"] for item in items}
        if extra:
            raise MeasurementError("%s: count lines for unknown %s %d" % (args.log, group, min(extra)))

    for clock in clocks:
        if counts["clock"][clock["id"]] == 0 and any(bank["clock_id"] == clock["id"] for bank in banks):
            print("enable-shares: note: clock net %s (%s) had no edge in the run, its banks show share 0"
                  % (clock["net"], clock["port"]))
    for bank in banks:
        edges = counts["clock"][bank["clock_id"]]
        count = counts["bank"][bank["id"]]
        if count > edges:
            raise MeasurementError("bank %s counted %d enables in %d clock edges" % (bank["bank"], count, edges))
        bank["share"] = count / edges if edges else 0.0

    arrays = array_lines(banks)
    rows = sorted(banks, key=row_order) + sorted(arrays, key=row_order)

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(CSV_COLUMNS)
        for row in rows:
            writer.writerow([row["bank"], row["clock"], row["width"], row["enable_net"], row["reset_net"],
                             "%.4f" % row["share"], row["kind"], row["depth"], row["example_port"]])

    summarize(clocks, banks, arrays, counts, figures)
    print("enable-shares: %d banks and %d array lines in %s" % (len(banks), len(arrays), args.csv))


def summarize(clocks, banks, arrays, counts, figures):
    print("Workload run: %s" % "; ".join(figure[len("FIGURE "):] for figure in figures))
    print()
    edges = collections.defaultdict(int)
    for clock in clocks:
        edges[clock["port"]] = max(edges[clock["port"]], counts["clock"][clock["id"]])

    print("%-6s %7s %6s %8s %12s %12s %10s" % ("clock", "edges", "banks", "bits", "share < 0.5", "share < 0.1",
                                               "mean share"))
    ports = sorted({bank["clock"] for bank in banks}, key=clock_rank)
    totals = [0, 0, 0, 0, 0.0]
    for port in ports:
        members = [bank for bank in banks if bank["clock"] == port]
        bits = sum(bank["width"] for bank in members)
        half = sum(bank["width"] for bank in members if bank["share"] < 0.5)
        tenth = sum(bank["width"] for bank in members if bank["share"] < 0.1)
        mean = sum(bank["width"] * bank["share"] for bank in members) / bits
        print("%-6s %7d %6d %8d %12d %12d %10.3f" % (port, edges[port], len(members), bits, half, tenth, mean))
        for index, value in enumerate((len(members), bits, half, tenth, mean * bits)):
            totals[index] += value
    print("%-6s %7s %6d %8d %12d %12d %10.3f" % ("all", "", totals[0], totals[1], totals[2], totals[3],
                                               totals[4] / totals[1]))

    # The words of an array share one line, and count by the width of a word,
    # since each word needs its own gate
    print()
    print("Largest banks of 8 bits or more with share under 0.5, arrays on one line")
    listed = {array["bank"] for array in arrays}
    rows = [bank for bank in banks if bank["array"] not in listed] + arrays
    rows = [row for row in rows if row.get("word_width", row["width"]) >= 8 and row["share"] < 0.5]
    rows.sort(key=lambda row: (-row["width"], row["share"], row["bank"]))
    print("%-3s %-72s %-5s %6s %7s  %-17s %5s" % ("", "bank", "clock", "width", "share", "kind", "depth"))
    for rank, row in enumerate(rows[:30], 1):
        name = row["bank"]
        if row.get("words"):
            name += " (%s)" % row["enable_net"]
        if len(name) > 72:
            name = name[:69] + "..."
        print("%-3d %-72s %-5s %6d %7.4f  %-17s %5d" % (rank, name, row["clock"], row["width"], row["share"],
                                                        row["kind"], row["depth"]))


# ============================================================================
# Command line
# ============================================================================

def sources(args):
    try:
        with open(args.design) as handle:
            files = json.load(handle)["files"]
    except (OSError, ValueError, KeyError) as error:
        raise MeasurementError("cannot read the file list of %s: %s" % (args.design, error))
    print("\n".join(files))


def main():
    parser = argparse.ArgumentParser(description="Load-enable share of every register bank")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("sources", help="RTL file list for read_slang")
    command.add_argument("design", help="design.json of the project")
    command.set_defaults(run=sources)

    command = commands.add_parser("instrument", help="banks and the netlist with counters")
    command.add_argument("--design", required=True, help="Yosys JSON of the flattened design")
    command.add_argument("--netlist", required=True, help="Yosys Verilog of the same design")
    command.add_argument("--out", required=True, help="netlist with counters")
    command.add_argument("--banks", required=True, help="bank list, JSON")
    command.set_defaults(run=instrument)

    command = commands.add_parser("report", help="shares from the run's count lines")
    command.add_argument("--banks", required=True, help="bank list from instrument")
    command.add_argument("--log", required=True, help="log of the netlist run")
    command.add_argument("--status", type=int, help="exit status of the netlist run")
    command.add_argument("--reference", required=True, help="log of the RTL run")
    command.add_argument("--reference-status", type=int, help="exit status of the RTL run")
    command.add_argument("--csv", required=True, help="table to write")
    command.set_defaults(run=report)

    args = parser.parse_args()
    try:
        args.run(args)
    except MeasurementError as error:
        print("enable-shares: FAIL: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
