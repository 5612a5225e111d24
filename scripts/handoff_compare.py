#!/usr/bin/env python3
# ============================================================================
# handoff_compare.py : read-back slack against the sign-off's own
# ============================================================================

import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--check-dir", required=True)
parser.add_argument("--signoff", required=True, help="the sign-off's timing folder")
parser.add_argument("--runs", required=True, help="MODE:CORNER pairs")
parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
args = parser.parse_args()

faults = []
lines = []


def signoff_worst(mode, corner):
    path = os.path.join(args.signoff, mode, corner, "sta.tsv")
    worst = {}
    try:
        with open(path) as file:
            for line in file:
                words = line.rstrip("\n").split("\t")
                if words[0] == "worst" and len(words) == 3:
                    worst[words[1]] = float(words[2]) * 1000.0
    except OSError:
        return None
    if "max" not in worst or "min" not in worst:
        return None
    return worst


def read_results(name):
    path = os.path.join(args.check_dir, name)
    try:
        with open(path) as file:
            return [line.split() for line in file if line.strip()]
    except OSError:
        return None


# ----------------------------------------------------------------------------
# Slack by mode and corner
# ----------------------------------------------------------------------------
lines.append("Slack in ps, read back against the sign-off")
lines.append(f"{'mode':8s} {'corner':6s} {'setup':>9s} {'sign-off':>9s} {'hold':>9s} {'sign-off':>9s}")
registers = {}
outputs = {}
earliest = {}
enables = {}
worst = []
for run in args.runs.split():
    mode, corner = run.split(":")
    reference = signoff_worst(mode, corner)
    results = read_results(f"timing_{mode}_{corner}.txt")
    if reference is None:
        faults.append(f"{mode} at {corner}: no sign-off slack in {args.signoff}")
        continue
    if results is None:
        faults.append(f"{mode} at {corner}: the read-back gave no result")
        continue
    slack = [words for words in results if words[0] == "slack"]
    if len(slack) != 1:
        faults.append(f"{mode} at {corner}: the read-back gave no slack")
        continue
    setup, hold = float(slack[0][4]), float(slack[0][6])
    lines.append(f"{mode:8s} {corner:6s} {setup:9.1f} {reference['max']:9.1f} {hold:9.1f} {reference['min']:9.1f}")
    for kind, value, wanted in (("setup", setup, reference["max"]), ("hold", hold, reference["min"])):
        if abs(value - wanted) > args.tolerance:
            faults.append(f"{mode} at {corner}: {kind} {value:.1f} ps against the sign-off's {wanted:.1f} ps")
    for words in results:
        if words[0] == "registers" and len(words) > 4:
            registers[(words[1], corner)] = (words[2], words[3], words[5], words[7], words[9])
        elif words[0] == "output":
            outputs[(words[1], corner)] = float(words[4])
            earliest[(words[1], corner)] = float(words[6])
        elif words[0] == "worst":
            worst.append(f"{mode:8s} {corner:6s} {words[1]:6s} {words[2]} to {words[3]}")
        elif words[0] == "scan_enable":
            enables[corner] = (words[1], words[4], words[6])

# ----------------------------------------------------------------------------
# Port registers and output arrivals
# ----------------------------------------------------------------------------
if registers:
    lines.append("")
    lines.append("Clock arrival at the port registers in ps (func mode)")
    lines.append(f"{'interface':16s} {'clock':5s} {'corner':6s} {'registers':>9s} {'mean':>7s} {'earliest':>8s} {'latest':>7s}")
    for (name, corner), (clock, count, mean, low, high) in sorted(registers.items()):
        lines.append(f"{name:16s} {clock:5s} {corner:6s} {count:>9s} {mean:>7s} {low:>8s} {high:>7s}")

if worst:
    lines.append("")
    lines.append("Worst paths of the read-back")
    lines.extend(worst)

if enables:
    lines.append("")
    lines.append("scan_en from its pin to the flops' scan enables in ps (shift mode)")
    for corner, (count, low, high) in sorted(enables.items()):
        lines.append(f"{corner:6s} {count:>6s} pins, earliest {low:>7s}, latest {high:>7s}")

abstract = read_results("abstract.txt")
if abstract is None:
    faults.append("the abstract read-back gave no result")
else:
    model = {(words[1], words[3]): float(words[5]) for words in abstract if words[0] == "output"}
    if outputs:
        lines.append("")
        lines.append("Latest output arrival in ps, netlist against the timing view")
        lines.append(f"{'interface':16s} {'corner':6s} {'netlist':>8s} {'view':>8s} {'view less netlist':>18s}")
        for (name, corner), value in sorted(outputs.items()):
            view = model.get((name, corner))
            if view is None:
                lines.append(f"{name:16s} {corner:6s} {value:8.1f} {'none':>8s}")
            else:
                lines.append(f"{name:16s} {corner:6s} {value:8.1f} {view:8.1f} {view - value:18.1f}")
        lines.append("")
        lines.append("Earliest output arrival in ps, netlist")
        for (name, corner), value in sorted(earliest.items()):
            lines.append(f"{name:16s} {corner:6s} {value:8.1f}")
    lines.append("")
    lines.extend(" ".join(words) for words in abstract if words[0] != "output")
    for words in abstract:
        if words[0] == "faults" and words[1] != "0":
            faults.append(f"the abstract read-back found {words[1]} faults")

gds = read_results("gds.txt")
if gds is None:
    faults.append("the GDS read-back gave no result")
else:
    lines.append("")
    for words in gds:
        if words[1] == "fault":
            faults.append(" ".join(words[2:]))
        else:
            lines.append(" ".join(words))

lines.append("")
if faults:
    lines.extend(f"FAULT {fault}" for fault in faults)
    lines.append(f"handoff check: FAIL, {len(faults)} faults")
else:
    lines.append("handoff check: PASS")

text = "\n".join(lines)
print(text)
with open(os.path.join(args.check_dir, "summary.txt"), "w") as file:
    file.write(text + "\n")
sys.exit(1 if faults else 0)
