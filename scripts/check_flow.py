#!/usr/bin/env python3
# ============================================================
# check_flow.py
# CI verdict on each level's layout figures
# ============================================================

# Keys in tb/pending: LEVEL.flow.CHECK, with CHECK one of unconstrained,
# sdc_unmatched, placement, macros, supply, unrouted, router_drc, setup_ss,
# hold_ss, setup_ff, hold_ff, and for the shift mode shift_sdc_unmatched,
# shift_setup_ss, shift_hold_ss and shift_hold_ff (for example
# koto_crd.flow.setup_ss). The key has no colon, since the sign-off command
# reads every key with one as its own.

# A row of a slack check names its miss between the key and the reason:
#
#   koto_crd_metal.flow.setup_ss  wns>=-0.4 tns>=-1.2 endpoints=lane*_out_data[*]  reason
#
# The check is pending only if every failing endpoint matches a pattern of
# the row (as in the endpoint list below), none is worse than wns, and the
# slacks of the row's endpoints add up to no worse than tns, where given.
# Anything else fails and is named. Rows of the other checks hold a reason.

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
from dataclasses import dataclass
from pathlib import Path

ROUTED = {"route", "final"}
ROOT = Path(__file__).resolve().parent.parent
SHOWN = 5

# Slack checks: (mode, kind, corner)
SLACK_CHECKS = {
    "setup_ss":       ("func", "setup", "slow"),
    "hold_ss":        ("func", "hold", "slow"),
    "setup_ff":       ("func", "setup", "fast"),
    "hold_ff":        ("func", "hold", "fast"),
    "shift_setup_ss": ("shift", "setup", "slow"),
    "shift_hold_ss":  ("shift", "hold", "slow"),
    "shift_hold_ff":  ("shift", "hold", "fast"),
}
PREFIX = {"func": "", "shift": "shift_"}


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
# reached doesn't call for it yet. A slack check adds its failing
# endpoints, which the pending rows are held to.
# Counts add up over the figures named, and the worse corner counts.
def count_check(corners, names, label):
    total = int(max(sum(number(corner, name) for name in names) for corner in corners))
    return total == 0, f"{total} {label}"


# The failing list holds "slack<TAB>endpoint" lines, and must hold as many
# as the timer counted.
def read_failing(path, count):
    failing = []
    for line in read_lines(path):
        fields = line.split("\t")
        if len(fields) != 2:
            raise Unreadable(f"{path.name} has a line that is not a slack and an endpoint: '{line}'")
        try:
            failing.append((float(fields[0]), fields[1]))
        except ValueError:
            raise Unreadable(f"{path.name} has a slack that reads '{fields[0]}'") from None
    if len(failing) != count:
        raise Unreadable(f"{path.name} lists {len(failing)} endpoints where the timer counts {count}")
    return failing


class Slack:
    def __init__(self, folder, figures, mode, kind, corner):
        self.worst = number(figures, f"{kind}_wns_ps")
        self.total = number(figures, f"{kind}_tns_ps")
        count = int(number(figures, f"{kind}_failing_endpoints"))
        if self.worst < 0 and count == 0:
            raise Unreadable(f"{kind} WNS {self.worst:.1f} ps at {corner} with no failing endpoint counted")
        self.failing = read_failing(folder / f"{PREFIX[mode]}{kind}_failing_{corner}.txt", count)

    def text(self):
        text = f"WNS {self.worst:.1f} ps, TNS {self.total:.1f} ps"
        if self.failing:
            text += f", {counted(len(self.failing), 'failing endpoint')}"
        return text


def slack_check(folder, figures, mode, kind, corner):
    slack = Slack(folder, figures, mode, kind, corner)
    return not slack.failing and slack.worst >= 0, slack.text(), slack


@dataclass
class Result:
    passed: bool | None
    text: str
    slack: Slack | None
    readable: bool = True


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

    # The shift sessions are judged on their own, so that a missing one
    # leaves the functional checks standing.
    shift = {}
    shift_problem = problem
    if not problem:
        try:
            for corner in ("slow", "fast"):
                shift[corner] = read_figures(folder / f"shift_figures_{corner}.tsv")
                if shift[corner].get("stage") != stage:
                    raise Unreadable(f"the shift mode at {corner} was checked on another stage")
        except Unreadable as error:
            shift_problem = str(error)
    figures = {("func", "slow"): slow, ("func", "fast"): fast,
               ("shift", "slow"): shift.get("slow"), ("shift", "fast"): shift.get("fast")}

    checks = {
        "unconstrained": lambda: endpoint_check(folder, {"slow": slow, "fast": fast}, list_path),
        "sdc_unmatched": lambda: count_check([slow, fast], ["sdc_unmatched"], "SDC warnings of no match"),
        "shift_sdc_unmatched": lambda: count_check([shift["slow"], shift["fast"]], ["sdc_unmatched"],
                                                   "SDC warnings of no match in the shift mode"),
        "placement":     lambda: count_check([slow], ["placement_faults"], "failed placement checks"),
        "macros":        lambda: count_check([slow], ["macro_faults"], f"faults in {int(number(slow, 'macros'))} macros"),
        "supply":        lambda: count_check([slow], ["supply_pins_open", "grid_VDD_faults", "grid_VSS_faults"],
                                             "open supply pins and grid faults"),
        "unrouted":      lambda: count_check([slow], ["unrouted_nets"], "unrouted nets") if routed else (None, f"{stage}, not routed"),
        "router_drc":    lambda: count_check([slow], ["router_drc"], "router violations") if routed else (None, f"{stage}, not routed"),
    }
    for name, (mode, kind, corner) in SLACK_CHECKS.items():
        checks[name] = lambda mode=mode, kind=kind, corner=corner: slack_check(folder, figures[(mode, corner)],
                                                                               mode, kind, corner)

    results = {}
    for name, check in checks.items():
        stopped = shift_problem if name.startswith("shift_") else problem
        try:
            if stopped:
                raise Unreadable(stopped)
            result = check()
            results[name] = Result(*result) if len(result) == 3 else Result(*result, None)
        except Unreadable as error:
            results[name] = Result(False, f"can't run: {error}", None, readable=False)
    return stage, results


