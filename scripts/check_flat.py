#!/usr/bin/env python3
# ============================================================
# check_flat.py
# Verdict on the flat timing reports of both levels
# ============================================================

# Keys in tb/pending: flat_timing, launch_window_top and insertion_skew.
# They have no colon, since the sign-off command reads every key with one
# as its own. A miss fails whether it is listed or not; the list only
# gives its reason.

import argparse
import fnmatch
import sys
from pathlib import Path

SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
SECTIONS = {
    "func": ["slack", "paths", "launch_window", "insertion", "skew", "session"],
    "shift": ["slack", "paths", "session"],
}
LANES = range(4)
END = "end of report"

# ------------------------------------------------------------
# Limits
# ------------------------------------------------------------
# The flops' 560 ps is shared as 250 ps of top tree up to the lanes'
# clock pins and 300 ps inside a lane.
WINDOW_PS         = 35.0
WINDOW_PINS       = 131
INSERTION_PS      = 640.0
FLOP_INSERTION_PS = 560.0
TOP_INSERTION_PS  = 250.0
LANE_INSERTION_PS = 300.0
PARTITION_SKEW_PS = 60.0
LEVELS_SKEW_PS    = 120.0


class Unreadable(Exception):
    pass


# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------
def read_report(path, mode):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = [line.rstrip() for line in path.read_text().splitlines()]
    content = [line for line in lines if line.strip() and not line.startswith("#")]
    if not content or content[-1] != END:
        raise Unreadable(f"{path} stops before '{END}'")

    sections = {}
    section = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#") or text == END:
            continue
        if text.startswith("[") and text.endswith("]"):
            section = text[1:-1]
            if section in sections:
                raise Unreadable(f"{path}:{number} repeats section {section}")
            sections[section] = {} if section != "paths" else []
            continue
        if section is None:
            raise Unreadable(f"{path}:{number} lies outside any section")
        fields = text.split()
        if section == "paths":
            if len(fields) != 5 or fields[0] not in ("setup", "hold") or fields[3] != "->":
                raise Unreadable(f"{path}:{number} is not a path: '{text}'")
            sections[section].append((fields[0], to_number(path, number, fields[1]), fields[2], fields[4]))
        elif len(fields) == 2:
            sections[section][fields[0]] = fields[1]
        else:
            raise Unreadable(f"{path}:{number} is not a name and a value: '{text}'")

    for name in SECTIONS[mode]:
        if name not in sections:
            raise Unreadable(f"{path} has no section {name}")
    return sections


def to_number(path, number, text):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}:{number} reads '{text}' where a number belongs") from None


def figure(report, section, name):
    values = report[section]
    if name not in values:
        raise Unreadable(f"no figure {name} in section {section}")
    try:
        return float(values[name])
    except ValueError:
        raise Unreadable(f"{name} reads '{values[name]}'") from None


# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------
# Each check is (key, item, figure, limit text, passed).
def at_least(key, item, value, limit):
    return (key, item, value, f">= {limit:g}", value >= limit)


def at_most(key, item, value, limit):
    return (key, item, value, f"<= {limit:g}", value <= limit)


def equal(key, item, value, limit):
    return (key, item, value, f"= {limit:g}", value == limit)


