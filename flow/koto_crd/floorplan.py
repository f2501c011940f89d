#!/usr/bin/env python3
# ============================================================
# floorplan.py
# Top floorplan geometry from the lane and SRAM sizes
# ============================================================

import argparse
import math
import re
import sys
from pathlib import Path

# Placement and track grids (um): sites and M5 tracks across, M4 tracks
# up, and rows and M4 tracks together for the SRAMs
X_GRID          = 0.432
Y_GRID          = 0.048
SITE_WIDTH      = 0.054
ROW_HEIGHT      = 0.270
SRAM_Y_GRID     = 2.160

# Margins and channels (um)
# The east strip holds the lanes' port buffers. Its rows stay longer than
# 14 um, because shorter rows beside a macro get no tap cells.
DIE_MARGIN      = 2.160
MIN_HALO        = 2.0
WEST_STRIP      = 20.0
PIN_CHANNEL     = 16.0
BACK_GAP        = 4.32
CROSSBAR_COLUMN = 40.0
LANE_CHANNEL    = 5.0
EAST_STRIP      = 16.416
MIN_SRAM_GAP    = 4.32
PIN_KEEP        = 1.5

LANES           = 4
SRAM_ROWS       = 8
PAIRS           = 16

# Columns west to east: MY faces east, R0 faces west, so each
# pin channel lies between a MY column and an R0 column.
COLUMN_ORIENT = ["MY", "R0", "MY", "R0"]