# ------------------------------------------------------------
# Open items
# ------------------------------------------------------------
BOUND = re.compile(r"(wns|tns)>=(-?[0-9]+(?:\.[0-9]+)?)")


class Row:
    def __init__(self, key, fields, reason, place):
        self.key = key
        self.reason = reason
        self.place = place
        self.bounds = {}
        self.patterns = []
        for field in fields:
            bound = BOUND.fullmatch(field)
            if bound:
                self.bounds[bound[1]] = float(bound[2])
            else:
                self.patterns += [(entry, entry_pattern(entry)) for entry in field.split("=", 1)[1].split(",") if entry]

    def names(self, endpoint):
        return any(pattern.fullmatch(endpoint) for _, pattern in self.patterns)

    def figure(self):
        return " ".join(f"{name}>={value:g}" for name, value in self.bounds.items())


# The fields of a row follow its key, each one word: wns>=PS, tns>=PS and
# endpoints=PATTERN,PATTERN. The first other word starts the reason.
def read_pending(path):
    rows = []
    if not path.is_file():
        return rows
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, *words = text.split()
        fields = []
        while words and (BOUND.fullmatch(words[0]) or words[0].startswith("endpoints=")):
            fields.append(words.pop(0))
        rows.append(Row(key, fields, " ".join(words), f"{path}:{number}"))
    return rows


# A slack check under rows: each failing endpoint goes to the first row that
# names it, and is held to that row's bounds. Gives the problems found.
def slack_problems(slack, rows):
    for row in rows:
        if "wns" not in row.bounds or not row.patterns:
            return [f"its pending row at {row.place} gives no wns bound or endpoints"]
    unnamed = []
    worse = []
    totals = {row.place: 0.0 for row in rows}
    for value, endpoint in slack.failing:
        row = next((row for row in rows if row.names(endpoint)), None)
        if row is None:
            unnamed.append(endpoint)
            continue
        totals[row.place] += value
        if value < row.bounds["wns"]:
            worse.append(f"{endpoint} ({value:.2f} ps)")
    problems = []
    if unnamed:
        problems.append(f"{counted(len(unnamed), 'failing endpoint')} that no pending row names: {shown(unnamed)}")
    if worse:
        problems.append(f"{counted(len(worse), 'endpoint')} worse than the wns bound of its row: {shown(worse)}")
    for row in rows:
        if "tns" in row.bounds and round(totals[row.place], 2) < row.bounds["tns"]:
            problems.append(f"TNS {totals[row.place]:.1f} ps of the endpoints of {row.place} is worse than its "
                            f"tns>={row.bounds['tns']:g}")
    return problems


# A check that can't run fails whatever the list says
def judge(result, rows):
    passed, text, slack = result.passed, result.text, result.slack
    if passed is None:
        return "n/a", text
    if passed:
        return "pass", text
    if not rows or not result.readable:
        return "fail", text
    if slack is None:
        fielded = [row.place for row in rows if row.bounds or row.patterns]
        if fielded:
            return "fail", f"{text} (its pending row at {fielded[0]} gives bounds, which only slack checks take)"
    else:
        problems = slack_problems(slack, rows)
        if problems:
            return "fail", "\n".join([f"{text}, beyond its pending row"] + problems)
        if len(rows) == 1:
            text = f"{text}, each named within {rows[0].figure()}"
        else:
            text = f"{text}, each named within its {len(rows)} rows"
    if not all(row.reason for row in rows):
        return "fail", f"{text} (its pending row gives no reason)"
    return "pending", f"{text} ({rows[0].reason})"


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
    covered = {row.place: [] for row in pending}
    failures = 0
    for level, folder in arguments.level:
        list_path = lists.get(level, ROOT / "constraints" / f"{level}.unconstrained.toml")
        stage, results = level_checks(Path(folder), list_path)
        print(f"{level}: {stage} stage, figures in {folder}")
        for name, result in results.items():
            key = f"{level}.flow.{name}"
            rows = [row for row in pending if fnmatch.fnmatchcase(key, row.key)]
            verdict, text = judge(result, rows)
            if verdict == "fail":
                failures += 1
            first, *rest = text.split("\n")
            print(f"  {key:<40} {verdict:<8} {first}")
            for line in rest:
                print(f"  {'':<40} {'':<8} {line}")
            for row in rows:
                covered[row.place].append(result.passed)

    # A row whose checks all pass is reported for removal. It fails nothing,
    # since a rebuilt layout may close a check before the list is edited.
    for row in pending:
        if covered[row.place] and all(covered[row.place]):
            print(f"{row.place}: {row.key} covers only checks that pass; remove it")

    print(f"flow checks: {'FAIL' if failures else 'PASS'} ({failures} failing)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
