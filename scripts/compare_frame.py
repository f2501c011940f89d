#!/usr/bin/env python3
# ============================================================
# compare_frame.py
# Ports, macro places, grid and tracks against a start
# ============================================================

import argparse
import re
import sys
from pathlib import Path

MACROS = ("koto_lane", "fakeram_256x64")


class Unreadable(Exception):
    pass


def read_frame(path):
    """Die, rows, tracks, ports, macro places and supply wiring of a DEF."""
    if not Path(path).is_file():
        raise Unreadable(f"{path} is missing")
    frame = {"die": None, "rows": [], "tracks": [], "macros": {}, "supply": [], "ports": []}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("DIEAREA"):
                    frame["die"] = text
                elif text.startswith("ROW "):
                    frame["rows"].append(text)
                elif text.startswith("TRACKS "):
                    frame["tracks"].append(text)
                elif re.match(r"(COMPONENTS|SPECIALNETS|PINS) \d+ ;", text):
                    section = text.split()[0]
                continue
            if text == f"END {section}":
                section = None
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", whole)
                if match and match.group(2) in MACROS:
                    frame["macros"][match.group(1)] = (match.group(2),) + match.group(3, 4, 5)
            elif section == "PINS":
                # Ports by name and shape. A port placed by hand is FIXED, one from the
                # pin placer PLACED, and the net behind it may be renamed.
                port = re.sub(r"\+ NET \S+ ", "", whole)
                frame["ports"].append(port.replace("+ FIXED (", "+ PLACED ("))
            else:
                frame["supply"].append(whole)
    if frame["die"] is None:
        raise Unreadable(f"{path} has no DIEAREA")
    if not frame["supply"]:
        raise Unreadable(f"{path} has no supply wiring")
    if not frame["macros"]:
        raise Unreadable(f"{path} places no lane or SRAM")
    return frame


def main():
    parser = argparse.ArgumentParser(description="ports, macro places, grid and tracks against a start layout")
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    arguments = parser.parse_args()
    try:
        start = read_frame(arguments.start)
        final = read_frame(arguments.final)
    except (Unreadable, OSError) as error:
        print(f"compare_frame: FAIL, {error}")
        return 2

    misses = []
    if start["die"] != final["die"]:
        misses.append(f"die {final['die']} against {start['die']}")
    for key, label in (("rows", "rows"), ("tracks", "track patterns")):
        if sorted(start[key]) != sorted(final[key]):
            misses.append(f"{label} differ: {len(set(start[key]) ^ set(final[key]))} lines in one layout only")
    for name, place in sorted(start["macros"].items()):
        if name not in final["macros"]:
            misses.append(f"{name} is missing")
        elif final["macros"][name] != place:
            misses.append(f"{name} at {final['macros'][name][1:]} against {place[1:]}")
    for name in sorted(set(final["macros"]) - set(start["macros"])):
        misses.append(f"{name} is new")
    ports = set(start["ports"]) ^ set(final["ports"])
    if ports:
        names = sorted({re.match(r"- (\S+)", text).group(1) for text in ports})
        misses.append(f"{len(names)} ports differ in shape or place, the first {', '.join(names[:3])}")
    supply = set(start["supply"]) ^ set(final["supply"])
    if supply:
        misses.append(f"supply wiring differs: {len(supply)} statements in one layout only")

    print(f"compare_frame: {len(start['macros'])} lanes and SRAMs, {len(start['rows'])} rows, "
          f"{len(start['tracks'])} track patterns, {len(start['ports'])} ports, "
          f"{len(start['supply'])} supply statements compared")
    for miss in misses:
        print(f"  MISS {miss}")
    print(f"compare_frame: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
