#!/usr/bin/env python3
"""Floorplan and scan check of a placed partition"""

import argparse
import collections
import fnmatch
import glob
import re
import sys
import tomllib
from pathlib import Path

SUPPLY = {"VDD", "VSS"}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def settings_of(path):
    """The plain 'set name value' lines of a flow settings file."""
    values = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{.*?\}|\S+)\s*$", text, re.M | re.S):
        value = match.group(2)
        values[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return values


def lef_masters(files):
    """{master: (class, width, height)} in microns."""
    masters = {}
    for path in files:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if kind and size:
                masters[name] = (kind.group(1), float(size.group(1)), float(size.group(2)))
    return masters


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not units or not die:
            raise ValueError(f"{path}: no UNITS or DIEAREA")
        self.scale = int(units.group(1))
        self.die = [int(value) / self.scale for value in die.groups()]
        self.components = {}
        for name, master, status, x, y, orient in re.findall(
                r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                self.section(text, "COMPONENTS"), re.M):
            self.components[name] = (master, status, int(x) / self.scale, int(y) / self.scale, orient)
        self.pins = {}
        for block in re.split(r"\n\s*-\s+", self.section(text, "PINS"))[1:]:
            name = block.split()[0]
            layers = set(re.findall(r"\+\s+LAYER\s+(\w+)", block))
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            use = re.search(r"\+\s+USE\s+(\w+)", block)
            self.pins[name] = (layers, place and (int(place.group(1)) / self.scale, int(place.group(2)) / self.scale),
                               use.group(1) if use else "SIGNAL")
        self.nets = {}
        for block in re.split(r"\n\s*-\s+", self.section(text, "NETS"))[1:]:
            name = block.split()[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])
        self.special_layers = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", self.section(text, "SPECIALNETS")))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        return match.group(1) if match else ""


