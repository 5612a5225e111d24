#!/usr/bin/env python3
# ============================================================================
# cell_kinds.py : cells the layout adds after synthesis, by kind
# ============================================================================

import argparse
import collections
import re
import sys

COUNTED_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW", "CORE ANTENNACELL"}

KINDS = [
    ("port_hold", "hold buffers at port inputs"),
    ("sram_hold", "hold buffers at SRAM inputs"),
    ("other_hold", "hold buffers at register inputs"),
    ("repair", "other timing repair buffers"),
    ("port_buffer", "port buffers"),
    ("restructured", "restructured logic"),
    ("clock", "clock tree cells"),
    ("scan", "scan enable tree and scan port buffers"),
    ("tie", "ties"),
]

# Instance names of the layout's own cells, by the step that makes them
NAMED_KINDS = [
    (r"hold\d+$", "hold"),
    (r"(rebuffer|load_slew|split|max_cap|max_length|wire|gate_clone)\d+$", "repair"),
    (r"(input|output)\d+$", "port_buffer"),
    (r"remap\d+$", "restructured"),
    (r"(clkbuf_|clkload|macro_clock_buffer_|rclk_delay_)", "clock"),
    (r"(scan_en_tree_|scan_in_|scan_out_)", "scan"),
]


# ----------------------------------------------------------------------------
# LEF: class and pin directions of each master
# ----------------------------------------------------------------------------
def read_lef(paths):
    classes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                elif words[0] == "CLASS" and master and pin is None:
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return classes, outputs


# ----------------------------------------------------------------------------
# DEF: components, and the connections of each net
# ----------------------------------------------------------------------------
def read_components(path):
    components = {}
    with open(path) as design:
        inside = False
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    components[unescape(match.group(1))] = match.group(2)
    return components


def read_nets(path):
    nets = {}
    with open(path) as design:
        inside = False
        statement = []
        for line in design:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            head = text.split(" + ", 1)[0]
            match = re.match(r"\s*- (\S+)", head)
            if match:
                pairs = re.findall(r"\( (\S+) (\S+) \)", head)
                nets[unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in pairs]
    return nets


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, components, nets, classes, outputs):
        self.components = components
        self.classes = classes
        self.outputs = outputs
        self.input_net = {}
        self.output_net = {}
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for net, pairs in nets.items():
            for inst, pin in pairs:
                if inst == "PIN":
                    continue
                master = components.get(inst)
                if pin in outputs.get(master, ()):
                    self.output_net[inst] = net
                    self.driver[net] = inst
                else:
                    self.input_net.setdefault(inst, net)
                    self.loads[net].append((inst, pin))
            if any(inst == "PIN" for inst, pin in pairs) and net not in self.driver:
                self.driver[net] = "PIN"

    def is_buffer(self, inst):
        master = self.components.get(inst, "")
        return re.match(r"(BUF|HB|INV)", master) is not None

    # A hold buffer is at a port input when only buffers stand between it and
    # an input pin, and at an SRAM input when every load past the buffers
    # after it is a macro pin.
    def upstream_port(self, inst):
        for depth in range(64):
            driver = self.driver.get(self.input_net.get(inst))
            if driver == "PIN":
                return True
            if driver is None or not self.is_buffer(driver):
                return False
            inst = driver
        return False

    def downstream_macro(self, inst):
        queue = [inst]
        ends = []
        while queue and len(ends) < 256:
            current = queue.pop()
            for load, pin in self.loads.get(self.output_net.get(current), []):
                if self.is_buffer(load):
                    queue.append(load)
                else:
                    ends.append(load)
        return bool(ends) and all(self.classes.get(self.components[end], "").startswith("BLOCK")
                                  for end in ends)

    def kind(self, inst):
        master = self.components[inst]
        if self.classes.get(master) in ("CORE TIEHIGH", "CORE TIELOW"):
            return "tie"
        short = inst.rsplit(".", 1)[-1]
        for pattern, kind in NAMED_KINDS:
            if re.match(pattern, short):
                if kind != "hold":
                    return kind
                if self.upstream_port(inst):
                    return "port_hold"
                if self.downstream_macro(inst):
                    return "sram_hold"
                return "other_hold"
        return None


def main():
    parser = argparse.ArgumentParser(description="Break down the cells that the layout adds after synthesis.")
    parser.add_argument("--synthesized", required=True, help="DEF of the floorplan, with the synthesized cells")
    parser.add_argument("--final", required=True, help="DEF of the final layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells and macros")
    parser.add_argument("--report", help="file to write the breakdown to")
    args = parser.parse_args()

    classes, outputs = read_lef(args.lef)
    synthesized = read_components(args.synthesized)
    components = read_components(args.final)
    unknown = sorted({master for master in components.values() if master not in classes})
    if unknown:
        print(f"cell kinds: no LEF class for {len(unknown)} masters, such as {unknown[0]}")
        return 2
    design = Design(components, read_nets(args.final), classes, outputs)

    counted = {inst for inst, master in components.items() if classes[master] in COUNTED_CLASSES}
    synthesized_counted = {inst for inst, master in synthesized.items() if classes.get(master) in COUNTED_CLASSES}
    added = sorted(counted - set(synthesized))
    removed = len(synthesized_counted - counted)
    taps = sum(1 for master in components.values() if classes[master] == "CORE WELLTAP")

    tally = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    strays = []
    for inst in added:
        kind = design.kind(inst)
        if kind is None:
            strays.append(inst)
            continue
        tally[kind] += 1
        masters[kind][re.sub(r"_ASAP7_75t_\w+$", "", components[inst])] += 1

    lines = [f"Cells of {args.final} against {args.synthesized}",
             f"  {'kind':<42} {'cells':>7}   most used masters"]
    for kind, title in KINDS:
        common = ", ".join(f"{name} {count}" for name, count in masters[kind].most_common(3))
        lines.append(f"  {title:<42} {tally[kind]:>7}   {common}")
    lines.append(f"  {'added in all':<42} {len(added) - len(strays):>7}")
    lines.append(f"  {'synthesized cells removed by repair':<42} {-removed:>7}")
    lines.append(f"  {'synthesized':<42} {len(synthesized_counted):>7}")
    lines.append(f"  {'final':<42} {len(counted):>7}")
    lines.append(f"  {'taps and end caps, outside the count':<42} {taps:>7}")
    for inst in strays[:10]:
        lines.append(f"FAIL no kind for {inst} ({components[inst]})")
    if strays:
        lines.append(f"FAIL {len(strays)} added cells of no kind")
    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")
    return 1 if strays else 0


if __name__ == "__main__":
    sys.exit(main())
