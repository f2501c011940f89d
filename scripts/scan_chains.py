#!/usr/bin/env python3
# ============================================================
# scan_chains.py
# Scan chain lengths and parities of a routed netlist
# ============================================================

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Fault(Exception):
    pass


# ------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------
class Module:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.ports = []
        self.direction = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    for match in TOKEN.finditer(COMMENT.sub(" ", text)):
        escaped, word, sized, digits, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif sized is not None:
            yield ("constant", re.sub(r"\s", "", sized))
        elif digits is not None:
            yield ("number", digits)
        else:
            yield ("mark", mark)


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    width = int(size)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(char * 4 if char in "xz?" else format(int(char, 16), "04b") for char in digits)
    elif base == "o":
        bits = "".join(char * 3 if char in "xz?" else format(int(char, 8), "03b") for char in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.lower().rjust(width, "0")[-width:]
    return [f"#{bit}" for bit in bits]


class Parser:
    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.position = 0
        self.source = source

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, value=None):
        kind, text = self.peek()
        if kind is None:
            raise Fault(f"{self.source}: unexpected end of text")
        if value is not None and text != value:
            raise Fault(f"{self.source}: expected '{value}', read '{text}' at token {self.position}")
        self.position += 1
        return kind, text

    def range_(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                mark = self.take()[1]
                if mark == "}":
                    return bits
                if mark != ",":
                    raise Fault(f"{self.source}: cannot read a concatenation at '{mark}' in {module.name}")
        if kind == "constant":
            self.take()
            return constant_bits(text)
        if kind == "number":
            self.take()
            return constant_bits(f"32'd{text}")
        if kind != "name":
            raise Fault(f"{self.source}: cannot read a connection at '{text}' in {module.name}")
        self.take()
        if self.peek()[1] != "[":
            return module.port_bits(text)
        self.take("[")
        first = int(self.take()[1])
        if self.peek()[1] == ":":
            self.take(":")
            last = int(self.take()[1])
            self.take("]")
            step = -1 if first >= last else 1
            return [f"{text}[{index}]" for index in range(first, last + step, step)]
        self.take("]")
        return [f"{text}[{first}]"]

    def declaration(self, module, keyword):
        kind, text = self.peek()
        while text in ("wire", "reg", "logic", "signed"):
            self.take()
            kind, text = self.peek()
        width = self.range_() if text == "[" else None
        while True:
            name = self.take()[1]
            if width is not None:
                module.widths[name] = width
            if keyword in ("input", "output", "inout"):
                module.direction[name] = keyword
            if self.take()[1] == ";":
                return

    def instance(self, module, master):
        if self.peek()[1] == "#":
            self.take("#")
            depth = 0
            while True:
                text = self.take()[1]
                depth += {"(": 1, ")": -1}.get(text, 0)
                if depth == 0:
                    break
        name = self.take()[1]
        self.take("(")
        pins = {}
        if self.peek()[1] != ")":
            while True:
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
                if self.take()[1] == ")":
                    break
        self.take(";")
        module.instances.append((master, name, pins))

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.take()[1] != "module":
                continue
            module = Module(self.take()[1], self.source)
            if self.peek()[1] == "(":
                self.take("(")
                while (text := self.take()[1]) != ")":
                    if text != ",":
                        module.ports.append(text)
            self.take(";")
            while True:
                kind, text = self.take()
                if text == "endmodule":
                    break
                if text in ("input", "output", "inout", "wire"):
                    self.declaration(module, text)
                elif text == "assign":
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    if len(left) != len(right):
                        raise Fault(f"{self.source}: assign of {len(right)} bits to {len(left)} in {module.name}")
                    module.assigns += list(zip(left, right))
                elif kind == "name":
                    self.instance(module, text)
                else:
                    raise Fault(f"{self.source}: cannot read '{text}' in module {module.name}")
            found[module.name] = module
        return found


# ------------------------------------------------------------
# Cell models
# ------------------------------------------------------------
# Only the pins and the function of a one-input cell matter here, so the
# model text is read by pattern and its primitives and timing are skipped.
class Cell:
    def __init__(self, name, inputs, outputs, widths, body):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.widths = widths
        function = body.split("specify")[0]
        gates = re.findall(r"^\s*(\w+)\s*(?:#\s*\S+\s*)?\w*\s*\(([^;]*)\)\s*;", function, re.M)
        self.sequential = "CLK" in inputs and any(pin in outputs for pin in ("Q", "QN"))
        self.scan = self.sequential and "SI" in inputs
        self.asynchronous = bool({"RESETN", "SETN", "RN", "SN"} & set(inputs))
        self.passes = None
        if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1 and gates[0][0] in ("buf", "not"):
            if [pin.strip() for pin in gates[0][1].split(",")] == [outputs[0], inputs[0]]:
                self.passes = 1 if gates[0][0] == "not" else 0


def read_cells(paths):
    cells = {}
    pattern = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
    for path in paths:
        text = COMMENT.sub(" ", Path(path).read_text())
        for name, header, body in pattern.findall(text):
            inputs, outputs, widths = [], [], {}
            for direction, names in re.findall(r"\b(input|output|inout)\b([^;]*)", header + ";" + body):
                span = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", names)
                names = re.sub(r"\b(reg|wire|logic|signed)\b|\[[^\]]*\]", " ", names)
                for one in re.split(r"[\s,]+", names.strip()):
                    if one:
                        (outputs if direction == "output" else inputs).append(one)
                        if span:
                            widths[one] = abs(int(span.group(1)) - int(span.group(2))) + 1
            cells[name] = Cell(name, inputs, outputs, widths, body)
    return cells


# ------------------------------------------------------------
# Connectivity of one module
# ------------------------------------------------------------
class Graph:
    def __init__(self, module, cells, modules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            if not right.startswith("#"):
                self.join(left, right)
        self.loads, self.drivers = {}, {}
        for index, (master, name, pins) in enumerate(module.instances):
            if master in modules:
                child = modules[master]
                directions = {bit: child.direction.get(port) for port in child.ports for bit in child.port_bits(port)}
                for pin, bits in pins.items():
                    ports = child.port_bits(pin)
                    if len(ports) != len(bits) and bits:
                        raise Fault(f"{name}.{pin} connects {len(bits)} bits to a port of {len(ports)}")
                    for port, bit in zip(ports, bits):
                        self.connect(index, port, bit, directions.get(port))
            elif master in cells:
                cell = cells[master]
                for pin, bits in pins.items():
                    width = cell.widths.get(pin, 1)
                    if len(bits) not in (0, width):
                        raise Fault(f"{name}.{pin} of {master} connects {len(bits)} bits to a port of {width}")
                    direction = "output" if pin in cell.outputs else "input" if pin in cell.inputs else None
                    for bit in bits:
                        self.connect(index, pin, bit, direction)
            else:
                raise Fault(f"no model of {master} (instance {name})")
        self.port_of, self.inputs = {}, set()
        for port in module.ports:
            for bit in module.port_bits(port):
                self.port_of.setdefault(self.find(bit), []).append(bit)
                if module.direction.get(port) == "input":
                    self.inputs.add(self.find(bit))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def connect(self, index, pin, bit, direction):
        if direction is None:
            name = self.module.instances[index][1]
            raise Fault(f"pin {pin} of {name} has no direction in its model")
        net = self.find(bit)
        if direction == "output":
            self.drivers.setdefault(net, []).append((index, pin))
        else:
            self.loads.setdefault(net, []).append((index, pin))


# ------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------
class Chain:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.length = 0
        self.inverts = 0
        self.flops = []
        self.path = []


class Tracer:
    def __init__(self, modules, cells, scan_in, scan_out, keep):
        self.modules = modules
        self.cells = cells
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.keep = keep
        self.done = {}
        self.faults = []
        self.plain = {}

    def chains_of(self, name):
        if name not in self.done:
            self.done[name] = self.trace(self.modules[name])
        return self.done[name]

    def stops(self, graph, net, inverts):
        """Scan inputs and scan_out bits that a net reaches through buffers and inverters."""
        module, found, seen, pending = graph.module, [], set(), [(net, inverts)]
        while pending:
            net, inverts = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if len(graph.drivers.get(net, [])) + (net in graph.inputs) > 1:
                raise Fault(f"{module.name}: scan net {net} has more than one driver")
            for bit in graph.port_of.get(net, []):
                if bit.startswith(self.scan_out + "["):
                    found.append(("port", bit, inverts))
            for index, pin in graph.loads.get(net, []):
                master, name, pins = module.instances[index]
                if master in self.modules:
                    if pin.startswith(self.scan_in + "[") and pin in self.chains_of(master):
                        found.append(("block", (index, pin), inverts))
                    continue
                cell = self.cells[master]
                if cell.scan and pin == "SI":
                    found.append(("flop", index, inverts))
                elif cell.passes is not None:
                    for output in pins.get(cell.outputs[0], []):
                        pending.append((graph.find(output), inverts ^ cell.passes))
        return found

    def stop_name(self, graph, stop):
        kind, where, _ = stop
        if kind == "port":
            return where
        if kind == "flop":
            return graph.module.instances[where][1]
        return f"{graph.module.instances[where[0]][1]}/{where[1]}"

    def output_net(self, graph, index, pin):
        master, name, pins = graph.module.instances[index]
        bits = pins.get(pin, [])
        if master in self.modules:
            port = re.sub(r"\[\d+\]$", "", pin)
            ports = self.modules[master].port_bits(port)
            bits = pins.get(port, [])
            bits = [bits[ports.index(pin)]] if len(bits) == len(ports) and pin in ports else []
        return graph.find(bits[0]) if bits else None

    def trace(self, module):
        graph = Graph(module, self.cells, self.modules)
        starts = sorted(module.port_bits(self.scan_in) if self.scan_in in module.ports else [], key=bit_index)
        ends = module.port_bits(self.scan_out) if self.scan_out in module.ports else []
        if not starts or len(starts) != len(ends):
            raise Fault(f"{module.name} has {len(starts)} {self.scan_in} and {len(ends)} {self.scan_out} bits")
        chains, on_chain, blocks_used = {}, {}, {}
        for start in starts:
            chain = Chain(start)
            net, inverts = graph.find(start), 0
            while True:
                found = self.stops(graph, net, inverts)
                if len(found) != 1:
                    where = chain.flops[-1] if chain.flops else start
                    what = "no scan load" if not found else "scan loads " + " ".join(self.stop_name(graph, one) for one in found)
                    raise Fault(f"{module.name}: chain from {start} breaks after {chain.length} flops, "
                                f"{what} after {where}")
                kind, stop, inverts = found[0]
                if kind == "port":
                    if stop != start.replace(self.scan_in, self.scan_out, 1):
                        raise Fault(f"{module.name}: chain from {start} leaves at {stop}")
                    if chain.length == 0:
                        raise Fault(f"{module.name}: chain from {start} holds no flops")
                    chain.end = stop
                    chain.inverts = inverts
                    break
                if kind == "flop":
                    master, name, pins = module.instances[stop]
                    if name in on_chain:
                        raise Fault(f"{module.name}: chain from {start} meets {name} of chain {on_chain[name]} again")
                    on_chain[name] = start
                    cell = self.cells[master]
                    chain.flops.append(name)
                    chain.length += 1
                    output = "QN" if "QN" in cell.outputs else "Q"
                    inverts ^= 1 if output == "QN" else 0
                    net = self.output_net(graph, stop, output)
                else:
                    index, pin = stop
                    master, name, pins = module.instances[index]
                    inner = self.chains_of(master)[pin]
                    if (name, pin) in blocks_used:
                        raise Fault(f"{module.name}: {name}/{pin} entered twice")
                    blocks_used[name, pin] = start
                    chain.path.append(f"{name}/{pin}")
                    chain.length += inner.length
                    inverts ^= inner.inverts
                    net = self.output_net(graph, index, inner.end)
                if net is None:
                    raise Fault(f"{module.name}: chain from {start} stops at an unconnected output")
            chains[start] = chain

        # Membership
        kept = self.keep.get(module.name, set())
        plain, missed, names = [], [], set()
        for master, name, pins in module.instances:
            names.add(name)
            if master in self.modules:
                for pin in self.chains_of(master):
                    if (name, pin) not in blocks_used:
                        self.faults.append(f"{module.name}: chain {pin} of {name} is in no chain")
                continue
            cell = self.cells[master]
            # Spare flops stay out of the chains, and the spare report holds them
            if cell.scan and name not in on_chain and name.startswith("spare_"):
                continue
            if cell.scan and name not in on_chain:
                missed.append(name)
            elif cell.scan and name in kept:
                self.faults.append(f"{module.name}: synchronizer flop {name} is a scan flop on the chain "
                                   f"from {on_chain[name]}")
            elif cell.sequential and not cell.scan:
                plain.append(name)
                if name not in kept and not cell.asynchronous:
                    self.faults.append(f"{module.name}: flop {name} ({master}) is no scan flop and is not "
                                       f"a listed synchronizer")
        if missed:
            count = f"{len(missed)} scan flops are" if len(missed) > 1 else "1 scan flop is"
            self.faults.append(f"{module.name}: {count} in no chain, such as {missed[0]}")
        for name in sorted(kept - names):
            self.faults.append(f"{module.name}: listed synchronizer {name} is not in the netlist")
        self.plain[module.name] = plain
        return chains


def bit_index(bit):
    found = re.search(r"\[(\d+)\]$", bit)
    return int(found.group(1)) if found else 0


def read_keep(path):
    text = Path(path).read_text()
    body = re.search(r"set\s+scan_keep\s+\{(.*)\}", text, re.S)
    if body is None:
        raise Fault(f"{path} holds no scan_keep list")
    return set(re.findall(r"\{([^{}]*)\}", body.group(1)))


# ------------------------------------------------------------
# Outputs
# ------------------------------------------------------------
def write_header(path, top, sources, chains):
    lengths = ", ".join(str(chain.length) for chain in chains)
    inverts = ", ".join(f"1'b{chain.inverts}" for chain in chains)
    lines = [
        f"// Written by scripts/scan_chains.py from {', '.join(sources)}",
        f"localparam string SCAN_DESIGN = \"{top}\";",
        f"localparam int    SCAN_CHAINS = {len(chains)};",
        f"localparam int    SCAN_LENGTH  [SCAN_CHAINS] = '{{{lengths}}};",
        f"localparam bit    SCAN_INVERTS [SCAN_CHAINS] = '{{{inverts}}};",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def write_report(path, top, chains, plain):
    lines = [f"# Written by scripts/scan_chains.py: chains of {top}",
             f"{'chain':<14}{'end':<14}{'length':>8}{'inverts':>9}  first and last flop, blocks"]
    for chain in chains:
        first = chain.flops[0] if chain.flops else "-"
        last = chain.flops[-1] if chain.flops else "-"
        through = " ".join(chain.path)
        lines.append(f"{chain.start:<14}{chain.end:<14}{chain.length:>8}{chain.inverts:>9}  {first} .. {last} {through}")
    for module, names in plain.items():
        lines.append(f"# {module}: {len(names)} flops outside the chains: {' '.join(sorted(names))}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_listing(path, chains):
    lines = [f"{chain.start}\t{position}\t{flop}" for chain in chains for position, flop in enumerate(chain.flops)]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("--netlist", action="append", required=True, help="netlist; repeat for blocks")
    parser.add_argument("--cells", action="append", required=True, help="cell or macro model")
    parser.add_argument("--top", required=True)
    parser.add_argument("--keep", action="append", default=[], metavar="MODULE=FILE",
                        help="scan_keep list of a module's synchronizer flops")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--header", required=True, help="SystemVerilog header for the testbench")
    parser.add_argument("--report", required=True)
    parser.add_argument("--listing", help="every chain's own flops in shift order")
    args = parser.parse_args()

    # The testbench header is written only when every chain traces, so that
    # the shift can still be simulated where flops are misplaced
    Path(args.header).unlink(missing_ok=True)
    try:
        modules = {}
        for path in args.netlist:
            for name, module in Parser(Path(path).read_text(), path).modules().items():
                if name in modules:
                    raise Fault(f"module {name} is defined in {modules[name].source} and {path}")
                modules[name] = module
        if args.top not in modules:
            raise Fault(f"no module {args.top} in {' '.join(args.netlist)}")
        cells = read_cells(args.cells)
        keep = {}
        for entry in args.keep:
            module, _, path = entry.partition("=")
            if module not in modules or not path:
                raise Fault(f"--keep {entry}: no such module or no file")
            keep[module] = read_keep(path)
        tracer = Tracer(modules, cells, args.scan_in, args.scan_out, keep)
        chains = list(tracer.chains_of(args.top).values())
    except (Fault, OSError, ValueError, RecursionError) as error:
        print(f"scan_chains: FAIL: {error}", file=sys.stderr)
        return 1

    for path in (args.header, args.report, args.listing or args.report):
        Path(path).parent.mkdir(parents=True, exist_ok=True)
    write_report(args.report, args.top, chains, tracer.plain)
    if args.listing:
        write_listing(args.listing, chains)
    for chain in chains:
        print(f"scan_chains: {args.top} {chain.start} -> {chain.end}: {chain.length} flops, "
              f"{'inverting' if chain.inverts else 'non-inverting'}")
    write_header(args.header, args.top, args.netlist, chains)
    if tracer.faults:
        for fault in tracer.faults:
            print(f"scan_chains: FAIL: {fault}", file=sys.stderr)
        return 1
    print(f"scan_chains: {len(chains)} chains of {args.top} traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