def session_checks(report, mode, corner):
    checks = []
    session = f"{mode}/{corner}"
    checks.append(at_least("flat_timing", f"setup/{session}", figure(report, "slack", "setup_wns_ps"), 0))
    checks.append(at_least("flat_timing", f"hold/{session}", figure(report, "slack", "hold_wns_ps"), 0))
    checks.append(equal("flat_timing", f"sdc_unmatched/{session}", figure(report, "slack", "sdc_unmatched"), 0))
    checks.append(equal("flat_timing", f"unannotated/{session}", figure(report, "slack", "unannotated_drivers"), 0))
    if mode != "func":
        return checks

    for lane in LANES:
        prefix = f"lane{lane}/{corner}"
        checks.append(equal("launch_window_top", f"{prefix}/pins",
                            figure(report, "launch_window", f"lane{lane}_pins"), WINDOW_PINS))
        checks.append(at_most("launch_window_top", f"{prefix}/late",
                              figure(report, "launch_window", f"lane{lane}_late_ps"), WINDOW_PS))
        checks.append(at_least("launch_window_top", f"{prefix}/early",
                               figure(report, "launch_window", f"lane{lane}_early_ps"), -WINDOW_PS))

    checks.append(at_most("insertion_skew", f"any_flop/{corner}",
                          figure(report, "insertion", "any_flop_max_ps"), INSERTION_PS))
    checks.append(at_most("insertion_skew", f"core_flops/{corner}",
                          figure(report, "insertion", "core_flops_max_ps"), FLOP_INSERTION_PS))
    for lane in LANES:
        checks.append(at_most("insertion_skew", f"lane{lane}_core_clk_pin/{corner}",
                              figure(report, "insertion", f"lane{lane}_core_clk_pin_ps"), TOP_INSERTION_PS))
    for lane in LANES:
        checks.append(equal("insertion_skew", f"lane{lane}_launch_flops/{corner}",
                            figure(report, "insertion", f"lane{lane}_launch_pins"), WINDOW_PINS))
        inside = max(figure(report, "insertion", f"lane{lane}_{group}_inside_ps") for group in ("core", "launch"))
        checks.append(at_most("insertion_skew", f"lane{lane}_flops/{corner}", inside, LANE_INSERTION_PS))
        checks.append(at_most("insertion_skew", f"lane{lane}_fwd_clk/{corner}",
                              figure(report, "insertion", f"lane{lane}_fwd_clk_ps"), INSERTION_PS))

    checks.append(at_most("insertion_skew", f"skew_top/{corner}",
                          figure(report, "skew", "top_core_skew_ps"), PARTITION_SKEW_PS))
    for lane in LANES:
        checks.append(at_most("insertion_skew", f"skew_lane{lane}/{corner}",
                              figure(report, "skew", f"lane{lane}_core_skew_ps"), PARTITION_SKEW_PS))
    checks.append(at_most("insertion_skew", f"skew_levels/{corner}",
                          figure(report, "skew", "across_levels_skew_ps"), LEVELS_SKEW_PS))
    return checks


# ------------------------------------------------------------
# Open items
# ------------------------------------------------------------
def read_pending(path):
    rows = []
    if not path.is_file():
        return rows
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, *reason = text.split(None, 1)
        if ":" not in key:
            rows.append((key, " ".join(reason).strip(), f"{path}:{number}"))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Verdict on the flat timing reports")
    parser.add_argument("--reports", type=Path, required=True,
                        help="folder with MODE_CORNER/report.txt for every session")
    parser.add_argument("--pending", type=Path, default=Path("tb/pending"))
    arguments = parser.parse_args()

    pending = read_pending(arguments.pending)
    keys = {"flat_timing", "launch_window_top", "insertion_skew"}
    checks = []
    unreadable = []
    for mode, corner in SESSIONS:
        path = arguments.reports / f"{mode}_{corner}" / "report.txt"
        try:
            checks.extend(session_checks(read_report(path, mode), mode, corner))
        except Unreadable as error:
            unreadable.append(f"{mode}/{corner}: {error}")

    misses = 0
    unlisted = 0
    missed_keys = set()
    print(f"{'key':<18} {'item':<28} {'figure':>10} {'limit':>9}  verdict")
    for key, item, value, limit, passed in checks:
        note = ""
        if not passed:
            misses += 1
            missed_keys.add(key)
            rows = [row for row in pending if fnmatch.fnmatchcase(key, row[0])]
            if rows:
                note = f"  (listed at {rows[0][2]})"
            else:
                unlisted += 1
                note = "  (not in the pending list)"
        verdict = "pass" if passed else "MISS"
        shown = f"{value:.0f}" if limit.startswith("=") else f"{value:.1f}"
        print(f"{key:<18} {item:<28} {shown:>10} {limit:>9}  {verdict}{note}")

    for problem in unreadable:
        print(f"can't read {problem}")
    for key, _, place in pending:
        if key in keys and key not in missed_keys and not unreadable:
            print(f"{place}: {key} covers only checks that pass; remove it")

    if unreadable:
        print(f"flat checks: FAIL ({len(unreadable)} reports unreadable, {misses} misses)")
        return 2
    if misses:
        print(f"flat checks: FAIL ({misses} misses, {unlisted} not in the pending list)")
        return 1
    print(f"flat checks: PASS ({len(checks)} checks)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
