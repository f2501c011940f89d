#!/usr/bin/env python3
# ============================================================
# view_check.py
# Port slack of the top's view against its layout
# ============================================================

import argparse
import re
import sys
from pathlib import Path

# ------------------------------------------------------------
# Limits
# ------------------------------------------------------------
# A port's slack through the view must lie within PORT_PS of the layout's.
# In the functional mode the stream and fwd_clk ports lose the common-path
# credit of the tree inside the top, so their view may only be the more
# pessimistic. In the shift mode they are timed against scan_clk at its
# port, with no clock path shared, and count as data ports.
PORT_PS    = 2.0
CLOCKS     = re.compile(r"^(core_clk|cfg_clk|scan_clk|lane\d_ret_clk)$")
STREAM     = re.compile(r"^lane\d_(out_data\[\d+\]|out_valid|out_frame\[\d+\]|fwd_clk)$")
SIDES      = ("setup", "hold")
GROUPS     = {"func": ("data", "stream"), "shift": ("data",)}


class Unreadable(Exception):
    pass


def read_ports(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["port", "dir", "setup_ps", "hold_ps"]:
        raise Unreadable(f"{path} has no heading line")
    ports = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 4:
            raise Unreadable(f"{path}:{number} is not a port line: '{line}'")
        name, direction, *slacks = fields
        values = []
        for text in slacks:
            if text == "none":
                values.append(None)
                continue
            try:
                values.append(float(text))
            except ValueError:
                raise Unreadable(f"{path}:{number} reads '{text}' where a slack belongs") from None
        ports[name] = (direction, dict(zip(SIDES, values)))
    if not ports:
        raise Unreadable(f"{path} lists no port")
    return ports


# ------------------------------------------------------------
# One corner
# ------------------------------------------------------------
def compare(layout, view, mode):
    problems = []
    for name in sorted(set(layout) ^ set(view)):
        problems.append(f"{name} is a port of one design only")
    ports = {group: {side: [] for side in SIDES} for group in GROUPS[mode]}
    untimed = 0
    for name in sorted(set(layout) & set(view)):
        if CLOCKS.match(name):
            continue
        group = "stream" if "stream" in ports and STREAM.match(name) else "data"
        for side in SIDES:
            ours, theirs = layout[name][1][side], view[name][1][side]
            if ours is None and theirs is None:
                untimed += 1
                continue
            if ours is None or theirs is None:
                problems.append(f"{name} {side}: timed in the {'view' if ours is None else 'layout'} only")
                continue
            ports[group][side].append((theirs - ours, name))
    return ports, untimed, problems


def main():
    parser = argparse.ArgumentParser(description="Port slack of the top's view against its layout")
    parser.add_argument("--folder", type=Path, required=True, help="folder with ports_KIND_CORNER.txt")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--mode", choices=sorted(GROUPS), default="func", help="mode of the constraints read")
    parser.add_argument("--view-corner", help="read the view of this corner for every corner (a negative case)")
    parser.add_argument("--out", type=Path, help="verdict file, view_check.txt in the folder by default")
    arguments = parser.parse_args()

    lines = [f"{'corner':<8} {'ports':<7} {'side':<6} {'count':>6} {'lowest':>8} {'highest':>8}  worst port"]
    problems = []
    unreadable = []
    for corner in arguments.corners:
        try:
            layout = read_ports(arguments.folder / f"ports_layout_{corner}.txt")
            view = read_ports(arguments.folder / f"ports_view_{arguments.view_corner or corner}.txt")
        except Unreadable as error:
            unreadable.append(str(error))
            continue
        ports, untimed, found = compare(layout, view, arguments.mode)
        problems += [f"{corner}: {problem}" for problem in found]
        for group in GROUPS[arguments.mode]:
            for side in SIDES:
                deltas = ports[group][side]
                if not deltas:
                    problems.append(f"{corner}: no {group} port is timed for {side}")
                    continue
                low, high = min(deltas), max(deltas)
                worst = max(deltas, key=lambda delta: abs(delta[0]))
                lines.append(f"{corner:<8} {group:<7} {side:<6} {len(deltas):>6} {low[0]:>+8.2f} {high[0]:>+8.2f}  {worst[1]}")
                if group == "data" and abs(worst[0]) > PORT_PS:
                    problems.append(f"{corner}: {worst[1]} {side} differs by {worst[0]:+.2f} ps, more than {PORT_PS:g}")
                if group == "stream" and high[0] > PORT_PS:
                    problems.append(f"{corner}: {high[1]} {side} is {high[0]:+.2f} ps better through the view")
        lines.append(f"{corner:<8} {untimed} port sides untimed in both, clock ports left out")

    lines += [f"can't read {problem}" for problem in unreadable]
    lines += [f"MISS {problem}" for problem in problems]
    verdict = f"view check, {arguments.mode} mode"
    if unreadable:
        lines.append(f"{verdict}: FAIL ({len(unreadable)} files unreadable)")
        status = 2
    elif problems:
        lines.append(f"{verdict}: FAIL ({len(problems)} problems)")
        status = 1
    else:
        lines.append(f"{verdict}: PASS (data ports within {PORT_PS:g} ps of the layout at every corner)")
        status = 0
    (arguments.out or arguments.folder / "view_check.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
