#!/usr/bin/env python3
# ============================================================
# compare_nets.py
# Nets of a metal change against its base layout
# ============================================================

import argparse
import hashlib
import json
import sys
from collections import Counter
from pathlib import Path

LIST_HELP = """\
The list holds one net name a line, written as in the DEF, backslashes
included. Blank lines and text after '#' are ignored. Every net whose
connections or wiring differ, and every net that is new or gone, must be
listed, and every listed net must be one of them.
"""

# ------------------------------------------------------------
# DEF layout
# ------------------------------------------------------------
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
            "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS",
            "SCANCHAINS", "GROUPS", "BEGINEXT"}
NET_SECTIONS = ("SPECIALNETS", "NETS")
DEFINITIONS  = ("VIAS", "NONDEFAULTRULES")
HEADER_NAMES = {"ROW": "ROWS"}
FROZEN       = ("UNITS", "DIEAREA", "ROWS", "TRACKS", "GCELLGRID", "COMPONENTS", "PINS")

# Options of a net that carry its wiring. SHAPE, MASK and STYLE follow a
# '+' inside a special net's wiring and belong to the segment.
WIRING         = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "RECT", "POLYGON", "VIA", "NONDEFAULTRULE"}
SEGMENT_OPTION = {"SHAPE", "MASK", "STYLE"}


class Unreadable(Exception):
    pass


# ------------------------------------------------------------
# Reader
# ------------------------------------------------------------
def digest(text):
    return hashlib.blake2b(text.encode(), digest_size=16).digest()


def read_def(path, reference=None, keep=None):
    """Sections of a DEF, with each net as a digest of its whitespace-normalized statement.

    The text of a net is kept as well when keep names it, or when reference
    (the digests of another DEF) lacks it or holds another digest.
    """
    if not Path(path).is_file():
        raise Unreadable(f"DEF {path} is missing")
    layout = {"design": None, "header": {}, "sections": {}, "definitions": {}, "declared": {},
              "nets": {}, "texts": {}}
    section, statement, net, opened = None, [], None, 0
    with open(path, errors="replace") as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue

            # Header statements and section starts
            if section is None:
                words = stripped.split()
                if not statement and words[0] in SECTIONS:
                    section = words[0]
                    if section in layout["declared"]:
                        raise Unreadable(f"{path}:{number}: a second {section} section")
                    layout["declared"][section] = int(words[1]) if len(words) > 2 and words[1].isdigit() else None
                    if section not in NET_SECTIONS:
                        layout["sections"][section] = [" ".join(words)]
                    continue
                if not statement and words[:2] == ["END", "DESIGN"]:
                    section = "END DESIGN"
                    continue
                statement.append(stripped)
                if stripped.endswith(";"):
                    joined = " ".join(" ".join(statement).split())
                    keyword = HEADER_NAMES.get(joined.split()[0], joined.split()[0])
                    layout["header"].setdefault(keyword, []).append(joined)
                    if keyword == "DESIGN":
                        layout["design"] = joined.split()[1]
                    statement = []
                continue
            if section == "END DESIGN":
                raise Unreadable(f"{path}:{number}: text after END DESIGN")

            # Nets, one statement at a time
            if section in NET_SECTIONS:
                if net is None:
                    if stripped.startswith("END ") and stripped.split()[1:2] == [section]:
                        section = None
                        continue
                    if not stripped.startswith("- "):
                        raise Unreadable(f"{path}:{number}: unparsed {section} line '{stripped[:60]}'")
                    words = stripped.split(None, 2)
                    if len(words) < 2:
                        raise Unreadable(f"{path}:{number}: net without a name")
                    net, opened = (section, words[1]), number
                    statement = []
                elif stripped.startswith("- "):
                    raise Unreadable(f"{path}:{opened}: net {net[1]} does not end before line {number}")
                statement.append(stripped)
                if stripped.endswith(";"):
                    if net in layout["nets"]:
                        raise Unreadable(f"{path}:{opened}: net {net[1]} appears twice in {section}")
                    joined = " ".join(" ".join(statement).split())
                    value = digest(joined)
                    layout["nets"][net] = value
                    if (keep is not None and net in keep) or (reference is not None and reference.get(net) != value):
                        layout["texts"][net] = joined
                    net, statement = None, []
                continue

            # Other sections, statement by statement
            if not statement and stripped.startswith("END ") and stripped.split()[1:2] == [section]:
                section = None
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                joined = " ".join(" ".join(statement).split())
                layout["sections"][section].append(joined)
                statement = []

    if section not in (None, "END DESIGN") or net is not None:
        raise Unreadable(f"{path} ends inside its {section} section")
    if section is None:
        raise Unreadable(f"{path} has no END DESIGN")
    if "NETS" not in layout["declared"]:
        raise Unreadable(f"{path} has no NETS section")
    read = Counter(name for name, _ in layout["nets"])
    for name, count in layout["declared"].items():
        entries = read[name] if name in NET_SECTIONS else len(layout["sections"][name]) - 1
        if count is not None and entries != count:
            raise Unreadable(f"{path}: read {entries} entries of {name}, the header gives {count}")
    for name in DEFINITIONS:
        entries = layout["sections"].pop(name, [])[1:]
        layout["definitions"][name] = {entry.split()[1]: entry for entry in entries if entry.startswith("- ")}
    return layout


