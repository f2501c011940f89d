#!/usr/bin/env python3
# ============================================================
# cell_kinds.py
# Placed cells of a layout counted by kind
# ============================================================

import argparse
import collections
import re
import sys
from pathlib import Path

# Kinds by instance name as the flow and its scripts give them, checked in
# order. A name that matches none counts as synthesized logic.
KINDS = [
    ("tap and edge cells",      r"^(PHY_EDGE_ROW|PHY_TAP|TAP_)"),
    ("port buffers",            r"^(input|output)\d+$|_port\d*$"),
    ("scan_mode buffers",       r"^(scan_mode_|lane\d_scan_mode)"),
    ("clock buffers",           r"^(clkbuf_|lane_(core|tx|scan)_|lane\d_(core|tx|scan)_|cfg_clock_delay|crossbar\d_clock_delay|scan_clk_muxes)"),
    ("slew and load buffers",   r"^(load_slew|max_cap|max_length|wire)\d+$"),
    ("timing repair buffers",   r"^(rebuffer|split)\d+$"),
    ("hold buffers",            r"^hold\d+$"),
    ("repair restructuring",    r"^(remap|clone)\d+$"),
    ("launch group cells",      r"^(forward_delay_|launch_scan_buffer_|port_buffer_)"),
]

# Functions by master, checked in order, for the second table. Spares are
# counted apart, whatever their master.
FUNCTIONS = [
    ("buffers",       r"^(BUF|HB)"),
    ("inverters",     r"^INV"),
    ("flops",         r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)"),
    ("clock gates",   r"^ICG"),
    ("ties",          r"^TIE"),
]


def main():
    parser = argparse.ArgumentParser(description="Counts the placed cells of a DEF by kind, fill left out.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--synthesized", type=int, help="cells of the synthesized netlist, for the added count")
    args = parser.parse_args()

    text = Path(args.layout).read_text(errors="replace")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, flags=re.M | re.S)
    if not section:
        sys.exit(f"cell_kinds: no COMPONENTS section in {args.layout}")
    counts = collections.Counter()
    functions = collections.Counter()
    fill = macros = 0
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section[2], flags=re.M)
    if len(entries) != int(section[1]):
        sys.exit(f"cell_kinds: read {len(entries)} components of {section[1]}")
    for name, master in entries:
        leaf = name.replace("\\", "").split("/")[-1]
        if master.startswith(("FILLER", "DECAP")):
            fill += 1
            continue
        if master.startswith(("fakeram", "koto_lane")):
            macros += 1
            continue
        if master.startswith("TAPCELL"):
            counts["tap and edge cells"] += 1
            continue
        kind = next((kind for kind, pattern in KINDS if re.search(pattern, leaf)), "synthesized logic")
        counts[kind] += 1
        if re.match(r"spare_c\d+_", leaf):
            functions["spares"] += 1
        else:
            functions[next((kind for kind, pattern in FUNCTIONS if re.search(pattern, master)), "other logic")] += 1

    cells = sum(counts.values())
    print(f"{'kind':26s} {'cells':>7s}")
    for kind in [kind for kind, _ in KINDS] + ["synthesized logic"]:
        print(f"{kind:26s} {counts[kind]:7d}")
    print(f"{'placed cells':26s} {cells:7d}")
    print(f"{'macros':26s} {macros:7d}")
    print(f"{'fill and decap':26s} {fill:7d}")
    if args.synthesized:
        print(f"{'added to synthesis':26s} {cells - counts['tap and edge cells'] - args.synthesized:7d}")
    print()
    print(f"{'function, taps left out':26s} {'cells':>7s}")
    for kind in [kind for kind, _ in FUNCTIONS] + ["other logic", "spares"]:
        print(f"{kind:26s} {functions[kind]:7d}")


if __name__ == "__main__":
    main()
