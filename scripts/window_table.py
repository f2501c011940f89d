#!/usr/bin/env python3
# ============================================================
# window_table.py
# Launch window table for the README and runs
# ============================================================

import argparse
import json
import sys
import textwrap
from pathlib import Path

MARKERS = {
    ".md": ("<!-- launch window table, written by make launch-window-table -->",
            "<!-- end of launch window table -->"),
    ".rst": (".. launch window table, written by make launch-window-table",
             ".. end of launch window table"),
}
HEADINGS = ["Lane", "Corner", "Earliest bit", "Latest bit", "Margin early, late",
            "Through the views, margin early, late"]


# ------------------------------------------------------------
# Table text
# ------------------------------------------------------------
def cells(row):
    flat, views = row["flat"], row["views"]

    def bit(side):
        return f"{flat[side]['offset']:+.1f} ps, {flat[side]['pin'].split('_', 1)[1]}"

    def margins(figures):
        return f"{figures['early']['margin']:+.1f}, {figures['late']['margin']:+.1f} ps"

    return [f"lane{row['lane']}", row["corner"], bit("early"), bit("late"), margins(flat), margins(views)]


def introduction(record):
    text = (f"The launch window of each lane in run {record['run']} (commit {record['commit']}) is listed "
            "below. Offsets count from the lane's fwd_clk edge at the top's pins, before uncertainty, and "
            f"the margins to the {record['window_ps']:g} ps window keep "
            f"{record['uncertainty_ps']['early']:g} ps of uncertainty on the early side and "
            f"{record['uncertainty_ps']['late']:g} ps on the late side. The first margins are flat across "
            "both levels, the others through the lanes' timing views as the top's sign-off times the stream.")
    return textwrap.wrap(text, 76)


def markdown(record):
    lines = introduction(record) + ["", "| " + " | ".join(HEADINGS) + " |", "|" + "---|" * len(HEADINGS)]
    lines += ["| " + " | ".join(cells(row)) + " |" for row in record["rows"]]
    return lines


def restructured(record):
    rows = [HEADINGS] + [cells(row) for row in record["rows"]]
    widths = [max(len(row[column]) for row in rows) for column in range(len(HEADINGS))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    return introduction(record) + ["", rule, line(HEADINGS), rule] + [line(row) for row in rows[1:]] + [rule]


# ------------------------------------------------------------
# Files
# ------------------------------------------------------------
def replace_between(path, block):
    begin, end = MARKERS[path.suffix]
    lines = path.read_text().splitlines()
    if lines.count(begin) != 1 or lines.count(end) != 1:
        raise ValueError(f"{path} needs the lines '{begin}' and '{end}' once each")
    first, last = lines.index(begin), lines.index(end)
    if last < first:
        raise ValueError(f"{path}: '{end}' stands before '{begin}'")
    lines[first + 1:last] = [""] + block + [""]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Put the launch window table into Markdown and reStructuredText files")
    parser.add_argument("--window", type=Path, required=True, help="launch_window.json of make launch-window")
    parser.add_argument("--print", action="store_true", help="print both tables and change no file")
    parser.add_argument("files", type=Path, nargs="*", help=".md and .rst files with the marker lines")
    arguments = parser.parse_args()

    if not arguments.window.is_file():
        print(f"{arguments.window} is missing: run make launch-window")
        return 2
    record = json.loads(arguments.window.read_text())
    if len(record["rows"]) != 8:
        print(f"{arguments.window} holds {len(record['rows'])} lane corners, not 8")
        return 2
    blocks = {".md": markdown(record), ".rst": restructured(record)}

    if arguments.print:
        for suffix, block in blocks.items():
            print("\n".join([MARKERS[suffix][0], ""] + block + ["", MARKERS[suffix][1], ""]))
        return 0

    status = 0
    for path in arguments.files:
        if path.suffix not in blocks:
            print(f"{path}: neither Markdown nor reStructuredText")
            status = 2
            continue
        try:
            replace_between(path, blocks[path.suffix])
            print(f"{path}: launch window table of run {record['run']} written")
        except (OSError, ValueError) as error:
            print(error)
            status = 2
    return status


if __name__ == "__main__":
    sys.exit(main())