def main():
    parser = argparse.ArgumentParser(description="Hold a placed partition to its floorplan and scan targets.")
    parser.add_argument("--placed", required=True, help="DEF after the chains are stitched")
    parser.add_argument("--unrepaired", required=True, help="DEF of the first placement, before any repair")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="*", default=None, help="LEF files (default build/kit/lef/*.lef)")
    parser.add_argument("--tolerance", type=float, default=0.01, help="utilization tolerance, as a share")
    args = parser.parse_args()

    failures = []

    def check(condition, text):
        print(("ok   " if condition else "FAIL ") + text)
        if not condition:
            failures.append(text)

    lefs = args.lef if args.lef is not None else sorted(glob.glob("build/kit/lef/*.lef"))
    masters = lef_masters(lefs)
    settings = settings_of(args.settings)
    limits = tomllib.loads(Path(args.limits).read_text())
    for path in (args.placed, args.unrepaired):
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: no such file {path}")
    placed, unrepaired = Def(args.placed), Def(args.unrepaired)
    print(f"check_floorplan: {args.placed}, {len(placed.components)} components, {len(placed.pins)} pins")
    unknown = sorted({master for master, *_ in placed.components.values()} - masters.keys())
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {', '.join(unknown[:5])}")

    number = lambda key: float(settings[key])
    sram = settings["sram_master"]
    margin_x, margin_y = number("die_margin_x"), number("die_margin_y")
    west_width = number("sram_width") + number("macro_halo_side")
    band = number("band_rows") * number("row_height")

    # Utilization of the first placement: cells over the core less the macros
    core = (unrepaired.die[0] + margin_x, unrepaired.die[1] + margin_y, unrepaired.die[2] - margin_x, unrepaired.die[3] - margin_y)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = sum(masters[master][1] * masters[master][2] for master, *_ in unrepaired.components.values() if masters[master][0] == "CORE")
    macros = sum(masters[master][1] * masters[master][2] for master, *_ in unrepaired.components.values() if masters[master][0] == "BLOCK")
    share, target = cells / (core_area - macros), number("target_utilization")
    check(abs(share - target) <= args.tolerance,
          f"utilization {100 * share:.2f}% of the core less macros (target {100 * target:.0f}% +- {100 * args.tolerance:.0f})")

    # Macros: four in the west column, from the top R0, MX, R0, MX, pin edges facing the bands
    stack = sorted(((y, name, orient, x) for name, (master, status, x, y, orient) in placed.components.items() if master == sram), reverse=True)
    check(len(stack) == 4, f"{len(stack)} macros of {sram} (4 planned)")
    check([orient for _, _, orient, _ in stack] == ["N", "FS", "N", "FS"],
          "macro orientations from the top: " + " ".join(orient for _, _, orient, _ in stack) + " (N FS N FS planned)")
    check(all(abs(x - core[0]) < 0.01 for *_, x in stack), "macros flush with the core's west edge")
    check(all(status in ("FIXED", "FIRM") for master, status, *_ in placed.components.values() if master == sram), "macros fixed")
    height = number("sram_height")
    if len(stack) == 4:
        gaps = [round(stack[i][0] - stack[i + 1][0] - height, 3) for i in range(3)]
        pair_gap = number("macro_pair_gap")
        check(abs(gaps[0] - band) < 0.01 and abs(gaps[2] - band) < 0.01 and abs(gaps[1] - pair_gap) < 0.01,
              f"bands between pin edges {gaps[0]:.2f} and {gaps[2]:.2f} um ({band:.2f} planned), "
              f"pairs {gaps[1]:.2f} um apart ({pair_gap:.2f} planned)")

    # Keep-outs: no cell inside a macro's halo
    halo_x, halo_y = number("macro_halo_side"), number("macro_halo_pins")
    boxes = [(x - halo_x, y - halo_y, x + masters[sram][1] + halo_x, y + masters[sram][2] + halo_y)
             for y, _, _, x in stack]
    intruders = []
    for name, (master, status, x, y, orient) in placed.components.items():
        kind, width, tall = masters[master]
        if kind != "CORE":
            continue
        for left, bottom, right, top in boxes:
            if x < right - 0.001 and x + width > left + 0.001 and y < top - 0.001 and y + tall > bottom + 0.001:
                intruders.append(name)
    check(not intruders, f"{len(intruders)} cells inside the macros' halos" + (f", such as {intruders[0]}" if intruders else ""))

    # Pins: signal pins on the south edge of the east column, on the planned layers; supplies on TopMetal1
    pin_layers = set(settings["pin_layers"])
    wrong = []
    for name, (layers, place, use) in placed.pins.items():
        if use in ("POWER", "GROUND"):
            if layers != {"TopMetal1"}:
                wrong.append(f"{name} on {sorted(layers)}")
        elif not place or abs(place[1] - placed.die[1]) > 1.0 or place[0] < core[0] + west_width or not layers <= pin_layers:
            wrong.append(f"{name} at {place} on {sorted(layers)}")
    check(not wrong, f"{len(wrong)} pins off the south edge of the east column or off their layers" + (f", such as {wrong[0]}" if wrong else ""))

    # Routing layers: signals and supplies within the specification's top layers
    top_layer, top_supply = limits["routing"]["top_layer"], limits["routing"]["top_supply_layer"]
    low, high = settings["signal_layers"].split("-")
    check(METALS.index(high) <= METALS.index(top_layer), f"signal layers {low} to {high} (top layer {top_layer})")
    check(placed.special_layers and all(METALS.index(layer) <= METALS.index(top_supply) for layer in placed.special_layers),
          f"grid on {', '.join(sorted(placed.special_layers))} (top supply layer {top_supply})")
    pins_high = [name for name, (layers, _, use) in placed.pins.items() if use not in ("POWER", "GROUND")
                 and any(METALS.index(layer) > METALS.index(top_layer) for layer in layers)]
    check(not pins_high, f"{len(pins_high)} signal pins above {top_layer}")

    # Chains: scan_in[i] through every scan flop once to scan_out[i], through buffers and pairs
    # of inverters, which repair may put in
    scan_masters = set(settings["scan_map"][1::2])
    flops = {name for name, (master, *_) in placed.components.items() if master in scan_masters}
    repeaters = {}
    for name, (master, *_) in placed.components.items():
        if re.match(r"sg13g2_(buf|dlygate4sd\d)_\d+$", master):
            repeaters[name] = ("A", "X", 0)
        elif re.match(r"sg13g2_inv_\d+$", master):
            repeaters[name] = ("A", "Y", 1)
    loads, driver_net = collections.defaultdict(list), {}
    for net, pins in placed.nets.items():
        for owner, pin in pins:
            loads[net].append((owner, pin))
            if (owner in repeaters and pin == repeaters[owner][1]) or (owner in flops and pin == "Q"):
                driver_net[(owner, pin)] = net

    def reached(net):
        """Scan data pins and ports that a net reaches through repeaters, each with its inversions."""
        found, todo, seen = [], [(net, 0)], set()
        while todo:
            current, inverted = todo.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            for owner, pin in loads[current]:
                if owner == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin, inverted))
                elif owner in flops and pin == "SCD":
                    found.append((owner, pin, inverted))
                elif owner in repeaters and pin == repeaters[owner][0] and (owner, repeaters[owner][1]) in driver_net:
                    todo.append((driver_net[(owner, repeaters[owner][1])], inverted ^ repeaters[owner][2]))
        return found

    chains = int(settings["scan_chains"])
    port_net = {pin: net for net, pins in placed.nets.items() for owner, pin in pins if owner == "PIN"}
    on_chain, lengths = collections.Counter(), []
    for chain in range(chains):
        net, length, last, broken = port_net.get(f"scan_in[{chain}]"), 0, None, None
        while net is not None:
            hops = reached(net)
            if len(hops) != 1:
                broken = f"{len(hops)} scan data pins after {last or f'scan_in[{chain}]'}"
                break
            owner, pin, inverted = hops[0]
            if inverted:
                broken = f"inverted after {last or f'scan_in[{chain}]'}"
                break
            if owner == "PIN":
                if pin != f"scan_out[{chain}]":
                    broken = f"ends on {pin}"
                break
            on_chain[owner] += 1
            length += 1
            if on_chain[owner] > 1 or length > len(flops):
                broken = f"loops at {owner}"
                break
            last = owner
            net = driver_net.get((owner, "Q"))
        else:
            broken = f"no net from scan_in[{chain}] or after {last}"
        lengths.append(length)
        check(broken is None, f"chain {chain}: scan_in[{chain}] through {length} flops to scan_out[{chain}]" + (f" ({broken})" if broken else ""))
        pattern = " ".join(settings["sync_first_stage"])
        check(last is not None and not fnmatch.fnmatch(last.replace("\\", ""), pattern),
              f"chain {chain} ends on {last}, not a synchronizer's first stage")
    missing = flops - on_chain.keys()
    check(not missing, f"{len(flops) - len(missing)} of {len(flops)} scan flops on the chains" + (f", missing {sorted(missing)[0]}" if missing else ""))
    check(len(lengths) == chains and max(lengths) - min(lengths) <= 1, f"chain lengths {lengths}")

    # Scan enable: every scan flop's SCE reaches back to the scan_en port, not inverted
    sce_net = {owner: net for net, pins in placed.nets.items() for owner, pin in pins if owner in flops and pin == "SCE"}
    enable_nets, todo = set(), [(port_net.get("scan_en"), 0)]
    while todo:
        net, inverted = todo.pop()
        if net is None or (net, inverted) in enable_nets:
            continue
        enable_nets.add((net, inverted))
        todo += [(driver_net[(owner, repeaters[owner][1])], inverted ^ repeaters[owner][2]) for owner, pin in loads[net]
                 if owner in repeaters and pin == repeaters[owner][0] and (owner, repeaters[owner][1]) in driver_net]
    loose = [flop for flop in sorted(flops) if (sce_net.get(flop), 0) not in enable_nets]
    check(not loose, f"{len(flops) - len(loose)} of {len(flops)} scan enables on scan_en" + (f", not {loose[0]}" if loose else ""))

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: all targets met")


if __name__ == "__main__":
    main()
