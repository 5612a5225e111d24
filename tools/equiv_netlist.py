#!/usr/bin/env python3
# ============================================================================
# equiv_netlist.py : netlist copy without the scan outputs
# ============================================================================
"""Copy a flat gate netlist, turning the named output ports of its top module
into plain wires, so that eqcheck compares it with a reference that lacks them."""

import re
import sys


def strip(text, top, ports):
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"equiv_netlist: no module {top}")
    names = [name.strip() for name in header[1].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"equiv_netlist: {top} has no port {', '.join(missing)}")

    kept = ", ".join(name for name in names if name not in ports)
    body = text[header.end():]
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        body, count = declaration.subn(rf"\1wire\2{port};", body, count=1)
        if not count:
            sys.exit(f"equiv_netlist: {port} is no output of {top}")
    return text[:header.start()] + f"module {top}({kept});" + body


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: equiv_netlist.py IN OUT TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text, top, ports))


if __name__ == "__main__":
    main()
