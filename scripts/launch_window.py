#!/usr/bin/env python3
# ============================================================
# launch_window.py
# Launch window of each lane at SS and FF
# ============================================================

import argparse
import json
import sys
from pathlib import Path

from check_flat import Unreadable, figure, read_report

CORNERS = [("slow", "SS"), ("fast", "FF")]
LANES = range(4)
SIDES = ("early", "late")

# ------------------------------------------------------------
# Limits
# ------------------------------------------------------------
WINDOW_PS         = 35.0
WINDOW_PINS       = 131
UNCERTAINTY_PS    = {"early": 8.0, "late": 1.0}
VIEWS             = {"launch_window": "flat", "launch_window_views": "views"}


def text_figure(report, section, name):
    values = report[section]
    if name not in values:
        raise Unreadable(f"no figure {name} in section {section}")
    return values[name]


# ------------------------------------------------------------
# One lane at one corner
# ------------------------------------------------------------
def lane_figures(report, section, lane):
    prefix = f"lane{lane}"
    pins = figure(report, section, f"{prefix}_pins")
    if pins != WINDOW_PINS:
        raise Unreadable(f"{section}: {prefix} has {pins:.0f} stream pins, not {WINDOW_PINS}")
    result = {"pins": int(pins)}
    for side in SIDES:
        terms = {key: figure(report, section, f"{prefix}_{side}_{key}_ps")
                 for key in ("offset", "margin", "uncertainty", "window", "crpr")}
        terms["pin"] = text_figure(report, section, f"{prefix}_{side}_pin")
        terms["from"] = text_figure(report, section, f"{prefix}_{side}_from")
        if not terms["pin"].startswith(f"{prefix}_out_"):
            raise Unreadable(f"{section}: {prefix}_{side}_pin reads '{terms['pin']}'")
        result[side] = terms
    return result


# Margins must follow from the offset, the window and the uncertainty, or
# the report was not read as it was written.
def constraint_problems(name, figures):
    problems = []
    for side in SIDES:
        terms = figures[side]
        if terms["window"] != WINDOW_PS:
            problems.append(f"{name} {side}: window {terms['window']:g} ps, the specification's is {WINDOW_PS:g}")
        if terms["uncertainty"] != UNCERTAINTY_PS[side]:
            problems.append(f"{name} {side}: uncertainty {terms['uncertainty']:g} ps, "
                            f"the specification's is {UNCERTAINTY_PS[side]:g}")
        sign = 1.0 if side == "early" else -1.0
        expected = terms["window"] - terms["uncertainty"] + sign * terms["offset"]
        if abs(expected - terms["margin"]) > 0.15:
            problems.append(f"{name} {side}: margin {terms['margin']:+.1f} ps does not follow "
                            f"from offset {terms['offset']:+.1f} ps")
    return problems


# ------------------------------------------------------------
# Report
# ------------------------------------------------------------
def table(rows, kind):
    lines = [f"{'lane':<6} {'corner':<6} {'earliest':>9} {'bit':<22} {'from':<44} {'margin':>7} "
             f"{'latest':>8} {'bit':<22} {'from':<44} {'margin':>7}  verdict"]
    for row in rows:
        figures = row[kind]
        early, late = figures["early"], figures["late"]
        verdict = "within" if early["margin"] >= 0 and late["margin"] >= 0 else "MISS"
        lines.append(f"lane{row['lane']:<2} {row['corner']:<6} {early['offset']:>+9.1f} {early['pin']:<22} "
                     f"{early['from']:<44} {early['margin']:>+7.1f} {late['offset']:>+8.1f} {late['pin']:<22} "
                     f"{late['from']:<44} {late['margin']:>+7.1f}  {verdict}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Launch window of each lane at SS and FF")
    parser.add_argument("--reports", type=Path, required=True, help="folder with func_CORNER/report.txt")
    parser.add_argument("--run", required=True, help="name of the layout run")
    parser.add_argument("--commit", required=True, help="commit of the layout run")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    rows = []
    unreadable = []
    for corner, corner_name in CORNERS:
        path = arguments.reports / f"func_{corner}" / "report.txt"
        try:
            report = read_report(path, "func")
            for section in VIEWS:
                if section not in report:
                    raise Unreadable(f"{path} has no section {section}")
            for lane in LANES:
                row = {"lane": lane, "corner": corner_name}
                for section, kind in VIEWS.items():
                    row[kind] = lane_figures(report, section, lane)
                rows.append(row)
        except Unreadable as error:
            unreadable.append(f"{corner_name}: {error}")

    problems = []
    for row in rows:
        for kind in VIEWS.values():
            problems.extend(constraint_problems(f"lane{row['lane']} {row['corner']} {kind}", row[kind]))

    lines = [f"Launch window of koto_crd, run {arguments.run} at commit {arguments.commit}",
             f"Offsets in ps from each lane's fwd_clk edge at the top's pins, before uncertainty. The margin",
             f"to the {WINDOW_PS:g} ps window keeps {UNCERTAINTY_PS['early']:g} ps of uncertainty on the early "
             f"side and {UNCERTAINTY_PS['late']:g} ps on the late side.",
             "",
             "Flat across both levels"]
    lines += table(rows, "flat")
    lines += ["", "Through the lanes' timing views, as the top's sign-off times the stream (not judged here)"]
    lines += table(rows, "views")
    lines += [""]
    lines += [f"can't read {problem}" for problem in unreadable]
    lines += [f"constraint: {problem}" for problem in problems]

    misses = [row for row in rows if min(row["flat"][side]["margin"] for side in SIDES) < 0]

    if unreadable:
        verdict = f"launch window: FAIL ({len(unreadable)} reports or figures unreadable)"
        status = 2
    elif problems or misses:
        verdict = f"launch window: FAIL ({len(misses)} lane corners outside the window, {len(problems)} constraint problems)"
        status = 1
    else:
        verdict = f"launch window: PASS (4 lanes at SS and FF within {WINDOW_PS:g} ps across both levels)"
        status = 0
    lines.append(verdict)

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "launch_window.txt").write_text("\n".join(lines) + "\n")
    if status != 2:
        record = {"run": arguments.run, "commit": arguments.commit, "window_ps": WINDOW_PS,
                  "uncertainty_ps": UNCERTAINTY_PS, "rows": rows, "verdict": verdict}
        (arguments.out / "launch_window.json").write_text(json.dumps(record, indent=1) + "\n")
    else:
        (arguments.out / "launch_window.json").unlink(missing_ok=True)
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
