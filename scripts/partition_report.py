#!/usr/bin/env python3
# ============================================================
# partition_report.py
# Routed utilization and channels between partitions
# ============================================================

# Utilization is cell area without macros, fillers, decaps and taps over the
# row area, the figure that check_floorplan.py holds the placed lane to. The
# same range is applied to the routed lane, so that the clock tree, hold
# repair and port buffers are seen against it too. The top has no target,
# since its outline follows the lane stack and the SRAM field.

import argparse
import sys

from check_floorplan import PHYSICAL, ROW_HEIGHT, TARGETS, read_def
from vt_share import Unreadable, read_lefs

CHANNEL_LIMIT_UM = 10.0
ORIENT_TURNED = ("E", "W", "FE", "FW")


# ------------------------------------------------------------
# Utilization
# ------------------------------------------------------------
def utilization(path, layout, macros):
    row_area = sum(count * step for _, _, count, step in layout["rows"]) * ROW_HEIGHT
    if row_area == 0:
        raise Unreadable(f"{path} has no rows")
    area = 0.0
    for name, master, _ in layout["components"]:
        if master not in macros:
            raise Unreadable(f"{path}: no LEF for {master}")
        width, height, kind = macros[master]
        if not kind.startswith("BLOCK") and not master.startswith(PHYSICAL):
            area += width * height
    return area / row_area


# ------------------------------------------------------------
# Channels
# ------------------------------------------------------------
def outlines(path, layout, macros, blocks):
    boxes = {}
    for name, master, spot in layout["components"]:
        if master not in blocks:
            continue
        if spot is None:
            raise Unreadable(f"{path}: {name} is not placed")
        width, height, _ = macros[master]
        if spot[2] in ORIENT_TURNED:
            width, height = height, width
        boxes[name.replace("\\", "")] = (spot[0], spot[1], spot[0] + width, spot[1] + height)
    return boxes


def channels(boxes):
    """Gap from each partition to its nearest neighbour facing it, east or north."""
    found = []
    for name, (x0, y0, x1, y1) in boxes.items():
        north = [(other[1] - y1, key) for key, other in boxes.items()
                 if key != name and other[1] >= y1 - 1e-3 and other[0] < x1 and other[2] > x0]
        east = [(other[0] - x1, key) for key, other in boxes.items()
                if key != name and other[0] >= x1 - 1e-3 and other[1] < y1 and other[3] > y0]
        found += [(name, key, gap) for gap, key in [min(north, default=(0, None)), min(east, default=(0, None))] if key]
    return found


def main():
    parser = argparse.ArgumentParser(description="Reports each partition's routed utilization and the channels between them.")
    parser.add_argument("--top", required=True, metavar="NAME=DEF")
    parser.add_argument("--block", action="append", required=True, metavar="NAME=DEF")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    misses = []
    try:
        macros = read_lefs(args.lef)
        top, top_path = args.top.split("=", 1)
        levels = dict(entry.split("=", 1) for entry in args.block)
        for name in levels:
            if name not in macros:
                raise Unreadable(f"no LEF for the block {name}")

        print(f"{'Level':<12} {'utilization':>11}   target")
        for name, path in levels.items():
            figure = utilization(path, read_def(path), macros)
            target = TARGETS[name]["utilization"]
            print(f"{name:<12} {figure:>11.3f}   {target[0]:.2f} to {target[1]:.2f}")
            if not target[0] <= figure <= target[1]:
                misses.append(f"{name} routed utilization {figure:.3f}, target {target[0]:.2f} to {target[1]:.2f}")

        layout = read_def(top_path)
        print(f"{top:<12} {utilization(top_path, layout, macros):>11.3f}   none")

        boxes = outlines(top_path, layout, macros, levels)
        if len(boxes) < 2:
            raise Unreadable(f"{top_path} holds {len(boxes)} partitions, so no channel can be measured")
        gaps = channels(boxes)
        if len(gaps) < len(boxes) - 1:
            raise Unreadable(f"{len(boxes)} partitions and only {len(gaps)} channels between them")
        print()
        print(f"{'Channel':<24} {'width um':>8}   limit {CHANNEL_LIMIT_UM:.1f}")
        for first, second, gap in sorted(gaps):
            print(f"{first + ' to ' + second:<24} {gap:>8.3f}")
            if gap > CHANNEL_LIMIT_UM + 1e-6:
                misses.append(f"channel {first} to {second} is {gap:.3f} um wide")
    except (Unreadable, OSError, ValueError, KeyError, TypeError) as error:
        print(f"partition_report: FAIL ({type(error).__name__}: {error})")
        sys.exit(1)

    for miss in misses:
        print(f"MISS {miss}")
    print(f"partition_report: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
