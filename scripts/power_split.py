#!/usr/bin/env python3
# ============================================================
# power_split.py
# Top power by part from the sign-off instance table
# ============================================================

import argparse
import json
import re
import sys
from pathlib import Path

LANE_CELL = "koto_lane"
RAM_CELL = "fakeram_256x64"
PHYSICAL = r"(FILLER|DECAP|TAPCELL)"

# Standard cells by the unit whose name they carry
UNITS = [
    ("fill port", r"u_fill_port/"),
    ("bank pairs", r"g_bank\\?\[\d+\\?\]\.u_bank/"),
    ("crossbar", r"g_crossbar\\?\[\d+\\?\]\.u_crossbar/"),
    ("request queues and arbiter", r"(g_queue\\?\[\d+\\?\]\.u_queue|u_arbiter)/"),
    ("configuration", r"u_config/"),
    ("resets and clock muxes", r"(u_reset_control|u_\w+_clock_mux|u_\w+_clock_out)"),
    ("spare cells", r"spare_"),
]


class Unreadable(Exception):
    pass


def clock_only_instances(def_path):
    """Instances whose every signal connection is on a clock net."""
    clock_nets = {}
    section = False
    statement = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            head = text.split("+", 1)[0]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            is_clock = "USE CLOCK" in text
            for instance, _ in pins:
                if instance == "PIN":
                    continue
                clock_nets.setdefault(instance, []).append(is_clock)
    if not section:
        raise Unreadable(f"{def_path} has no NETS section")
    return {name for name, flags in clock_nets.items() if all(flags)}


def read_report(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise Unreadable(f"{path} gives no figure {name}")
    return report


def split(top_folder, lane_folder, def_path):
    top = read_report(top_folder)
    lane = read_report(lane_folder)
    table = Path(top_folder) / "power" / "instances.tsv"
    if not table.is_file():
        raise Unreadable(f"{table} is missing")
    clock_cells = clock_only_instances(def_path)

    parts = {}
    order = ["lanes", "SRAM macros"] + [name for name, _ in UNITS] + \
            ["clock buffers", "hold buffers", "other buffers", "fill, decap and tap cells"]
    for name in order:
        parts[name] = {"cells": 0, "total": 0.0, "leakage": 0.0}

    lanes = 0
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unreadable(f"{table} has the header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Unreadable(f"{table} line {number} has {len(fields)} fields")
            instance, cell = fields[0], fields[1]
            try:
                leakage, total = float(fields[4]), float(fields[5])
            except ValueError:
                raise Unreadable(f"{table} line {number} holds no power figures")
            if cell == LANE_CELL:
                lanes += 1
                continue
            if cell == RAM_CELL:
                part = "SRAM macros"
            elif re.match(PHYSICAL, cell):
                part = "fill, decap and tap cells"
            elif instance in clock_cells:
                part = "clock buffers"
            else:
                part = next((name for name, pattern in UNITS if re.match(pattern, instance)), None)
                if part is None:
                    part = "hold buffers" if instance.startswith("hold") else "other buffers"
            parts[part]["cells"] += 1
            parts[part]["total"] += total * 1e3
            parts[part]["leakage"] += leakage * 1e3

    # The lanes count at their own run's power, inside the macro figure
    if lanes == 0:
        raise Unreadable(f"{table} holds no {LANE_CELL} instance")
    lane_power = lane["figures"]["power_mw"]
    parts["lanes"] = {"cells": lanes, "total": lanes * lane_power,
                      "leakage": lanes * lane["figures"]["leakage_power_mw"]}
    macro = parts["lanes"]["total"] + parts["SRAM macros"]["total"]
    if abs(macro - top["figures"]["macro_power_mw"]) > 0.05:
        raise Unreadable(f"lanes and SRAMs sum to {macro:.2f} mW, the report's macro figure is "
                         f"{top['figures']['macro_power_mw']:.2f} mW")
    total = sum(part["total"] for part in parts.values())
    if abs(total - top["figures"]["power_mw"]) > 0.05:
        raise Unreadable(f"the parts sum to {total:.2f} mW, the report gives {top['figures']['power_mw']:.2f} mW")
    return top, parts, order


def main():
    parser = argparse.ArgumentParser(description="top power by part from the sign-off instance table")
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--lane", required=True, help="the lane's sign-off folder")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    parser.add_argument("--title", default="", help="column title, such as the release and run")
    arguments = parser.parse_args()
    try:
        top, parts, order = split(arguments.top, arguments.lane, arguments.def_path)
    except (Unreadable, OSError, json.JSONDecodeError) as error:
        print(f"power_split: FAIL, {error}")
        return 2

    rows = [("Part", "Cells", "Total mW", "Leakage mW")]
    for name in order:
        part = parts[name]
        rows.append((name, f"{part['cells']:,}", f"{part['total']:.1f}", f"{part['leakage']:.1f}"))
    standard = [parts[name] for name in order[2:]]
    rows.append(("top's standard cells", f"{sum(p['cells'] for p in standard):,}",
                 f"{sum(p['total'] for p in standard):.1f}", f"{sum(p['leakage'] for p in standard):.1f}"))
    rows.append(("whole top", "", f"{top['figures']['power_mw']:.1f}", f"{top['figures']['leakage_power_mw']:.1f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    if arguments.title:
        print(arguments.title)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(value.ljust(width) if column == 0 else value.rjust(width)
                        for column, (value, width) in enumerate(zip(row, widths))).rstrip())
        if index == 0 or index == len(order):
            print(rule)
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
