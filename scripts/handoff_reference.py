#!/usr/bin/env python3
# ============================================================================
# handoff_reference.py : pins, outline and macros of the routed DEF
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

units = None
die = None
pins = []
macros = []
section = None
record = ""

pin_pattern = re.compile(
    r"^- (\S+) .*?\+ DIRECTION (\S+).*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
    r".*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
macro_pattern = re.compile(r"^- (\S+) (fake\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")


def finish(record):
    if section == "PINS" and "USE SIGNAL" in record:
        match = pin_pattern.match(record)
        if not match:
            sys.exit(f"handoff reference: cannot read pin record {record[:80]}")
        name, direction, layer, x0, y0, x1, y1, x, y, orient = match.groups()
        if orient != "N":
            sys.exit(f"handoff reference: pin {name} has orientation {orient}")
        x, y = int(x), int(y)
        pins.append((name, direction, layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
    elif section == "COMPONENTS":
        match = macro_pattern.match(record)
        if match:
            name, master, x, y, orient = match.groups()
            macros.append((name.replace("\\", ""), master, int(x), int(y), orient))


with open(args.def_file) as file:
    for line in file:
        line = line.strip()
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("PINS ") or line.startswith("COMPONENTS "):
                section = line.split()[0]
                record = ""
            continue
        if line == f"END {section}":
            if record:
                finish(record)
            section = None
            record = ""
            continue
        if line.startswith("- "):
            if record:
                finish(record)
            record = line
        else:
            record += " " + line

if units is None or die is None or not pins or not macros:
    sys.exit("handoff reference: the DEF lacks units, outline, pins or macros")

with open(args.out, "w") as out:
    scale = float(units)
    out.write(f"die {die[0] / scale:.4f} {die[1] / scale:.4f} {die[2] / scale:.4f} {die[3] / scale:.4f}\n")
    for name, direction, layer, x0, y0, x1, y1 in pins:
        out.write(f"pin {name} {direction.lower()} {layer} {x0 / scale:.4f} {y0 / scale:.4f} "
                  f"{x1 / scale:.4f} {y1 / scale:.4f}\n")
    for name, master, x, y, orient in macros:
        out.write(f"macro {name} {master} {x / scale:.4f} {y / scale:.4f} {orient}\n")
print(f"handoff reference: {len(pins)} signal pins, {len(macros)} macros")
