#!/usr/bin/env python3
# ============================================================================
# power_estimate.py : standard-cell power predicted with bank clock gates
# ============================================================================

import argparse
import csv
import fnmatch
import re
import sys


def read_csv(path, columns):
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table))
    if not rows:
        raise SystemExit(f"power estimate: {path} has no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        raise SystemExit(f"power estimate: {path} has no column {missing[0]}")
    return rows


def register_of(name):
    return re.sub(r"^g_link\[\d+\]", "g_link[*]", re.sub(r"(\[\d+\])+$", "", name))


def main():
    parser = argparse.ArgumentParser(description="Predict the standard-cell power with bank clock gates.")
    parser.add_argument("--split", required=True, help="text report of the power split, for its totals")
    parser.add_argument("--registers", required=True, help="each register's flop and clock leaf power")
    parser.add_argument("--banks", required=True, help="each bank's width and enable share in the workload")
    parser.add_argument("--gated", nargs="+", required=True, help="registers that get gates, as patterns")
    parser.add_argument("--gates", type=int, required=True, help="clock gates that the gated registers need")
    parser.add_argument("--gate-uw", type=float, required=True, help="power of a gate whose clock is shut, in uW")
    parser.add_argument("--hold-mw", type=float, default=0.0, help="hold buffer power predicted to go, in mW")
    parser.add_argument("--goal", type=float, required=True, help="least saving of standard-cell power, in percent")
    parser.add_argument("--out", required=True, help="text report to write")
    args = parser.parse_args()

    split = open(args.split).read()
    match = re.search(r"power_mw - macro_power_mw\s+([0-9.]+)", split)
    if not match:
        raise SystemExit(f"power estimate: {args.split} gives no standard-cell power")
    cells_mw = float(match.group(1))

    registers = {row["register"]: row for row in read_csv(args.registers, ["register", "flops", "flop_mw", "leaf_mw"])}
    banks = read_csv(args.banks, ["bank", "clock", "width", "share", "kind"])

    # Banks of the gated registers. A bank named "unit.{a[3], b[3]}" holds
    # word 3 of both registers.
    members_of = []
    for bank in banks:
        name = bank["bank"].strip()
        braces = re.match(r"^(.*?)\{(.*)\}(.*)$", name)
        if braces:
            members = [braces.group(1) + part.strip() + braces.group(3) for part in braces.group(2).split(",")]
        else:
            members = [name]
        members_of.append((bank, {register_of(member) for member in members}))

    lines = ["Gated banks", f"  {'register':<52} {'words':>5} {'flops':>6} {'share':>7} {'flops mW':>9} "
             f"{'leaf mW':>8} {'saved mW':>9}"]
    saved = 0.0
    for pattern in args.gated:
        literal = pattern.replace("[", "[[]")
        matched = [name for name in registers if fnmatch.fnmatchcase(name, literal)]
        if not matched:
            raise SystemExit(f"power estimate: no register matches {pattern}")
        for name in sorted(matched):
            row = registers[name]
            flops = int(row["flops"])
            power = float(row["flop_mw"]) + float(row["leaf_mw"])
            shares = []
            for bank, registers_in in members_of:
                if name not in registers_in or bank["bank"].endswith("[*]") or "[*]" in bank["bank"]:
                    continue
                if bank["kind"] == "port":
                    raise SystemExit(f"power estimate: {bank['bank']} has an enable from a port")
                shares.append(float(bank["share"]))
            if not shares or flops % len(shares) != 0:
                raise SystemExit(f"power estimate: {name} has {flops} flops in {len(shares)} banks")
            share = sum(shares) / len(shares)
            bank_saved = (1.0 - share) * power
            saved += bank_saved
            lines.append(f"  {name:<52} {len(shares):>5} {flops:>6} {share:7.4f} {float(row['flop_mw']):9.3f} "
                         f"{float(row['leaf_mw']):8.3f} {bank_saved:9.3f}")

    gate_mw = args.gates * args.gate_uw / 1000.0
    net = saved - gate_mw + args.hold_mw
    predicted = cells_mw - net
    percent = 100.0 * net / cells_mw
    lines += ["",
              f"  {'registers and their clock leaves, saved':<52} {saved:9.3f} mW",
              f"  {'gates, ' + str(args.gates) + ' at ' + str(args.gate_uw) + ' uW with the clock shut':<52} "
              f"{-gate_mw:9.3f} mW",
              f"  {'hold buffers, saved':<52} {args.hold_mw:9.3f} mW",
              f"  {'standard cells now':<52} {cells_mw:9.3f} mW",
              f"  {'standard cells predicted':<52} {predicted:9.3f} mW",
              f"  {'saving':<52} {percent:9.1f} %  (goal at least {args.goal:.1f} %)",
              f"ESTIMATE {'PASS' if percent >= args.goal else 'MISS'}"]
    text = "\n".join(lines)
    print(text)
    with open(args.out, "w") as report:
        report.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
