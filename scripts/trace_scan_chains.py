#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import fnmatch
import functools
import json
import re
import sys
import time
from pathlib import Path

ZERO, ONE, UNKNOWN = 0, 1, 2


class NetlistError(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.ff = None
        self.latch = False
        self.scan_in = None
        self.scan_enable = None
        self.gate_clock = None
        self.gate_enable = None
        self.gate_test = None
        self.gate_output = None

    @property
    def is_flop(self):
        return self.ff is not None

    @property
    def is_clock_gate(self):
        return self.gate_output is not None


def read_liberty(paths):
    cells = {}
    group_line = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute_line = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        stack = []
        cell = None
        for line in Path(path).read_text(errors="replace").splitlines():
            group = group_line.match(line)
            if group:
                kind, argument = group.group(1), group.group(2).strip().strip('"')
                stack.append((kind, argument))
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(argument, Cell(argument))
                elif kind == "ff" and cell and stack[-2][0] == "cell":
                    cell.ff = {"_names": argument}
                elif kind in ("latch", "statetable") and cell and stack[-2][0] == "cell":
                    cell.latch = True
            else:
                attribute = attribute_line.match(line)
                if attribute and cell and stack:
                    store_attribute(cell, stack, attribute.group(1), attribute.group(2).strip())
            closes = line.count("}") - line.count("{") + (1 if group else 0)
            for _ in range(max(closes, 0)):
                if stack:
                    kind, _argument = stack.pop()
                    if kind == "cell":
                        cell = None
    if not cells:
        raise NetlistError("no cells in the Liberty files")
    return cells


def store_attribute(cell, stack, name, value):
    kind, argument = stack[-1]
    in_test_cell = any(entry[0] == "test_cell" for entry in stack)
    if kind == "ff" and stack[-2][0] == "cell":
        cell.ff[name] = value
    elif kind in ("pin", "bus") and not in_test_cell:
        pin = argument.split("[")[0]
        if name == "direction":
            cell.directions.setdefault(pin, value)
        elif name == "function":
            cell.functions[pin] = value
        elif name == "clock_gate_clock_pin" and value == "true":
            cell.gate_clock = pin
        elif name == "clock_gate_enable_pin" and value == "true":
            cell.gate_enable = pin
        elif name == "clock_gate_test_pin" and value == "true":
            cell.gate_test = pin
        elif name == "clock_gate_out_pin" and value == "true":
            cell.gate_output = pin
    elif kind == "pin" and in_test_cell and name == "signal_type":
        if value == "test_scan_in":
            cell.scan_in = argument
        elif value == "test_scan_enable":
            cell.scan_enable = argument


# Boolean functions of Liberty, evaluated in three values

@functools.lru_cache(maxsize=None)
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_not()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_not():
        if peek() == "!":
            take()
            node = ("not", parse_not())
        else:
            node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take() if peek() is not None else None
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise NetlistError(f"unbalanced function {text!r}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise NetlistError(f"cannot parse function {text!r}")
        return ("var", token)

    node = parse_or()
    if position != len(tokens):
        raise NetlistError(f"cannot parse function {text!r}")
    return node


def evaluate(node, value_of):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "var":
        return value_of(node[1])
    if kind == "not":
        value = evaluate(node[1], value_of)
        return UNKNOWN if value == UNKNOWN else 1 - value
    values = [evaluate(term, value_of) for term in node[1]]
    if kind == "and":
        if ZERO in values:
            return ZERO
        return UNKNOWN if UNKNOWN in values else ONE
    if kind == "or":
        if ONE in values:
            return ONE
        return UNKNOWN if UNKNOWN in values else ZERO
    if UNKNOWN in values:
        return UNKNOWN
    return sum(values) % 2


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    if node[0] == "not":
        return variables(node[1])
    return set().union(*(variables(term) for term in node[1]))


def single_input(node):
    """(pin, inverted) where the function is a buffer or inverter of one pin, else None."""
    names = variables(node)
    if len(names) != 1:
        return None
    name = next(iter(names))
    low = evaluate(node, lambda _name: ZERO)
    high = evaluate(node, lambda _name: ONE)
    if (low, high) == (ZERO, ONE):
        return name, False
    if (low, high) == (ONE, ZERO):
        return name, True
    return None


# Structural Verilog

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)"
                   r"|([A-Za-z_$][\w$]*)|(.)", re.S)


