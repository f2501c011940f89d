#!/usr/bin/env python3
# ============================================================
# view_wrapper.py
# Wrapper netlist that holds a level as one cell
# ============================================================

import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def read_ports(netlist, module):
    ports = []
    inside = False
    for line in netlist.read_text().splitlines():
        if re.match(rf"^\s*module\s+{module}\b", line):
            inside = True
            continue
        if not inside:
            continue
        if re.match(r"^\s*endmodule\b", line):
            break
        match = DECLARATION.match(line)
        if match:
            direction, high, low, name = match.groups()
            ports.append((direction, None if high is None else (int(high), int(low)), name))
    return ports


def main():
    parser = argparse.ArgumentParser(description="Wrapper netlist around one instance of a level")
    parser.add_argument("--netlist", type=Path, required=True, help="the level's own netlist, for its ports")
    parser.add_argument("--module", required=True)
    parser.add_argument("--wrapper", required=True, help="name of the wrapper module")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    ports = read_ports(arguments.netlist, arguments.module)
    if not ports:
        print(f"{arguments.netlist}: no ports of module {arguments.module}")
        return 2

    lines = [f"module {arguments.wrapper} ({', '.join(name for _, _, name in ports)});"]
    connections = []
    for direction, bits, name in ports:
        width = "" if bits is None else f"[{bits[0]}:{bits[1]}] "
        lines.append(f"  {direction} {width}{name};")
        connections.append(f"    .{name}({name})")
    lines.append(f"  {arguments.module} u_top (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    bits = sum(1 if bits is None else abs(bits[0] - bits[1]) + 1 for _, bits, _ in ports)
    print(f"{arguments.out}: {len(ports)} ports, {bits} bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
