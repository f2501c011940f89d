#!/usr/bin/env python3
# ============================================================
# splice_def.py
# Merges rerouted nets' wiring into the patched DEF
# ============================================================

import argparse
import re
import sys


def net_entries(path):
    entries = {}
    order = []
    with open(path) as handle:
        lines = handle.readlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    if start is None:
        sys.exit(f"splice_def: FAIL no NETS section in {path}")
    index = start + 1
    current = None
    while not lines[index].startswith("END NETS"):
        line = lines[index]
        match = re.match(r"^    - (\S+) ", line)
        if match:
            current = match.group(1)
            entries[current] = [line]
            order.append(current)
        elif current is None:
            sys.exit(f"splice_def: FAIL unparsed line {index + 1} of {path}")
        else:
            entries[current].append(line)
        index += 1
    return lines, start, index, entries, order


def connections(entry):
    head = "".join(entry).split("+")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF with the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed them")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--band-x0", type=float, help="no changed wire east of this x, in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.changed) as handle:
        changed = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    lines, start, end, base, order = net_entries(args.base)
    _, _, _, routed, _ = net_entries(args.routed)
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", "".join(lines[:200]), re.M).group(1))

    failures = 0
    for name in changed:
        if name not in base or name not in routed:
            print(f"MISS changed net {name} is missing from the {'base' if name not in base else 'routed'} DEF")
            failures += 1
            continue
        if connections(base[name]) != connections(routed[name]):
            print(f"MISS changed net {name} connects differently in the two DEFs")
            failures += 1
            continue
        if args.band_x0 is not None:
            wiring = "".join(routed[name]).split("+ ROUTED", 1)[1:] or [""]
            xs = [int(x) for x in re.findall(r"\( (-?\d+) (?:-?\d+|\*)", wiring[0])]
            if xs and max(xs) / units >= args.band_x0:
                print(f"MISS changed net {name} reaches x = {max(xs) / units:.3f} um, in the keep-out band")
                failures += 1
        base[name] = routed[name]

    with open(args.out, "w") as handle:
        handle.writelines(lines[: start + 1])
        for name in order:
            handle.writelines(base[name])
        handle.writelines(lines[end:])

    routed_count = sum(1 for name in changed if "+ ROUTED" in "".join(base.get(name, [])))
    print(f"splice_def: {len(changed)} changed nets, {routed_count} with wiring, {failures} misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
