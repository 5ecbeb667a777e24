#!/usr/bin/env python3
"""Placed instances of a level by class"""

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

FACTS = {"block", "buffer", "at_port", "tree_buffer", "tree_gate", "unused", "spare_tie", "open_tie"}
TOLERANCE_UM2 = 0.5

# Every line that the layout script writes for this script, by its first word
LINES = {
    "design": re.compile(r"design (\S+) (\d+)$"),
    "clock": re.compile(r"clock tree (\d+)$"),
    "instance": re.compile(r"instance (\S+) (\S+) (\S+) (placed|unplaced) ([0-9.]+) (\S+)$"),
    "end": re.compile(r"end$"),
}

CLASSES = [
    ("function", "Function cells"),
    ("clock_buffer", "Clock tree buffers"),
    ("clock_gate", "Clock gates on the clock trees"),
    ("hold", "Hold delay cells (``sg13g2_dlygate*``)"),
    ("port_buffer", "Port buffers"),
    ("spare", "Spare cells with their tie cells"),
    ("decap", "Decap cells"),
    ("fill", "Fill cells"),
    ("tap", "Taps"),
    ("diode", "Antenna diodes"),
    ("macro", "Macros"),
    ("partition", "Partitions"),
    ("other", "Other"),
]


class Refused(Exception):
    pass


def say(text):
    print(f"cell-classes: {text}", flush=True)


