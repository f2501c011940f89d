#!/usr/bin/env python3
# ============================================================
# spare_report.py
# Spare cell clusters, reach and ties of a level
# ============================================================

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PLAN_HELP = """\
The plan is the JSON file that the spare insertion writes:
  level      design name of the DEF
  pitch_um   cluster pitch, or a list of them, one for each area
  reach_um   largest distance from a logic cell to a spare of each kind
  kinds      cells of each kind in a cluster, e.g. {"inv": 2, ..., "tie": 1},
             kinds from inv buf nand nor aoi oai xor xnor flop tie
  clusters   [{"name": "c00", "x": 8.58, "y": 8.58}, ...], the placed
             cluster points in um
  cells      spare cells in all, clusters times the cells of one cluster
  keepouts   [{"name": "launch_band", "box": [x0, y0, x1, y1]}, ...] in um

Spares are named spare_<cluster>_<kind><index>, e.g. spare_c03_nand1.
Spares that a metal change has put to use are listed with --used, one
name a line ('#' starts a comment), and must keep the place and master
that they have in the --base DEF. The remaining spares are held to every
check, and the reach is measured to them alone.
Placed cells are the standard cells of the DEF without fillers, decaps and
taps, spares included. Logic cells are the placed cells without spares and
tie cells. Macros are masters of LEF class BLOCK or with no LEF at all.
"""

# ------------------------------------------------------------
# Spare kinds and the function each master must have
# ------------------------------------------------------------
FUNCTIONS = {
    "inv":   "INV",
    "buf":   "BUF",
    "nand":  "NAND2",
    "nor":   "NOR2",
    "aoi":   "AOI22",
    "oai":   "OAI22",
    "xor":   "XOR2",
    "xnor":  "XNOR2",
    "flop":  "SDFH",
    "tie":   "TIELO",
}
FLOP_CLOCK       = "CLK"
FLOP_CHAIN       = ("D", "SI", "SE")
PHYSICAL         = ("FILLER", "DECAP", "TAPCELL")
TIES             = ("TIELO", "TIEHI")
STANDARD_CELL    = "_ASAP7_75t_"
ORIENT_TURNED    = ("E", "W", "FE", "FW")
SPARE_NAME       = re.compile(r"spare_([A-Za-z0-9]+)_([a-z]+?)(\d+)")
PLACEMENT        = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)")


class Unreadable(Exception):
    pass


