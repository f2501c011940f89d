#!/usr/bin/env python3
# ============================================================
# vt_share.py
# SLVT share of logic cells, per level and whole
# ============================================================

# Only cells of LEF class CORE count, tie cells included. Fillers and decaps
# (CORE SPACER) and taps (CORE WELLTAP) are left out, because they carry no
# logic and their number and flavour follow the free area of the rows and
# not the timing. Macros (CLASS BLOCK) are left out as well, and a hardened
# block counts with its own DEF once for every instance of it in the top.

import argparse
import re
import sys
from pathlib import Path

SLVT_LIMIT = 0.32
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LEFT_OUT = ("CORE SPACER", "CORE WELLTAP")


class Unreadable(Exception):
    pass


# ------------------------------------------------------------
# Readers
# ------------------------------------------------------------
def read_lefs(paths):
    """{macro: (width, height, class)} in um. CLASS may stand before or after SIZE, as in the SRAM's LEF."""
    macros = {}
    for path in paths:
        name, size, kind = None, None, None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                name, size, kind = words[1], None, None
            elif name and words[:1] == ["CLASS"]:
                kind = " ".join(words[1:])
            elif name and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                if size is None or kind is None:
                    raise Unreadable(f"{path}: {name} lacks its SIZE or CLASS")
                macros[name] = (*size, kind)
                name = None
    return macros


def read_masters(path):
    """Master of every component, checked against the count in the header."""
    if not Path(path).is_file():
        raise Unreadable(f"{path} is missing")
    masters, declared, inside = [], None, False
    with open(path, errors="replace") as layout:
        for line in layout:
            if not inside:
                found = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared, inside = int(found[1]), True
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if found:
                masters.append(found[2])
    if declared is None:
        raise Unreadable(f"{path} has no COMPONENTS section")
    if len(masters) != declared:
        raise Unreadable(f"{path} declares {declared} components and {len(masters)} were read")
    return masters


# ------------------------------------------------------------
# Counts of one level
# ------------------------------------------------------------
def count(path, macros):
    counts = {name: 0 for name in FLAVOURS.values()}
    blocks, left_out = {}, 0
    for master in read_masters(path):
        if master not in macros:
            raise Unreadable(f"{path}: no LEF for {master}")
        kind = macros[master][2]
        if kind.startswith("BLOCK"):
            blocks[master] = blocks.get(master, 0) + 1
            continue
        if kind in LEFT_OUT:
            left_out += 1
            continue
        if not kind.startswith("CORE"):
            raise Unreadable(f"{path}: {master} has LEF class {kind or 'none'}")
        found = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if not found:
            raise Unreadable(f"{path}: {master} has no threshold flavour in its name")
        counts[FLAVOURS[found[1]]] += 1
    return counts, blocks, left_out


def share(counts):
    total = sum(counts.values())
    if total == 0:
        raise Unreadable("no logic cells were counted")
    return counts["SLVT"] / total


def row(label, counts):
    total = sum(counts.values())
    return (f"{label:<26} {total:>8} {counts['RVT']:>8} {counts['LVT']:>8} {counts['SLVT']:>8}"
            f"   {100 * share(counts):6.2f}%")


def main():
    parser = argparse.ArgumentParser(description="Counts the SLVT share of the logic cells in the final DEFs.")
    parser.add_argument("--top", required=True, metavar="NAME=DEF")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=DEF",
                        help="a hardened block, counted once for each instance in the top")
    parser.add_argument("--macro", action="append", default=[], help="a macro with no logic cells, such as a memory")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    try:
        macros = read_lefs(args.lef)
        levels = dict(entry.split("=", 1) for entry in [args.top] + args.block)
        top = args.top.split("=", 1)[0]

        results = {name: count(path, macros) for name, path in levels.items()}
        design = dict(results[top][0])
        instances = results[top][1]
        for master, number in instances.items():
            if master in levels:
                for flavour in design:
                    design[flavour] += number * results[master][0][flavour]
            elif master not in args.macro:
                raise Unreadable(f"{top} holds {number} of {master}, which is neither a block nor a macro given")
        for name in levels:
            if name != top and name not in instances:
                raise Unreadable(f"{top} holds no instance of {name}")

        print(f"{'Level':<26} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8}   SLVT share")
        misses = []
        for name, (counts, _, left_out) in results.items():
            print(row(name, counts) + f"   ({left_out} fillers, decaps and taps left out)")
            if share(counts) > SLVT_LIMIT:
                misses.append(f"{name} SLVT share {100 * share(counts):.2f}% over {100 * SLVT_LIMIT:.0f}%")
        label = " + ".join([top] + [f"{instances[name]} x {name}" for name in levels if name != top])
        print(row(label, design))
        if share(design) > SLVT_LIMIT:
            misses.append(f"whole design SLVT share {100 * share(design):.2f}% over {100 * SLVT_LIMIT:.0f}%")
    except (Unreadable, OSError, ValueError) as error:
        print(f"vt_share: FAIL ({error})")
        sys.exit(1)

    for miss in misses:
        print(f"MISS {miss}")
    print(f"vt_share: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