# ------------------------------------------------------------
# A net's connections and wiring
# ------------------------------------------------------------
def expand(tokens):
    """Tokens of one wiring segment, each '*' of a point replaced by the previous point's value."""
    out, last, index = [], None, 0
    while index < len(tokens):
        if tokens[index] != "(":
            out.append(tokens[index])
            index += 1
            continue
        end = tokens.index(")", index)
        group = tokens[index + 1:end]
        if len(group) in (2, 3):
            if last is not None:
                group = [last[i] if value == "*" and i < len(last) else value for i, value in enumerate(group)]
            last = group
        out.extend(["(", *group, ")"])
        index = end + 1
    return out


def analyse(text):
    tokens = text.rstrip(";").split()[2:]
    connections, index = Counter(), 0
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        connections[tuple(tokens[index + 1:end])] += 1
        index = end + 1
    if index < len(tokens) and tokens[index] != "+":
        raise Unreadable(f"net {text.split()[1]}: '{tokens[index]}' after its connections")

    # Split the options at each '+' that is not inside a segment
    options, current = [], None
    for position in range(index, len(tokens)):
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if token == "+" and following not in SEGMENT_OPTION:
            current = []
            options.append(current)
        else:
            current.append(token)

    wiring, other = Counter(), Counter()
    for option in options:
        if not option:
            raise Unreadable(f"net {text.split()[1]}: an empty option")
        keyword = option[0]
        if keyword not in WIRING:
            other[" ".join(option)] += 1
            continue
        segment = []
        for token in option[1:] + ["NEW"]:
            if token == "NEW":
                wiring[(keyword, " ".join(expand(segment)))] += 1
                segment = []
            else:
                segment.append(token)
    return {"connections": connections, "wiring": wiring, "other": other}


def show(connection):
    return "/".join(connection[:2]) if connection[0] != "PIN" else f"port {connection[1]}"


# ------------------------------------------------------------
# Sections outside the nets
# ------------------------------------------------------------
def compare_sections(start, final, misses, notes):
    for keyword in sorted(set(start["header"]) | set(final["header"])):
        if start["header"].get(keyword) != final["header"].get(keyword):
            before, after = start["header"].get(keyword, []), final["header"].get(keyword, [])
            first = next((pair for pair in zip(before, after) if pair[0] != pair[1]), None)
            where = f": '{first[0][:70]}' became '{first[1][:70]}'" if first else f", {len(before)} statements against {len(after)}"
            misses.append(f"section {keyword} differs{where}")

    for name in sorted(set(start["sections"]) | set(final["sections"])):
        before, after = start["sections"].get(name), final["sections"].get(name)
        if before == after:
            continue
        if before is None or after is None:
            misses.append(f"section {name} is only in the {'final' if before is None else 'start'} DEF")
            continue
        lost, added = Counter(before) - Counter(after), Counter(after) - Counter(before)
        first = next((entry for entry in before[1:] + after[1:] if entry in lost or entry in added), before[0])
        if not lost and not added:
            misses.append(f"section {name} differs in its order, first at '{next(b for b, a in zip(before, after) if b != a)[:70]}'")
        else:
            misses.append(f"section {name} differs: {sum(lost.values())} statements of the start not in the final, "
                          f"{sum(added.values())} new, first '{first[:90]}'")

    # New vias and rules may serve the changed nets, the start's must stay.
    for name in DEFINITIONS:
        before, after = start["definitions"][name], final["definitions"][name]
        for entry in sorted(before):
            if entry not in after:
                misses.append(f"section {name}: {entry} of the start is gone")
            elif before[entry] != after[entry]:
                misses.append(f"section {name}: {entry} is redefined")
        for entry in sorted(set(after) - set(before)):
            notes.append(f"new in {name}: {entry}")


# ------------------------------------------------------------
# Nets
# ------------------------------------------------------------
def read_list(path):
    if not Path(path).is_file():
        raise Unreadable(f"list {path} is missing")
    names = []
    for line in Path(path).read_text().splitlines():
        name = line.split("#", 1)[0].strip()
        if name:
            if len(name.split()) != 1:
                raise Unreadable(f"list {path}: '{name}' is not one net name")
            names.append(name)
    return names