# Flops inside these modules are synchronizer stages and stay out of the
# scan chains
SYNCHRONIZERS = ("koto_sync_bit", "koto_reset_sync")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def macro_size(lef_path, name):
    text = open(lef_path).read()
    match = re.search(r"MACRO\s+" + re.escape(name) + r"\b(.*?)END\s+" + re.escape(name),
                      text, re.S)
    if not match:
        sys.exit(f"{lef_path}: no macro {name}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(1))
    return float(size.group(1)), float(size.group(2))


def pin_span(lef_path, name, prefixes):
    text = open(lef_path).read()
    body = re.search(r"MACRO\s+" + re.escape(name) + r"\b(.*?)END\s+" + re.escape(name), text, re.S).group(1)
    ys = []
    for pin, shapes in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
        if pin.split("[")[0] in prefixes:
            for y0, y1 in re.findall(r"RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)", shapes):
                ys += [float(y0), float(y1)]
    if not ys:
        sys.exit(f"{lef_path}: {name} has no pins {prefixes}")
    return min(ys), max(ys)


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text())
    modules = {}
    for name, body in re.findall(r"\bmodule\s+([\w$]+)[^;]*;(.*?)\bendmodule", text, flags=re.S):
        instances = re.findall(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\(", body, flags=re.M)
        modules[name] = [(cell, instance.lstrip("\\")) for cell, instance in instances if cell not in KEYWORDS]
    return modules


def synchronizer_flops(modules, top, path="", inside=False):
    for cell, instance in modules[top]:
        name = path + instance
        if cell in modules:
            kind = re.sub(r"\$\d+$", "", cell)
            yield from synchronizer_flops(modules, cell, name + "/", inside or kind in SYNCHRONIZERS)
        elif inside and cell.startswith("DFF"):
            yield name


def plan(lane_size, ram_size, scan_span):
    lane_width, lane_height = lane_size
    ram_width, ram_height = ram_size

    # Lane stack and SRAM field heights
    lane_pitch = snap_up(lane_height + LANE_CHANNEL, Y_GRID)
    stack_height = (LANES - 1) * lane_pitch + lane_height
    field_height = SRAM_ROWS * (ram_height + MIN_SRAM_GAP)
    core_height = snap_up(max(stack_height, field_height), ROW_HEIGHT)
    core_y0 = DIE_MARGIN
    core_y1 = core_y0 + core_height

    # Columns, channels and the crossbar, west to east
    core_x0 = DIE_MARGIN
    column_x = []
    x = snap_up(core_x0 + WEST_STRIP, X_GRID)
    for index in range(len(COLUMN_ORIENT)):
        column_x.append(x)
        x += ram_width
        gap = PIN_CHANNEL if index % 2 == 0 else BACK_GAP
        x = snap_up(x + gap, X_GRID) if index < len(COLUMN_ORIENT) - 1 else x
    field_x1 = x
    lane_x = snap_up(field_x1 + CROSSBAR_COLUMN, X_GRID)
    die_width = round(lane_x + lane_width + EAST_STRIP, 3)
    die_height = round(core_y1 + DIE_MARGIN, 3)

    # Lanes south to north, centred on the core
    stack_y0 = snap_down(core_y0 + (core_height - stack_height) / 2, Y_GRID)
    lane_y = [round(stack_y0 + index * lane_pitch, 3) for index in range(LANES)]

    # SRAM rows, spread evenly over the core height
    row_pitch = core_height / SRAM_ROWS
    ram_y = [snap_down(core_y0 + index * row_pitch + (row_pitch - ram_height) / 2, SRAM_Y_GRID)
             for index in range(SRAM_ROWS)]

    # West pins: each lane's scan chains opposite the lane's own scan pins,
    # the fill port between lanes 1 and 2 and the AXI slave between lanes 2
    # and 3, each with its clock and reset just below it
    scan = [(y + scan_span[0] - PIN_KEEP, y + scan_span[1] + PIN_KEEP) for y in lane_y]
    west = {
        "test":       (scan[0][1] + PIN_KEEP, scan[1][0] - PIN_KEEP),
        "core_clock": (scan[1][1] + PIN_KEEP, scan[1][1] + 2 * PIN_KEEP),
        "fill":       (scan[1][1] + 3 * PIN_KEEP, scan[2][0] - PIN_KEEP),
        "cfg_clock":  (scan[2][1] + PIN_KEEP, scan[2][1] + 2 * PIN_KEEP),
        "axi":        (scan[2][1] + 3 * PIN_KEEP, scan[3][0] - PIN_KEEP),
    }
    for lane, span in enumerate(scan):
        west[f"scan,{lane}"] = span

    # Row halos wide enough that no row stands in a gap between macros
    back_gap = column_x[2] - column_x[1] - ram_width
    lane_gap = lane_pitch - lane_height
    ram_gap = row_pitch - ram_height
    halo_x = snap_up(max(MIN_HALO, back_gap / 2), SITE_WIDTH)
    halo_y = snap_up(max(MIN_HALO, lane_gap / 2, ram_gap / 2), SITE_WIDTH)

    return {
        "west": west,
        "halo": (halo_x, halo_y),
        "die": (0.0, 0.0, die_width, die_height),
        "core": (core_x0, core_y0, die_width, core_y1),
        "column_x": column_x,
        "ram_y": ram_y,
        "ram_size": ram_size,
        "lane_x": lane_x,
        "lane_y": lane_y,
        "lane_size": lane_size,
        "field_x1": field_x1,
    }


def fmt(*values):
    return " ".join(f"{value:.3f}" for value in values)


def entry(key, value):
    return f"set ::floorplan({key})".ljust(36) + f"{{{value}}}"


def write_tcl(path, geometry):
    ram_width, ram_height = geometry["ram_size"]
    column_x = geometry["column_x"]
    lane_x = geometry["lane_x"]
    core_x0, core_y0, _, core_y1 = geometry["core"]

    lines = [
        "# " + "=" * 60,
        "# floorplan.tcl",
        "# Top floorplan geometry, written by floorplan.py",
        "# " + "=" * 60,
        "",
        entry("die", fmt(*geometry["die"])),
        entry("core", fmt(*geometry["core"])),
        entry("ram_size", fmt(*geometry["ram_size"])),
        entry("lane_size", fmt(*geometry["lane_size"])),
        "",
        "# SRAM columns west to east, rows south to north",
    ]
    for index, (x, orient) in enumerate(zip(column_x, COLUMN_ORIENT)):
        lines.append(entry(f"column,{index}", f"{orient} {x:.3f}"))
    lines.append(entry("ram_rows", fmt(*geometry["ram_y"])))

    # Pair p sits in row p/2 across channel p%2, so the lower eight pairs
    # fill the south half of the field and the upper eight the north half.
    lines += ["", "# Bank pair slots: row and pin channel"]
    for pair in range(PAIRS):
        lines.append(entry(f"pair,{pair}", f"{pair // 2} {pair % 2}"))

    lines += ["", "# Pin channels between facing columns"]
    for channel in range(2):
        x0 = column_x[2 * channel] + ram_width
        x1 = column_x[2 * channel + 1]
        lines.append(entry(f"pin_channel,{channel}", fmt(x0, core_y0, x1, core_y1)))

    lines += ["", "# Crossbar column between the field and the lanes"]
    lines.append(entry("crossbar", fmt(geometry["field_x1"], core_y0, lane_x, core_y1)))

    lines += ["", "# Lanes south to north, inset from the die edge by the port strip"]
    for index, y in enumerate(geometry["lane_y"]):
        lines.append(entry(f"lane,{index}", fmt(lane_x, y)))

    lines += ["", "# West pin bands, bottom and top"]
    for key, (y0, y1) in geometry["west"].items():
        lines.append(entry(f"west,{key}", fmt(y0, y1)))

    lines += ["", "# West strip for the fill port and configuration"]
    lines.append(entry("west_strip", fmt(core_x0, core_y0, column_x[0], core_y1)))

    lines += ["", "# East strip for the lanes' port buffers"]
    lane_x1 = lane_x + geometry["lane_size"][0]
    lines.append(entry("east_strip", fmt(lane_x1, core_y0, geometry["die"][2], core_y1)))
    lines.append("")
    open(path, "w").write("\n".join(lines))


def write_make(path, geometry):
    lines = [
        "# Written by floorplan.py from the lane's abstract and the SRAM",
        f"export DIE_AREA          = {fmt(*geometry['die'])}",
        f"export CORE_AREA         = {fmt(*geometry['core'])}",
        f"export MACRO_ROWS_HALO_X = {geometry['halo'][0]:.3f}",
        f"export MACRO_ROWS_HALO_Y = {geometry['halo'][1]:.3f}",
        "",
    ]
    open(path, "w").write("\n".join(lines))


def write_scan_keep(path, names):
    lines = ["# Written by floorplan.py: synchronizer flops, which stay out of the scan chains",
             "set scan_keep {"]
    lines += [f"  {{{name}}}" for name in sorted(names)]
    lines += ["}", ""]
    open(path, "w").write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write the top floorplan geometry.")
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--ram-lef", required=True)
    parser.add_argument("--lane", default="koto_lane")
    parser.add_argument("--ram", default="fakeram_256x64")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="koto_crd")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    geometry = plan(macro_size(args.lane_lef, args.lane), macro_size(args.ram_lef, args.ram),
                    pin_span(args.lane_lef, args.lane, ("scan_in", "scan_out")))
    write_tcl(out / "floorplan.tcl", geometry)
    write_make(out / "die.mk", geometry)
    keep = list(synchronizer_flops(read_netlist(args.netlist), args.top))
    write_scan_keep(out / "scan_keep.tcl", keep)

    die = geometry["die"]
    print(f"floorplan: die {die[2]:.3f} x {die[3]:.3f} um, lanes at x {geometry['lane_x']:.3f}, "
          f"{len(keep)} synchronizer flops kept out of scan")


if __name__ == "__main__":
    main()