def tokenize(text):
    tokens = []
    line = 1
    last = 0
    for match in TOKEN.finditer(text):
        escaped, number, integer, word, symbol = match.groups()
        line += text.count("\n", last, match.start())
        last = match.start()
        if escaped:
            tokens.append(("id", escaped[1:], line))
        elif number:
            tokens.append(("const", number, line))
        elif integer:
            tokens.append(("int", integer, line))
        elif word:
            tokens.append(("id", word, line))
        elif symbol:
            tokens.append(("sym", symbol, line))
    return tokens


def constant_bits(text):
    width, _, rest = text.partition("'")
    base, digits = rest.lstrip("sS")[0].lower(), rest.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [bit for digit in digits for bit in
                (list(digit * 4) if digit in "xz?" else list(format(int(digit, 16), "04b")))]
    elif base == "o":
        bits = [bit for digit in digits for bit in (list(digit * 3) if digit in "xz?" else list(format(int(digit, 8), "03b")))]
    else:
        bits = list(format(int(digits), "b"))
    size = int(width) if width else len(bits)
    bits = (["0"] * size + bits)[-size:]
    return [("const", "x" if bit in "xz?" else bit) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [("net", name, index) for index in range(msb, lsb + step, step)]
        return [("net", name, None)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def error(self, text):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        return NetlistError(f"{self.path}:{line}: {text}")

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise self.error("unexpected end of file")
        if expected is not None and token[1] != expected:
            raise self.error(f"expected {expected!r}, found {token[1]!r}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token[0] != "id":
            raise self.error(f"expected a name, found {token[1]!r}")
        return token[1]

    def number(self):
        token = self.take()
        if token[0] != "int":
            raise self.error(f"expected a number, found {token[1]!r}")
        return int(token[1])

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.take()[1] != "module":
                raise self.error("unexpected text outside a module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.name())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.name())
                if self.peek()[1] == ",":
                    self.take()
            self.take(")")
        self.take(";")
        while True:
            kind, value, _line = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module, value)
            elif value == "assign":
                self.assign(module)
            elif kind == "id":
                self.instance(module, value)
            else:
                raise self.error(f"module {module.name}: unexpected {value!r}")

    def declaration(self, module, kind):
        if self.peek()[1] == "wire":
            self.take()
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.name()
            if span:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise self.error(f"unexpected {separator!r} in a declaration")

    def expression(self, module):
        kind, value, _line = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise self.error(f"unexpected {separator!r} in a concatenation")
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "int":
            self.take()
            return constant_bits(f"32'd{value}")
        name = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [("net", name, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return [("net", name, msb)]
        return module.bits_of(name)

    def assign(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise self.error(f"module {module.name}: assign of unequal widths")
            module.assigns.append((left, right))
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise self.error(f"unexpected {separator!r} in an assign")

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            depth = 0
            self.take()
            while True:
                value = self.take()[1]
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        name = self.name()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        modules.update(Parser(tokenize(text), path).modules())
    return modules


# Flat design

class Design:
    """Flat nets by union-find. Net 0, 1 and 2 are the constants 0, 1 and x."""

    def __init__(self, modules, cells, top):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.modules = modules
        self.cells = cells
        self.parent = [0, 1, 2]
        self.instances = []
        self.ports = {}
        self.port_direction = {}
        module = modules[top]
        binding = {}
        for port in module.ports:
            direction = module.directions.get(port)
            if direction is None:
                raise NetlistError(f"port {port} of {top} has no direction")
            for bit in module.bits_of(port):
                net = self.new_net()
                binding[bit[1:]] = net
                name = port if bit[2] is None else f"{port}[{bit[2]}]"
                self.ports[name] = net
                self.port_direction[name] = direction
        self.elaborate(module, "", binding)
        self.finish()

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first < 3 and second < 3:
            raise NetlistError("two constants joined")
        if second < 3:
            first, second = second, first
        self.parent[second] = first

    def elaborate(self, module, path, binding):
        local = dict(binding)

        def net_of(bit):
            if bit[0] == "const":
                return {"0": 0, "1": 1}.get(bit[1], 2)
            key = bit[1:]
            if key not in local:
                local[key] = self.new_net()
            return local[key]

        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.union(net_of(target), net_of(source))

        for cell, name, connections in module.instances:
            full = path + name
            if cell in self.modules:
                child = self.modules[cell]
                child_binding = {}
                for pin, bits in connections.items():
                    port_bits = child.bits_of(pin)
                    if pin not in child.directions:
                        raise NetlistError(f"{full}: {cell} has no port {pin}")
                    if len(bits) != len(port_bits):
                        raise NetlistError(f"{full}.{pin}: {len(bits)} bits for a port of {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        child_binding[port_bit[1:]] = net_of(bit)
                self.elaborate(child, full + "/", child_binding)
            elif cell in self.cells:
                pins = {}
                for pin, bits in connections.items():
                    if pin not in self.cells[cell].directions:
                        raise NetlistError(f"{full}: {cell} has no pin {pin}")
                    nets = [net_of(bit) for bit in bits]
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                self.instances.append((full, cell, pins))
            else:
                raise NetlistError(f"{full}: {cell} is neither a module nor a Liberty cell")

    def finish(self):
        self.instances = [(name, cell, {pin: self.find(net) for pin, net in pins.items()})
                          for name, cell, pins in self.instances]
        self.ports = {name: self.find(net) for name, net in self.ports.items()}
        self.driver = {}
        for name, net in self.ports.items():
            if self.port_direction[name] == "input":
                self.claim(net, ("port", name))
        for index, (name, cell, pins) in enumerate(self.instances):
            directions = self.cells[cell].directions
            for pin, net in pins.items():
                if directions.get(pin.split("[")[0]) == "output":
                    self.claim(net, ("pin", index, pin))

    def claim(self, net, driver):
        if net < 3:
            raise NetlistError(f"{self.describe(driver)} drives a constant")
        if net in self.driver:
            raise NetlistError(f"net driven twice, by {self.describe(self.driver[net])} and {self.describe(driver)}")
        self.driver[net] = driver

    def describe(self, driver):
        if driver[0] == "port":
            return f"port {driver[1]}"
        name, cell, _pins = self.instances[driver[1]]
        return f"{name} ({cell}) pin {driver[2]}"


# Values in shift

class Evaluator:
    def __init__(self, design, held):
        self.design = design
        self.held = held
        self.values = {0: ZERO, 1: ONE, 2: UNKNOWN}

    def value(self, net):
        stack = [[net, None]]
        on_path = set()
        while stack:
            frame = stack[-1]
            current = frame[0]
            if frame[1] is None:
                if current in self.values:
                    stack.pop()
                    continue
                node = self.node_of(current)
                if not isinstance(node, tuple) or node[0] != "cell":
                    self.values[current] = node
                    stack.pop()
                    continue
                frame[1] = [source for source in node[2].values() if source not in self.values]
                on_path.add(current)
            if frame[1]:
                following = frame[1].pop()
                if following in self.values:
                    continue

                # A combinational loop reads as unknown
                if following in on_path:
                    self.values[following] = UNKNOWN
                    continue
                stack.append([following, None])
                continue
            _kind, function, inputs = self.node_of(current)
            self.values[current] = evaluate(function, lambda name: self.values[inputs[name]] if name in inputs else UNKNOWN)
            on_path.discard(current)
            stack.pop()
        return self.values[net]

    def node_of(self, net):
        """A value for a net that needs no inputs, else ("cell", function, {pin: net})."""
        driver = self.design.driver.get(net)
        if driver is None:
            return UNKNOWN
        if driver[0] == "port":
            return self.held.get(driver[1], UNKNOWN)
        _name, cell_name, pins = self.design.instances[driver[1]]
        cell = self.design.cells[cell_name]
        if cell.is_flop or cell.latch or driver[2] not in cell.functions:
            return UNKNOWN
        function = parse_function(cell.functions[driver[2]])
        return "cell", function, {name: pins[name] for name in variables(function) if name in pins}

    def pin_value(self, index, pin):
        pins = self.design.instances[index][2]
        return self.value(pins[pin]) if pin in pins else UNKNOWN

    def expression(self, index, text):
        pins = self.design.instances[index][2]
        return evaluate(parse_function(text), lambda name: self.value(pins[name]) if name in pins else UNKNOWN)


# Tracing

def trace_clock(design, net, memo):
    """(port, inverted) of the clock that reaches net, or a text that says where the trace ended."""
    path = []
    inverted = False
    while True:
        if net in memo:
            result = memo[net]
            break
        if any(net == seen for seen, _parity in path):
            result = "a loop"
            break
        path.append((net, inverted))
        driver = design.driver.get(net)
        if driver is None:
            result = "an undriven net"
            break
        if driver[0] == "port":
            result = (driver[1], False)
            break
        _name, cell_name, pins = design.instances[driver[1]]
        cell = design.cells[cell_name]
        if cell.is_clock_gate and driver[2] == cell.gate_output:
            net = pins.get(cell.gate_clock, 2)
            continue
        function = cell.functions.get(driver[2])
        through = single_input(parse_function(function)) if function and not cell.is_flop else None
        if through is None or through[0] not in pins:
            result = design.describe(driver)
            break
        net = pins[through[0]]
        inverted ^= through[1]

    # Give every net on the walk its own polarity against the port
    for seen, parity in path:
        memo[seen] = result if isinstance(result, str) else (result[0], result[1] ^ inverted ^ parity)
    if not path:
        return result
    return memo[path[0][0]]


def trace_chain(design, scan_in_port, scan_out_port, flop_output):
    """Flops from scan_in to scan_out, with the inversion of each link, or an error text."""
    net = design.ports[scan_out_port]
    flops = []
    links = []
    inverted = False
    seen = set()
    while True:
        driver = design.driver.get(net)
        if driver is None:
            return None, f"undriven net after {len(flops)} flops from {scan_out_port}"
        if driver[0] == "port":
            if driver[1] != scan_in_port:
                return None, f"reaches port {driver[1]} after {len(flops)} flops, not {scan_in_port}"
            links.append(inverted)
            break
        index, pin = driver[1], driver[2]
        name, cell_name, pins = design.instances[index]
        cell = design.cells[cell_name]
        if cell.is_flop:
            if cell.scan_in is None:
                return None, f"reaches {name} ({cell_name}), which has no scan input"
            if index in seen:
                return None, f"loops at {name}"
            seen.add(index)
            state = flop_output(cell, pin)
            if state is None:
                return None, f"leaves {name} by pin {pin}, which is not its state"
            links.append(inverted ^ state)
            flops.append(index)
            inverted = False
            net = pins.get(cell.scan_in, 2)
            if net < 3:
                return None, f"{name} has a constant or open scan input"
            continue
        function = cell.functions.get(pin)
        through = single_input(parse_function(function)) if function else None
        if through is None or through[0] not in pins:
            return None, f"passes through {design.describe(driver)}, which is no buffer or inverter"
        net = pins[through[0]]
        inverted ^= through[1]
    flops.reverse()
    links.reverse()
    return (flops, links), None


def state_inversion(cell, pin):
    """Whether output pin gives the flop's state inverted, or None if it gives something else."""
    function = cell.functions.get(pin)
    state, inverted_state = [name.strip() for name in cell.ff["_names"].split(",")]
    node = parse_function(function) if function else None
    if node == ("var", state) or node == ("not", ("var", inverted_state)):
        return False
    if node == ("var", inverted_state) or node == ("not", ("var", state)):
        return True
    return None


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and hold them to the scan rules.")
    parser.add_argument("netlists", nargs="+", help="structural Verilog, the top's and those of its partitions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="port value in shift (scan_en=1, test_mode=1)")
    parser.add_argument("--reset", action="append", default=[], metavar="PORT", help="active-low reset port")
    parser.add_argument("--sync-first-stage", default="*first_stage*",
                        help="pattern of a synchronizer's first-stage flop, on which no chain may end")
    parser.add_argument("--table", help="chain table for the shift testbench")
    parser.add_argument("--report", help="chains as JSON")
    parser.add_argument("--spare", action="append", default=[], metavar="PATTERN",
                        help="instances that are spare cells: on no chain, and their outputs must drive nothing")
    args = parser.parse_args()

    failures = []
    started = time.time()
    print_limit = 20

    def fail(text):
        failures.append(text)
        if len(failures) <= print_limit:
            print(f"FAIL: {text}", flush=True)
        elif len(failures) == print_limit + 1:
            print("FAIL: further faults are counted but not listed", flush=True)

    # Read the design
    try:
        for path in args.netlists + args.lib:
            if not Path(path).is_file():
                raise NetlistError(f"no file {path}")
        cells = read_liberty(args.lib)
        print(f"trace: {len(cells)} Liberty cells", flush=True)
        modules = read_netlists(args.netlists)
        print(f"trace: modules {', '.join(sorted(modules))}", flush=True)
        design = Design(modules, cells, args.top)
        print(f"trace: {len(design.instances)} cells in {args.top} ({time.time() - started:.1f} s)", flush=True)
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL: {error}", flush=True)
        return 2

    held = {}
    for entry in args.hold:
        port, _, value = entry.partition("=")
        if port not in design.ports or value not in ("0", "1"):
            print(f"FAIL: --hold {entry}: no such port or value", flush=True)
            return 2
        held[port] = int(value)
    for port in args.reset:
        if port not in design.ports:
            print(f"FAIL: no reset port {port}", flush=True)
            return 2

    # Sort the sequential cells
    flops = [index for index, (_name, cell, _pins) in enumerate(design.instances) if cells[cell].is_flop]
    scan_flops = [index for index in flops if cells[design.instances[index][1]].scan_in]
    gates = [index for index, (_name, cell, _pins) in enumerate(design.instances) if cells[cell].is_clock_gate]
    # Set spare flops and clock gates aside, once their outputs are seen to drive nothing
    if args.spare:
        loaded = set(net for name, net in design.ports.items() if design.port_direction[name] != "input")
        for _name, cell, pins in design.instances:
            for pin, net in pins.items():
                if cells[cell].directions.get(pin.split("[")[0]) == "input":
                    loaded.add(design.find(net))
        spares = set()
        for index in set(flops) | set(gates):
            name, cell, pins = design.instances[index]
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.spare):
                continue
            driving = [pin for pin, net in pins.items()
                       if cells[cell].directions.get(pin.split("[")[0]) == "output" and design.find(net) in loaded]
            if driving:
                fail(f"{name} is a spare cell but its {', '.join(driving)} drives logic")
            else:
                spares.add(index)
        flops = [index for index in flops if index not in spares]
        scan_flops = [index for index in scan_flops if index not in spares]
        gates = [index for index in gates if index not in spares]
        print(f"trace: {len(spares)} spare flops and clock gates set aside, their outputs open", flush=True)
    print(f"trace: {len(flops)} flops, {len(scan_flops)} of them scan flops, {len(gates)} clock gates", flush=True)
    for index in sorted(set(flops) - set(scan_flops)):
        fail(f"{design.instances[index][0]} ({design.instances[index][1]}) is a flop without scan")
    for index, (name, cell, _pins) in enumerate(design.instances):
        if cells[cell].latch and not cells[cell].is_clock_gate:
            fail(f"{name} ({cell}) is a latch")

    # Trace each chain from its output back to its input
    outputs = sorted((name for name in design.ports if re.fullmatch(rf"{re.escape(args.scan_out)}(\[\d+\])?", name)),
                     key=lambda name: int(re.search(r"(\d+)\]$", name).group(1)) if "[" in name else 0)
    if not outputs:
        print(f"FAIL: no port {args.scan_out}", flush=True)
        return 2
    chains = []
    on_chain = {}
    clock_memo = {}
    for number, scan_out in enumerate(outputs):
        scan_in = scan_out.replace(args.scan_out, args.scan_in, 1)
        if scan_in not in design.ports:
            fail(f"chain {number}: no port {scan_in}")
            chains.append(None)
            continue
        result, error = trace_chain(design, scan_in, scan_out, state_inversion)
        if error:
            fail(f"chain {number} is broken: {scan_out} {error}")
            chains.append(None)
            continue
        members, links = result
        for index in members:
            if index in on_chain:
                fail(f"{design.instances[index][0]} is on chains {on_chain[index]} and {number}")
            on_chain[index] = number

        # Find the clock domain of every flop
        domains = {}
        for index in members:
            name, cell_name, pins = design.instances[index]
            clocked_on = parse_function(cells[cell_name].ff.get("clocked_on", ""))
            through = single_input(clocked_on)
            if through is None or through[0] not in pins:
                fail(f"{name}: cannot read its clock pin")
                continue
            clock = trace_clock(design, pins[through[0]], clock_memo)
            if isinstance(clock, str):
                fail(f"{name}: its clock ends at {clock}")
                continue
            domain = ("~" if clock[1] ^ through[1] else "") + clock[0]
            domains.setdefault(domain, []).append(name)
        if len(domains) > 1:
            summary = ", ".join(f"{domain} ({len(names)} flops, first {names[0]})" for domain, names in domains.items())
            fail(f"chain {number} mixes clock domains: {summary}")
        domain = next(iter(domains)) if len(domains) == 1 else "mixed"

        # Check the end of the chain
        if members and fnmatch.fnmatchcase(design.instances[members[-1]][0], args.sync_first_stage):
            fail(f"chain {number} ends on a synchronizer's first stage, {design.instances[members[-1]][0]}")
        if not members:
            fail(f"chain {number} holds no flop")
        inverted = sum(links) % 2
        chains.append({"chain": number, "scan_in": scan_in, "scan_out": scan_out, "length": len(members),
                       "domain": domain, "members": members, "links": links, "inverted": bool(inverted)})
        last = design.instances[members[-1]][0] if members else "-"
        print(f"trace: chain {number}: {len(members)} flops on {domain}, ends on {last}"
              + (", output inverted" if inverted else ""), flush=True)

    for index in scan_flops:
        if index not in on_chain:
            fail(f"{design.instances[index][0]} is a scan flop on no chain")

    # Check scan enables and clock gates with the shift values held
    shift = Evaluator(design, held | {port: ONE for port in args.reset})
    for index in scan_flops:
        cell = cells[design.instances[index][1]]
        if shift.pin_value(index, cell.scan_enable) != ONE:
            fail(f"{design.instances[index][0]}: scan enable is not high in shift")
    for index in gates:
        cell = cells[design.instances[index][1]]
        test = shift.pin_value(index, cell.gate_test) if cell.gate_test else UNKNOWN
        enable = shift.pin_value(index, cell.gate_enable) if cell.gate_enable else UNKNOWN
        if ONE not in (test, enable):
            fail(f"{design.instances[index][0]}: clock gate is not open in shift")

    # Find which flops each reset port clears or sets in shift
    def reset_state(evaluator, index):
        cell = cells[design.instances[index][1]]
        clear = evaluator.expression(index, cell.ff["clear"]) if "clear" in cell.ff else ZERO
        preset = evaluator.expression(index, cell.ff["preset"]) if "preset" in cell.ff else ZERO
        return clear, preset

    for index in on_chain:
        clear, preset = reset_state(shift, index)
        if clear != ZERO or preset != ZERO:
            state = "unknown" if UNKNOWN in (clear, preset) else "asserted"
            fail(f"{design.instances[index][0]}: its reset is {state} in shift with every reset port high")
    cleared = {}
    for port in args.reset:
        evaluator = Evaluator(design, held | {other: ONE for other in args.reset} | {port: ZERO})
        for index in on_chain:
            clear, preset = reset_state(evaluator, index)
            if UNKNOWN in (clear, preset):
                fail(f"{design.instances[index][0]}: {port} low leaves its reset unknown in test mode")
            elif clear == ONE and preset == ONE:
                fail(f"{design.instances[index][0]}: {port} low both clears and sets it")
            cleared[(port, index)] = "1" if clear == ONE else "s" if preset == ONE else "0"
        count = sum(value != "0" for (name, _index), value in cleared.items() if name == port)
        print(f"trace: {port} low in test mode resets {count} chain flops", flush=True)

    # Write the chain table and the report
    if args.table:
        lines = [f"chains {len(chains)}", f"resets {len(args.reset)} {' '.join(args.reset)}"]
        for chain in chains:
            if chain is None:
                continue
            number = chain["chain"]
            lines.append(f"chain {number} {chain['length']} {chain['domain']}")
            lines.append(f"invert {number} {''.join('1' if link else '0' for link in chain['links'])}")
            for port in args.reset:
                lines.append(f"reset {number} {port} {''.join(cleared.get((port, index), '0') for index in chain['members'])}")
        Path(args.table).parent.mkdir(parents=True, exist_ok=True)
        Path(args.table).write_text("\n".join(lines) + "\nend\n")
    if args.report:
        report = {"top": args.top, "netlists": args.netlists, "failures": failures, "chains": [
            {key: value for key, value in chain.items() if key not in ("members", "links")}
            | {"flops": [design.instances[index][0] for index in chain["members"]]}
            for chain in chains if chain is not None]}
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(json.dumps(report, indent=1) + "\n")

    print(f"trace: {'chain':>5} {'length':>7}  domain", flush=True)
    for chain in chains:
        if chain is not None:
            print(f"trace: {chain['chain']:>5} {chain['length']:>7}  {chain['domain']}", flush=True)
    if None in chains or failures:
        print(f"trace: FAIL, {len(failures)} faults ({time.time() - started:.1f} s)", flush=True)
        return 1
    print(f"trace: pass, {len(chains)} chains ({time.time() - started:.1f} s)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