def compare(args):
    misses, notes = [], []
    listed = read_list(args.changed)
    start = read_def(args.start)
    final = read_def(args.final, reference=start["nets"])
    differing = set(final["texts"]) & set(start["nets"])
    gone = set(start["nets"]) - set(final["nets"])
    if differing or gone:
        start["texts"] = read_def(args.start, keep=differing | gone)["texts"]

    if start["design"] != final["design"]:
        misses.append(f"the start holds design {start['design']}, the final {final['design']}")
    compare_sections(start, final, misses, notes)

    # Changed, new and gone nets
    changes = {}
    reordered = []
    for net in sorted(differing, key=lambda key: (key[1], key[0])):
        before, after = analyse(start["texts"][net]), analyse(final["texts"][net])
        added = after["connections"] - before["connections"]
        lost = before["connections"] - after["connections"]
        wiring = before["wiring"] != after["wiring"]
        other = before["other"] != after["other"]
        if not (added or lost or wiring or other):
            reordered.append(net)
            continue
        text = f"connections +{sum(added.values())} -{sum(lost.values())}, wiring {'changed' if wiring else 'as before'}"
        if other:
            text += ", options changed"
        shown = [f"+{show(pin)}" for pin in sorted(added)] + [f"-{show(pin)}" for pin in sorted(lost)]
        changes[net] = {"kind": "changed", "text": text, "pins": shown}
    for net in sorted(set(final["nets"]) - set(start["nets"]), key=lambda key: (key[1], key[0])):
        after = analyse(final["texts"][net])
        text = f"{sum(after['connections'].values())} connections, {'wired' if after['wiring'] else 'no wiring'}"
        changes[net] = {"kind": "new", "text": text, "pins": [show(pin) for pin in sorted(after["connections"])]}
    for net in sorted(gone, key=lambda key: (key[1], key[0])):
        before = analyse(start["texts"][net])
        changes[net] = {"kind": "removed", "text": f"{sum(before['connections'].values())} connections", "pins": []}

    # Against the list
    changed_names = {name for _, name in changes}
    all_names = {name for _, name in start["nets"]} | {name for _, name in final["nets"]}
    plain = {name.replace("\\", ""): name for name in all_names}
    for name in sorted(set(listed)):
        if name not in all_names:
            written = plain.get(name.replace("\\", ""))
            hint = f" (the DEF writes {written})" if written else ""
            misses.append(f"listed net {name} is in neither DEF{hint}")
        elif name not in changed_names:
            misses.append(f"listed net {name} did not change")
    for name in sorted({name for name in listed if listed.count(name) > 1}):
        notes.append(f"{name} is listed {listed.count(name)} times")
    for (section, name), change in changes.items():
        if name not in listed:
            where = " (special net)" if section == "SPECIALNETS" else ""
            state = {"changed": "changed", "new": "is new", "removed": "was removed"}[change["kind"]]
            misses.append(f"net {name}{where} {state} ({change['text']}) and is not listed")

    # Report
    compared = len(set(start["nets"]) & set(final["nets"]))
    kinds = Counter(change["kind"] for change in changes.values())
    print(f"Nets of {final['design']}: {args.final} against {args.start}")
    print(f"  {'nets compared':<18} {compared:>8}   {sum(1 for s, _ in start['nets'] if s == 'SPECIALNETS')} of them special")
    print(f"  {'nets changed':<18} {kinds['changed']:>8}")
    print(f"  {'new nets':<18} {kinds['new']:>8}")
    print(f"  {'removed nets':<18} {kinds['removed']:>8}")
    print(f"  {'nets listed':<18} {len(set(listed)):>8}")
    print(f"  {'reordered only':<18} {len(reordered):>8}   same connections and wiring, written in another order")
    print(f"  {'sections equal':<18} {'yes' if not any(m.startswith('section') for m in misses) else 'no':>8}   "
          f"{', '.join(FROZEN)} and the rest outside the nets")
    for (section, name), change in changes.items():
        where = " (special net)" if section == "SPECIALNETS" else ""
        print(f"{change['kind']} {name}{where}: {change['text']}")
        for pin in change["pins"][:8]:
            print(f"    {pin}")
        if len(change["pins"]) > 8:
            print(f"    and {len(change['pins']) - 8} more")
    for note in notes:
        print(f"note: {note}")

    figures = {
        "start": str(args.start), "final": str(args.final), "design": final["design"],
        "nets_compared": compared, "changed": kinds["changed"], "new": kinds["new"], "removed": kinds["removed"],
        "listed": sorted(set(listed)), "reordered": [name for _, name in reordered],
        "nets": [{"name": name, "section": section, **change} for (section, name), change in changes.items()],
        "notes": notes,
    }
    return misses, figures, len(changes)


def main():
    parser = argparse.ArgumentParser(
        description="Compares a layout's nets with those of its base layout, against a list of changed nets.",
        epilog=LIST_HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--start", required=True, metavar="BASE.def", help="the base layout's final DEF")
    parser.add_argument("--final", required=True, metavar="FINAL.def", help="the changed layout's final DEF")
    parser.add_argument("--changed", required=True, metavar="NETS", help="the changed nets, one a line")
    parser.add_argument("--json", metavar="OUT", help="file for the figures")
    args = parser.parse_args()

    try:
        misses, figures, changed = compare(args)
    except (Unreadable, OSError, ValueError) as error:
        misses, figures, changed = [f"compare_nets could not run: {error}"], {}, 0

    for miss in misses:
        print(f"MISS {miss}")
    if args.json:
        figures.update({"misses": misses, "result": "FAIL" if misses else "PASS"})
        Path(args.json).write_text(json.dumps(figures, indent=2) + "\n")
    if misses:
        print(f"compare_nets: FAIL, {len(misses)} misses")
        sys.exit(1)
    print(f"compare_nets: {changed} nets changed, all listed")


if __name__ == "__main__":
    main()