# ------------------------------------------------------------
# Readers
# ------------------------------------------------------------
def read_lefs(paths):
    """{macro: {"size": (w, h), "class": text, "pins": {pin: direction}}}, signal pins only."""
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            raise Unreadable(f"LEF {path} is missing")
        name, pin, entry = None, None, None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name, pin = words[1], None
                entry = {"size": None, "class": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                entry["pins"][pin] = "INPUT"
            elif pin and words[0] == "DIRECTION" and len(words) > 1:
                entry["pins"][pin] = words[1]
            elif pin and words[0] == "USE" and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                entry["pins"].pop(pin, None)
            elif words[:2] == ["END", pin]:
                pin = None
            elif words[0] == "CLASS" and pin is None:
                entry["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) >= 4:
                entry["size"] = (float(words[1]), float(words[3]))
            elif words[:2] == ["END", name]:
                if entry["size"] is None or entry["class"] is None:
                    raise Unreadable(f"{path}: {name} lacks its SIZE or CLASS")
                macros[name] = entry
                name = None
    if not macros:
        raise Unreadable("the LEFs given hold no macros")
    return macros


def connections(tokens, depth):
    """Pins named in the head of a net statement, up to its first option."""
    found, inside, done = [], [], False
    for token in tokens:
        if token == "(":
            depth, inside = depth + 1, []
        elif token == ")":
            depth -= 1
            if len(inside) >= 2:
                found.append((inside[0].replace("\\", ""), inside[1]))
        elif depth > 0:
            inside.append(token)
        elif token in ("+", ";"):
            done = True
            break
    return found, depth, done


def read_def(path):
    if not Path(path).is_file():
        raise Unreadable(f"DEF {path} is missing")
    layout = {"design": None, "units": None, "components": {}, "nets": {}, "special": set(), "read": Counter()}
    declared = {}
    section, statement, in_head, depth, net = None, [], False, 0, None
    with open(path, errors="replace") as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if words[:1] == ["DESIGN"] and len(words) > 1:
                    layout["design"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["units"] = float(words[3])
                elif words[:1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"]) and len(words) > 1:
                    section = words[0]
                    declared[section] = int(words[1])
                continue

            if stripped.startswith("END ") and stripped.split()[1:2] == [section] and not statement and net is None:
                section = None
                continue

            # Components, one statement at a time
            if section == "COMPONENTS":
                statement.append(stripped)
                if stripped.endswith(";"):
                    add_component(layout, " ".join(statement), path, number)
                    statement = []
                continue

            # Net connections, routing skipped
            if net is None:
                if not stripped.startswith("-"):
                    if stripped:
                        raise Unreadable(f"{path}:{number}: unparsed {section} line '{stripped[:60]}'")
                    continue
                tokens = stripped.split()
                if len(tokens) < 2:
                    raise Unreadable(f"{path}:{number}: net without a name")
                net, in_head = tokens[1].replace("\\", ""), True
                layout["read"][section] += 1
                pins, depth, done = connections(tokens[2:], 0)
            elif in_head:
                pins, depth, done = connections(stripped.split(), depth)
            if in_head:
                if section == "NETS":
                    layout["nets"].setdefault(net, []).extend(pins)
                else:
                    layout["special"].update(pin for pin in pins if pin[0] != "*")
                in_head = not done
            if stripped.endswith(";"):
                net, in_head = None, False

    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise Unreadable(f"{path} has no {name} section")
    if section is not None:
        raise Unreadable(f"{path} ends inside its {section} section")
    if layout["units"] is None:
        raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS")
    for name, count in declared.items():
        if layout["read"][name] != count:
            raise Unreadable(f"{path}: read {layout['read'][name]} entries of {name}, the header gives {count}")
    scale = layout["units"]
    for name, entry in layout["components"].items():
        if entry["spot"]:
            x, y, orient = entry["spot"]
            entry["spot"] = (x / scale, y / scale, orient)
    return layout


def add_component(layout, statement, path, number):
    words = statement.split()
    if len(words) < 3 or words[0] != "-":
        raise Unreadable(f"{path}:{number}: unparsed component '{statement[:60]}'")
    name = words[1].replace("\\", "")
    found = PLACEMENT.search(statement)
    spot = (float(found[2]), float(found[3]), found[4]) if found else None
    layout["components"][name] = {"master": words[2], "spot": spot}
    layout["read"]["COMPONENTS"] += 1


def read_places(path):
    """Masters and places of a DEF's components, its nets left unread."""
    if not Path(path).is_file():
        raise Unreadable(f"DEF {path} is missing")
    layout = {"units": None, "components": {}, "read": Counter()}
    declared, statement = None, []
    with open(path, errors="replace") as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            words = stripped.split()
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["units"] = float(words[3])
                elif words[:1] == ["COMPONENTS"] and len(words) > 1:
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"] and not statement:
                break
            statement.append(stripped)
            if stripped.endswith(";"):
                add_component(layout, " ".join(statement), path, number)
                statement = []
    if declared is None or layout["units"] is None:
        raise Unreadable(f"{path} has no COMPONENTS section or no UNITS DISTANCE MICRONS")
    if layout["read"]["COMPONENTS"] != declared:
        raise Unreadable(f"{path}: read {layout['read']['COMPONENTS']} components, the header gives {declared}")
    for entry in layout["components"].values():
        if entry["spot"]:
            x, y, orient = entry["spot"]
            entry["spot"] = (x / layout["units"], y / layout["units"], orient)
    return layout["components"]


def read_used(path):
    if not Path(path).is_file():
        raise Unreadable(f"used list {path} is missing")
    names = []
    for line in Path(path).read_text().splitlines():
        name = line.split("#", 1)[0].strip()
        if name:
            names.append(name.replace("\\", ""))
    return names


def read_plan(path):
    if not Path(path).is_file():
        raise Unreadable(f"plan {path} is missing")
    try:
        plan = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise Unreadable(f"plan {path} is not JSON: {error}")
    kinds = {"level": str, "pitch_um": (int, float, list), "reach_um": (int, float), "kinds": dict,
             "clusters": list, "cells": int, "keepouts": list}
    for key, kind in kinds.items():
        if not isinstance(plan.get(key), kind):
            raise Unreadable(f"plan {path}: '{key}' is missing or of the wrong type")
    pitches = plan["pitch_um"] if isinstance(plan["pitch_um"], list) else [plan["pitch_um"]]
    if not pitches or not all(isinstance(pitch, (int, float)) and pitch > 0 for pitch in pitches):
        raise Unreadable(f"plan {path}: 'pitch_um' must be a pitch or a list of pitches")
    plan["pitch_um"] = min(pitches)
    for kind, count in plan["kinds"].items():
        if kind not in FUNCTIONS or not isinstance(count, int) or count < 1:
            raise Unreadable(f"plan {path}: kind '{kind}' with count {count} is not known")
    if plan["kinds"].get("tie") != 1:
        raise Unreadable(f"plan {path}: a cluster must hold exactly one tie cell")
    names = [cluster.get("name") for cluster in plan["clusters"]]
    if not names or len(set(names)) != len(names) or not all(re.fullmatch(r"[A-Za-z0-9]+", str(name)) for name in names):
        raise Unreadable(f"plan {path}: cluster names must be given, unique and alphanumeric")
    for cluster in plan["clusters"]:
        if not all(isinstance(cluster.get(axis), (int, float)) for axis in ("x", "y")):
            raise Unreadable(f"plan {path}: cluster {cluster['name']} has no x and y")
    if plan["cells"] != len(names) * sum(plan["kinds"].values()):
        raise Unreadable(f"plan {path}: {plan['cells']} cells do not match {len(names)} clusters "
                         f"of {sum(plan['kinds'].values())}")
    for keepout in plan["keepouts"]:
        box = keepout.get("box")
        if (not isinstance(box, list) or len(box) != 4 or not all(isinstance(v, (int, float)) for v in box)
                or box[0] >= box[2] or box[1] >= box[3]):
            raise Unreadable(f"plan {path}: keep-out {keepout.get('name')} needs a box [x0, y0, x1, y1]")
    return plan


# ------------------------------------------------------------
# Cell shapes
# ------------------------------------------------------------
def outline(entry, macro):
    x, y, orient = entry["spot"]
    width, height = macro["size"]
    if orient in ORIENT_TURNED:
        width, height = height, width
    return (x, y, x + width, y + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# ------------------------------------------------------------
# Nearest spare of a kind
# ------------------------------------------------------------
def gap(value, low, high):
    return low - value if value < low else value - high if value > high else 0.0


def farthest(cells, points, size):
    """Largest distance from a cell to its nearest point, with the cells taken in square buckets.

    A bucket keeps only the points that can be nearest to some spot in it,
    which are those no farther from the bucket than the best point is from
    the bucket's far corner.
    """
    groups = defaultdict(list)
    for name, x, y in cells:
        groups[(int(x // size), int(y // size))].append((name, x, y))
    worst, where = -1.0, None
    for (column, row), members in groups.items():
        x0, y0, x1, y1 = column * size, row * size, (column + 1) * size, (row + 1) * size
        bound = min(max(px - x0, x1 - px) + max(py - y0, y1 - py) for px, py in points)
        near = [(px, py) for px, py in points if gap(px, x0, x1) + gap(py, y0, y1) <= bound]
        for name, x, y in members:
            distance = min(abs(px - x) + abs(py - y) for px, py in near)
            if distance > worst:
                worst, where = distance, (name, x, y)
    return worst, where


# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------
def classify(layout, macros, misses):
    spares, logic, placed = {}, [], []
    for name, entry in layout["components"].items():
        master = entry["master"]
        macro = macros.get(master)
        if macro is None:
            if STANDARD_CELL in master:
                misses.append(f"no LEF given for {master} of {name}")
            continue
        if macro["class"].startswith(("BLOCK", "PAD", "RING", "COVER")) or master.startswith(PHYSICAL):
            continue
        placed.append(name)
        if name.startswith("spare_"):
            found = SPARE_NAME.fullmatch(name)
            if not found or found[2] not in FUNCTIONS:
                misses.append(f"unknown spare name {name} ({master})")
                continue
            cluster, kind, _ = found.groups()
            if not re.match(FUNCTIONS[kind] + "x", master):
                misses.append(f"{name} is a {master}, not of function {FUNCTIONS[kind]}")
            if entry["spot"] is None:
                misses.append(f"{name} is not placed")
                continue
            spares[name] = {"cluster": cluster, "kind": kind, "master": master}
        elif not master.startswith(TIES):
            if entry["spot"] is None:
                misses.append(f"logic cell {name} is not placed, so its reach is unknown")
                continue
            logic.append(name)
    return spares, logic, placed


def split_used(layout, names, base, spares, misses):
    """Used spares by name, each checked against its place in the base layout, and taken out of spares."""
    used = {}
    for name in dict.fromkeys(names):
        found = SPARE_NAME.fullmatch(name)
        if not found or found[2] not in FUNCTIONS or name not in base:
            misses.append(f"used cell {name} is not a spare"
                          + (" of the base layout" if found and found[2] in FUNCTIONS else ""))
            continue
        entry = layout["components"].get(name)
        if entry is None:
            misses.append(f"used spare {name} is missing from the DEF")
            continue
        if entry["master"] != base[name]["master"]:
            misses.append(f"used spare {name} is a {entry['master']}, the base layout has a {base[name]['master']}")
        if entry["spot"] != base[name]["spot"]:
            place = lambda spot: f"({spot[0]:.3f}, {spot[1]:.3f}) {spot[2]}" if spot else "no place"
            misses.append(f"used spare {name} moved from {place(base[name]['spot'])} to {place(entry['spot'])}")
        used[name] = {"cluster": found[1], "kind": found[2], "master": entry["master"], "spot": entry["spot"]}
        spares.pop(name, None)
    return used


def check_clusters(plan, spares, misses, used=None):
    found, taken = defaultdict(Counter), defaultdict(Counter)
    for spare in spares.values():
        found[spare["cluster"]][spare["kind"]] += 1
    for spare in (used or {}).values():
        taken[spare["cluster"]][spare["kind"]] += 1
    planned = {cluster["name"] for cluster in plan["clusters"]}
    for cluster in sorted(planned - set(found)):
        if sum(taken[cluster].values()) == sum(plan["kinds"].values()):
            continue
        misses.append(f"cluster {cluster} lost: none of its {sum(plan['kinds'].values())} cells is in the DEF")
    for cluster in sorted(set(found) - planned):
        misses.append(f"cluster {cluster} is not in the plan ({sum(found[cluster].values())} cells)")
    for cluster in sorted(planned & set(found)):
        for kind in sorted(set(plan["kinds"]) | set(found[cluster])):
            have, want = found[cluster][kind], plan["kinds"].get(kind, 0) - taken[cluster][kind]
            if have < want:
                misses.append(f"cluster {cluster} holds {have} {kind} of {want}, {want - have} lost")
            elif have > want:
                misses.append(f"cluster {cluster} holds {have} {kind}, the plan gives {want}")
    remaining = plan["cells"] - len(used or {})
    if len(spares) != remaining:
        lost = remaining - len(spares)
        note = f", {lost} lost" if lost > 0 else ""
        less = f" less {len(used)} used" if used else ""
        misses.append(f"{len(spares)} spare cells of {plan['cells']} planned{less}{note}")
    return found


def describe(layout, inst, pin):
    if inst == "PIN":
        return f"port {pin}"
    master = layout["components"].get(inst, {}).get("master", "no such component")
    return f"{inst}/{pin} ({master})"


def check_ties(layout, macros, spares, misses, used=None):
    used = used or {}
    pin_nets = defaultdict(list)
    for net, pins in layout["nets"].items():
        for pin in pins:
            pin_nets[pin].append(net)
    tally = Counter()

    # Tie net of each cluster
    tie_nets, kept = {}, {}
    for name, spare in spares.items():
        if spare["kind"] != "tie":
            continue
        cluster = spare["cluster"]
        outputs = [(name, pin) for pin, way in macros[spare["master"]]["pins"].items() if way.startswith("OUTPUT")]
        nets = [net for output in outputs for net in pin_nets[output]]
        if not nets:
            misses.append(f"tie cell {name} drives no net, so cluster {cluster} has no tie net")
            continue
        tie_nets[cluster] = nets[0]
        kept[cluster] = {inst for inst, _ in layout["nets"][nets[0]] if inst in used and used[inst]["cluster"] == cluster}
        if any(inst not in spares and inst not in kept[cluster] for inst, _ in layout["nets"][nets[0]]):
            tally["reaching logic"] += 1
        for inst, pin in layout["nets"][nets[0]]:
            if (inst, pin) in outputs:
                continue
            if inst in kept[cluster]:
                tally["used pins tied"] += 1
            elif inst not in spares:
                misses.append(f"tie net {nets[0]} of cluster {cluster} reaches {describe(layout, inst, pin)}")
            elif spares[inst]["cluster"] != cluster:
                misses.append(f"tie net {nets[0]} of cluster {cluster} reaches {inst}/{pin} "
                              f"of cluster {spares[inst]['cluster']}")

    # Inputs tied, outputs open
    for name, spare in sorted(spares.items()):
        if spare["kind"] == "tie":
            continue
        tie = tie_nets.get(spare["cluster"])
        for pin, way in sorted(macros[spare["master"]]["pins"].items()):
            nets = pin_nets[(name, pin)]
            others = [(inst, other) for net in nets for inst, other in layout["nets"][net] if (inst, other) != (name, pin)]
            logic = [describe(layout, inst, other) for inst, other in sorted(others, key=lambda pin: pin[0] == "PIN")
                     if inst not in spares and not (tie in nets and inst in kept.get(spare["cluster"], ()))]
            reaching = f", which reaches {logic[0]}" + (f" and {len(logic) - 1} more" if len(logic) > 1 else "") if logic else ""
            if logic:
                tally["reaching logic"] += 1
            if (name, pin) in layout["special"]:
                misses.append(f"{name}/{pin} is on a special net")

            if way.startswith("OUTPUT"):
                tally["outputs"] += 1
                if not others:
                    tally["outputs open"] += 1
                elif logic:
                    misses.append(f"output {name}/{pin} drives net {nets[0]}{reaching}")
                else:
                    misses.append(f"output {name}/{pin} drives net {nets[0]} with {len(others)} other spare pins")
                continue

            tally["inputs"] += 1
            group = None
            if spare["kind"] == "flop" and pin == FLOP_CLOCK:
                group = "flop clocks"
            elif spare["kind"] == "flop" and pin in FLOP_CHAIN:
                group = "flop chain pins"
            if group:
                tally[group] += 1
            if not nets:
                misses.append(f"input {name}/{pin} is unconnected")
            elif tie is None or tie not in nets:
                misses.append(f"input {name}/{pin} is on net {nets[0]}{reaching}, not on the tie net of cluster {spare['cluster']}")
            else:
                tally["inputs tied"] += 1
                if group:
                    tally[group + " tied"] += 1
    return tally


def check_keepouts(layout, macros, plan, spares, misses):
    hits = 0
    for name in sorted(spares):
        entry = layout["components"][name]
        x0, y0, x1, y1 = outline(entry, macros[entry["master"]])
        for keepout in plan["keepouts"]:
            k0, l0, k1, l1 = keepout["box"]
            if x0 < k1 and x1 > k0 and y0 < l1 and y1 > l0:
                hits += 1
                misses.append(f"{name} at ({x0:.3f}, {y0:.3f}) overlaps keep-out {keepout['name']} {keepout['box']}")
    return hits


def check_reach(layout, macros, plan, spares, logic, misses):
    components = layout["components"]
    points = defaultdict(list)
    for name, spare in spares.items():
        entry = components[name]
        points[spare["kind"]].append(centre(outline(entry, macros[entry["master"]])))
    cells = [(name, *centre(outline(components[name], macros[components[name]["master"]]))) for name in logic]
    if not cells:
        misses.append("no logic cells found, so no reach could be measured")
    size = max(float(plan["pitch_um"]) / 4, 1.0)
    reach = {}
    for kind in plan["kinds"]:
        if not points[kind] or not cells:
            if cells:
                misses.append(f"no spare {kind} in the DEF, so its reach is unbounded")
            reach[kind] = {"max_um": None, "cell": None, "limit_um": plan["reach_um"]}
            continue
        worst, (name, x, y) = farthest(cells, points[kind], size)
        reach[kind] = {"max_um": round(worst, 3), "cell": name, "limit_um": plan["reach_um"]}
        if worst > plan["reach_um"]:
            misses.append(f"reach of {kind} is {worst:.2f} um at {name} ({x:.2f}, {y:.2f}), "
                          f"above the {plan['reach_um']} um limit")
    return reach


def spread(layout, macros, plan, spares):
    points = {cluster["name"]: (cluster["x"], cluster["y"]) for cluster in plan["clusters"]}
    worst, which = 0.0, None
    for name, spare in spares.items():
        if spare["cluster"] not in points:
            continue
        entry = layout["components"][name]
        x, y = centre(outline(entry, macros[entry["master"]]))
        px, py = points[spare["cluster"]]
        if abs(x - px) + abs(y - py) > worst:
            worst, which = abs(x - px) + abs(y - py), spare["cluster"]
    return round(worst, 3), which


# ------------------------------------------------------------
# Report
# ------------------------------------------------------------
def area(layout, macros, names):
    return sum(macros[layout["components"][name]["master"]]["size"][0]
               * macros[layout["components"][name]["master"]]["size"][1] for name in names)


def report(args):
    misses = []
    macros = read_lefs(args.lef)
    plan = read_plan(args.plan)
    layout = read_def(args.layout)
    if layout["design"] != plan["level"]:
        misses.append(f"the plan is for {plan['level']}, the DEF holds {layout['design']}")

    spares, logic, placed = classify(layout, macros, misses)
    if not spares:
        raise Unreadable(f"{args.layout} holds no spare cells")
    used = {}
    if args.used:
        used = split_used(layout, read_used(args.used), read_places(args.base), spares, misses)
        if not spares:
            raise Unreadable(f"{args.used} lists every spare cell of {args.layout}")
    clusters = check_clusters(plan, spares, misses, used)
    tally = check_ties(layout, macros, spares, misses, used)
    hits = check_keepouts(layout, macros, plan, spares, misses)
    reach = check_reach(layout, macros, plan, spares, logic, misses)
    worst_spread, spread_cluster = spread(layout, macros, plan, spares)

    by_kind = Counter(spare["kind"] for spare in spares.values())
    masters = defaultdict(Counter)
    for spare in spares.values():
        masters[spare["kind"]][spare["master"]] += 1
    spare_area = area(layout, macros, spares)
    placed_area = area(layout, macros, placed)
    figures = {
        "level": layout["design"],
        "def": str(args.layout),
        "clusters": {"planned": len(plan["clusters"]), "found": len(clusters)},
        "cells": {"planned": plan["cells"], "found": len(spares), "by_kind": dict(by_kind),
                  "masters": {kind: dict(counts) for kind, counts in masters.items()}},
        "placed_cells": len(placed),
        "logic_cells": len(logic),
        "share": round(len(spares) / len(placed), 5),
        "area_um2": round(spare_area, 3),
        "area_share": round(spare_area / placed_area, 5) if placed_area else None,
        "reach": reach,
        "inputs": {"total": tally["inputs"], "tied": tally["inputs tied"]},
        "flop_clocks": {"total": tally["flop clocks"], "tied": tally["flop clocks tied"]},
        "flop_chain_pins": {"total": tally["flop chain pins"], "tied": tally["flop chain pins tied"]},
        "outputs": {"total": tally["outputs"], "open": tally["outputs open"]},
        "pins_reaching_logic": tally["reaching logic"],
        "keepouts": {"boxes": len(plan["keepouts"]), "overlaps": hits},
        "cluster_spread_um": {"max": worst_spread, "cluster": spread_cluster},
    }
    if args.used:
        figures["used"] = [{"name": name, "master": spare["master"], "kind": spare["kind"], "cluster": spare["cluster"],
                            "x_um": spare["spot"][0], "y_um": spare["spot"][1], "orient": spare["spot"][2]}
                           for name, spare in sorted(used.items()) if spare["spot"]]
        figures["used_pins_tied"] = tally["used pins tied"]

    print(f"Spare cells of {layout['design']} ({args.layout})")
    print(f"  {'clusters':<22} {len(clusters):>8}   of {len(plan['clusters'])} planned")
    less = f", {len(used)} used" if args.used else ""
    print(f"  {'spare cells':<22} {len(spares):>8}   of {plan['cells']} planned{less}")
    print(f"  {'placed cells':<22} {len(placed):>8}   standard cells without fillers, decaps and taps")
    print(f"  {'logic cells':<22} {len(logic):>8}   placed cells without spares and tie cells")
    print(f"  {'spare share':<22} {100 * figures['share']:>7.2f}%   of placed cells")
    print(f"  {'spare area':<22} {spare_area:>8.2f}   um2, {100 * (figures['area_share'] or 0):.2f}% of placed cell area")
    print()
    print(f"  {'kind':<6} {'cells':>6} {'reach':>8} {'limit':>7}   farthest logic cell / masters")
    for kind in plan["kinds"]:
        worst = reach[kind]["max_um"]
        shown = f"{worst:8.2f}" if worst is not None else f"{'none':>8}"
        kinds = ", ".join(f"{master} {count}" for master, count in sorted(masters[kind].items()))
        print(f"  {kind:<6} {by_kind[kind]:>6} {shown} {plan['reach_um']:>7.2f}   {reach[kind]['cell'] or '-'}")
        print(f"  {'':<31}{kinds or '-'}")
    print()
    print(f"  {'inputs tied':<22} {tally['inputs tied']:>8}   of {tally['inputs']}")
    print(f"  {'flop clocks tied':<22} {tally['flop clocks tied']:>8}   of {tally['flop clocks']}")
    print(f"  {'flop D, SI, SE tied':<22} {tally['flop chain pins tied']:>8}   of {tally['flop chain pins']}")
    print(f"  {'outputs open':<22} {tally['outputs open']:>8}   of {tally['outputs']}")
    print(f"  {'pins reaching logic':<22} {tally['reaching logic']:>8}")
    print(f"  {'keep-out overlaps':<22} {hits:>8}   with {len(plan['keepouts'])} keep-outs")
    print(f"  {'cluster spread':<22} {worst_spread:>8.2f}   um from the cluster point at most ({spread_cluster}), not checked")
    if args.used:
        print()
        print(f"  Used spares, at their places in {args.base}")
        print(f"  {'name':<22} {'master':<22} {'cluster':<8} {'x um':>9} {'y um':>9}  orient")
        for name, spare in sorted(used.items()):
            x, y, orient = spare["spot"] or (float("nan"), float("nan"), "-")
            print(f"  {name:<22} {spare['master']:<22} {spare['cluster']:<8} {x:>9.3f} {y:>9.3f}  {orient}")
        if not used:
            print("  none")
        print(f"  {'used pins still tied':<22} {tally['used pins tied']:>8}   on their own cluster's tie net")
    return misses, figures


def main():
    parser = argparse.ArgumentParser(
        description="Reports and checks the spare cells of a level against the plan of their insertion.",
        epilog=PLAN_HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="layout", required=True, metavar="FINAL.def", help="the level's routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
    parser.add_argument("--plan", required=True, metavar="PLAN.json", help="the plan that the spare insertion wrote")
    parser.add_argument("--json", metavar="OUT", help="file for the figures")
    parser.add_argument("--used", metavar="USED", help="spares put to use by a metal change, one a line")
    parser.add_argument("--base", metavar="BASE.def", help="the layout whose places the used spares keep, with --used")
    args = parser.parse_args()
    if args.used and not args.base:
        parser.error("--used needs --base, the layout that the used spares' places are checked against")

    try:
        misses, figures = report(args)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        misses, figures = [f"spare report could not run: {error}"], {}

    for miss in misses:
        print(f"MISS {miss}")
    result = "FAIL" if misses else "PASS"
    if args.json:
        figures.update({"misses": misses, "result": result})
        Path(args.json).write_text(json.dumps(figures, indent=2) + "\n")
    print(f"spare report: {result}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
