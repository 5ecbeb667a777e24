#!/usr/bin/env python3
"""Parasitics of the flat timing cases"""

import argparse
import re
from pathlib import Path

# Output pins of the kit cells that the cases use
CELL_OUTPUTS = {"sg13g2_dfrbpq_1": {"Q"}, "sg13g2_inv_1": {"Y"}, "sg13g2_buf_1": {"X"}, "sg13g2_tiehi": {"L_HI"}}
WIRE_PF = 0.002
WIRE_OHM = 40


def modules_of(path):
    """{module: (inputs, outputs, [(master, instance, {pin: net})])} of a plain structural netlist."""
    text = re.sub(r"//.*", "", Path(path).read_text())
    found = {}
    for name, body in re.findall(r"\bmodule\s+(\w+)\s*\([^)]*\)\s*;(.*?)\bendmodule", text, re.S):
        inputs = re.findall(r"^\s*input\s+(\w+)\s*;", body, re.M)
        outputs = re.findall(r"^\s*output\s+(\w+)\s*;", body, re.M)
        instances = []
        for master, instance, pins in re.findall(r"^\s*(\w+)\s+(\w+)\s*\((.*?)\)\s*;", body, re.M | re.S):
            if master in ("input", "output", "wire"):
                continue
            instances.append((master, instance, dict(re.findall(r"\.(\w+)\((\w+)\)", pins))))
        found[name] = (inputs, outputs, instances)
    return found


def main():
    parser = argparse.ArgumentParser(description="Write a lumped SPEF for every net of a case's module.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop", action="append", default=[], help="a net to leave out")
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        modules.update(modules_of(path))
    inputs, outputs, instances = modules[args.design]
    outputs_of = {master: set(ports[1]) for master, ports in modules.items()}
    outputs_of.update(CELL_OUTPUTS)

    drivers, loads = {}, {}
    for port in inputs:
        drivers[port] = (port, "*P", "I")
    for port in outputs:
        loads.setdefault(port, []).append((port, "*P", "O"))
    for master, instance, pins in instances:
        for pin, net in pins.items():
            node = (f"{instance}:{pin}", "*I", "O" if pin in outputs_of[master] else "I")
            if node[2] == "O":
                drivers[net] = node
            else:
                loads.setdefault(net, []).append(node)

    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{args.design}"', '*DIVIDER /', '*DELIMITER :', '*BUS_DELIMITER []',
             '*T_UNIT 1 NS', '*C_UNIT 1 PF', '*R_UNIT 1 OHM', '*L_UNIT 1 HENRY', '']
    for net, driver in drivers.items():
        if net in args.drop:
            continue
        nodes = [driver] + loads.get(net, [])
        lines += [f"*D_NET {net} {WIRE_PF * len(nodes):.4f}", "*CONN"]
        lines += [f"{kind} {name} {direction}" for name, kind, direction in nodes]
        lines += ["*CAP"] + [f"{number} {name} {WIRE_PF}" for number, (name, _, _) in enumerate(nodes, 1)]
        lines += ["*RES"] + [f"{number} {driver[0]} {name} {WIRE_OHM}" for number, (name, _, _) in enumerate(nodes[1:], 1)]
        lines += ["*END", ""]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines))
    print(f"parasitics: {args.design}, {len(drivers) - len(set(args.drop) & set(drivers))} nets in {args.out}")


if __name__ == "__main__":
    main()
