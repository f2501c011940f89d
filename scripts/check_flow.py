#!/usr/bin/env python3
# ============================================================
# check_flow.py
# CI verdict on each level's layout figures
# ============================================================

# Keys in tb/pending: LEVEL.flow.CHECK, with CHECK one of unconstrained,
# sdc_unmatched, placement, macros, supply, unrouted, router_drc, setup_ss,
# hold_ss, setup_ff and hold_ff (for example koto_crd.flow.setup_ss). The key
# has no colon, since the sign-off command reads every key with one as its own.

# The unconstrained check compares the endpoints that check_setup names
# with the level's list, constraints/LEVEL.unconstrained.toml unless
# --endpoints names another. It fails on an endpoint that the list lacks,
# on an entry that matches no endpoint, and on any line of check_setup's
# output that flow_checks.tcl could not read.

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

ROUTED = {"route", "final"}
CORNERS = {"ss": "slow", "ff": "fast"}
ROOT = Path(__file__).resolve().parent.parent
SHOWN = 5


class Unreadable(Exception):
    pass


# ------------------------------------------------------------
# Figures
# ------------------------------------------------------------
def read_figures(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 2:
            raise Unreadable(f"{path}:{number} is not a name and a value")
        figures[fields[0]] = fields[1].strip()
    return figures


def number(figures, name):
    if name not in figures:
        raise Unreadable(f"no figure {name}")
    try:
        return float(figures[name])
    except ValueError:
        raise Unreadable(f"{name} reads '{figures[name]}'") from None


# ------------------------------------------------------------
# Endpoint list
# ------------------------------------------------------------
# In an entry "*" stands for any run of characters without "/", and every
# other character, brackets included, for itself.
def entry_pattern(entry):
    parts = ("[^/]*" if part == "*" else re.escape(part) for part in re.split(r"(\*)", entry))
    return re.compile("".join(parts))


def read_endpoint_list(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    try:
        with path.open("rb") as file:
            content = tomllib.load(file)
    except tomllib.TOMLDecodeError as error:
        raise Unreadable(f"{path}: {error}") from None
    if set(content) != {"group"} or not isinstance(content["group"], list):
        raise Unreadable(f"{path} must hold [[group]] tables and nothing else")
    entries = []
    for number, group in enumerate(content["group"], 1):
        name = group.get("name")
        if set(group) != {"name", "reason", "endpoints"} or not isinstance(name, str) or not name.strip():
            raise Unreadable(f"{path}: group {number} must have exactly a name, a reason and endpoints")
        if not isinstance(group["reason"], str) or not group["reason"].strip():
            raise Unreadable(f"{path}: group '{name}' gives no reason")
        listed = group["endpoints"]
        if not isinstance(listed, list) or not listed or not all(isinstance(entry, str) and entry for entry in listed):
            raise Unreadable(f"{path}: group '{name}' must list its endpoints as strings")
        entries += [(name, entry, entry_pattern(entry)) for entry in listed]
    return entries


def read_lines(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    return [line.strip() for line in path.read_text().splitlines() if line.strip()]


def counted(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def shown(names):
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return ", ".join(names[:SHOWN]) + more


# Both corners are compared, and a problem found at both is given once.
def endpoint_check(folder, figures, list_path):
    entries = read_endpoint_list(list_path)
    problems = {}
    counts = []
    for corner, corner_figures in figures.items():
        unread = int(number(corner_figures, "check_setup_unread"))
        names = read_lines(folder / f"unconstrained_{corner}.txt")
        if unread:
            lines = read_lines(folder / f"check_setup_unread_{corner}.txt")
            first = lines[0] if lines else "not written"
            problems.setdefault(f"{counted(unread, 'line')} of check_setup's output unread, the first '{first}'",
                                []).append(corner)
            continue
        if len(names) != int(number(corner_figures, "unconstrained_endpoints")):
            raise Unreadable(f"unconstrained_{corner}.txt doesn't hold the {corner} count of endpoints")
        counts.append(len(names))
        unlisted = [name for name in names if not any(pattern.fullmatch(name) for _, _, pattern in entries)]
        if unlisted:
            problems.setdefault(f"{counted(len(unlisted), 'endpoint')} not on {list_path.name}: {shown(unlisted)}",
                                []).append(corner)
        for group, entry, pattern in entries:
            if not any(pattern.fullmatch(name) for name in names):
                problems.setdefault(f"'{entry}' of group '{group}' matches no endpoint, so the list is stale",
                                    []).append(corner)
    if problems:
        return False, "\n".join(f"{text} ({' and '.join(corners)})" for text, corners in problems.items())
    groups = len({group for group, _, _ in entries})
    return True, (f"{counted(max(counts), 'unconstrained endpoint')}, each on {list_path.name} "
                  f"({counted(groups, 'group')})")


# ------------------------------------------------------------
# Checks of one level
# ------------------------------------------------------------
# Each check gives (passed, text), or (None, text) where the stage
# reached doesn't call for it yet.
# Counts add up over the figures named, and the worse corner counts.
def count_check(corners, names, label):
    total = int(max(sum(number(corner, name) for name in names) for corner in corners))
    return total == 0, f"{total} {label}"


def slack_check(corner, kind):
    worst = number(corner, f"{kind}_wns_ps")
    total = number(corner, f"{kind}_tns_ps")
    return worst >= 0, f"WNS {worst:.1f} ps, TNS {total:.1f} ps"


def level_checks(folder, list_path):
    slow = fast = None
    problem = None
    try:
        slow = read_figures(folder / "figures_slow.tsv")
        fast = read_figures(folder / "figures_fast.tsv")
        if slow.get("stage") != fast.get("stage"):
            raise Unreadable("the corners were checked on different stages")
    except Unreadable as error:
        problem = str(error)
    stage = slow.get("stage", "unknown") if slow else "unknown"
    routed = stage in ROUTED

    checks = {
        "unconstrained": lambda: endpoint_check(folder, {"slow": slow, "fast": fast}, list_path),
        "sdc_unmatched": lambda: count_check([slow, fast], ["sdc_unmatched"], "SDC warnings of no match"),
        "placement":     lambda: count_check([slow], ["placement_faults"], "failed placement checks"),
        "macros":        lambda: count_check([slow], ["macro_faults"], f"faults in {int(number(slow, 'macros'))} macros"),
        "supply":        lambda: count_check([slow], ["supply_pins_open", "grid_VDD_faults", "grid_VSS_faults"],
                                             "open supply pins and grid faults"),
        "unrouted":      lambda: count_check([slow], ["unrouted_nets"], "unrouted nets") if routed else (None, f"{stage}, not routed"),
        "router_drc":    lambda: count_check([slow], ["router_drc"], "router violations") if routed else (None, f"{stage}, not routed"),
    }
    for suffix, corner in CORNERS.items():
        for kind in ("setup", "hold"):
            checks[f"{kind}_{suffix}"] = (lambda kind=kind, corner=corner:
                                          slack_check(slow if corner == "slow" else fast, kind))

    results = {}
    for name, check in checks.items():
        if problem:
            results[name] = (False, f"can't run: {problem}")
            continue
        try:
            results[name] = check()
        except Unreadable as error:
            results[name] = (False, f"can't run: {error}")
    return stage, results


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
        rows.append((key, " ".join(reason).strip(), f"{path}:{number}"))
    return rows


def main():
    parser = argparse.ArgumentParser(description="CI verdict on layout figures")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "FOLDER"),
                        help="level name and the folder of its figures")
    parser.add_argument("--endpoints", nargs=2, action="append", default=[], metavar=("NAME", "LIST"),
                        help="a level's list of unconstrained endpoints, in place of "
                             "constraints/NAME.unconstrained.toml")
    parser.add_argument("--pending", type=Path, default=Path("tb/pending"))
    arguments = parser.parse_args()
    lists = {level: Path(path) for level, path in arguments.endpoints}
    unknown = set(lists) - {level for level, _ in arguments.level}
    if unknown:
        parser.error(f"--endpoints names no level given: {', '.join(sorted(unknown))}")

    pending = read_pending(arguments.pending)
    covered = {row[2]: [] for row in pending}
    failures = 0
    for level, folder in arguments.level:
        list_path = lists.get(level, ROOT / "constraints" / f"{level}.unconstrained.toml")
        stage, results = level_checks(Path(folder), list_path)
        print(f"{level}: {stage} stage, figures in {folder}")
        for name, (passed, text) in results.items():
            key = f"{level}.flow.{name}"
            rows = [row for row in pending if fnmatch.fnmatchcase(key, row[0])]
            if passed is None:
                verdict = "n/a"
            elif passed:
                verdict = "pass"
            elif rows and rows[0][1]:
                verdict = "pending"
                text = f"{text} ({rows[0][1]})"
            else:
                verdict = "fail"
                failures += 1
                if rows:
                    text = f"{text} (its pending row gives no reason)"
            first, *rest = text.split("\n")
            print(f"  {key:<32} {verdict:<8} {first}")
            for line in rest:
                print(f"  {'':<32} {'':<8} {line}")
            for row in rows:
                covered[row[2]].append(passed)

    # A row whose checks all pass is reported for removal. It fails nothing,
    # since a rebuilt layout may close a check before the list is edited.
    for key, _, place in pending:
        if covered[place] and all(covered[place]):
            print(f"{place}: {key} covers only checks that pass; remove it")

    print(f"flow checks: {'FAIL' if failures else 'PASS'} ({failures} failing)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
