#!/usr/bin/env python3
# ============================================================
# floorplan.py
# Lane die, pin placement and scan exclusions from synthesis
# ============================================================

import argparse
import json
import math
import re
from pathlib import Path

# ------------------------------------------------------------
# Settings
# ------------------------------------------------------------
UTILIZATION   = 0.72     # cell area over core area, scan flops included
ASPECT        = 1.0      # die height over width
SITE_WIDTH    = 0.054    # um
ROW_HEIGHT    = 0.270    # um
MARGIN_SITES  = 20       # core to die, left and right
MARGIN_ROWS   = 4        # core to die, top and bottom
PIN_LAYER     = "M4"
PIN_SIZE      = (0.240, 0.024)
PIN_PITCH_MIN = 0.192    # four M4 tracks
CORNER_KEEP   = 2.0      # um of each edge left free of pins at the corners
TIE_FANOUT    = 32       # scan inputs held low by one tie cell until stitching

SYNCHRONIZERS = ("koto_sync_bit", "koto_reset_sync")

# Pin groups by edge, listed from north to south. Each east group has the
# share of the edge it is spread over, so that the launch clock pins sit at
# the middle of the stream outputs.
WEST = [
    ("status",        ["stat_busy", "stat_done", "stat_wait_ret", "stat_malformed", "stat_bursts", "stat_latency_max"]),
    ("configuration", ["cfg_enable", "cfg_range_log2", "cfg_first_block", "cfg_block_count", "cfg_init_credits"]),
    ("request",       ["req_valid", "req_addr", "req_credit"]),
    ("clock, reset",  ["core_clk", "rst_n"]),
    ("read data",     ["rd_valid", "rd_data"]),
    ("scan",          ["scan_clk", "scan_mode", "scan_en", "scan_in", "scan_out"]),
]
EAST = [
    ("credit",        (0.00, 0.08), ["ret_clk", "ret_rst_n", "credit"]),
    ("stream",        (0.10, 1.00), ["out_data[127:64]", "out_frame", "fwd_clk", "out_valid", "out_data[63:0]"]),
]

# Spare pins of release 1.3 follow the last west pin, southward at the
# least pitch, so that every other pin keeps its place
SPARE_WEST = ["spare_control", "spare_status"]

# tx_clk enters on the south edge beside the east corner, at the foot of the
# launch column. The east edge lies on the top's die edge, so the top reaches
# tx_clk only through the channel below the lane.
SOUTH = ["tx_clk"]
SOUTH_LAYER = "M5"
SOUTH_SIZE  = (0.024, 0.240)
SOUTH_INSET = 3.0        # um from the east corner

# Flop swaps made by the scan swap, so that their area is in the die
SCAN_TWINS = {f"DFFHQNx{size}_ASAP7_75t_{flavour}": f"SDFHx{size}_ASAP7_75t_{flavour}"
              for size in (1, 2, 3) for flavour in ("R", "L", "SL")}
TIE_CELL = "TIELOx1_ASAP7_75t_R"


# ------------------------------------------------------------
# Cell sizes
# ------------------------------------------------------------
def read_sizes(lefs):
    sizes, macro = {}, None
    for lef in lefs:
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
    return sizes


# ------------------------------------------------------------
# Netlist
# ------------------------------------------------------------
NAME = r"(\\\S+|[A-Za-z_][\w$]*)"


