#!/usr/bin/env python3
# ============================================================================
# release_diff.py : hand-off views of two releases compared
# ============================================================================

import argparse
import re
import sys
from collections import Counter


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def lef_body(path):
    """The LEF without its comment lines, which name the run"""
    with open(path) as handle:
        return [line for line in handle if not line.startswith("#")]


def lef_pins(lines):
    pins = {}
    name = None
    shapes = []
    for line in lines:
        match = re.match(r"\s*PIN (\S+)", line)
        if match:
            name = match.group(1)
            shapes = []
        elif name and re.match(r"\s*(LAYER|RECT)", line):
            shapes.append(" ".join(line.split()))
        elif name and re.match(rf"\s*END {re.escape(name)}\s*$", line):
            pins[name] = tuple(shapes)
            name = None
    return pins


# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
def liberty_arcs(path):
    """Arcs by pin, related pin and type, with every number of each arc"""
    arcs = {}
    pin = None
    arc = None
    numbers = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match:
                pin = match.group(1)
                continue
            if text.startswith("timing()") or text.startswith("timing ()"):
                arc = {"related_pin": "", "timing_type": "combinational", "timing_sense": ""}
                numbers = []
                depth = 0
            if arc is not None:
                match = re.match(r'(related_pin|timing_type|timing_sense)\s*:\s*"?([^";]+)"?', text)
                if match:
                    arc[match.group(1)] = match.group(2)
                if text.startswith("values"):
                    numbers.extend(float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text))
                depth += text.count("{") - text.count("}")
                if depth == 0 and "}" in text:
                    key = (pin, arc["related_pin"], arc["timing_type"], arc["timing_sense"])
                    arcs.setdefault(key, []).append(numbers)
                    arc = None
    return arcs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def netlist_cells(path):
    """Instances with their master and connections"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)\)\s*$",
                         statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = tuple(sorted((pin, " ".join(net.split())) for pin, net in
                            re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3))))
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return cells


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def gds_contents(path, top):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    instances = Counter()
    for instance in cell.each_inst():
        instances[(layout.cell(instance.cell_index).name, str(instance.trans))] += 1
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = Counter()
        for shape in cell.shapes(index).each():
            found[str(shape)] += 1
        shapes[(info.layer, info.datatype)] = found
    return instances, shapes, layout.dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="folder of the earlier release's views")
    parser.add_argument("--after", required=True, help="folder of the later release's views")
    parser.add_argument("--top", default="truckee")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--no-gds", action="store_true")
    arguments = parser.parse_args()
    top = arguments.top
    before = arguments.before
    after = arguments.after

    # Abstract and pins
    lef_before = lef_body(f"{before}/{top}.lef")
    lef_after = lef_body(f"{after}/{top}.lef")
    pins_before = lef_pins(lef_before)
    pins_after = lef_pins(lef_after)
    moved = [name for name in pins_before if pins_after.get(name) != pins_before[name]]
    print(f"abstract: {'equal' if lef_before == lef_after else 'differs'} but for its comment lines; "
          f"pins {len(pins_before)} and {len(pins_after)}, {len(moved)} differ in shape or layer, "
          f"{len(set(pins_after) - set(pins_before))} added")

    # Timing models
    for corner in arguments.corners:
        arcs_before = liberty_arcs(f"{before}/{top}_{corner}.lib")
        arcs_after = liberty_arcs(f"{after}/{top}_{corner}.lib")
        same_keys = set(arcs_before) == set(arcs_after)
        changed = 0
        largest = 0.0
        where = ""
        for key in arcs_before:
            if key not in arcs_after or len(arcs_before[key]) != len(arcs_after[key]):
                continue
            for first, second in zip(arcs_before[key], arcs_after[key]):
                if len(first) != len(second):
                    changed += 1
                    continue
                step = max((abs(a - b) for a, b in zip(first, second)), default=0.0)
                if step > 0:
                    changed += 1
                    if step > largest:
                        largest = step
                        where = f"{key[0]} from {key[1]} ({key[2]})"
        print(f"timing model {corner}: {len(arcs_before)} and {len(arcs_after)} arcs, "
              f"{'the same' if same_keys else 'not the same'} pins, related pins and types; "
              f"{changed} arcs with other values, largest change {largest:.2f} ps"
              + (f" at {where}" if where else ""))

    # Netlist
    cells_before = netlist_cells(f"{before}/{top}.v")
    cells_after = netlist_cells(f"{after}/{top}.v")
    added = sorted(set(cells_after) - set(cells_before))
    removed = sorted(set(cells_before) - set(cells_after))
    resized = [name for name in set(cells_before) & set(cells_after) if cells_before[name][0] != cells_after[name][0]]
    rewired = []
    for name in sorted(set(cells_before) & set(cells_after)):
        pins_one = dict(cells_before[name][1])
        pins_two = dict(cells_after[name][1])
        for pin in sorted(set(pins_one) | set(pins_two)):
            if pins_one.get(pin) != pins_two.get(pin):
                rewired.append(f"{name}/{pin}: {pins_one.get(pin)} -> {pins_two.get(pin)}")
    print(f"netlist: {len(cells_before)} and {len(cells_after)} cells, {len(added)} added, "
          f"{len(removed)} removed, {len(resized)} of another master, {len(rewired)} pins on another net")
    for line in rewired:
        print(f"  {line}")

    # Layout
    if arguments.no_gds:
        print("gds: not compared")
        return
    instances_before, shapes_before, dbu = gds_contents(f"{before}/{top}.gds", top)
    instances_after, shapes_after, _ = gds_contents(f"{after}/{top}.gds", top)
    print(f"gds: {sum(instances_before.values())} and {sum(instances_after.values())} placements in {top}, "
          f"{sum((instances_before - instances_after).values())} gone, "
          f"{sum((instances_after - instances_before).values())} new")
    for layer in sorted(set(shapes_before) | set(shapes_after)):
        one = shapes_before.get(layer, Counter())
        two = shapes_after.get(layer, Counter())
        gone = sum((one - two).values())
        new = sum((two - one).values())
        if gone or new:
            print(f"  layer {layer[0]}/{layer[1]}: {sum(one.values())} shapes, {gone} gone, {new} new")
    print("gds: layers not listed above hold the same shapes")


if __name__ == "__main__":
    sys.exit(main())
