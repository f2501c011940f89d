#!/usr/bin/env python3
# ============================================================
# route_overflow.py
# Global-route overflow read from a level's route logs
# ============================================================

# A full global route ends with the final congestion report, whose last
# column counts the tracks over capacity on each layer. An incremental
# route (the routed repair, the shift-mode hold step, an ECO) prints no
# table, only a line with the edges and tracks that it leaves over the
# adjusted capacity, and nothing when it leaves none. The start of an
# incremental route also states the overflow of the routes it finds, and
# one that leaves none says that it stored no congestion markers. A log
# with none of these lines fails.

# A round of the routed repair that is undone keeps its line in the log
# although its routes are dropped, so the last line need not describe the
# final routes. The runs table therefore takes the global route's figure.

import argparse
import re
import sys
from pathlib import Path

REPORT_START = "Final congestion report"
LAYER_ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
EDGE_LINE = re.compile(r"(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks(?:;\s*(.*?))?\.?\s*$")
HELD_LINE = re.compile(r"global routes already in memory overflow their gcell edges by (\d+) tracks")
CLEAN_LINE = "This global route stored no congestion markers"
REPORT_ROWS_MAX = 40


class Unreadable(Exception):
    pass


# ------------------------------------------------------------
# Logs of a level
# ------------------------------------------------------------
# A folder stands for the flow's log folder, whose route stages are the
# 5_* logs, or else for a folder of logs such as an ECO's.
def log_files(paths):
    files = []
    for name in paths:
        path = Path(name)
        if path.is_dir():
            found = sorted(path.glob("5_*.log")) or sorted(path.glob("*.log"))
            if not found:
                raise Unreadable(f"{path} holds no log")
            files += found
        elif path.is_file():
            files.append(path)
        else:
            raise Unreadable(f"{path} is missing")
    return files


# ------------------------------------------------------------
# Reports in one log
# ------------------------------------------------------------
def congestion_table(lines, start, where):
    header = lines[start + 1] if start + 1 < len(lines) else ""
    if header.split()[:1] != ["Layer"] or "Total" not in header:
        raise Unreadable(f"{where}: the congestion report has no header line")

    layers = {}
    for number in range(start + 2, min(start + REPORT_ROWS_MAX, len(lines))):
        line = lines[number].strip()
        if not line or set(line) == {"-"}:
            continue
        row = LAYER_ROW.match(line)
        if not row:
            raise Unreadable(f"{where}: unread line {number + 1} in the congestion report: {line}")
        if row[1] == "Total":
            total = int(row[7])
            if sum(layers.values()) != total:
                raise Unreadable(f"{where}: the layers add up to {sum(layers.values())}, the Total line gives {total}")
            return total, layers
        layers[row[1]] = int(row[7])
    raise Unreadable(f"{where}: the congestion report has no Total line")


def read_log(path):
    lines = path.read_text(errors="replace").splitlines()
    reports = []
    for index, line in enumerate(lines):
        where = f"{path.name}:{index + 1}"
        if REPORT_START in line:
            total, layers = congestion_table(lines, index, where)
            report = {"where": where, "kind": "global", "tracks": total, "layers": layers}

            # The full route also prints its edge line just before the table
            if reports and reports[-1]["kind"] == "incremental" and reports[-1]["tracks"] == total \
                    and reports[-1]["path"] == path and reports[-1]["index"] > index - REPORT_ROWS_MAX:
                report["edges"], report["note"] = reports[-1]["edges"], reports[-1]["note"]
                reports.pop()
            reports.append(report)
        elif "gcell edges exceed" in line:
            edges = EDGE_LINE.search(line)
            if not edges:
                raise Unreadable(f"{where}: unread overflow line: {line.strip()}")
            reports.append({"where": where, "kind": "incremental", "tracks": int(edges[2]),
                            "edges": int(edges[1]), "note": edges[3] or "", "path": path, "index": index})
        elif CLEAN_LINE in line:
            # An incremental route that leaves no overflow prints no edge
            # line, only this warning about the markers of the route before
            reports.append({"where": where, "kind": "incremental", "tracks": 0, "edges": 0, "note": "no markers",
                            "path": path, "index": index})
        elif "already in memory overflow" in line:
            held = HELD_LINE.search(line)
            if not held:
                raise Unreadable(f"{where}: unread overflow line: {line.strip()}")
            reports.append({"where": where, "kind": "in memory", "tracks": int(held[1])})
    return reports


def describe(report):
    text = f"{report['tracks']} tracks"
    if "edges" in report:
        text += f" on {report['edges']} gcell edges"
    if report.get("note"):
        text += f" ({report['note']})"
    if "layers" in report:
        text += ", " + ", ".join(f"{layer} {tracks}" for layer, tracks in report["layers"].items())
    return text


def main():
    parser = argparse.ArgumentParser(description="Prints the global router's overflow from route logs.")
    parser.add_argument("logs", nargs="+", metavar="LOG", help="a log file, or a folder of route logs")
    args = parser.parse_args()

    try:
        reports = []
        for path in log_files(args.logs):
            reports += read_log(path)
        if not reports:
            raise Unreadable("no congestion report or overflow line in " + ", ".join(args.logs))
    except (Unreadable, OSError) as error:
        print(f"route_overflow: FAIL ({error})")
        sys.exit(1)

    for report in reports:
        print(f"{report['where']:<24} {report['kind']:<12} {describe(report)}")

    routes = [report for report in reports if report["kind"] == "global"]
    if routes:
        print(f"route_overflow: global route {describe(routes[-1])} ({routes[-1]['where']})")
    print(f"route_overflow: last line {reports[-1]['tracks']} tracks ({reports[-1]['where']})")


if __name__ == "__main__":
    main()