def read_netlist(path):
    """{module: {"ports": [(direction, msb, lsb, name)], "instances": [(type, name)]}}."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+" + NAME + r"[^;]*;(.*?)\bendmodule", text, flags=re.S):
        ports, instances = [], []
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                bus = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, flags=re.S)
                for port in bus[4].split(","):
                    width = (int(bus[2]), int(bus[3])) if bus[2] else (None, None)
                    ports.append((bus[1], *width, port.strip()))
            elif words[0] not in ("wire", "assign", "reg", "supply0", "supply1") and "(" in statement:
                head = re.match(r"\s*" + NAME + r"\s+(?:#\s*\(.*?\)\s*)?" + NAME + r"\s*\(", statement, flags=re.S)
                if head:
                    instances.append((head[1].lstrip("\\"), head[2].lstrip("\\")))
        modules[name.lstrip("\\")] = {"ports": ports, "instances": instances}
    return modules


def flatten(modules, top, prefix=""):
    """Yields (flat instance name, cell, owning module types) for every leaf cell."""
    for cell, name in modules[top]["instances"]:
        path = prefix + name
        if cell in modules:
            for leaf in flatten(modules, cell, path + "/"):
                yield leaf[0], leaf[1], (cell, *leaf[2])
        else:
            yield path, cell, ()


def module_kind(name):
    return re.sub(r"(\$\w+|__\w+)$", "", name)


# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------
def expand(ports, pattern):
    """Port bits named by a port or a slice, most significant first."""
    name, _, part = pattern.partition("[")
    for direction, msb, lsb, port in ports:
        if port != name:
            continue
        if msb is None:
            return [port]
        high, low = (int(value) for value in part.rstrip("]").split(":")) if part else (msb, lsb)
        return [f"{port}[{bit}]" for bit in range(high, low - 1, -1)]
    raise SystemExit(f"floorplan.py: the netlist has no port {pattern}")


def spread(pins, top, bottom):
    """y of each pin, evenly from top to bottom."""
    pitch = (top - bottom) / len(pins)
    if pitch < PIN_PITCH_MIN:
        raise SystemExit(f"floorplan.py: {len(pins)} pins need {len(pins) * PIN_PITCH_MIN:.1f} um, the edge has {top - bottom:.1f}")
    return [(pin, top - (index + 0.5) * pitch) for index, pin in enumerate(pins)]


def west_pins(ports, height):
    groups = [[bit for name in names for bit in expand(ports, name)] for _, names in WEST]
    gap = 4
    slots = sum(map(len, groups)) + gap * (len(groups) - 1)
    top, bottom = height - CORNER_KEEP, CORNER_KEEP
    placed, slot = [], 0
    pitch = (top - bottom) / slots
    for group in groups:
        placed += spread(group, top - slot * pitch, top - (slot + len(group)) * pitch)
        slot += len(group) + gap
    return placed


def spare_pins(ports, west):
    bits = [bit for name in SPARE_WEST if any(port[3] == name for port in ports) for bit in expand(ports, name)]
    last = min(y for _, y in west)
    placed = [(bit, last - (index + 1) * PIN_PITCH_MIN) for index, bit in enumerate(bits)]
    if placed and placed[-1][1] < PIN_PITCH_MIN:
        raise SystemExit(f"floorplan.py: the spare pins reach {placed[-1][1]:.3f} um, below the die's corner")
    return placed


def east_pins(ports, height):
    placed = []
    span = height - 2 * CORNER_KEEP
    for _, (start, end), names in EAST:
        bits = [bit for name in names for bit in expand(ports, name)]
        placed += spread(bits, height - CORNER_KEEP - start * span, height - CORNER_KEEP - end * span)
    return placed


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Writes the lane's die, pins and scan exclusions.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="koto_lane")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--frame", help="die.mk of an earlier release, whose die and core are kept")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    sizes = read_sizes(args.lef)
    modules = read_netlist(args.netlist)
    leaves = list(flatten(modules, args.top))

    # Area, with the flops that the scan swap will replace. A synchronizer's
    # falling-edge stage has no scan twin but is listed all the same.
    keep = sorted(name for name, cell, owners in leaves
                  if (cell in SCAN_TWINS or cell.startswith("DFFLQN"))
                  and any(module_kind(owner) in SYNCHRONIZERS for owner in owners))
    swapped = [cell for name, cell, owners in leaves if cell in SCAN_TWINS and name not in set(keep)]
    cell_area = sum(sizes[cell] for _, cell, _ in leaves)
    scan_area = sum(sizes[SCAN_TWINS[cell]] - sizes[cell] for cell in swapped)
    scan_area += math.ceil(len(swapped) / TIE_FANOUT) * sizes[TIE_CELL]
    area = cell_area + scan_area

    # Core and die, on whole sites and rows
    core_width = math.ceil(math.sqrt(area / UTILIZATION / ASPECT) / SITE_WIDTH) * SITE_WIDTH
    core_height = math.ceil(area / UTILIZATION / core_width / ROW_HEIGHT) * ROW_HEIGHT
    margin_x, margin_y = MARGIN_SITES * SITE_WIDTH, MARGIN_ROWS * ROW_HEIGHT
    width, height = core_width + 2 * margin_x, core_height + 2 * margin_y
    source = "from the synthesized netlist"

    # A later release keeps the frame of the one it follows
    if args.frame:
        frame = dict(re.findall(r"export (\w+) *= *(.*)", Path(args.frame).read_text()))
        die = [float(value) for value in frame["DIE_AREA"].split()]
        core = [float(value) for value in frame["CORE_AREA"].split()]
        width, height = die[2], die[3]
        core_width, core_height = core[2] - core[0], core[3] - core[1]
        margin_x, margin_y = core[0], core[1]
        source = f"from the frame in {args.frame}"

    (out / "die.mk").write_text(
        f"# Written by floorplan.py {source}\n"
        f"export DIE_AREA  = 0 0 {width:.3f} {height:.3f}\n"
        f"export CORE_AREA = {margin_x:.3f} {margin_y:.3f} {width - margin_x:.3f} {height - margin_y:.3f}\n")

    # Pins
    ports = modules[args.top]["ports"]
    lines = ["# Written by floorplan.py: lane pins by interface, west and east"]
    west = west_pins(ports, height)
    west += spare_pins(ports, west)
    for edge, x, placed in (("west", 0.0, west), ("east", width, east_pins(ports, height))):
        lines.append(f"\n# {edge} edge")
        for pin, y in placed:
            lines.append(f"place_pin -pin_name {{{pin}}} -layer {PIN_LAYER} -location {{{x:.3f} {y:.3f}}} "
                         f"-pin_size {{{PIN_SIZE[0]} {PIN_SIZE[1]}}} -force_to_die_boundary")
    lines.append("\n# south edge")
    for index, pin in enumerate(SOUTH):
        x = width - SOUTH_INSET - index * 1.0
        lines.append(f"place_pin -pin_name {{{pin}}} -layer {SOUTH_LAYER} -location {{{x:.3f} 0.000}} "
                     f"-pin_size {{{SOUTH_SIZE[0]} {SOUTH_SIZE[1]}}} -force_to_die_boundary")
    named = {bit for _, names in WEST for name in names for bit in expand(ports, name)}
    named |= {bit for _, _, names in EAST for name in names for bit in expand(ports, name)}
    named |= {bit for name in SPARE_WEST if any(port[3] == name for port in ports) for bit in expand(ports, name)}
    named |= set(SOUTH)
    every = {bit for _, msb, lsb, name in ports for bit in expand(ports, name)}
    if every - named:
        raise SystemExit(f"floorplan.py: no edge for {sorted(every - named)}")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    # Flops that stay out of the scan chains
    (out / "scan_keep.tcl").write_text(
        "# Written by floorplan.py: synchronizer flops, which stay out of the scan chains\n"
        "set scan_keep {\n" + "".join(f"  {{{name}}}\n" for name in keep) + "}\n")

    figures = {"cell_area_um2": round(cell_area, 3), "scan_area_um2": round(scan_area, 3),
               "utilization": round(area / (core_width * core_height), 4),
               "die_um": [round(width, 3), round(height, 3)], "core_um": [round(core_width, 3), round(core_height, 3)],
               "cells": len(leaves), "scan_flops": len(swapped), "kept_flops": len(keep)}
    (out / "floorplan.json").write_text(json.dumps(figures, indent=2) + "\n")
    print(json.dumps(figures))


if __name__ == "__main__":
    main()
