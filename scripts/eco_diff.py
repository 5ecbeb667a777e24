#!/usr/bin/env python3
"""Functional ECO patch: the logic of a new netlist that the released netlist lacks.

Both netlists come from synthesis of the same top, before and after an RTL change. Every net gets a
structural signature, built from the leaves up: ports, the outputs of registers, clock gates and
hardened blocks, and tie cells are leaves, and a gate's signature is its cell with the signatures of
its inputs. An endpoint (an input of a register, clock gate or block, or an output port) has changed
when its signature differs from the same endpoint's in the released netlist, or when it is new. The
patch holds the new gates of those cones, down to nets whose signature the released netlist already
has, which are taken from the released database by their driver. The ECO stage reads the patch.
"""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL_HINTS = ("ff", "latch", "clock_gating_integrated_cell", "statetable")


def read_liberty_pins(paths):
    """Pin directions and bus widths of each cell, and which cells hold state."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)\s*\{([^{}]*?)direction\s*:\s*\"?(\w+)\"?\s*;([^{}]*)", body):
                pins[pin.group(1)] = pin.group(3)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2) + pin.group(4))
                if function:
                    functions[pin.group(1)] = function.group(1)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = body[bus.end():bus.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", bus_body)
                width = None
                if bus_type:
                    type_match = re.search(r"type\s*\(\s*\"?%s\"?\s*\)\s*\{[^}]*?bit_width\s*:\s*(\d+)" % bus_type.group(1), text)
                    if type_match:
                        width = int(type_match.group(1))
                if direction and width:
                    for bit in range(width):
                        pins["%s[%d]" % (bus.group(1), bit)] = direction.group(1)
            sequential = any(re.search(r"\b%s\s*\(" % hint, body) for hint in SEQUENTIAL_HINTS)
            # A hardened block's view has timing arcs but no function: its outputs are leaves
            sequential = sequential or not re.search(r"\bfunction\s*:", body)
            cells[name] = {"pins": pins, "sequential": sequential, "functions": functions}
    return cells


def split_items(text):
    """Top-level comma-separated items of a port connection or concatenation."""
    return [item.strip() for item in text.split(",") if item.strip()]


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def read_netlist(path, top):
    """Ports, bus widths and instances of the top module, and module port directions."""
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module\s+([\w$]+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        modules[match.group(1)] = match.group(3)
    if top not in modules:
        raise SystemExit("eco_diff: FAIL, no module %s in %s" % (top, path))

    module_ports = {}
    for name, body in modules.items():
        ports = {}
        for decl in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([\w$\\\[\].]+)\s*;", body, re.M):
            direction, _, high, low, port = decl.groups()
            port = clean(port)
            if high is None:
                ports[port] = (direction, None)
            else:
                ports[port] = (direction, (int(high), int(low)))
        module_ports[name] = ports

    body = modules[top]
    instances = {}
    statement = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);\s*$", re.S | re.M)
    for match in statement.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        name = clean(name)
        pins = {}
        for pin in re.finditer(r"\.([\w$]+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?:,|$)", connections, re.S):
            pin_name, net = pin.groups()
            if net.startswith("{"):
                pins[pin_name] = [clean(item) for item in split_items(net[1:-1])]
            elif net:
                pins[pin_name] = clean(net)
        instances[name] = (master, pins)
    return module_ports, instances


class Design:
    def __init__(self, path, top, cells):
        self.module_ports, self.instances = read_netlist(path, top)
        self.cells = cells
        self.top_ports = self.module_ports[top]
        self.pin_direction = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.leaf_instances = set()
        self.bit_pins = {}

        for name, (master, pins) in self.instances.items():
            bits = {}
            for pin, net in pins.items():
                if isinstance(net, list):
                    width = len(net)
                    for position, bit_net in enumerate(net):
                        bits["%s[%d]" % (pin, width - 1 - position)] = bit_net
                else:
                    bits[pin] = net
            self.bit_pins[name] = bits
            if master in self.cells:
                sequential = self.cells[master]["sequential"]
                directions = self.cells[master]["pins"]
            elif master in self.module_ports:
                sequential = True
                directions = {}
                for port, (direction, bus) in self.module_ports[master].items():
                    if bus is None:
                        directions[port] = direction
                    else:
                        for bit in range(min(bus), max(bus) + 1):
                            directions["%s[%d]" % (port, bit)] = direction
            else:
                raise SystemExit("eco_diff: FAIL, no view of %s (instance %s)" % (master, name))
            if sequential:
                self.leaf_instances.add(name)
            for pin, net in bits.items():
                direction = directions.get(pin)
                if direction is None:
                    raise SystemExit("eco_diff: FAIL, %s has no pin %s (instance %s)" % (master, pin, name))
                self.pin_direction[(name, pin)] = direction
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        for port, (direction, bus) in self.top_ports.items():
            names = [port] if bus is None else ["%s[%d]" % (port, bit) for bit in range(min(bus), max(bus) + 1)]
            for net in names:
                if direction == "input":
                    self.driver[net] = ("", net)
                else:
                    self.loads[net].append(("", net))

        self.signature = {}
        self.compute_signatures()

    def leaf_value(self, name, pin):
        master = self.instances[name][0]
        function = self.cells.get(master, {}).get("functions", {}).get(pin)
        if function == "IQN":
            return random_vector("leaf", name) ^ MASK
        if function == "IQ":
            return random_vector("leaf", name)
        return random_vector("leaf", name, pin)

    def compute_signatures(self):
        pending = {}
        waiting = defaultdict(list)
        ready = []

        def evaluate(name):
            master = self.instances[name][0]
            values = {pin: self.signature[net] for pin, net in self.bit_pins[name].items()
                      if self.pin_direction[(name, pin)] != "output"}
            for pin, net in self.bit_pins[name].items():
                if self.pin_direction[(name, pin)] == "output":
                    function = self.cells[master]["functions"].get(pin)
                    if function is None:
                        raise SystemExit("eco_diff: FAIL, %s/%s has no function" % (master, pin))
                    self.signature[net] = evaluate_function(function, values)
                    ready.append(net)

        for net, (name, pin) in self.driver.items():
            if name == "":
                self.signature[net] = random_vector("port", net)
                ready.append(net)
            elif name in self.leaf_instances:
                self.signature[net] = self.leaf_value(name, pin)
                ready.append(net)
        for name in self.instances:
            if name in self.leaf_instances:
                continue
            inputs = set(net for pin, net in self.bit_pins[name].items()
                         if self.pin_direction[(name, pin)] != "output")
            missing = [net for net in inputs if net not in self.signature]
            pending[name] = len(missing)
            for net in missing:
                waiting[net].append(name)
            if not missing:
                evaluate(name)
        while ready:
            net = ready.pop()
            for name in waiting.pop(net, []):
                pending[name] -= 1
                if pending[name] == 0:
                    evaluate(name)
        unresolved = [name for name, count in pending.items() if count > 0]
        if unresolved:
            raise SystemExit("eco_diff: FAIL, %d gates in a loop or on undriven nets, such as %s"
                             % (len(unresolved), unresolved[0]))

    def endpoints(self):
        found = {}
        for name in self.leaf_instances:
            for pin, net in self.bit_pins[name].items():
                if self.pin_direction[(name, pin)] != "output":
                    found[(name, pin)] = net
        for net, loads in self.loads.items():
            for name, pin in loads:
                if name == "":
                    found[("", pin)] = net
        return found


# Each net's value under the same random patterns of every leaf, as one integer of PATTERNS bits
PATTERNS = 1 << 16
MASK = (1 << PATTERNS) - 1
COMPILED = {}


def random_vector(*parts):
    seed = hashlib.sha256("|".join(parts).encode()).digest()
    return random.Random(seed).getrandbits(PATTERNS)


def evaluate_function(function, values):
    code = COMPILED.get(function)
    if code is None:
        text = function.replace("!", "~").replace("*", "&").replace("+", "|")
        text = re.sub(r"\b0\b", "0", text)
        text = re.sub(r"\b1\b", "MASK", text)
        code = compile(text, function, "eval")
        COMPILED[function] = code
    return eval(code, {"MASK": MASK}, values) & MASK


def informative(value):
    """Whether a value has enough ones and zeros that an equal value is the same function"""
    ones = value.bit_count()
    return 64 <= ones <= PATTERNS - 64


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist synthesized from the released RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scan-map", default="", help="plain and scan masters in pairs, space separated")
    parser.add_argument("--out", required=True, help="the patch, as Tcl commands for the ECO stage")
    args = parser.parse_args()

    cells = read_liberty_pins(args.liberty)
    print("eco_diff: %d cells read from Liberty" % len(cells))
    old = Design(args.old, args.top, cells)
    new = Design(args.new, args.top, cells)
    print("eco_diff: released netlist %d instances, new netlist %d instances"
          % (len(old.instances), len(new.instances)))

    old_by_signature = {}
    for net, signature in old.signature.items():
        if informative(signature):
            old_by_signature.setdefault(signature, net)

    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    changed = []
    for endpoint, net in sorted(new_endpoints.items()):
        old_net = old_endpoints.get(endpoint)
        if old_net is None or old.signature.get(old_net) != new.signature.get(net):
            changed.append(endpoint)
    removed = sorted(set(old_endpoints) - set(new_endpoints))
    removed_instances = sorted(name for name in old.leaf_instances if name not in new.instances)
    if removed_instances:
        raise SystemExit("eco_diff: FAIL, registers or blocks of the released netlist are gone: %s"
                         % ", ".join(removed_instances[:5]))
    new_leaves = sorted(name for name in new.leaf_instances if name not in old.instances)
    print("eco_diff: %d endpoints changed or new, %d new registers or clock gates" % (len(changed), len(new_leaves)))

    # Collect the new gates, from each changed endpoint down to nets that the released netlist has
    new_cells = []
    new_nets = set()
    seen = set()

    def reference(net):
        signature = new.signature[net]
        if signature in old_by_signature:
            old_net = old_by_signature[signature]
            name, pin = old.driver[old_net]
            if name == "":
                return "port " + tcl_word(old_net)
            return "driver %s %s %s" % (tcl_word(name), pin, tcl_word(old_net))
        name, pin = new.driver[net]
        if name == "":
            raise SystemExit("eco_diff: FAIL, port %s is new" % net)
        if name not in seen:
            seen.add(name)
            stack.append(name)
        new_nets.add(net)
        return "new " + tcl_word(net)

    stack = list(new_leaves)
    seen.update(new_leaves)
    connections = []
    for name, pin in changed:
        if name != "" and name in new_leaves:
            continue
        connections.append((name, pin, reference(new_endpoints[(name, pin)])))
    while stack:
        name = stack.pop()
        master, _ = new.instances[name]
        pins = []
        for pin, net in sorted(new.bit_pins[name].items()):
            if new.pin_direction[(name, pin)] == "output":
                pins.append("%s {new %s}" % (pin, tcl_word(net)))
                new_nets.add(net)
            else:
                pins.append("%s {%s}" % (pin, reference(net)))
        new_cells.append((name, master, pins))

    # Old gates that only the changed endpoints used
    kinds = defaultdict(int)
    for name, master, _ in new_cells:
        kinds[master] += 1
    with open(args.out, "w") as out:
        out.write("# ECO patch, generated by scripts/eco_diff.py from\n")
        out.write("#   released: %s\n#   new:      %s\n" % (args.old, args.new))
        out.write("# %d changed or new endpoints, %d new cells\n" % (len(changed), len(new_cells)))
        for name, master, pins in sorted(new_cells):
            out.write("eco_cell %s %s {%s}\n" % (tcl_word(name), master, " ".join("{%s}" % item for item in pins)))
        for name, pin, ref in connections:
            if name == "":
                out.write("eco_output %s {%s}\n" % (tcl_word(pin), ref))
            else:
                out.write("eco_connect %s %s {%s}\n" % (tcl_word(name), pin, ref))
    print("eco_diff: %d new cells (%s)" % (len(new_cells), ", ".join("%s %d" % item for item in sorted(kinds.items()))))
    print("eco_diff: %d endpoints rewired" % len(connections))
    for name, pin, ref in connections[:40]:
        print("eco_diff:   %s/%s <- %s" % (name or "port", pin, ref))
    if removed:
        print("eco_diff: %d endpoints of the released netlist are gone, such as %s" % (len(removed), removed[0]))
    print("eco_diff: patch written to %s" % args.out)


if __name__ == "__main__":
    sys.exit(main())