def run_layout(args, log):
    environment = {
        "CELL_CLASSES_LIBERTY": " ".join(args.liberty),
        "CELL_CLASSES_DESIGN": args.design,
        "CELL_CLASSES_GATE": args.gate,
        "CELL_CLASSES_CLOCKS": " ".join(args.clock),
    }
    for path in [args.design, *args.liberty]:
        if not Path(path).is_file():
            raise Refused(f"missing input {path}")
    command = shlex.split(args.layout) + ["-log", str(log), args.script]
    result = subprocess.run(command, env={**os.environ, **environment}, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    found = {kind: [] for kind in LINES}
    for line in result.stdout.splitlines():
        if not line.startswith("cell classes: "):
            continue
        text = line[len("cell classes: "):]
        kind = text.split(" ", 1)[0]
        match = LINES[kind].match(text) if kind in LINES else None
        if not match:
            raise Refused(f"unparsed line in {log}: {line}")
        found[kind].append(match.groups())
    if result.returncode != 0 or not found["end"] or len(found["design"]) != 1:
        raise Refused(f"the layout script stopped (exit {result.returncode}); see {log}")
    return found


def classify(name, master, kind, facts, args):
    if facts - FACTS:
        raise Refused(f"{name} has unknown facts {','.join(sorted(facts - FACTS))}")
    if "block" in facts:
        return "partition" if master in args.partition_master else "macro"
    if master.startswith("sg13g2_fill_"):
        return "fill"
    if master.startswith("sg13g2_decap_"):
        return "decap"
    if kind == "CORE_WELLTAP":
        return "tap"
    if kind == "CORE_ANTENNACELL":
        return "diode"
    if kind != "CORE":
        return "other"
    if "tree_gate" in facts:
        return "clock_gate"
    if "tree_buffer" in facts:
        return "clock_buffer"
    if facts & {"unused", "spare_tie"}:
        return "spare"
    if re.fullmatch(args.port_names, name):
        if "buffer" not in facts:
            raise Refused(f"{name} is named as a port buffer but its cell {master} is no buffer")
        return "port_buffer"
    if master.startswith("sg13g2_dlygate"):
        return "hold"
    return "function"


def commit_of(repository):
    head = subprocess.run(["git", "-C", str(repository), "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise Refused("not a git checkout, so the commit can't be named")
    status = subprocess.run(["git", "-C", str(repository), "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True)
    return head.stdout.strip() + (" with local changes" if status.stdout.strip() else "")


def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="command that runs a layout script")
    parser.add_argument("--script", default="flow/checks/cell_classes.tcl")
    parser.add_argument("--design", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", default=["clk_core", "clk_axi", "clk_host"])
    parser.add_argument("--gate", default="sg13g2_slgcp_1")
    parser.add_argument("--partition-master", nargs="+", default=["gsac_anode"])
    parser.add_argument("--port-names", default=r"(input|output)\d+|test_mode_port",
                        help="names that the clock stage gives its port buffers")
    parser.add_argument("--spare-names", default=r"spare_\d+_\d+_.*|eco_sweep_tie_\d+",
                        help="names of the spare clusters and of the tie cells of released cells")
    parser.add_argument("--report", type=Path, help="sign-off report of the same layout, for its cell count and area")
    parser.add_argument("--run", required=True, help="run record name of the layout")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--out", type=Path)
    parser.add_argument("--command", default="make cell-classes-top")
    args = parser.parse_args()

    try:
        args.work.mkdir(parents=True, exist_ok=True)
        say(f"reading {args.design}")
        found = run_layout(args, args.work / "cell_classes.log")
        design, count = found["design"][0]
        count = int(count)
        rows = []
        for name, master, kind, placed, area, facts in found["instance"]:
            facts = set() if facts == "-" else set(facts.split(","))
            rows.append({"name": name.replace("\\", ""), "cell": master, "type": kind, "placed": placed == "placed",
                         "area": float(area), "facts": facts,
                         "class": classify(name, master, kind, facts, args)})
        if len(rows) != count:
            raise Refused(f"the layout script wrote {len(rows)} instances of the {count} in {design}")

        # Sum the placed instances by class, which must hold every instance
        unplaced = [row["name"] for row in rows if not row["placed"]]
        placed = [row for row in rows if row["placed"]]
        totals = defaultdict(lambda: [0, 0.0])
        for row in placed:
            totals[row["class"]][0] += 1
            totals[row["class"]][1] += row["area"]
        for key, title in CLASSES:
            say(f"{key:13} {totals[key][0]:6d} cells {totals[key][1]:12.1f} um2")
        total_count = sum(entry[0] for entry in totals.values())
        total_area = sum(entry[1] for entry in totals.values())
        say(f"total {total_count} placed of {count} instances, {total_area:.1f} um2")
        if unplaced:
            raise Refused(f"{len(unplaced)} instances are not placed, so the classes hold {total_count} of {count}: "
                          f"{' '.join(unplaced[:5])}")
        if total_count != count:
            raise Refused(f"the classes hold {total_count} of {count} instances")
        others = [row["name"] for row in placed if row["class"] == "other"]

        # Standard cells without fill and decap against the sign-off's figures
        standard = [row for row in placed if row["class"] not in ("fill", "decap", "macro", "partition")]
        standard_area = sum(row["area"] for row in standard)
        checked = None
        if args.report:
            if not args.report.is_file():
                raise Refused(f"no sign-off report {args.report}")
            figures = json.loads(args.report.read_text()).get("figures", {})
            for figure in ("placed_cells", "cell_area_um2"):
                if not isinstance(figures.get(figure), (int, float)):
                    raise Refused(f"{args.report} has no figure {figure}")
            if (len(standard) != figures["placed_cells"]
                    or abs(standard_area - figures["cell_area_um2"]) > TOLERANCE_UM2):
                raise Refused(f"the layout has {len(standard)} cells of {standard_area:.1f} um2 besides fill, decap and "
                              f"blocks, and the report {figures['placed_cells']:.0f} of {figures['cell_area_um2']:.1f} um2")
            checked = figures
            say(f"{len(standard)} cells of {standard_area:.1f} um2 besides fill, decap and blocks, as the report has")

        # Remarks: spares taken into use, port buffers that moved off their port, other cells at ports
        spare_named = [row for row in placed if re.fullmatch(args.spare_names, row["name"])]
        spares_in_use = [row for row in spare_named if row["class"] != "spare"]
        spares_unnamed = [row for row in placed if row["class"] == "spare"
                          and not re.fullmatch(args.spare_names, row["name"])]
        spare_ties = sum(1 for row in placed if row["class"] == "spare" and "spare_tie" in row["facts"])
        port_buffers = [row for row in placed if row["class"] == "port_buffer"]
        port_delay = sum(1 for row in port_buffers if row["cell"].startswith("sg13g2_dlygate"))
        port_off = sum(1 for row in port_buffers if "at_port" not in row["facts"])
        at_port_others = Counter(row["class"] for row in placed if "at_port" in row["facts"]
                                 and row["class"] != "port_buffer")
        open_ties = [row["name"] for row in placed if "open_tie" in row["facts"]]

        with open(args.work / "instances.tsv", "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
            writer.writerow(["instance", "cell", "class", "area_um2", "facts"])
            for row in rows:
                writer.writerow([row["name"], row["cell"], row["class"], f"{row['area']:.4f}",
                                 ",".join(sorted(row["facts"])) or "-"])
        with open(args.work / "classes.tsv", "w", newline="") as handle:
            writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
            writer.writerow(["class", "cells", "area_um2"])
            for key, _ in CLASSES:
                writer.writerow([key, totals[key][0], f"{totals[key][1]:.4f}"])
            writer.writerow(["total", total_count, f"{total_area:.4f}"])
            writer.writerow(["instances", count, ""])
        say(f"tables written to {args.work}")

        if args.out:
            commit = commit_of(Path.cwd())
            titles = dict(CLASSES)
            lines = [f".. Generated by scripts/cell_classes.py: {args.command}",
                     f"   Commit {commit}. From the layout {args.design} of run {args.run}. Do not edit.", ""]
            lines += [f"The top of run {args.run} holds {count} placed instances. Each is counted in exactly one class, "
                      "taken in the order of the checks below the table, and the classes must add up to the "
                      "instance count.", ""]
            table = [[title, totals[key][0], f"{totals[key][1]:.1f}"] for key, title in CLASSES]
            table.append(["Total", total_count, f"{total_area:.1f}"])
            lines += list_table(f"Placed instances of ``{design}`` by class, run {args.run}",
                                ["Class", "Instances", "Area um2"], table)
            lines += [
                "A partition or macro is a block of the layout. Fill and decap cells go by their names "
                "(``sg13g2_fill_*``, ``sg13g2_decap_*``), taps and antenna diodes by their LEF class. Clock tree "
                f"cells are the buffers and clock gates (``{args.gate}``) reached from the ports "
                f"{', '.join(f'``{clock}``' for clock in args.clock)} through buffers and gates, so the "
                "``clk_axi`` delay chain counts here. A spare has its inputs on tie cells or open and drives "
                "nothing, and a tie cell that drives spares alone is counted with them. Port buffers are the cells "
                "that the clock stage's port buffering and its ``test_mode`` buffer made, by name. Hold delay cells "
                "are the remaining ``sg13g2_dlygate*`` cells, and every other standard cell is a function cell.", "",
                f"The spares are {totals['spare'][0] - spare_ties} cells and {spare_ties} tie cells. "
                f"{len(spares_in_use)} cells of the spare clusters have been taken into use and count as function "
                f"cells, and {len(spares_unnamed)} spares carry other names than those of the clusters and their "
                "tie cells.", "",
                f"Of the {len(port_buffers)} port buffers, {port_delay} are delay cells, and "
                f"{port_off} no longer touch their port. Other cells right at a "
                "port: " + (", ".join(f"{number} {titles[key][0].lower()}{titles[key][1:]}" for key, number in
                                      sorted(at_port_others.items())) or "none") + "."]
            if open_ties:
                lines += ["", f"Tie cells that drive nothing: {len(open_ties)}."]
            if others:
                lines += ["", "Other instances: " + ", ".join(f"``{name}``" for name in others) + "."]
            if checked:
                lines += ["", f"The {len(standard)} standard cells other than fill and decap cover "
                          f"{standard_area:.1f} um2, the same figures as the sign-off's ``placed_cells`` and ``cell_area_um2``."]
            args.out.parent.mkdir(parents=True, exist_ok=True)
            args.out.write_text("\n".join(lines) + "\n")
            say(f"wrote {args.out}")
    except Refused as error:
        say(f"FAIL, {error}")
        sys.exit(1)
    say("pass")


if __name__ == "__main__":
    main()
