#!/usr/bin/env python3
"""Clock group power by cell role"""

import argparse
import csv
import hashlib
import json
import os
import re
import shlex
import statistics
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.0005
NUMBER = r"[-+0-9.eE]+"
TREE_KINDS = ("buffer", "inverter", "gate")
SINK_KINDS = ("register", "macro", "partition")

# Every line that the layout script writes for this script, by its first word
LINES = {
    "design": re.compile(r"design (\S+) (\d+)$"),
    "port": re.compile(rf"port (\S+) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$"),
    "load": re.compile(rf"load (\S+) (\S+) (\S+) (\S+) (\S+) (buffer|inverter|gate|register|macro|partition|diode|data) "
                       rf"({NUMBER})$"),
    "cell": re.compile(rf"cell (\S+) (\S+) (\S+) (\d+) (\S+) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$"),
    "pin": re.compile(rf"pin (\S+) ({NUMBER}) ({NUMBER})$"),
    "end": re.compile(r"end$"),
}


class Refused(Exception):
    pass


def say(text):
    print(f"clock-power-split: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def read_group(signoff):
    """Members of the sign-off's clock group, as its power step listed them."""
    log = signoff / "power" / "clocks.log"
    if not log.is_file():
        raise Refused(f"no clock group listing {log}")
    members = []
    finished = False
    for number, line in enumerate(log.read_text().splitlines(), 1):
        fields = line.split()
        if line.startswith("GROUP ") and len(fields) == 3:
            if fields[1] == "clock":
                members.append(fields[2])
        elif line.startswith("CLOCK ") and len(fields) == 4:
            continue
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise Refused(f"unparsed line {number} in {log}: {line}")
    if not finished:
        raise Refused(f"{log} has no end line, so its step stopped")
    if not members:
        raise Refused(f"{log} lists no clock group")
    if len(set(members)) != len(members):
        raise Refused(f"{log} lists a clock group member twice")
    return members


def read_power(signoff):
    """The sign-off's power of each instance, in W."""
    table = signoff / "power" / "instances.tsv"
    if not table.is_file():
        raise Refused(f"no instance power {table}")
    with open(table, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != POWER_COLUMNS:
        raise Refused(f"{table} does not begin with the columns {' '.join(POWER_COLUMNS)}")
    power = {}
    for number, row in enumerate(rows[1:], 2):
        try:
            if len(row) != len(POWER_COLUMNS):
                raise ValueError
            power[row[0]] = {"cell": row[1], **{column: float(value) for column, value in zip(POWER_COLUMNS[2:], row[2:])}}
        except ValueError:
            raise Refused(f"unparsed line {number} in {table}: {' '.join(row)}")
    return power


def read_report(signoff, layout_def):
    """The clock group figure and clk_core period, from a report that judged this layout."""
    path = signoff / "report.json"
    if not path.is_file():
        raise Refused(f"no sign-off report {path}")
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    for name in ("clock_power_mw", "period_clk_core_ns"):
        if not isinstance(figures.get(name), (int, float)):
            raise Refused(f"{path} has no figure {name}")
    if layout_def is not None:
        if not layout_def.is_file():
            raise Refused(f"missing input {layout_def}")
        digest = hashlib.sha256(layout_def.read_bytes()).hexdigest()
        # Take the shortest input path of that name, because the report also lists older releases' layouts
        # (the frozen check reads release 1.0's partition)
        judged = sorted((len(Path(name).parts), name) for name in report.get("inputs", {})
                        if Path(name).name == layout_def.name)
        if not judged:
            raise Refused(f"{path} names no input {layout_def.name}")
        if report["inputs"][judged[0][1]] != digest:
            raise Refused(f"{path} judged another {layout_def.name} than {layout_def}")
    return figures["clock_power_mw"], figures["period_clk_core_ns"]


def run_layout(args, log):
    """Walk the clock trees in the layout and return the parsed lines by kind."""
    environment = {
        "CLOCK_ROLES_LIBERTY": " ".join(args.liberty),
        "CLOCK_ROLES_DESIGN": args.design,
        "CLOCK_ROLES_SPEF": args.spef,
        "CLOCK_ROLES_GATE": args.gate,
        "CLOCK_ROLES_PARTITION_PINS": " ".join(args.partition_pin),
        "CLOCK_ROLES_CLOCKS": " ".join(args.clock),
    }
    for path in [args.design, args.spef, *args.liberty]:
        if not Path(path).is_file():
            raise Refused(f"missing input {path}")
    command = shlex.split(args.layout) + ["-log", str(log), args.script]
    result = subprocess.run(command, env={**os.environ, **environment}, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    found = {kind: [] for kind in LINES}
    for line in result.stdout.splitlines():
        if not line.startswith("clock roles: "):
            continue
        text = line[len("clock roles: "):]
        kind = text.split(" ", 1)[0]
        match = LINES[kind].match(text) if kind in LINES else None
        if not match:
            raise Refused(f"unparsed line in {log}: {line}")
        found[kind].append(match.groups())
    if result.returncode != 0 or not found["end"]:
        raise Refused(f"the layout script stopped (exit {result.returncode}); see {log}")
    return found


def build_tree(found):
    cells = {}
    for clock, name, master, depth, parent, x, y, load, pins, wire in found["cell"]:
        cells[plain(name)] = {"clock": clock, "cell": master, "depth": int(depth), "parent": plain(parent),
                              "x": float(x), "y": float(y), "load_pf": float(load), "pins_pf": float(pins),
                              "wire_um": float(wire)}
    loads = defaultdict(list)
    inputs = {}
    for clock, driver, name, master, pin, kind, capacitance in found["load"]:
        loads[plain(driver)].append({"clock": clock, "instance": plain(name), "cell": master, "pin": pin,
                                     "kind": kind})
        inputs[(master, pin)] = float(capacitance)
    return cells, loads, inputs


def ancestors(cells, name):
    parent = cells[name]["parent"]
    while parent != "port":
        yield parent
        parent = cells[parent]["parent"]


def trunk_cone(cells, loads, args):
    """The fan-in cone of the partition clock pins."""
    core = args.clock[0]
    path = set()
    for pin in args.partition_pin:
        instance, terminal = pin.split("/")
        drivers = [driver for driver, sinks in loads.items()
                   if any(sink["instance"] == instance and sink["pin"] == terminal and sink["kind"] == "partition"
                          for sink in sinks)]
        if len(drivers) != 1:
            raise Refused(f"{pin} is reached by {len(drivers)} nets of the clock trees, not by one")
        if drivers[0] == "port" or cells[drivers[0]]["clock"] != core:
            raise Refused(f"{pin} hangs on no tree cell of {core}")
        path.update([drivers[0], *ancestors(cells, drivers[0])])
    return path


def classify(cells, loads, args):
    """One role for each cell of the trees by its place, with whether a clock gate lies above it."""
    core, delayed = args.clock[0], args.delayed_clock
    path = trunk_cone(cells, loads, args)
    roles = {}
    for name, cell in cells.items():
        gated = any(cells[above]["cell"] == args.gate for above in ancestors(cells, name))
        kinds = {sink["kind"] for sink in loads.get(name, [])}
        if cell["cell"] == args.gate:
            role = "gate"
        elif (name.startswith(args.delay_prefix) and cell["clock"] == delayed
              and all(above.startswith(args.delay_prefix) for above in ancestors(cells, name))):
            role = "delay"
        elif name in path:
            role = "path"
        elif kinds & {"register", "macro", "gate"}:
            role = "leaf"
        elif kinds & {"buffer", "inverter"}:
            role = ("gated" if gated else "balancing") if cell["clock"] == core else "distribution"
        else:
            role = "other"
        roles[name] = (role, gated)
    return roles


def row_keys(args):
    """Summary rows in table order: role, clock and title."""
    core, delayed = args.clock[0], args.delayed_clock
    rows = [("gate", "all", f"Clock gates (``{args.gate}``)")]
    rows += [("leaf", clock, "Leaf buffers at registers, macros and gates") for clock in args.clock]
    rows += [("path", core, "Path to the partition clock pins"),
             ("delay", delayed, f"Delay chain at the ``{delayed}`` port"),
             ("balancing", core, "Balancing buffers ahead of the gates and leaves"),
             ("gated", core, "Buffers between a clock gate and its leaves")]
    rows += [("distribution", clock, "Distribution buffers") for clock in args.clock[1:]]
    rows += [("other", "all", "Other cells of the group")]
    return rows


def fit(points):
    """Least squares line through (load, power) points: offset, slope."""
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    spread = sum((x - mean_x) ** 2 for x, _ in points)
    if spread <= 0:
        raise Refused("the reference buffers all carry the same load, so no line can be fitted")
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread
    return mean_y - slope * mean_x, slope


def estimate_trunk(cells, loads, roles, inputs, members, power, args):
    """Power of a designed trunk from the sign-off's own buffers at similar loads."""
    core = args.clock[0]
    ungated = [name for name, cell in cells.items()
               if cell["clock"] == core and roles[name][0] in ("path", "balancing", "leaf") and not roles[name][1]]

    # Wire capacitance per um of the extracted clk_core nets
    long_nets = [cells[name] for name in ungated if cells[name]["wire_um"] >= args.reference_wire]
    if not long_nets:
        raise Refused(f"no ungated {core} net is {args.reference_wire} um or longer")
    wire_per_um = (sum(cell["load_pf"] - cell["pins_pf"] for cell in long_nets)
                   / sum(cell["wire_um"] for cell in long_nets))

    # Power against load for each master
    lines = {}
    for master in sorted({args.port_buffer, *args.repeater}):
        points = [(cells[name]["load_pf"], power[name]["total_w"] * 1e3) for name in ungated
                  if cells[name]["cell"] == master and name in members]
        if len(points) < 3:
            raise Refused(f"only {len(points)} ungated {core} buffers of {master} to take its power from")
        offset, slope = fit(points)
        lines[master] = {"offset": offset, "slope": slope, "count": len(points),
                         "low": min(x for x, _ in points), "high": max(x for x, _ in points)}
        if (master, "A") not in inputs:
            raise Refused(f"no input capacitance of {master}/A in the layout script's lines")

    partition_sinks = [cells[name]["pins_pf"] for name in cells if roles[name][0] == "path"
                       and any(sink["kind"] == "partition" for sink in loads.get(name, []))]
    partition_load = sum(partition_sinks) / len(partition_sinks)

    estimates = []
    for master in args.repeater:
        for count in args.repeaters:
            stages = count + 1
            segment = args.trunk_length / stages
            chain = [args.port_buffer] + count * [master]
            loads = []
            for index, driver in enumerate(chain):
                load = segment * wire_per_um
                if index + 1 < stages:
                    load += inputs[(chain[index + 1], "A")]
                if index >= stages - len(args.partition_pin):
                    load += partition_load
                loads.append(load)
            total = sum(lines[driver]["offset"] + lines[driver]["slope"] * load for driver, load in zip(chain, loads))
            outside = any(load > lines[driver]["high"] or load < lines[driver]["low"]
                          for driver, load in zip(chain, loads))
            estimates.append({"repeaters": count, "cell": master, "segment_um": segment,
                              "load_low_pf": min(loads), "load_high_pf": max(loads), "total_mw": total,
                              "outside": outside})
    return {"wire_per_um": wire_per_um, "nets": len(long_nets), "lines": lines, "partition_load": partition_load,
            "estimates": estimates}


def commit_of(repository):
    head = subprocess.run(["git", "-C", str(repository), "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise Refused("not a git checkout, so the commit can't be named")
    status = subprocess.run(["git", "-C", str(repository), "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True)
    return head.stdout.strip() + (" with local changes" if status.stdout.strip() else "")


def list_table(caption, header, rows, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def write_tsv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="command that runs a layout script")
    parser.add_argument("--script", default="flow/checks/clock_roles.tcl")
    parser.add_argument("--design", required=True, help="the level's final database")
    parser.add_argument("--def", dest="layout_def", help="the DEF written with it, whose digest the report holds")
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--spef", required=True, help="typical corner parasitics of the sign-off")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--run", required=True, help="run record name of the sign-off run")
    parser.add_argument("--clock", nargs="+", default=["clk_core", "clk_axi", "clk_host"],
                        help="clock ports, the one that reaches the partitions first")
    parser.add_argument("--roles", choices=["place", "drive"], default="place",
                        help="place: release 1.2's roles by place in the tree, with the trunk estimate; "
                             "drive: roles by what each cell drives, for either level")
    parser.add_argument("--delayed-clock", nargs="?", const=None, default="clk_axi",
                        help="the clock with a delay chain at its port, none if given without a name")
    parser.add_argument("--delay-prefix", default="clk_axi_delay_")
    parser.add_argument("--gate", default="sg13g2_slgcp_1")
    parser.add_argument("--partition-pin", nargs="*",
                        default=[f"u_anode{index}/clk_core" for index in range(4)])
    parser.add_argument("--port-buffer", default="sg13g2_buf_16")
    parser.add_argument("--repeater", nargs="+", default=["sg13g2_buf_8", "sg13g2_buf_16"])
    parser.add_argument("--repeaters", nargs="+", type=int, default=[8, 9, 10])
    parser.add_argument("--trunk-length", type=float, default=2200.0)
    parser.add_argument("--no-trunk-estimate", action="store_true",
                        help="a layout with a built trunk: split its power by role and estimate no trunk")
    parser.add_argument("--reference-wire", type=float, default=100.0,
                        help="shortest net, in um, whose wire capacitance counts towards the trunk's")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--out", type=Path, help="the table for the documents")
    parser.add_argument("--command", default="make clock-power-split")
    args = parser.parse_args()

    try:
        if (args.roles == "place" or args.delayed_clock is not None) and args.delayed_clock not in args.clock[1:]:
            raise Refused(f"the delayed clock {args.delayed_clock} is not among the other clocks {args.clock[1:]}")
        if args.roles == "place" and not args.partition_pin:
            raise Refused("the split by place needs the partition clock pins")
        say(f"reading the sign-off run {args.run} in {args.signoff}")
        figure, period = read_report(args.signoff, Path(args.layout_def) if args.layout_def else None)
        members = read_group(args.signoff)
        power = read_power(args.signoff)
        missing = [name for name in members if name not in power]
        if missing:
            raise Refused(f"{len(missing)} clock group members have no power row in "
                          f"{args.signoff}/power/instances.tsv: {' '.join(missing[:5])}")
        group_total = sum(power[name]["total_w"] for name in members) * 1e3
        say(f"{len(members)} cells in the clock group, {group_total:.4f} mW against the report's {figure:.4f} mW")

        args.work.mkdir(parents=True, exist_ok=True)
        say(f"walking the clock trees of {args.design}")
        found = run_layout(args, args.work / "clock_roles.log")
        design, count = found["design"][0]
        if int(count) != len(power):
            raise Refused(f"the layout holds {count} instances and the power table {len(power)}, "
                          f"so they are not of one run")
        cells, loads, inputs = build_tree(found)
        say(f"{len(cells)} cells on the trees of {' '.join(args.clock)}")

        # Each member must be a tree cell, and each tree cell that is not a member is named
        unplaced = [name for name in members if name not in cells]
        if unplaced:
            raise Refused(f"{len(unplaced)} clock group members are on no clock tree of the layout: "
                          f"{' '.join(unplaced[:5])}")
        outside = sorted(set(cells) - set(members))
        for name in outside:
            say(f"note: {name} is on the {cells[name]['clock']} tree but not in the clock group")

        if args.roles == "place":
            split_by_place(args, figure, period, members, power, group_total, found, cells, loads, inputs, outside)
        else:
            split_by_drive(args, design, figure, members, power, group_total, cells, loads, outside)
    except Refused as error:
        say(f"FAIL, {error}")
        sys.exit(1)
    say("pass")


def split_by_place(args, figure, period, members, power, group_total, found, cells, loads, inputs, outside):
    roles = classify(cells, loads, args)

    # Sum by role and check against the report
    member_set = set(members)
    summary = defaultdict(lambda: {"cells": 0, "gated": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                                   "total": 0.0, "gated_total": 0.0})
    keys = row_keys(args)
    for name in members:
        role, gated = roles[name]
        clock = "all" if role in ("gate", "other") else cells[name]["clock"]
        if not any(key[:2] == (role, clock) for key in keys):
            raise Refused(f"{name} takes the role {role} on {clock}, which has no row")
        entry = summary[(role, clock)]
        entry["cells"] += 1
        entry["gated"] += gated
        for column in ("internal", "switching", "leakage", "total"):
            entry[column] += power[name][f"{column}_w"] * 1e3
        if gated:
            entry["gated_total"] += power[name]["total_w"] * 1e3
    counted = sum(entry["cells"] for entry in summary.values())
    split_total = sum(entry["total"] for entry in summary.values())
    if counted != len(members):
        raise Refused(f"the roles hold {counted} cells and the group {len(members)}")
    if abs(split_total - figure) > TOLERANCE_MW or abs(group_total - figure) > TOLERANCE_MW:
        raise Refused(f"the roles add up to {split_total:.4f} mW and the group to {group_total:.4f} mW, "
                      f"but the report says {figure:.4f} mW")
    for role, clock, title in keys:
        entry = summary[(role, clock)]
        say(f"{role:12} {clock:8} {entry['cells']:5d} cells {entry['total']:.4f} mW")
    say(f"the roles add up to {split_total:.4f} mW, the report's figure is {figure:.4f} mW")
    others = [name for name in members if roles[name][0] == "other"]

    # Balancing buffers by tree level
    depths = defaultdict(lambda: [0, 0.0])
    for name in members:
        if roles[name][0] == "balancing":
            depths[cells[name]["depth"]][0] += 1
            depths[cells[name]["depth"]][1] += power[name]["total_w"] * 1e3

    # Balancing buffers that drive a single cell carry only delay; the others branch
    chain = {"single": [0, 0.0], "branching": [0, 0.0]}
    for name in members:
        if roles[name][0] == "balancing":
            kind = "single" if len(loads.get(name, [])) == 1 else "branching"
            chain[kind][0] += 1
            chain[kind][1] += power[name]["total_w"] * 1e3
    say(f"balancing buffers: {chain['single'][0]} drive a single cell ({chain['single'][1]:.4f} mW), "
        f"{chain['branching'][0]} branch ({chain['branching'][1]:.4f} mW)")

    trunk = None if args.no_trunk_estimate else estimate_trunk(cells, loads, roles, inputs, member_set, power, args)
    path_cells = [name for name in members if roles[name][0] == "path"]
    path_wire = sum(cells[name]["wire_um"] for name in path_cells)
    path_depth = max(cells[name]["depth"] for name in path_cells)
    port = next(entry for entry in found["port"] if entry[0] == args.clock[0])
    reach = [abs(float(x) - float(port[1])) + abs(float(y) - float(port[2])) for _, x, y in found["pin"]]

    # Tables for the checks
    out_dir = args.work
    write_tsv(out_dir / "instances.tsv",
              ["instance", "cell", "clock", "depth", "role", "below_gate", "load_pf", "wire_um",
               "internal_w", "switching_w", "leakage_w", "total_w"],
              [[name, cells[name]["cell"], cells[name]["clock"], cells[name]["depth"], roles[name][0],
                "yes" if roles[name][1] else "no", f"{cells[name]['load_pf']:.6f}", f"{cells[name]['wire_um']:.3f}",
                *(repr(power[name][f"{column}_w"]) for column in ("internal", "switching", "leakage", "total"))]
               for name in sorted(members, key=lambda name: (cells[name]["clock"], cells[name]["depth"], name))])
    write_tsv(out_dir / "roles.tsv",
              ["role", "clock", "cells", "below_gate", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
               "below_gate_mw", "share_pct"],
              [[role, clock, summary[(role, clock)]["cells"], summary[(role, clock)]["gated"],
                *(f"{summary[(role, clock)][column]:.6f}" for column in ("internal", "switching", "leakage",
                                                                         "total", "gated_total")),
                f"{100 * summary[(role, clock)]['total'] / figure:.2f}"] for role, clock, _ in keys]
              + [["total", "all", counted, sum(entry["gated"] for entry in summary.values()),
                  *(f"{sum(entry[column] for entry in summary.values()):.6f}"
                    for column in ("internal", "switching", "leakage", "total", "gated_total")), "100.00"],
                 ["report", "all", len(members), "", "", "", "", f"{figure:.6f}", "", ""]])
    write_tsv(out_dir / "balancing_depths.tsv", ["depth", "cells", "total_mw"],
              [[depth, depths[depth][0], f"{depths[depth][1]:.6f}"] for depth in sorted(depths)])
    if trunk is not None:
        write_tsv(out_dir / "trunk.tsv",
              ["port_buffer", "repeaters", "repeater", "segment_um", "load_low_pf", "load_high_pf", "total_mw",
               "beyond_reference_loads"],
              [[args.port_buffer, entry["repeaters"], entry["cell"], f"{entry['segment_um']:.1f}",
                f"{entry['load_low_pf']:.4f}", f"{entry['load_high_pf']:.4f}", f"{entry['total_mw']:.4f}",
                "yes" if entry["outside"] else "no"] for entry in trunk["estimates"]])
    say(f"tables written to {out_dir}")

    if args.out:
        write_document(args, figure, period, members, summary, keys, split_total, others, outside, depths,
                       chain, trunk, path_cells, path_wire, path_depth, reach, commit_of(Path.cwd()))
        say(f"wrote {args.out}")


def drive_links(cells, loads):
    """What each tree cell is and what lies below it."""
    kinds = {}
    for entries in loads.values():
        for entry in entries:
            if entry["instance"] in cells and entry["kind"] in TREE_KINDS:
                kinds[entry["instance"]] = entry["kind"]
    fanout = {name: [entry for entry in loads.get(name, []) if entry["kind"] != "diode"] for name in cells}

    # Sum the sinks from the deepest cells up
    below = {name: set() for name in cells}
    free = dict.fromkeys(cells, 0)
    registers = dict.fromkeys(cells, 0)
    gates_below = dict.fromkeys(cells, False)
    for name in sorted(cells, key=lambda name: -cells[name]["depth"]):
        for entry in fanout[name]:
            child = entry["instance"]
            if entry["kind"] in SINK_KINDS:
                below[name].add(entry["kind"])
                free[name] += 1
                registers[name] += entry["kind"] == "register"
            elif entry["kind"] in TREE_KINDS:
                below[name] |= below[child]
                registers[name] += registers[child]
                gates_below[name] |= kinds[child] == "gate" or gates_below[child]
                free[name] += 0 if kinds[child] == "gate" else free[child]
    return kinds, fanout, below, free, registers, gates_below


def chain_from(start, kinds, fanout):
    """A cell and the single-drive cells after it, up to the first one that drives two or more loads."""
    chain = [start]
    while kinds[chain[-1]] != "gate" and len(fanout[chain[-1]]) == 1:
        load = fanout[chain[-1]][0]
        if load["kind"] not in ("buffer", "inverter"):
            break
        chain.append(load["instance"])
    return chain


def drive_roles(cells, loads, args):
    """One role for each cell of the trees by what it drives: (role, row, below a gate, place below)."""
    kinds, fanout, below, free, registers, gates_below = drive_links(cells, loads)
    if set(kinds) != set(cells):
        raise Refused(f"{len(set(cells) - set(kinds))} tree cells are no load of the walk, so their kind is unknown")
    trunk = trunk_cone(cells, loads, args) if args.partition_pin else set()

    # Port chains, the delay chain at its port, and the taps of the local trees on the trunk
    port_chains, delay_chain, tap_chain = {}, set(), set()
    for clock in args.clock:
        first = [entry for entry in loads.get("port", []) if entry["clock"] == clock and entry["kind"] != "diode"]
        if len(first) == 1 and first[0]["kind"] in ("buffer", "inverter"):
            chain = chain_from(first[0]["instance"], kinds, fanout)
            port_chains[clock] = chain
            if clock == args.delayed_clock:
                delay_chain.update(name for name in chain if name.startswith(args.delay_prefix))
    port_chain = set().union(*port_chains.values())
    for name, cell in cells.items():
        if name not in trunk and cell["parent"] in trunk:
            tap_chain.update(chain_from(name, kinds, fanout))

    roles = {}
    for name, cell in cells.items():
        gated = any(cells[above]["cell"] == args.gate for above in ancestors(cells, name))
        place = ""
        if cell["cell"] == args.gate:
            role, row = "gate", "gate"
        elif name in trunk:
            role, row = "root", "trunk"
        elif name in delay_chain:
            role, row = "root", "chain"
        elif name in tap_chain:
            role, row = "root", "tap"
        elif name in port_chain:
            role, row = "root", "port"
        elif below[name] == {"macro"}:
            role, row = "sram", "sram"
        elif kinds[name] == "buffer" and len(fanout[name]) == 1 and fanout[name][0]["kind"] in TREE_KINDS:
            role = "delay"
            if not gated and gates_below[name]:
                row, place = "gates", "gated branches only" if free[name] == 0 else "gated branches and free sinks"
            else:
                row, place = "elsewhere", "below a gate" if gated else "free sinks only"
        elif kinds[name] == "buffer":
            role, row = "distributing", "distributing"
        else:
            role, row = "other", "other"
        roles[name] = (role, row, gated, place)
    on_trunk = [clock for clock, chain in port_chains.items() if set(chain) <= trunk]
    return roles, fanout, registers, on_trunk


def drive_rows(args):
    """Table rows in order of precedence: role, row and title."""
    rows = [("gate", "gate", f"Clock gates (``{args.gate}``)"),
            ("root", "port", "Port buffer and root")]
    if args.partition_pin:
        rows.append(("root", "trunk", "Trunk to the partition clock pins"))
    if args.delayed_clock is not None:
        rows.append(("root", "chain", f"Delay chain at the ``{args.delayed_clock}`` port"))
    if args.partition_pin:
        rows.append(("root", "tap", "Taps and roots of the local trees"))
    rows += [("sram", "sram", "SRAM clock branches"),
             ("delay", "gates", "Delay-only buffers between the root and the gates"),
             ("delay", "elsewhere", "Delay-only buffers elsewhere"),
             ("distributing", "distributing", "Distributing buffers"),
             ("other", "other", "Other cells")]
    return rows


DELAY_PLACES = ["gated branches only", "gated branches and free sinks", "below a gate", "free sinks only"]


def split_by_drive(args, design, figure, members, power, group_total, cells, loads, outside):
    roles, fanout, registers, on_trunk = drive_roles(cells, loads, args)
    rows = drive_rows(args)
    titles = {(role, row): title for role, row, title in rows}
    columns = ("internal", "switching", "leakage", "total")

    # Sum by role and clock and check against the report
    summary = defaultdict(lambda: {"cells": 0, "gated": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                                   "total": 0.0, "gated_total": 0.0})
    for name in members:
        role, row, gated, _ = roles[name]
        if (role, row) not in titles:
            raise Refused(f"{name} takes the role {role} {row}, which has no row")
        entry = summary[(role, row, cells[name]["clock"])]
        entry["cells"] += 1
        entry["gated"] += gated
        for column in columns:
            entry[column] += power[name][f"{column}_w"] * 1e3
        if gated:
            entry["gated_total"] += power[name]["total_w"] * 1e3
    counted = sum(entry["cells"] for entry in summary.values())
    split_total = sum(entry["total"] for entry in summary.values())
    if counted != len(members):
        raise Refused(f"the roles hold {counted} cells and the group {len(members)}")
    if abs(split_total - figure) > TOLERANCE_MW or abs(group_total - figure) > TOLERANCE_MW:
        raise Refused(f"the roles add up to {split_total:.4f} mW and the group to {group_total:.4f} mW, "
                      f"but the report says {figure:.4f} mW")

    # Keep a row for each clock that has cells in it, and one empty row for a role that has none
    keys = []
    for role, row, _ in rows:
        found = [(role, row, clock) for clock in args.clock if summary[(role, row, clock)]["cells"]]
        keys += found or [(role, row, "")]
    for role, row, clock in keys:
        entry = summary[(role, row, clock)]
        say(f"{role:12} {row:12} {clock or '-':8} {entry['cells']:5d} cells {entry['total']:.4f} mW")
    say(f"the roles add up to {split_total:.4f} mW, the report's figure is {figure:.4f} mW")

    # Delay-only buffers by place and by level
    delay = [name for name in members if roles[name][0] == "delay"]
    places = {place: [0, 0.0] for place in DELAY_PLACES}
    levels = defaultdict(lambda: {"gates": 0, "elsewhere": 0, "total": 0.0})
    for name in delay:
        places[roles[name][3]][0] += 1
        places[roles[name][3]][1] += power[name]["total_w"] * 1e3
        level = levels[(cells[name]["clock"], cells[name]["depth"])]
        level[roles[name][1]] += 1
        level["total"] += power[name]["total_w"] * 1e3
    between = sum(1 for name in delay if roles[name][1] == "gates")
    say(f"delay-only buffers: {len(delay)} ({sum(value[1] for value in places.values()):.4f} mW), "
        f"{between} between the root and the gates")

    # Sinks, levels and clock gates of each tree
    structure = {}
    for clock in args.clock:
        sinks = defaultdict(list)
        for driver, entries in loads.items():
            for entry in entries:
                if entry["clock"] != clock or entry["kind"] not in SINK_KINDS:
                    continue
                if driver == "port":
                    level, gated = 0, False
                else:
                    level = cells[driver]["depth"]
                    gated = cells[driver]["cell"] == args.gate or roles[driver][2]
                sinks[entry["kind"], gated].append(level)
        gates = sorted((registers[name], name) for name, cell in cells.items()
                       if cell["clock"] == clock and cell["cell"] == args.gate)
        nested = sum(1 for name, cell in cells.items()
                     if cell["clock"] == clock and cell["cell"] == args.gate and roles[name][2])
        structure[clock] = {"sinks": sinks, "gates": gates, "nested": nested}
        registers_all = sinks["register", False] + sinks["register", True]
        if not registers_all:
            raise Refused(f"the {clock} tree reaches no register")
        say(f"{clock}: {len(registers_all)} registers, {len(sinks['register', False])} free, levels "
            f"{min(registers_all, default=0)} to {max(registers_all, default=0)}, {len(gates)} clock gates")

    # Tables for the checks
    write_tsv(args.work / "instances.tsv",
              ["instance", "cell", "clock", "depth", "role", "row", "below_gate", "delay_place", "loads",
               "registers_below", "internal_w", "switching_w", "leakage_w", "total_w"],
              [[name, cells[name]["cell"], cells[name]["clock"], cells[name]["depth"], roles[name][0], roles[name][1],
                "yes" if roles[name][2] else "no", roles[name][3] or "-", len(fanout[name]), registers[name],
                *(repr(power[name][f"{column}_w"]) for column in columns)]
               for name in sorted(members, key=lambda name: (cells[name]["clock"], cells[name]["depth"], name))])
    write_tsv(args.work / "roles.tsv",
              ["role", "row", "clock", "cells", "below_gate", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
               "below_gate_mw", "share_pct"],
              [[*key[:2], key[2] or "-", summary[key]["cells"], summary[key]["gated"],
                *(f"{summary[key][column]:.6f}" for column in (*columns, "gated_total")),
                f"{100 * summary[key]['total'] / figure:.2f}"] for key in keys]
              + [["total", "-", "-", counted, sum(entry["gated"] for entry in summary.values()),
                  *(f"{sum(entry[column] for entry in summary.values()):.6f}" for column in (*columns, "gated_total")),
                  "100.00"],
                 ["report", "-", "-", len(members), "", "", "", "", f"{figure:.6f}", "", ""]])
    write_tsv(args.work / "delay_levels.tsv", ["clock", "depth", "between_root_and_gates", "elsewhere", "total_mw"],
              [[clock, depth, level["gates"], level["elsewhere"], f"{level['total']:.6f}"]
               for (clock, depth), level in sorted(levels.items(), key=lambda item: (args.clock.index(item[0][0]),
                                                                                     item[0][1]))])
    write_tsv(args.work / "gates.tsv", ["instance", "clock", "depth", "below_gate", "registers_below"],
              [[name, cells[name]["clock"], cells[name]["depth"], "yes" if roles[name][2] else "no", count]
               for clock in args.clock for count, name in structure[clock]["gates"]])
    say(f"tables written to {args.work}")

    if args.out:
        write_drive_document(args, design, figure, members, summary, keys, titles, roles, on_trunk, outside, places,
                             levels, structure, power, commit_of(Path.cwd()))
        say(f"wrote {args.out}")


def level_range(levels):
    if not levels:
        return "none"
    return f"{min(levels)}" if min(levels) == max(levels) else f"{min(levels)} to {max(levels)}"


def gate_bins(counts):
    """Registers below each gate in bins of powers of two."""
    bins = defaultdict(int)
    for count in counts:
        low = 0 if count == 0 else 1 << (count.bit_length() - 1)
        bins[low] += 1
    return bins


def write_drive_document(args, design, figure, members, summary, keys, titles, roles, on_trunk, outside, places,
                         levels, structure, power, commit):
    several = len(args.clock) > 1
    core = args.clock[0]
    lines = [f".. Generated by scripts/clock_power_split.py: {args.command}",
             f"   Commit {commit}. From the instance power and clock group of sign-off run {args.run}",
             f"   ({args.signoff}) and its layout {args.design}. Do not edit.", ""]

    names = [f"``{clock}``" for clock in args.clock]
    trees = " and ".join([", ".join(names[:-1]), names[-1]] if several else names)
    lines += [f"The sign-off run {args.run} reports {figure:.3f} mW in the clock group of ``{design}``, at the "
              f"typical corner in the functional mode. The group holds the {len(members)} cells whose outputs carry "
              f"a clock, on the {'trees' if several else 'tree'} of {trees}. Each cell takes the first of these roles "
              "that fits its connections in the layout:", ""]
    root = ("The port buffer and root are the cells from the clock port down to the first cell that drives two or "
            "more loads.")
    if args.partition_pin:
        root += (" The trunk (the fan-in cone of the partition clock pins) takes a row of its own, and so do the "
                 "cells from each tap on the trunk down to the first branching cell of its local tree.")
        if on_trunk:
            root += (f" The port buffer and root of {' and '.join(f'``{clock}``' for clock in on_trunk)} lie on the "
                     "trunk and are counted there.")
    if args.delayed_clock is not None:
        root += (f" The ``{args.delay_prefix}*`` cells at the ``{args.delayed_clock}`` port are the delay chain, "
                 "also in a row of their own.")
    lines += [f"#. Clock gates are the ``{args.gate}`` cells.", f"#. {root}",
              "#. An SRAM clock branch is a cell whose sinks are all clock pins of SRAM macros.",
              "#. A delay-only buffer drives exactly one load, and that load is a buffer, an inverter or a clock gate. "
              "It lies between the root and the gates when no gate lies above it and at least one below it.",
              "#. A distributing buffer is any other buffer. It branches or drives sinks.",
              "#. Any other cell (an inverter, for example) is counted as other.", "",
              "Antenna diodes do not count as loads. A cell below a clock gate runs at the gate's activity, so those "
              "cells are counted apart. Note that a cell takes the first role that fits, so you will find a "
              "single-drive buffer of a port chain under the root and not among the delay-only buffers.", ""]

    # Power by role
    header = ["Role", *(["Clock"] if several else []), "Cells", "Cells below a gate", "Internal", "Switching",
              "Total", "Total below a gate", "Share %"]
    rows = []
    for role, row, clock in keys:
        entry = summary[(role, row, clock)]
        rows.append([titles[(role, row)], *([f"``{clock}``" if clock else "all"] if several else []),
                     entry["cells"], entry["gated"], f"{entry['internal']:.3f}", f"{entry['switching']:.3f}",
                     f"{entry['total']:.3f}", f"{entry['gated_total']:.3f}", f"{100 * entry['total'] / figure:.1f}"])
    rows.append(["Total", *([""] if several else []), sum(entry["cells"] for entry in summary.values()),
                 sum(entry["gated"] for entry in summary.values()),
                 *(f"{sum(entry[column] for entry in summary.values()):.3f}"
                   for column in ("internal", "switching", "total", "gated_total")), "100.0"])
    lines += list_table(f"Clock group power by role in mW, run {args.run}", header, rows)
    leakage = max(entry["leakage"] for entry in summary.values())
    lines += [f"The roles add up to the report's ``clock_power_mw`` of {figure:.4f} mW within {TOLERANCE_MW} mW, "
              "and the check fails otherwise, also when a member of the group has no power row or lies on no "
              "clock tree of the layout. "
              + ("Leakage is under 1 uW in every row and is only in the total." if leakage < 1e-3
                 else "Leakage is only in the total.")]
    if outside:
        lines += ["", "Tree cells outside the group: " + ", ".join(f"``{name}``" for name in outside) + "."]
    lines += [""]

    # Delay-only buffers
    delay = [name for name in members if roles[name][0] == "delay"]
    delay_total = sum(power[name]["total_w"] for name in delay) * 1e3
    between = [name for name in delay if roles[name][1] == "gates"]
    lines += ["Delay-only buffers", "^^^^^^^^^^^^^^^^^^", "",
              f"The {len(delay)} delay-only buffers take {delay_total:.3f} mW, and {len(between)} of them lie between "
              f"the root and the gates ({sum(power[name]['total_w'] for name in between) * 1e3:.3f} mW). "
              "A free sink is a register or macro clock pin with no clock gate above it.", ""]
    place_titles = {"gated branches only": "Between the root and the gates, only gated branches below",
                    "gated branches and free sinks": "Between the root and the gates, gated branches and free sinks "
                                                     "below",
                    "below a gate": "Below a gate", "free sinks only": "Elsewhere, only free sinks below"}
    lines += list_table(f"Delay-only buffers by place, run {args.run}", ["Place", "Cells", "Total mW"],
                        [[place_titles[place], places[place][0], f"{places[place][1]:.3f}"] for place in DELAY_PLACES]
                        + [["Total", len(delay), f"{delay_total:.3f}"]])
    lines += ["The level counts the cells from the clock port, whose first buffer is level 1.", ""]
    ordered = sorted(levels.items(), key=lambda item: (args.clock.index(item[0][0]), item[0][1]))
    lines += list_table(f"Delay-only buffers by level, run {args.run}",
                        [*(["Clock"] if several else []), "Level", "Between the root and the gates", "Elsewhere",
                         "Total mW"],
                        [[*([f"``{clock}``"] if several else []), depth, level["gates"], level["elsewhere"],
                          f"{level['total']:.4f}"] for (clock, depth), level in ordered])

    # Levels, sinks and gates of each tree
    lines += ["Clock tree structure", "^^^^^^^^^^^^^^^^^^^^", "",
              "A sink's level is that of the cell that drives its clock pin, so it counts every buffer and gate "
              "from the port. A register is free when no clock gate lies above it.", ""]
    figures = []
    for clock in args.clock:
        sinks, gates = structure[clock]["sinks"], structure[clock]["gates"]
        registers = sinks["register", False] + sinks["register", True]
        counts = [count for count, _ in gates]
        figures.append({
            "Registers": len(registers),
            "Free registers": len(sinks["register", False]),
            "Levels of the registers": level_range(registers),
            "Levels of the free registers": level_range(sinks["register", False]),
            "Levels of the gated registers": level_range(sinks["register", True]),
            "SRAM clock pins (below a gate)": f"{len(sinks['macro', False]) + len(sinks['macro', True])} "
                                              f"({len(sinks['macro', True])})",
            "Levels of the SRAM clock pins": level_range(sinks["macro", False] + sinks["macro", True]),
            **({"Partition clock pins": len(sinks["partition", False]) + len(sinks["partition", True]),
                "Levels of the partition clock pins": level_range(sinks["partition", False]
                                                                  + sinks["partition", True])}
               if args.partition_pin else {}),
            "Clock gates": len(gates),
            "Clock gates below another gate": structure[clock]["nested"],
            "Registers below a gate, least, median, most":
                f"{min(counts)}, {statistics.median(counts):g}, {max(counts)}" if counts else "none",
        })
    lines += list_table(f"Clock {'trees' if several else 'tree'}, run {args.run}",
                        ["Figure", *(f"``{clock}``" for clock in args.clock)],
                        [[name, *(entry[name] for entry in figures)] for name in figures[0]])

    bins = {clock: gate_bins(count for count, _ in structure[clock]["gates"]) for clock in args.clock}
    lows = sorted(set().union(*bins.values()))
    lines += list_table(f"Clock gates by the registers below them, run {args.run}",
                        ["Registers below the gate", *(f"``{clock}`` gates" for clock in args.clock)],
                        [[f"{low}" if low < 2 else f"{low} to {2 * low - 1}",
                          *(bins[clock][low] for clock in args.clock)] for low in lows])
    counts = [count for count, _ in structure[core]["gates"]]
    if counts:
        common = statistics.mode(counts)
        lines += [f"The most common count on ``{core}`` is {common} registers, below {counts.count(common)} of its "
                  f"{len(counts)} gates.", ""]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines).rstrip() + "\n")


def write_document(args, figure, period, members, summary, keys, split_total, others, outside, depths, chain, trunk,
                   path_cells, path_wire, path_depth, reach, commit):
    core = args.clock[0]
    lines = [f".. Generated by scripts/clock_power_split.py: {args.command}",
             f"   Commit {commit}. From the instance power and clock group of sign-off run {args.run}",
             f"   ({args.signoff}) and its layout {args.design}. Do not edit.", ""]

    lines += [f"The sign-off run {args.run} reports {figure:.3f} mW in the clock group of the top, at the typical "
              f"corner in the functional mode. The group holds the {len(members)} cells whose outputs carry a clock. "
              "Each cell is given one role from its connections in the layout, in this order: clock gate, the "
              f"delay chain at the ``{args.delayed_clock}`` port, the fan-in cone of the partition clock pins, "
              "leaf buffer (it drives a clock pin of a register, macro or clock gate), and the remaining buffers of "
              "each tree. A buffer below a clock gate runs at the gate's activity, so those are counted apart.", ""]

    rows = []
    for role, clock, title in keys:
        entry = summary[(role, clock)]
        rows.append([title, "all" if clock == "all" else f"``{clock}``", entry["cells"], entry["gated"],
                     f"{entry['internal']:.3f}", f"{entry['switching']:.3f}", f"{entry['total']:.3f}",
                     f"{entry['gated_total']:.3f}", f"{100 * entry['total'] / figure:.1f}"])
    rows.append(["Total", "", sum(entry["cells"] for entry in summary.values()),
                 sum(entry["gated"] for entry in summary.values()),
                 *(f"{sum(entry[column] for entry in summary.values()):.3f}"
                   for column in ("internal", "switching", "total", "gated_total")), "100.0"])
    lines += list_table(f"Clock group power by role in mW, run {args.run}",
                        ["Role", "Clock", "Cells", "Cells below a gate", "Internal", "Switching", "Total",
                         "Total below a gate", "Share %"], rows)
    lines += [f"The roles add up to the report's ``clock_power_mw`` of {figure:.4f} mW within {TOLERANCE_MW} mW, "
              "and the check fails otherwise, also when a member of the group has no power row or lies on no "
              "clock tree of the layout. Leakage is under 1 uW in every role and is only in the total."]
    if others:
        lines += ["", "Other cells of the group: " + ", ".join(f"``{name}``" for name in others) + "."]
    if outside:
        lines += ["", "Tree cells outside the group: " + ", ".join(f"``{name}``" for name in outside) + "."]
    lines += [""]

    lines += ["Balancing buffers by tree level", "^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^", "",
              f"The level counts the cells from the ``{core}`` port, whose first buffer is level 1. The partition "
              f"clock pins hang on level {path_depth}.", ""]
    lines += list_table(f"Balancing buffers of ``{core}`` by level, run {args.run}", ["Level", "Cells", "Total mW"],
                        [[depth, depths[depth][0], f"{depths[depth][1]:.4f}"] for depth in sorted(depths)])
    lines += [f"Of these, {chain['single'][0]} drive a single cell and carry only delay "
              f"({chain['single'][1]:.3f} mW), and {chain['branching'][0]} branch to two or more "
              f"({chain['branching'][1]:.3f} mW).", ""]

    if trunk is not None:
        period_mhz = 1e3 / period
        path_power = summary[("path", core)]["total"]
        lines += ["Designed trunk", "^^^^^^^^^^^^^^", "",
                  f"A trunk would carry ``{core}`` from a port buffer (``{args.port_buffer}``) through a row of "
                  f"repeaters over about {args.trunk_length:.0f} um of Metal4 and Metal5 to the four partition clock "
                  f"pins, which lie {min(reach):.0f} to {max(reach):.0f} um (Manhattan) from the port. Today that path "
                  f"holds {len(path_cells)} cells, {path_wire:.0f} um of routed wire and {path_power:.3f} mW.", "",
                  "The estimate splits the wire into equal segments, one for each driver. A driver's load is its "
                  "segment's wire, the next repeater's input and, on each of the last four drivers, one partition clock "
                  f"pin with its antenna diode ({trunk['partition_load'] * 1e3:.1f} fF). The wire takes "
                  f"{trunk['wire_per_um'] * 1e3:.3f} fF/um, the extracted wire capacitance per um of the "
                  f"{trunk['nets']} ungated ``{core}`` tree nets of {args.reference_wire:.0f} um or more in this run. "
                  "A driver's power is read off a straight line of total power against load, fitted to the sign-off's "
                  f"own ungated ``{core}`` buffers of the same cell. They run at the same {period:.3f} ns period "
                  f"({period_mhz:.0f} MHz), so no scaling is needed.", ""]
        lines += list_table(f"Reference buffers, typical corner, run {args.run}",
                            ["Cell", "Buffers", "Load range pF", "Power at no load mW", "Slope mW/pF"],
                            [[f"``{master}``", line["count"], f"{line['low']:.4f} to {line['high']:.4f}",
                              f"{line['offset']:.4f}", f"{line['slope']:.3f}"]
                             for master, line in trunk["lines"].items()])
        lines += list_table(f"Estimated trunk power in mW, ``{args.port_buffer}`` at the port",
                            ["Repeaters", "Cell", "Segment um", "Driver load pF", "Total mW", "Within reference loads"],
                            [[entry["repeaters"], f"``{entry['cell']}``", f"{entry['segment_um']:.0f}",
                              f"{entry['load_low_pf']:.4f} to {entry['load_high_pf']:.4f}", f"{entry['total_mw']:.3f}",
                              "no" if entry["outside"] else "yes"] for entry in trunk["estimates"]])
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    main()
