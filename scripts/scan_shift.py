#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write the tables of the scan shift bench."""

import argparse
import re
import sys
from pathlib import Path

MAX_CHAIN_LENGTH = 1000
SPARE_PREFIX = "spare_"

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|\S"
)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


# Cell models

class Cell:
    def __init__(self, name, inputs, outputs, kind):
        self.name = name
        self.inputs = inputs
        self.outputs = outputs
        self.kind = kind


def classify(inputs, outputs, body):
    function = body.split("specify")[0]
    primitives = re.findall(r"^\s*(buf|not|and|or|nand|nor|xor|xnor)\s*\(", function, re.M)
    if "altos_dff" in function:
        return "scan_flop" if {"SI", "SE"} <= set(inputs) else "flop"
    if "altos_latch" in function:
        return "clock_gate" if "GCLK" in outputs else "latch"
    if not inputs and len(outputs) == 1:
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1 and primitives in (["buf"], ["not"]):
        return "buffer" if primitives == ["buf"] else "inverter"
    return "gate"


def read_cells(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(\([^)]*\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            name, body = match.group(1), match.group(3)
            inputs, outputs = [], []
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                names = [part.strip() for part in re.sub(r"\[[^]]*\]", "", names).split(",")]
                (inputs if direction == "input" else outputs).extend(names)
            cells[name] = Cell(name, inputs, outputs, classify(inputs, outputs, body))
    return cells


# Structural Verilog

def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_balanced(self):
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_balanced()
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    self.declaration(module, token, ansi=True)
                    continue
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while (token := self.take()) != "endmodule":
            if token in DECLARATIONS:
                self.declaration(module, token)
            elif token == "assign":
                self.assignment(module)
            elif token in ("parameter", "localparam", "defparam", "specparam"):
                while self.take() != ";":
                    pass
            else:
                self.instance(module, token)
        return module

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, kind, ansi=False):
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        bits = self.range()
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if ansi:
                    module.ports.append(name)
            if bits is not None:
                module.ranges[name] = bits
            if self.peek() == "=":
                self.take()
                module.assigns.append(([name], self.expression()))
            if self.peek() != ",":
                break
            self.take(",")
            if ansi and self.peek() in ("input", "output", "inout"):
                return
        if not ansi:
            self.take(";")

    def expression(self):
        token = self.take()
        if token == "{":
            parts = []
            while True:
                parts.append(self.expression())
                if self.take() == "}":
                    return ("concat", parts)
        if "'" in token:
            return ("constant", token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return ("select", token, high, low)
        return ("name", token)

    def assignment(self, module):
        while True:
            target = self.expression()
            self.take("=")
            module.assigns.append((target, self.expression()))
            if self.take() == ";":
                return

    def instance(self, module, kind):
        if self.peek() == "#":
            self.take()
            self.skip_balanced()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            token = self.take()
            if token == ",":
                continue
            if token != ".":
                raise NetlistError(f"instance {name} of {kind}: ports by order are not read")
            pin = self.take()
            self.take("(")
            pins[pin] = None if self.peek() == ")" else self.expression()
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((kind, name, pins))


def constant_bits(token):
    size, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = list("".join("xxxx" if d == "x" else "zzzz" if d == "z" else f"{int(d, 16):04b}" for d in digits))
    else:
        bits = list(f"{int(digits, 8 if base == 'o' else 10):b}")
    width = int(size) if size else len(bits)
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = [fill] * max(0, width - len(bits)) + bits
    return bits[-width:]


# Flat connectivity

class Design:
    """Every bit net is a key into a union-find forest, and every leaf cell has a flat name."""

    def __init__(self, modules, cells, top):
        if top not in modules:
            raise NetlistError(f"module {top} is not in the netlist")
        self.modules = modules
        self.cells = cells
        self.parent = {}
        self.leaves = []
        self.top = modules[top]
        self.port_bits = {}
        for port in self.top.ports:
            self.port_bits[port] = self.bits_of(self.top, "", ("name", port))
        self.elaborate(self.top, "")
        self.drivers = {}
        self.index_drivers()

    def find(self, net):
        parent = self.parent.setdefault(net, net)
        if parent != net:
            parent = self.find(parent)
            self.parent[net] = parent
        return parent

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # constants stay roots, so a root tells that a net is tied
        if second.startswith("'"):
            first, second = second, first
        self.parent[second] = first

    def bits_of(self, module, prefix, expression):
        kind = expression[0]
        if kind == "constant":
            return ["'" + bit for bit in constant_bits(expression[1])]
        if kind == "concat":
            return [bit for part in expression[1] for bit in self.bits_of(module, prefix, part)]
        name = expression[1]
        if kind == "select":
            high, low = expression[2], expression[3]
            step = -1 if high >= low else 1
            return [f"{prefix}{name}[{index}]" for index in range(high, low + step, step)]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{prefix}{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [prefix + name]

    def elaborate(self, module, prefix):
        for target, source in module.assigns:
            if isinstance(target, list):
                target = ("name", target[0])
            left = self.bits_of(module, prefix, target)
            right = self.bits_of(module, prefix, source)
            right = ["'0"] * (len(left) - len(right)) + right[-len(left):]
            for a, b in zip(left, right):
                self.join(a, b)
        for kind, name, pins in module.instances:
            path = prefix + name
            if kind in self.modules:
                child = self.modules[kind]
                for pin, expression in pins.items():
                    if expression is None:
                        continue
                    inner = self.bits_of(child, path + "/", ("name", pin))
                    outer = self.bits_of(module, prefix, expression)
                    if len(inner) != len(outer):
                        raise NetlistError(f"{path}: pin {pin} has {len(inner)} bits, its net {len(outer)}")
                    for a, b in zip(inner, outer):
                        self.join(a, b)
                self.elaborate(child, path + "/")
            elif kind in self.cells:
                connections = {}
                for pin, expression in pins.items():
                    if expression is not None:
                        bits = self.bits_of(module, prefix, expression)
                        if len(bits) != 1:
                            raise NetlistError(f"{path}: pin {pin} is wider than one bit")
                        connections[pin] = bits[0]
                self.leaves.append((path, self.cells[kind], connections))
            else:
                raise NetlistError(f"{path}: no model or module for {kind}")

    def index_drivers(self):
        for port in self.top.ports:
            if self.top.directions.get(port) == "input":
                for bit in self.port_bits[port]:
                    self.drivers[self.find(bit)] = ("port", bit, None)
        for leaf in self.leaves:
            path, cell, connections = leaf
            for pin, net in connections.items():
                if pin in cell.outputs:
                    root = self.find(net)
                    if root in self.drivers:
                        raise NetlistError(f"net of {path}/{pin} has two drivers")
                    self.drivers[root] = ("cell", leaf, pin)

    def driver(self, net):
        root = self.find(net)
        if root.startswith("'"):
            return ("constant", root[1:], None)
        return self.drivers.get(root, ("undriven", net, None))


# Chain tracing

def trace_back(design, net, through_gates):
    """Follow a net back through buffers and inverters to a scan element.

    Returns (kind, element, inversions). One gate is crossed only where
    through_gates allows it and exactly one of its inputs leads on, as at a
    scan-output clamp.
    """
    inversions = 0
    gates = 0
    for _ in range(10000):
        kind, element, pin = design.driver(net)
        if kind != "cell":
            return kind, element, inversions
        path, cell, connections = element
        if cell.kind in ("scan_flop", "flop"):
            return cell.kind, element, inversions + (pin == "QN")
        if cell.kind in ("buffer", "inverter"):
            inversions += cell.kind == "inverter"
            net = connections.get(cell.inputs[0])
            if net is None:
                return "undriven", f"{path}/{cell.inputs[0]}", inversions
            continue
        if cell.kind == "gate" and through_gates and gates == 0:
            leads = []
            for input_pin in cell.inputs:
                if input_pin in connections:
                    found = trace_back(design, connections[input_pin], False)
                    if found[0] == "scan_flop" or (found[0] == "port" and found[1].startswith("scan_in[")):
                        leads.append(connections[input_pin])
            if len(leads) == 1:
                gates += 1
                net = leads[0]
                continue
        return cell.kind, element, inversions
    raise NetlistError(f"loop of buffers behind {net}")


def describe(kind, element):
    if isinstance(element, tuple):
        return f"{element[1].name} {element[0]}"
    return f"{kind} {element}"


def is_spare(path):
    return plain_name(path.rsplit("/", 1)[-1]).startswith(SPARE_PREFIX)


def spare_flops(design):
    return [leaf for leaf in design.leaves if leaf[1].kind == "scan_flop" and is_spare(leaf[0])]


def trace_chains(design, chain_count, max_length):
    errors = []
    scan_in = design.port_bits.get("scan_in", [])
    scan_out = design.port_bits.get("scan_out", [])
    if len(scan_in) != chain_count or len(scan_out) != chain_count:
        errors.append(f"expected {chain_count} chains, the netlist has {len(scan_in)} scan inputs "
                      f"and {len(scan_out)} scan outputs")

    # Spare flops stand on no chain with every input tied, so they are left
    # out here. One stitched into a chain still shows, as a cut at the spare.
    flops = [leaf for leaf in design.leaves if leaf[1].kind == "scan_flop" and not is_spare(leaf[0])]
    plain = [leaf for leaf in design.leaves if leaf[1].kind in ("flop", "latch")]
    if plain:
        errors.append(f"{len(plain)} storage cells are not scan flops, such as "
                      + ", ".join(leaf[0] for leaf in plain[:3]))

    # next flop of every scan element
    following = {}
    for flop in flops:
        kind, element, inversions = trace_back(design, flop[2].get("SI", "'x"), True)
        if kind == "scan_flop":
            key = element[0]
        elif kind == "port" and element in scan_in:
            key = element
        else:
            errors.append(f"scan input of {flop[0]} comes from {describe(kind, element)}")
            continue
        if key in following:
            errors.append(f"{key} feeds the scan inputs of {following[key][0][0]} and {flop[0]}")
            continue
        following[key] = (flop, inversions)

    chains = []
    on_chain = set()
    for index in range(chain_count):
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        if start not in scan_in or end not in scan_out:
            errors.append(f"chain {index} is missing: the netlist has no {start} or {end}")
            continue
        order = []
        parity = 0
        key = start
        while key in following:
            flop, inversions = following[key]
            if flop[0] in on_chain:
                errors.append(f"chain {index} runs into {flop[0]} twice")
                break
            order.append(flop)
            on_chain.add(flop[0])
            parity ^= inversions & 1
            key = flop[0]
            if len(order) > max_length:
                break
        kind, element, inversions = trace_back(design, end, True)
        parity ^= inversions & 1
        if not order:
            errors.append(f"chain {index} is missing: {start} feeds no scan flop")
        elif kind != "scan_flop" or element[0] != order[-1][0]:
            errors.append(f"chain {index} is cut: it ends at {order[-1][0]} after {len(order)} flops, "
                          f"but {end} comes from {describe(kind, element)}")
        if len(order) > max_length:
            errors.append(f"chain {index} is longer than {max_length} flops")
        chains.append({"index": index, "flops": order, "inverting": parity,
                       "first": order[0][0] if order else "", "last": order[-1][0] if order else ""})

    off_chain = [flop[0] for flop in flops if flop[0] not in on_chain]
    if off_chain:
        errors.append(f"{len(off_chain)} scan flops are on no chain, such as {', '.join(off_chain[:3])}")
    return chains, errors


def plain_name(name):
    return name.replace("\\", "").strip()


def compare_report(path, chains, listed):
    """Compare with the flow's chain report, one line a chain: 'chain C: N flops, FIRST to LAST, ...'
    at the tile, or 'scan_in[C]: N flops on CLOCK, FIRST to LAST' at the top.

    Only the chains in `listed` are expected in the report, since a level's
    report leaves out the chains of the partitions inside it.
    """
    errors = []
    found = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = (re.match(r"chain (\d+): (\d+) flops, (\S+) to (\S+),", line)
                 or re.match(r"scan_in\[(\d+)\]: (\d+) flops on \S+, (\S+) to (\S+)$", line))
        if not match:
            errors.append(f"chain report: line not understood: {line}")
            continue
        found[int(match.group(1))] = (int(match.group(2)), plain_name(match.group(3)), plain_name(match.group(4)))
    for chain in chains:
        index = chain["index"]
        if index not in listed:
            continue
        if index not in found:
            errors.append(f"chain report has no chain {index}")
            continue
        length, first, last = found.pop(index)
        traced = (len(chain["flops"]), plain_name(chain["first"]), plain_name(chain["last"]))
        if traced != (length, first, last):
            errors.append(f"chain {index}: the report gives {length} flops from {first} to {last}, "
                          f"the netlist {traced[0]} from {traced[1]} to {traced[2]}")
    for index in sorted(found):
        errors.append(f"chain report lists chain {index}, which the netlist lacks")
    return errors


# Bench tables

def write_tables(folder, design, chains, clocks, resets):
    lengths = [len(chain["flops"]) for chain in chains]
    table = [
        f"localparam int CHAINS = {len(chains)};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};",
        "localparam bit INVERTS [CHAINS] = '{" + ", ".join(f"1'b{chain['inverting']}" for chain in chains) + "};",
        f"localparam int LONGEST = {max(lengths)};",
    ]
    Path(folder, "scan_chains.svh").write_text("\n".join(table) + "\n")

    special = set(clocks) | set(resets) | {"scan_in", "scan_out", "scan_en", "test_mode"}
    lines = []
    inputs, outputs = [], []
    for port in design.top.ports:
        if port in special:
            continue
        width = len(design.port_bits[port])
        declared = f"[{width - 1}:0] " if port in design.top.ranges else ""
        if design.top.directions[port] == "input":
            inputs.append(port)
            lines.append(f"logic {declared}{port};")
        else:
            outputs.append(port)
            lines.append(f"wire {declared}{port};")
    lines.append("")

    connections = [f".{clock} (clock)" for clock in clocks]
    connections += [f".{reset} (reset_n)" for reset in resets]
    connections += [f".{port} ({port})" for port in ["scan_en", "test_mode", "scan_in", "scan_out"] + inputs + outputs]
    lines.append(f"{design.top.name} dut (")
    lines.append(",\n".join("  " + item for item in connections))
    lines.append(");")
    lines.append("")

    lines.append("task automatic randomize_inputs();")
    for port in inputs:
        if port in design.top.ranges:
            lines.append(f"  foreach ({port}[bit_index]) {port}[bit_index] = $urandom_range(1);")
        else:
            lines.append(f"  {port} = $urandom_range(1);")
    lines.append("endtask")
    Path(folder, "scan_dut.svh").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, help="structural Verilog, top level last")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="expected number of chains")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", action="append", default=[], help="active-low reset ports")
    parser.add_argument("--report", help="the flow's chain report")
    parser.add_argument("--report-chains", default="", help="chains in the report as FIRST-LAST, else all")
    parser.add_argument("--tables", required=True, help="folder for the bench tables")
    arguments = parser.parse_args()

    try:
        cells = read_cells(arguments.cells)
        modules = {}
        for path in arguments.netlist:
            modules.update(Parser(tokens_of(Path(path).read_text())).modules())
        design = Design(modules, cells, arguments.top)
        chains, errors = trace_chains(design, arguments.chains, MAX_CHAIN_LENGTH)
        if arguments.report:
            first, _, last = arguments.report_chains.partition("-")
            listed = range(int(first), int(last) + 1) if first else range(arguments.chains)
            errors += compare_report(arguments.report, chains, listed)
    except (NetlistError, OSError) as error:
        print(f"SCAN CHAIN ERROR: {error}")
        return 1

    for chain in chains:
        print(f"chain {chain['index']}: {len(chain['flops'])} flops, "
              f"{'inverting' if chain['inverting'] else 'non-inverting'}, "
              f"{plain_name(chain['first'])} to {plain_name(chain['last'])}")
    print(f"spare flops: {len(spare_flops(design))}, on no chain")
    for error in errors:
        print(f"SCAN CHAIN ERROR: {error}")
    if errors:
        return 1
    write_tables(arguments.tables, design, chains, arguments.clock, arguments.reset)
    return 0


if __name__ == "__main__":
    sys.exit(main())
