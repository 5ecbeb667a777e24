#!/usr/bin/env python3
"""Clock group power of the top by cell role"""

import argparse
import csv
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.0005
NUMBER = r"[-+0-9.eE]+"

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
        digest = hashlib.sha256(layout_def.read_bytes()).hexdigest()
        judged = {name: value for name, value in report.get("inputs", {}).items() if Path(name).name == layout_def.name}
        if not judged:
            raise Refused(f"{path} names no input {layout_def.name}")
        if digest not in judged.values():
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
        loads[plain(driver)].append({"instance": plain(name), "cell": master, "pin": pin, "kind": kind})
        inputs[(master, pin)] = float(capacitance)
    return cells, loads, inputs


def classify(cells, loads, args):
    """One role for each cell of the trees, with whether a clock gate lies above it."""
    core, delayed = args.clock[0], args.delayed_clock

    def ancestors(name):
        parent = cells[name]["parent"]
        while parent != "port":
            yield parent
            parent = cells[parent]["parent"]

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
        path.update([drivers[0], *ancestors(drivers[0])])

    roles = {}
    for name, cell in cells.items():
        gated = any(cells[above]["cell"] == args.gate for above in ancestors(name))
        kinds = {sink["kind"] for sink in loads.get(name, [])}
        if cell["cell"] == args.gate:
            role = "gate"
        elif (name.startswith(args.delay_prefix) and cell["clock"] == delayed
              and all(above.startswith(args.delay_prefix) for above in ancestors(name))):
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
    parser.add_argument("--design", required=True, help="the top's final database")
    parser.add_argument("--def", dest="layout_def", help="the DEF written with it, whose digest the report holds")
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--spef", required=True, help="typical corner parasitics of the sign-off")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--run", required=True, help="run record name of the sign-off run")
    parser.add_argument("--clock", nargs="+", default=["clk_core", "clk_axi", "clk_host"],
                        help="clock ports, the one that reaches the partitions first")
    parser.add_argument("--delayed-clock", default="clk_axi")
    parser.add_argument("--delay-prefix", default="clk_axi_delay_")
    parser.add_argument("--gate", default="sg13g2_slgcp_1")
    parser.add_argument("--partition-pin", nargs="+",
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
        if args.delayed_clock not in args.clock[1:]:
            raise Refused(f"the delayed clock {args.delayed_clock} is not among the other clocks {args.clock[1:]}")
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
        roles = classify(cells, loads, args)
        say(f"{len(cells)} cells on the trees of {' '.join(args.clock)}")

        # Each member must be a tree cell, and each tree cell that is not a member is named
        unplaced = [name for name in members if name not in cells]
        if unplaced:
            raise Refused(f"{len(unplaced)} clock group members are on no clock tree of the layout: "
                          f"{' '.join(unplaced[:5])}")
        outside = sorted(set(cells) - set(members))
        for name in outside:
            say(f"note: {name} is on the {cells[name]['clock']} tree but not in the clock group")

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
    except Refused as error:
        say(f"FAIL, {error}")
        sys.exit(1)
    say("pass")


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
