#!/usr/bin/env python3
# ============================================================
# eco_cones.py
# Changed logic cones of one module between two netlists
# ============================================================

# Synthesis of the patched RTL renames every gate and may rebuild logic
# that did not change, so the ECO takes only the cones whose function
# differs. Both netlists are hierarchical. Register outputs, module inputs
# and constants are the cut points. An endpoint (a register's data pin or
# a module output) counts as changed when random simulation of its cone
# tells the two netlists apart. Equivalence of the final netlist with the
# new synthesis is left to sign-off.

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

WORDS = 64
ROUNDS = 32


class NetlistError(Exception):
    pass


# ------------------------------------------------------------
# Liberty: pin directions, functions and sequential cells
# ------------------------------------------------------------
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth, position = 1, start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[start:position]
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body):
                pin_start = pin.end()
                depth, cursor = 1, pin_start
                while depth:
                    brace = re.compile(r"[{}]").search(body, cursor)
                    depth += 1 if brace.group() == "{" else -1
                    cursor = brace.end()
                pin_body = body[pin_start:cursor]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            sequential = bool(re.search(r"\n\s*(ff|latch)\s*\(", body))
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def compile_function(text):
    expression = "(" + text.replace("!", " ~").replace("*", " & ").replace("+", " | ").strip() + ")"
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, "<function>", "eval")


# ------------------------------------------------------------
# Verilog: modules, ports, instances and assignments
# ------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def parse_range(items, index):
    if items[index] != "[":
        return None, index
    high = int(items[index + 1])
    low = int(items[index + 3])
    return (high, low), index + 5


def bits_of(module, name, bit_range=None):
    if bit_range is None:
        bit_range = module.widths.get(name)
    if bit_range is None:
        return [name]
    high, low = bit_range
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def parse_expression(module, items, index):
    # A connection: a net, a bit, a slice, a constant or a concatenation.
    # Bits come back from the most significant.
    if items[index] == "{":
        bits, index = [], index + 1
        while items[index] != "}":
            part, index = parse_expression(module, items, index)
            bits += part
            if items[index] == ",":
                index += 1
        return bits, index + 1
    token = items[index]
    constant = re.fullmatch(r"(\d+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)", token)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant.group(2).lower()])
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)], index + 1
    index += 1
    if index < len(items) and items[index] == "[":
        high = int(items[index + 1])
        if items[index + 2] == ":":
            low = int(items[index + 3])
            return bits_of(module, token, (high, low)), index + 5
        return [f"{token}[{high}]"], index + 3
    return bits_of(module, token), index


def read_verilog(path):
    items = tokens(Path(path).read_text())
    modules, index = {}, 0
    while index < len(items):
        if items[index] != "module":
            index += 1
            continue
        module = Module(items[index + 1])
        index = items.index(";", index) + 1
        while items[index] != "endmodule":
            word = items[index]
            if word in ("input", "output", "inout", "wire"):
                bit_range, index = parse_range(items, index + 1)
                while True:
                    name = items[index]
                    module.widths[name] = bit_range
                    if word != "wire":
                        module.ports[name] = word
                    index += 1
                    if items[index] == ";":
                        break
                    index += 1
                index += 1
            elif word == "assign":
                left, index = parse_expression(module, items, index + 1)
                right, index = parse_expression(module, items, index + 1)
                module.assigns.append((left, right))
                index += 1
            else:
                cell, name, index = word, items[index + 1], index + 2
                if items[index] != "(":
                    raise NetlistError(f"{path}: can't read the statement at '{cell} {name}'")
                index += 1
                pins = {}
                while items[index] != ")":
                    if items[index] == ",":
                        index += 1
                        continue
                    if items[index] != ".":
                        raise NetlistError(f"{path}: instance {name} has a connection by order")
                    pin = items[index + 1]
                    if items[index + 3] == ")":
                        pins[pin], index = [], index + 4
                    else:
                        pins[pin], index = parse_expression(module, items, index + 3)
                        index += 1
                module.instances.append((cell, name, pins))
                index += 2
        modules[module.name] = module
        index += 1
    return modules


