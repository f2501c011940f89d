#!/usr/bin/env python3
# ============================================================
# ir_sum.py
# Static IR drop of lane and top, summed per rail
# ============================================================

# Each level's sign-off run feeds its grid ideally at its own pins, so the
# lane's drop stands on top of the drop that the top's grid has at the lane
# pins. The worst drops of the two levels are added, which bounds the drop
# at any lane cell even where the two worst points lie apart.

# The top's grid carries the lanes' current only where its power run found
# the lane's own whole run. Without it the lanes count at 0 mW and the top's
# drop reads low, so every lane instance must show power at the top.

import argparse
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
TOTAL_LIMIT_PCT = 3.0

# Shares of the limit by level
SHARES = {
    "lane": ("koto_lane", 1.0),
    "top":  ("koto_crd",  2.0),
}


class Unreadable(Exception):
    pass


# ------------------------------------------------------------
# Drop per rail from one level's report
# ------------------------------------------------------------
def read_drops(folder, name):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path} is not JSON ({error})") from None

    if report.get("name") != name:
        raise Unreadable(f"{path} is the report of {report.get('name')}, not of {name}")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        status = check.get("status") if check else "absent"
        raise Unreadable(f"{path} has no verdict of the ir check (status {status})")

    drops = {}
    for item in check.get("items", []):
        found = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not found:
            continue
        value = re.match(r"\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
        if not value:
            raise Unreadable(f"{path}: {item.get('name')} gives no drop in percent: '{item.get('text')}'")
        drops[found[1]] = float(value[1])
    for rail in RAILS:
        if rail not in drops:
            raise Unreadable(f"{path} has no drop for {rail}")
    return drops, check["status"]


def read_block_power(folder, block):
    """Power in mW of each instance of the block in the top's power run.

    The power check's note gives the power that each hardened block counts
    with, taken from the block's own run; the per-instance table lists
    such a block at 0 W, so it serves only where the note is missing."""
    report = Path(folder) / "report.json"
    try:
        checks = json.loads(report.read_text())["checks"]
    except (OSError, KeyError, ValueError) as error:
        raise Unreadable(f"{report} has no checks: {error}")
    notes = checks.get("power", {}).get("notes", [])
    for note in notes:
        found = re.match(rf"each {re.escape(block)} counts with the ([0-9.]+) mW of its own run", note)
        if found:
            table = read_instances(folder, block)
            return {instance: float(found[1]) for instance in table}
    return read_instances(folder, block)


def read_instances(folder, block):
    """The block's instances and their power in mW from the power table."""
    path = Path(folder) / "power" / "instances.tsv"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    header = lines[0].split("\t") if lines else []
    if "cell" not in header or "total_w" not in header:
        raise Unreadable(f"{path} has no cell and total_w columns")
    found = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Unreadable(f"{path}:{number} has {len(fields)} fields, the header {len(header)}")
        if fields[header.index("cell")] == block:
            found[fields[0]] = 1000 * float(fields[header.index("total_w")])
    if not found:
        raise Unreadable(f"{path} holds no instance of {block}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Adds the lane's and the top's static IR drop per rail.")
    parser.add_argument("--lane", required=True, help="output folder of the lane's sign-off run")
    parser.add_argument("--top", required=True, help="output folder of the top's sign-off run")
    parser.add_argument("--top-name", default=SHARES["top"][0],
                        help="name of the top's sign-off configuration, koto_crd_eco for release 1.1")
    parser.add_argument("--lane-name", default=SHARES["lane"][0],
                        help="name of the lane's sign-off configuration, koto_lane_spare for release 1.3")
    args = parser.parse_args()
    lane_cell = SHARES["lane"][0]
    SHARES["top"] = (args.top_name, SHARES["top"][1])
    SHARES["lane"] = (args.lane_name, SHARES["lane"][1])

    misses = []
    try:
        levels = {}
        for role, folder in (("lane", args.lane), ("top", args.top)):
            name, share = SHARES[role]
            drops, status = read_drops(folder, name)
            levels[role] = (name, share, drops)
            print(f"{name}: {Path(folder) / 'report.json'}, ir check {status}")

        lane_power = read_block_power(args.top, lane_cell)
    except (Unreadable, OSError, ValueError) as error:
        print(f"ir_sum: FAIL ({error})")
        sys.exit(1)

    lane_name, lane_share, lane = levels["lane"]
    top_name, top_share, top = levels["top"]
    for instance, power in lane_power.items():
        print(f"{instance} ({lane_name}) counts {power:.3f} mW in the top's power run")
        if power <= 0:
            misses.append(f"the top's power run counts {instance} at 0 mW, so its drop leaves out the lane's current")
    print()
    print(f"{'Rail':<6} {lane_name:>10} {'share':>6} {top_name:>10} {'share':>6} {'sum':>8} {'limit':>6}")
    for rail in RAILS:
        total = lane[rail] + top[rail]
        print(f"{rail:<6} {lane[rail]:>9.3f}% {lane_share:>5.1f}% {top[rail]:>9.3f}% {top_share:>5.1f}%"
              f" {total:>7.3f}% {TOTAL_LIMIT_PCT:>5.1f}%")
        for name, share, drop in ((lane_name, lane_share, lane[rail]), (top_name, top_share, top[rail])):
            if drop > share:
                misses.append(f"{rail} drop in {name} {drop:.3f}% over its share of {share:.1f}%")
        if total > TOTAL_LIMIT_PCT:
            misses.append(f"{rail} summed drop {total:.3f}% over {TOTAL_LIMIT_PCT:.1f}%")

    for miss in misses:
        print(f"MISS {miss}")
    print(f"ir_sum: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
