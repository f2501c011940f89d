#!/usr/bin/env python3
# ============================================================
# check_floorplan.py
# Placed layout and flow settings against floorplan targets
# ============================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# ------------------------------------------------------------
# Targets
# ------------------------------------------------------------
# Utilization is the placed cell area, taps left out, over the core. The
# lanes start at 72%, and placement repair may add up to eight points.
TARGETS = {
    "koto_lane": {
        "utilization": (0.70, 0.80),
        "top_layer":   "M6",
        "supply_pins": "M6",
        "macros":      {},
        "pins": {
            "west": ["req_*", "rd_*", "cfg_*", "stat_*", "rst_n", "core_clk", "scan_*", "spare_*"],
            "east": ["out_*", "fwd_clk", "credit*", "ret_clk", "ret_rst_n"],
            "south": ["tx_clk"],
        },
        # fwd_clk stands among the stream outputs, by the launch column
        "among": {"fwd_clk": "out_*"},
        "chains": 8,
        # Ports whose buffers come with the clock trees, after placement
        "buffered_late": ["core_clk", "tx_clk", "ret_clk", "scan_*"],
    },
    "koto_crd": {
        "utilization": None,
        "top_layer":   "M7",
        "supply_pins": None,
        "macros":      {"fakeram_256x64": ["R0", "MY"], "koto_lane": ["R0"]},
        "pins": {
            "west": ["fill_*", "s_axi_*", "core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n", "scan_*"],
            "east": ["lane*_out_*", "lane*_fwd_clk", "lane*_credit*", "lane*_ret_clk", "lane*_ret_rst_n"],
        },
        "among": {},
        "chains": 8,
        "buffered_late": ["core_clk", "cfg_clk", "scan_clk", "scan_mode", "scan_in*"],
    },
}

ROW_HEIGHT = 0.270
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


# ------------------------------------------------------------
# Readers
# ------------------------------------------------------------
def read_lefs(paths):
    """{macro: (width, height, class)} in um."""
    # A macro is taken at its END, since CLASS may follow SIZE
    macros, name, kind, size = {}, None, "", None
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                name, kind, size = words[1], "", None
            elif name and words[:1] == ["CLASS"]:
                kind = " ".join(words[1:])
            elif name and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                if size is None:
                    sys.exit(f"check_floorplan: macro {name} in {path} has no SIZE")
                macros[name] = (*size, kind)
                name = None
    return macros


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(count), float(step) / units)
            for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\S+)", text, flags=re.M)]

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, flags=re.M | re.S)
        return found[1] if found else ""

    components = []
    for entry in section("COMPONENTS").split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry)
        if head:
            spot = (float(place[2]) / units, float(place[3]) / units, place[4]) if place else None
            components.append((head[1], head[2], spot))

    pins = []
    for entry in section("PINS").split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        supply = bool(re.search(r"\+\s+USE\s+(POWER|GROUND)", entry))
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        places = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        pins.append((head[1].replace("\\", ""), supply, layers, places))

    nets = {}
    for entry in section("NETS").split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if head:
            nets[head[1].replace("\\", "")] = [(owner.replace("\\", ""), pin.replace("\\", ""))
                                                for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]

    special = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\s", section("SPECIALNETS")))
    blockages = [[float(value) / units for value in box] for box in
                 re.findall(r"-\s+PLACEMENT.*?RECT\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", section("BLOCKAGES"), flags=re.S)]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "special": special,
            "blockages": blockages}


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)", line)
            if found:
                settings[found[1]] = found[2].strip()
    return settings


# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------
def edge_of(die, point):
    x, y = point
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def chains(layout, count):
    """Length of each of the level's own chains, scan_in[i] to scan_out[i], or where it breaks, and the scan flops
    left out. Chains of higher index belong to hardened blocks."""
    masters = {name.replace("\\", ""): master for name, master, _ in layout["components"]}
    pin_net = {(owner, pin): net for net, members in layout["nets"].items() for owner, pin in members}

    def next_stop(net, index):
        """The scan inputs and the scan_out pin that the net reaches, through buffers and inverters."""
        stops, nets, seen = [], [net], set()
        while nets:
            net = nets.pop()
            seen.add(net)
            for owner, pin in layout["nets"].get(net, []):
                if (owner, pin) == ("PIN", f"scan_out[{index}]"):
                    stops.append(None)
                elif pin == "SI":
                    stops.append(owner)
                elif masters.get(owner, "").startswith(("BUF", "HB", "INV")) and pin == "A":
                    nets += [pin_net[owner, "Y"]] if pin_net.get((owner, "Y")) not in seen | {None} else []
        return stops

    found, reached = {}, set()
    for index in range(count):
        if ("PIN", f"scan_in[{index}]") not in pin_net:
            found[index] = "has no scan_in net"
            continue
        net, length = pin_net["PIN", f"scan_in[{index}]"], 0
        while True:
            stops = next_stop(net, index)
            if stops == [None]:
                found[index] = length
                break
            if len(stops) != 1 or stops[0] in reached or stops[0] is None:
                found[index] = f"breaks after {length} flops on net {net}"
                break
            reached.add(stops[0])
            length += 1
            net = pin_net.get((stops[0], "QN"))
    # Spare flops stay out of the chains, and the spare report holds them
    left = sorted(name for name, master in masters.items()
                  if master.startswith("SDF") and name not in reached and not name.startswith("spare_"))
    return found, left