# ------------------------------------------------------------
# One module as a flat graph of bits
# ------------------------------------------------------------
class Graph:
    def __init__(self, modules, name, cells):
        module = modules.get(name)
        if module is None:
            raise NetlistError(f"no module {name}")
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"{name}: an assignment of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                self.alias[target] = source
        self.driver = {}
        self.gates = {}
        self.registers = {}
        for cell, instance, pins in module.instances:
            library = cells.get(cell)
            if library is None:
                raise NetlistError(f"{name}: {instance} is a {cell}, which no library holds")
            connections = {}
            for pin, bits in pins.items():
                if len(bits) > 1:
                    raise NetlistError(f"{name}: {instance}/{pin} has {len(bits)} bits")
                connections[pin] = self.resolve(bits[0]) if bits else None
            record = {"cell": cell, "pins": connections}
            if library["sequential"]:
                self.registers[instance] = record
            else:
                self.gates[instance] = record
            for pin, bit in connections.items():
                direction, _ = library["pins"].get(pin, (None, None))
                if direction is None:
                    raise NetlistError(f"{cell} has no pin {pin}")
                if direction == "output" and bit is not None:
                    if bit in self.driver:
                        raise NetlistError(f"{name}: {bit} has two drivers")
                    self.driver[bit] = (instance, pin)
        self.inputs = [bit for port, kind in module.ports.items() if kind == "input" for bit in bits_of(module, port)]
        self.outputs = [bit for port, kind in module.ports.items() if kind == "output" for bit in bits_of(module, port)]

    def resolve(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def endpoints(self, cells):
        points = {}
        for instance, record in self.registers.items():
            for pin, bit in record["pins"].items():
                direction, _ = cells[record["cell"]]["pins"][pin]
                if direction == "input" and pin not in ("CLK", "CLKN") and bit is not None:
                    points[f"{instance}/{pin}"] = bit
        for bit in self.outputs:
            points[f"port:{bit}"] = self.resolve(bit)
        return points


# ------------------------------------------------------------
# Random simulation of both graphs from shared cut points
# ------------------------------------------------------------
def simulate(graph, cells, cut_values, compiled):
    values = {}

    def value(bit):
        if bit in values:
            return values[bit]
        if bit in ("1'b0", "1'b1"):
            return 0 if bit == "1'b0" else (1 << WORDS) - 1
        if bit in cut_values:
            return cut_values[bit]
        driver = graph.driver.get(bit)
        if driver is None:
            raise NetlistError(f"{graph.module.name}: {bit} has no driver")
        instance, pin = driver
        if instance in graph.registers:
            key = f"reg:{instance}/{pin}"
            if key not in cut_values:
                raise NetlistError(f"{key} is not a cut point")
            return cut_values[key]
        record = graph.gates[instance]
        names, code = compiled[(record["cell"], pin)]
        arguments = {name: value(record["pins"][name]) for name in names}
        result = eval(code, {}, arguments) & ((1 << WORDS) - 1)
        values[bit] = result
        return result

    sys.setrecursionlimit(100000)
    return value


def functions(cells):
    compiled = {}
    for cell, library in cells.items():
        if library["sequential"]:
            continue
        for pin, (direction, function) in library["pins"].items():
            if direction == "output" and function:
                compiled[(cell, pin)] = compile_function(function)
    return compiled


def changed_endpoints(old, new, cells):
    compiled = functions(cells)
    old_points = old.endpoints(cells)
    new_points = new.endpoints(cells)
    if set(old_points) != set(new_points):
        only = sorted(set(old_points) ^ set(new_points))
        raise NetlistError(f"the endpoints differ between the netlists, such as {only[:5]}")
    cuts = set(old.inputs) | set(new.inputs)
    for graph in (old, new):
        for instance, record in graph.registers.items():
            for pin in record["pins"]:
                if cells[record["cell"]]["pins"][pin][0] == "output":
                    cuts.add(f"reg:{instance}/{pin}")
    generator = random.Random(1)
    changed = set()
    for _ in range(ROUNDS):
        cut_values = {cut: generator.getrandbits(WORDS) for cut in sorted(cuts)}
        old_value = simulate(old, cells, cut_values, compiled)
        new_value = simulate(new, cells, cut_values, compiled)
        for point in sorted(old_points):
            if old_value(old_points[point]) != new_value(new_points[point]):
                changed.add(point)
    return sorted(changed), new_points


# ------------------------------------------------------------
# The new cones and where their cut points stand in the top
# ------------------------------------------------------------
def follow_assigns(module, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        for left, right in module.assigns:
            if net in left:
                net = right[left.index(net)]
                break
        else:
            break
    return net


def port_bit_of(bits, port, net):
    return port if len(bits) == 1 else f"{port}[{len(bits) - 1 - bits.index(net)}]"


def driver_in(modules, cells, module_name, path, net, exclude=None):
    # The output pin that drives a net of a module, followed down the
    # hierarchy and up through the module's own input ports. Output pins
    # keep their nets in the layout, where input pins of like function may
    # have been swapped.
    module = modules[module_name]
    net = follow_assigns(module, net)
    if net in ("1'b0", "1'b1"):
        return ("const", net[-1])
    if module.ports.get(net.partition("[")[0]) == "input":
        return ("up", net)
    others = []
    for cell, name, pins in module.instances:
        if name == exclude:
            continue
        for pin, bits in pins.items():
            if net not in bits:
                continue
            flat = f"{path}{name}"
            if cell in cells:
                if cells[cell]["pins"].get(pin, (None,))[0] == "output":
                    return ("pin", flat, pin)
            elif cell in modules and modules[cell].instances:
                sub = modules[cell]
                if sub.ports.get(pin) == "output":
                    inner = bits_of(sub, pin)[bits.index(net)] if len(bits) > 1 else bits_of(sub, pin)[0]
                    found = driver_in(modules, cells, cell, f"{flat}/", inner)
                    if found[0] == "up":
                        raise NetlistError(f"{flat}.{pin} passes an input straight through")
                    return found
            else:
                others.append((flat, port_bit_of(bits, pin, net)))
    # A black box (a hardened block or a macro) drives the net where it is
    # the only other instance on it.
    if len(others) == 1:
        return ("pin",) + others[0]
    raise NetlistError(f"no driver of {net} in {module_name}")


def top_driver(modules, cells, top, instance, port_bit):
    # What drives a port bit of the module's instance in the top
    module = modules[top]
    for cell, name, pins in module.instances:
        if name == instance:
            port = port_bit.partition("[")[0]
            bits = bits_of(modules[cell], port)
            connected = pins.get(port)
            if connected is None or len(connected) != len(bits):
                raise NetlistError(f"{instance}.{port} is not connected bit for bit")
            net = connected[bits.index(port_bit)]
            break
    else:
        raise NetlistError(f"{top} has no instance {instance}")
    found = driver_in(modules, cells, top, "", net, exclude=instance)
    if found[0] == "up":
        return ("port", found[1])
    return found


def cone(graph, cells, bit, gates, leaves):
    stack = [bit]
    while stack:
        bit = stack.pop()
        if bit in ("1'b0", "1'b1") or bit in graph.inputs:
            leaves.add(bit)
            continue
        instance, pin = graph.driver[bit]
        if instance in graph.registers:
            leaves.add(bit)
            continue
        if instance in gates:
            continue
        gates.add(instance)
        for input_pin, input_bit in graph.gates[instance]["pins"].items():
            if cells[graph.gates[instance]["cell"]]["pins"][input_pin][0] == "input":
                stack.append(input_bit)


def tcl_list(items):
    return "{" + " ".join("{" + " ".join(str(part) for part in item) + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description="Changed cones of one module, as edits for the layout")
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", required=True, help="the module's instance in the top")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True, type=Path, help="edits for the layout script")
    parser.add_argument("--report", required=True, type=Path)
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        old_modules = read_verilog(arguments.old)
        new_modules = read_verilog(arguments.new)
        old = Graph(old_modules, arguments.module, cells)
        new = Graph(new_modules, arguments.module, cells)
        if set(old.registers) != set(new.registers):
            only = sorted(set(old.registers) ^ set(new.registers))
            raise NetlistError(f"the registers differ, such as {only[:5]}")
        changed, new_points = changed_endpoints(old, new, cells)
        if not changed:
            raise NetlistError("no endpoint changed")

        gates, leaves = set(), set()
        for point in changed:
            cone(new, cells, new_points[point], gates, leaves)

        instance = arguments.instance
        prefix = f"{instance}/{arguments.prefix}"
        net_names = {}

        def net_of(bit):
            # Cut points keep the layout's own signal, new bits get new nets
            if bit in ("1'b0", "1'b1"):
                return ("const", bit[-1])
            if bit in new.inputs:
                # The layout's net of an input is found from its driver in
                # the released netlist, whose cells the layout keeps
                return ("drive",) + top_driver(old_modules, cells, arguments.top, instance, bit)
            driver = new.driver[bit]
            if driver[0] in new.registers:
                return ("pin", f"{instance}/{driver[0]}", driver[1])
            if bit not in net_names:
                net_names[bit] = f"{prefix}_net{len(net_names)}"
            return ("net", net_names[bit])

        new_cells, connections = [], []
        for gate in sorted(gates):
            record = new.gates[gate]
            name = f"{prefix}{gate.strip('_')}"
            new_cells.append((name, record["cell"]))
            for pin, bit in sorted(record["pins"].items()):
                if bit is None:
                    continue
                connections.append((name, pin) + net_of(bit))
        roots = []
        for point in changed:
            if point.startswith("port:"):
                raise NetlistError(f"{point} changed: the ECO moves only register inputs")
            register, pin = point.rsplit("/", 1)
            roots.append((f"{instance}/{register}", pin) + net_of(new_points[point]))

        with open(arguments.tcl, "w") as file:
            file.write(f"# Written by scripts/eco_cones.py from {arguments.old} and {arguments.new}\n")
            file.write(f"set eco_cells {tcl_list(new_cells)}\n")
            file.write(f"set eco_nets {tcl_list([(name,) for name in sorted(net_names.values())])}\n")
            file.write(f"set eco_connections {tcl_list(connections)}\n")
            file.write(f"set eco_roots {tcl_list(roots)}\n")
        with open(arguments.report, "w") as file:
            file.write(f"changed_endpoints\t{len(changed)}\n")
            for point in changed:
                file.write(f"endpoint\t{point}\n")
            file.write(f"new_cells\t{len(new_cells)}\n")
            file.write(f"new_nets\t{len(net_names)}\n")
            file.write(f"cut_points\t{len(leaves)}\n")
        print(f"eco_cones: {len(changed)} endpoints changed, {len(new_cells)} cells and {len(net_names)} nets to add")
        for point in changed:
            print(f"  {point}")
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"eco_cones: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
