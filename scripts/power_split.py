#!/usr/bin/env python3
# ============================================================================
# power_split.py : workload power by cell kind and register
# ============================================================================

import argparse
import collections
import csv
import json
import re
import sys

from cell_kinds import Design, read_components, read_lef, read_nets

SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL|ICG)")
MACRO_CLOCK_PINS = {"clk", "wclk", "rclk"}

GROUPS = [
    ("macro", "SRAM macros"),
    ("register", "synthesized registers"),
    ("logic", "synthesized logic"),
    ("clock_leaf", "clock tree, leaf level"),
    ("clock_upper", "clock tree, upper levels and controllers"),
    ("port_hold", "hold buffers at port inputs"),
    ("sram_hold", "hold buffers at SRAM inputs"),
    ("other_hold", "hold buffers at register inputs"),
    ("repair", "other timing repair buffers"),
    ("port_buffer", "port buffers"),
    ("restructured", "restructured logic"),
    ("scan", "scan enable tree and scan port buffers"),
    ("tie", "ties"),
]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_instances(path):
    power = {}
    with open(path) as table:
        rows = csv.reader(table, delimiter="\t")
        header = next(rows, None)
        if header is None or header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise SystemExit(f"power split: {path} has no instance table header")
        total = header.index("total_w")
        for row in rows:
            if len(row) != len(header):
                raise SystemExit(f"power split: unparsed line in {path}: {row}")
            power[row[0]] = (row[1], float(row[total]))
    if not power:
        raise SystemExit(f"power split: {path} lists no instance")
    return power


def register_name(inst):
    name = re.sub(r"\$_.*$", "", inst)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"^g_link\[\d+\]", "g_link[*]", name)


# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# A clock cell is a leaf when it drives a register or a macro clock pin
# directly. Its power is shared out evenly among the registers it drives.
def leaf_shares(design, power, clock_cells):
    shares = collections.defaultdict(float)
    leaves = set()
    for cell in clock_cells:
        net = design.output_net.get(cell)
        sinks = [inst for inst, pin in design.loads.get(net, [])
                 if SEQUENTIAL.match(design.components.get(inst, "")) and pin == "CLK"]
        macro_sinks = [inst for inst, pin in design.loads.get(net, []) if pin in MACRO_CLOCK_PINS
                       and design.classes.get(design.components.get(inst, ""), "").startswith("BLOCK")]
        if not sinks and not macro_sinks:
            continue
        leaves.add(cell)
        for sink in sinks:
            shares[sink] += power[cell][1] / (len(sinks) + len(macro_sinks))
    return leaves, shares


def main():
    parser = argparse.ArgumentParser(description="Split the workload power by cell kind and register.")
    parser.add_argument("--instances", required=True, help="instance power table of the sign-off's power check")
    parser.add_argument("--report", required=True, help="report.json of that run")
    parser.add_argument("--synthesized", required=True, help="DEF of the floorplan, with the synthesized cells")
    parser.add_argument("--final", required=True, help="DEF of the final layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells and macros")
    parser.add_argument("--registers", required=True, help="CSV to write with each register's power")
    parser.add_argument("--out", required=True, help="text report to write")
    args = parser.parse_args()

    figures = json.load(open(args.report)).get("figures", {})
    for name in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                 "combinational_power_mw", "leakage_power_mw"):
        if name not in figures:
            raise SystemExit(f"power split: {args.report} gives no {name}")
    power = read_instances(args.instances)
    classes, outputs = read_lef(args.lef)
    components = read_components(args.final)
    synthesized = set(read_components(args.synthesized))
    design = Design(components, read_nets(args.final), classes, outputs)

    missing = [inst for inst in components if inst not in power and classes.get(components[inst]) != "CORE WELLTAP"
               and not components[inst].startswith(("FILLER", "TAPCELL", "DECAP"))]
    if missing:
        raise SystemExit(f"power split: {len(missing)} instances have no power, such as {missing[0]}")

    # Kind of each instance
    kinds = {}
    for inst, master in components.items():
        if classes.get(master, "").startswith("BLOCK"):
            kinds[inst] = "macro"
        elif inst in synthesized:
            kinds[inst] = "register" if SEQUENTIAL.match(master) and not master.startswith("ICG") else "logic"
            if master.startswith("ICG"):
                kinds[inst] = "clock_upper"
        elif classes.get(master) in ("CORE WELLTAP", "CORE SPACER") or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        else:
            kind = design.kind(inst)
            if kind is None:
                raise SystemExit(f"power split: no kind for {inst} ({master})")
            kinds[inst] = kind
    clock_cells = [inst for inst, kind in kinds.items() if kind == "clock"]
    leaves, shares = leaf_shares(design, power, clock_cells)
    for inst in clock_cells:
        kinds[inst] = "clock_leaf" if inst in leaves else "clock_upper"

    # Totals by kind
    total = collections.Counter()
    count = collections.Counter()
    for inst, kind in kinds.items():
        total[kind] += power[inst][1] * 1e3
        count[kind] += 1
    cells = sum(total.values()) - total["macro"]
    signed = figures["power_mw"] - figures["macro_power_mw"]

    lines = ["Sign-off groups (mW)"]
    for name in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                 "combinational_power_mw", "leakage_power_mw"):
        lines.append(f"  {name:<36} {figures[name]:9.3f}")
    lines.append(f"  {'power_mw - macro_power_mw':<36} {signed:9.3f}")
    lines.append("")
    lines.append("By cell kind (mW)")
    lines.append(f"  {'kind':<44} {'cells':>7} {'power':>9}")
    for kind, title in GROUPS:
        lines.append(f"  {title:<44} {count[kind]:>7} {total[kind]:9.3f}")
    lines.append(f"  {'standard cells':<44} {sum(count.values()) - count['macro']:>7} {cells:9.3f}")
    if abs(cells - signed) > 0.01 * signed:
        lines.append(f"FAIL the instances' standard-cell power {cells:.3f} mW differs from the groups' {signed:.3f} mW")

    # Registers, with their leaf share
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for inst, kind in kinds.items():
        if kind != "register":
            continue
        entry = registers[register_name(inst)]
        entry[0] += 1
        entry[1] += power[inst][1] * 1e3
        entry[2] += shares.get(inst, 0.0) * 1e3
    with open(args.registers, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["register", "flops", "flop_mw", "leaf_mw"])
        for name, (flops, flop_mw, leaf_mw) in sorted(registers.items(), key=lambda item: -item[1][1]):
            writer.writerow([name, flops, f"{flop_mw:.4f}", f"{leaf_mw:.4f}"])
    unshared = [inst for inst, kind in kinds.items() if kind == "register" and inst not in shares
                and design.components[inst].startswith("SDF")]
    lines.append("")
    lines.append(f"Registers: {sum(entry[0] for entry in registers.values())} flops in {len(registers)} registers, "
                 f"{len(unshared)} without a clock leaf")
    text = "\n".join(lines)
    print(text)
    with open(args.out, "w") as report:
        report.write(text + "\n")
    return 1 if "FAIL" in text else 0


if __name__ == "__main__":
    sys.exit(main())