def check(level, layout, macros, settings, stage):
    targets, misses, figures = TARGETS[level], [], {}
    die = layout["die"]

    # Core from the rows
    rows = layout["rows"]
    core = (min(x for x, _, _, _ in rows), min(y for _, y, _, _ in rows),
            max(x + count * step for x, _, count, step in rows), max(y for _, y, _, _ in rows) + ROW_HEIGHT)
    core_area = sum(count * step for _, _, count, step in rows) * ROW_HEIGHT

    # Utilization and keep-outs
    area, outside, blocked = 0.0, [], []
    for name, master, spot in layout["components"]:
        if master not in macros:
            misses.append(f"{name}: no LEF size for {master}")
            continue
        width, height, kind = macros[master]
        if kind.startswith("BLOCK"):
            continue
        if not master.startswith(PHYSICAL):
            area += width * height
        if spot is None:
            misses.append(f"{name} is not placed")
            continue
        x, y, _ = spot
        if x < core[0] - 1e-3 or y < core[1] - 1e-3 or x + width > core[2] + 1e-3 or y + height > core[3] + 1e-3:
            outside.append(name)
        for left, bottom, right, top in layout["blockages"]:
            if x < right and x + width > left and y < top and y + height > bottom:
                blocked.append(name)
    figures["utilization"] = area / core_area
    if targets["utilization"]:
        low, high = targets["utilization"]
        if not low <= figures["utilization"] <= high:
            misses.append(f"utilization {figures['utilization']:.3f}, target {low:.2f} to {high:.2f}")
    if outside:
        misses.append(f"{len(outside)} cells lie outside the core rows, such as {outside[0]}")
    if blocked:
        misses.append(f"{len(blocked)} cells lie in placement blockages, such as {blocked[0]}")

    # Macros
    for name, master, spot in layout["components"]:
        if master in macros and macros[master][2].startswith("BLOCK"):
            allowed = targets["macros"].get(master)
            if allowed is None:
                misses.append(f"macro {name} ({master}) has no place in this level")
            elif spot is None or spot[2] not in [{"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}[one] for one in allowed]:
                misses.append(f"macro {name} faces {spot[2] if spot else 'nowhere'}, allowed {allowed}")

    # Pin sides, layers and supply pins
    top = LAYERS.index(targets["top_layer"])
    signal = {name: places for name, supply, layers, places in layout["pins"] if not supply}
    for name, supply, layers, places in layout["pins"]:
        if any(layer not in LAYERS or LAYERS.index(layer) > top for layer in layers):
            misses.append(f"pin {name} on {layers}, above {targets['top_layer']}")
        if supply:
            if targets["supply_pins"] and set(layers) != {targets["supply_pins"]}:
                misses.append(f"supply pin {name} on {sorted(set(layers))}, target {targets['supply_pins']}")
            continue
        sides = [side for side, patterns in targets["pins"].items() if any(fnmatch.fnmatchcase(name, one) for one in patterns)]
        if not places:
            misses.append(f"pin {name} is not placed")
        elif not sides:
            misses.append(f"pin {name} has no side in the targets")
        elif edge_of(die, places[0]) != sides[0]:
            misses.append(f"pin {name} on the {edge_of(die, places[0])} edge, target {sides[0]}")
    for name, pattern in targets["among"].items():
        span = [places[0][1] for other, places in signal.items() if fnmatch.fnmatchcase(other, pattern) and places]
        if name in signal and span and not min(span) <= signal[name][0][1] <= max(span):
            misses.append(f"pin {name} lies outside the span of {pattern}")
    if not any(supply for _, supply, _, _ in layout["pins"]):
        misses.append("no supply pins")

    # Port buffers: every cell on a signal port's net is a buffer, but for
    # tie cells on constant outputs. After placement, the ports whose
    # buffers come with the clock trees are passed over.
    masters = {name.replace("\\", ""): master for name, master, _ in layout["components"]}
    late = targets["buffered_late"] if stage == "place" else []
    unbuffered = []
    for net, members in layout["nets"].items():
        ports = [pin for owner, pin in members if owner == "PIN"]
        cells = [masters.get(owner, "?") for owner, _ in members if owner != "PIN"]
        if any(fnmatch.fnmatchcase(port, one) for port in ports for one in late):
            continue
        if ports and cells and not all(cell.startswith(("BUF", "TIEHI", "TIELO")) for cell in cells):
            unbuffered += ports
    if unbuffered:
        misses.append(f"{len(unbuffered)} ports meet logic without a buffer, such as {sorted(unbuffered)[0]}")

    # Scan chains
    if targets.get("chains"):
        lengths, left = chains(layout, targets["chains"])
        figures["chains"] = lengths
        misses += [f"scan chain {index} {length}" for index, length in lengths.items() if isinstance(length, str)]
        if left:
            misses.append(f"{len(left)} scan flops are in no chain, such as {left[0]}")

    # Routing layers of the settings and of the supply grid
    for key in ("MAX_ROUTING_LAYER",):
        if settings.get(key) and LAYERS.index(settings[key]) > top:
            misses.append(f"{key} = {settings[key]}, above {targets['top_layer']}")
    if high := [layer for layer in layout["special"] if LAYERS.index(layer) > top]:
        misses.append(f"supply wires on {sorted(high)}, above {targets['top_layer']}")
    return misses, figures


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the level's floorplan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", action="append", default=[], help="make settings files of the flow")
    parser.add_argument("--die", action="append", default=[], help="generated settings, such as die.mk")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--stage", choices=["place", "final"], default="place")
    args = parser.parse_args()

    layout = read_def(args.layout)
    settings = read_settings(args.config + args.die)
    misses, figures = check(args.level, layout, read_lefs(args.lef), settings, args.stage)
    die = layout["die"]
    print(f"{args.level}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, utilization {figures['utilization']:.3f}, "
          f"{len(layout['components'])} components, {len(layout['pins'])} pins, chains {figures.get('chains', {})}")
    for miss in misses:
        print(f"MISS {miss}")
    print(f"check_floorplan: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
