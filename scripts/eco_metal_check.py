#!/usr/bin/env python3
"""Metal-only patch check: release 1.1's final netlist with the patch against the new synthesis.

The patch's gates are added to the released final netlist and its loads moved, then the data input of
every register in the patch's scope is simulated in both netlists under the same random patterns of
the registers, ports and blocks, which keep their names. An input whose value differs, or that one
netlist lacks, fails the check. Outside the scope the two netlists differ in how the SRAM wrappers are
kept, so equivalence checking, not this script, compares the whole design.
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_diff  # noqa: E402

KINDS = {
    "and2": ("sg13g2_and2_1", "X"), "or2": ("sg13g2_or2_1", "X"), "nand2": ("sg13g2_nand2_1", "Y"),
    "nor2": ("sg13g2_nor2_1", "Y"), "xor2": ("sg13g2_xor2_1", "X"), "mux2": ("sg13g2_mux2_1", "X"),
    "inv": ("sg13g2_inv_1", "Y"), "buf": ("sg13g2_buf_1", "X"),
}
NET_PREFIX = "eco12_"


def tcl_words(text):
    """Words of a Tcl list, braces kept as nesting"""
    words, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
            else:
                words.append(current)
                current = ""
        elif char.isspace() and not depth:
            if current:
                words.append(current)
                current = ""
        else:
            current += char
    if depth:
        raise SystemExit("eco_metal_check: FAIL, unbalanced braces in %r" % text)
    if current:
        words.append(current)
    return words


def read_patch(path):
    gates = []
    text = Path(path).read_text().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = tcl_words(line)
        if words[0] != "metal_gate" or len(words) != 5:
            raise SystemExit("eco_metal_check: FAIL, line %d of %s is not a metal_gate entry" % (number, path))
        _, name, kind, inputs, loads = words
        if kind not in KINDS:
            raise SystemExit("eco_metal_check: FAIL, gate %s has unknown kind %s" % (name, kind))
        pairs = tcl_words(inputs)
        gates.append({"name": name, "kind": kind, "inputs": dict(zip(pairs[0::2], pairs[1::2])),
                      "loads": [tcl_words(load) for load in tcl_words(loads)]})
    return gates


def net_of(reference):
    return NET_PREFIX + reference[1:] if reference.startswith("@") else reference


def patched_reader(gates):
    original = eco_diff.read_netlist

    def read(path, top):
        module_ports, instances = original(path, top)
        nets = set()
        for master, pins in instances.values():
            for net in pins.values():
                nets.update(net if isinstance(net, list) else [net])
        names = set(gate["name"] for gate in gates)
        for gate in gates:
            master, output = KINDS[gate["kind"]]
            pins = {}
            for pin, reference in gate["inputs"].items():
                if reference.startswith("@") and reference[1:] not in names:
                    raise SystemExit("eco_metal_check: FAIL, gate %s reads unknown gate %s" % (gate["name"], reference))
                if not reference.startswith("@") and reference not in nets:
                    raise SystemExit("eco_metal_check: FAIL, gate %s reads net %s, which the netlist lacks"
                                     % (gate["name"], reference))
                pins[pin] = net_of(reference)
            pins[output] = NET_PREFIX + gate["name"]
            instances["patch/" + gate["name"]] = (master, pins)
            for instance, pin in gate["loads"]:
                if instance not in instances or pin not in instances[instance][1]:
                    raise SystemExit("eco_metal_check: FAIL, gate %s loads %s/%s, which the netlist lacks"
                                     % (gate["name"], instance, pin))
                old = instances[instance][1][pin]
                if old not in [net_of(reference) for reference in gate["inputs"].values()] and not any(
                        old in [net_of(reference) for reference in other["inputs"].values()] for other in gates):
                    print("eco_metal_check: note, %s/%s leaves net %s, which no gate of the patch reads"
                          % (instance, pin, old))
                instances[instance][1][pin] = NET_PREFIX + gate["name"]
        return module_ports, instances

    return read


def compared_inputs(design, scope):
    """Data inputs of the registers whose names begin with the scope"""
    found = {}
    for (name, pin), net in design.endpoints().items():
        if pin != "D" or not name.startswith(scope):
            continue
        cell = design.cells.get(design.instances[name][0], {})
        if any(function in ("IQ", "IQN") for function in cell.get("functions", {}).values()):
            found[(name, pin)] = net
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--final", required=True, help="release 1.1's final netlist")
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scope", required=True, help="instance name prefix of the registers compared")
    args = parser.parse_args()

    cells = eco_diff.read_liberty_pins(args.liberty)
    gates = read_patch(args.patch)
    print("eco_metal_check: %d gates in %s" % (len(gates), args.patch))
    new = eco_diff.Design(args.new, args.top, cells)
    print("eco_metal_check: new synthesis read, %d instances" % len(new.instances))
    eco_diff.read_netlist = patched_reader(gates)
    patched = eco_diff.Design(args.final, args.top, cells)
    print("eco_metal_check: patched final netlist read, %d instances" % len(patched.instances))

    new_inputs = compared_inputs(new, args.scope)
    patched_inputs = compared_inputs(patched, args.scope)
    missing = sorted(set(new_inputs) - set(patched_inputs))
    differing = []
    for key in sorted(set(new_inputs) & set(patched_inputs)):
        if new.signature[new_inputs[key]] != patched.signature[patched_inputs[key]]:
            differing.append(key)
    print("eco_metal_check: %d inputs compared, %d differ, %d missing from the patched netlist"
          % (len(new_inputs), len(differing), len(missing)))
    for name, pin in differing[:20]:
        print("eco_metal_check: differs %s/%s" % (name, pin))
    for name, pin in missing[:20]:
        print("eco_metal_check: missing %s/%s" % (name, pin))
    if differing or missing or not new_inputs:
        print("eco_metal_check: FAIL")
        return 1
    print("eco_metal_check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
