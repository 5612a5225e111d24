#!/usr/bin/env python3
# ============================================================================
# vt_share.py : cells by threshold flavour and the SLVT share
# ============================================================================

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLVT_LIMIT = 0.35
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")

# Taps, fillers and decaps carry no logic and are left out of the share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def masters_of_verilog(path):
    text = open(path).read()
    if not re.search(r"^\s*module\s", text, re.M):
        raise ValueError("no module")
    masters = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for match in pattern.finditer(text):
        if match.group(1) not in VERILOG_WORDS:
            masters.append(match.group(1))
    return masters


def masters_of_def(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise ValueError("COMPONENTS announces %s and holds %d" % (section.group(1), len(masters)))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Cells by threshold flavour and the SLVT share")
    parser.add_argument("design", help="netlist (.v) or DEF of a stage")
    args = parser.parse_args()

    macros = set(json.load(open(os.path.join(ROOT, "design.json")))["macros"])
    try:
        if args.design.endswith(".def"):
            masters = masters_of_def(args.design)
        else:
            masters = masters_of_verilog(args.design)
    except (OSError, ValueError) as error:
        print("vt-share: %s cannot be read: %s" % (args.design, error))
        print("FAIL")
        return 2

    counts = {name: 0 for name in FLAVOURS.values()}
    physical = 0
    macro_count = 0
    unknown = set()
    for master in masters:
        match = KIT_CELL.match(master)
        if master in macros:
            macro_count += 1
        elif match and PHYSICAL.match(match.group(1)):
            physical += 1
        elif match:
            counts[FLAVOURS[match.group(2)]] += 1
        else:
            unknown.add(master)
    if unknown:
        print("vt-share: masters of no known flavour: %s" % ", ".join(sorted(unknown)[:5]))
        print("FAIL")
        return 2
    cells = sum(counts.values())
    if cells == 0:
        print("vt-share: %s holds no logic cell" % args.design)
        print("FAIL")
        return 2

    print("vt-share: %s" % args.design)
    print("  %-8s %8s %8s" % ("flavour", "cells", "share"))
    for name, count in counts.items():
        print("  %-8s %8d %7.2f%%" % (name, count, 100.0 * count / cells))
    print("  %-8s %8d" % ("total", cells))
    print("  %d macros and %d taps, fillers and decaps are not counted" % (macro_count, physical))
    share = counts["SLVT"] / cells
    if share > SLVT_LIMIT:
        print("FAIL SLVT share %.2f%% is over %.0f%%" % (100 * share, 100 * SLVT_LIMIT))
        return 1
    print("PASS SLVT share %.2f%%, limit %.0f%%" % (100 * share, 100 * SLVT_LIMIT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
