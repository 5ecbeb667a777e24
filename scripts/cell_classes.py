#!/usr/bin/env python3
"""Placed instances of a level by class"""

import argparse
import csv
import hashlib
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
SUMMARY = "summary.json"
HOLD_REPAIR_NAMES = r"hold\d+"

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

# Defaults and wording of each level
LEVELS = {
    "top": {
        "clocks": ["clk_core", "clk_axi", "clk_host"],
        "port_names": r"(input|output)\d+|test_mode_port",
        "hold_names": "",
        "port_text": "the clock stage's port buffering and its ``test_mode`` buffer made, by name",
    },
    "partition": {
        "clocks": ["clk_core"],
        "port_names": r"(input|output)\d+",
        "hold_names": HOLD_REPAIR_NAMES,
        "port_text": "the clock stage's port buffering made, by name (``input<N>``, ``output<N>``)",
    },
}


class Refused(Exception):
    pass


def say(text):
    print(f"cell-classes: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pattern_text(pattern):
    return pattern.replace(r"\d+", "<N>")


def hold_title(hold_names):
    if not hold_names:
        return dict(CLASSES)["hold"]
    return f"Hold cells (``{pattern_text(hold_names)}``, ``sg13g2_dlygate*``)"


def run_layout(args, log):
    environment = {
        "CELL_CLASSES_LIBERTY": " ".join(args.liberty),
        "CELL_CLASSES_DESIGN": str(args.design),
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
    if args.hold_names and re.fullmatch(args.hold_names, name.replace("\\", "").rsplit("/", 1)[-1]):
        return "hold"
    return "function"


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


def check_report(args, design, standard, standard_area):
    """Figures of the sign-off report, which must be of this very layout"""
    if not args.report.is_file():
        raise Refused(f"no sign-off report {args.report}")
    report = json.loads(args.report.read_text())
    figures = report.get("figures", {})
    for figure in ("placed_cells", "cell_area_um2"):
        if not isinstance(figures.get(figure), (int, float)):
            raise Refused(f"{args.report} has no figure {figure}")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict):
        raise Refused(f"{args.report} lists no inputs")

    # The report names its layout by the DEF that the final stage wrote beside the database
    layout_def = args.design.with_suffix(".def")
    key = f"build/{design}/{layout_def.name}"
    if key not in inputs:
        raise Refused(f"{args.report} names no input {key}")
    if not layout_def.is_file():
        raise Refused(f"no {layout_def} beside the layout, so the report can't be matched to it")
    if sha256(layout_def) != inputs[key]:
        raise Refused(f"{args.report} is of another layout: its {key} is not {layout_def}")
    say(f"the report was made from {layout_def} (sha256 {inputs[key][:16]})")

    # A top's report must have read the partition views given
    views = []
    if args.views:
        prefixes = [f"build/{master}/views/" for master in args.partition_master]
        views = sorted(key for key in inputs if any(key.startswith(prefix) for prefix in prefixes))
        if not views:
            raise Refused(f"{args.report} names no partition views")
        for key in views:
            view = args.views / Path(key).name
            if not view.is_file():
                raise Refused(f"the report read {key}, and {args.views} has no {view.name}")
            if sha256(view) != inputs[key]:
                raise Refused(f"the report read another {view.name} than the one in {args.views}")
        say(f"the report read the {len(views)} partition views in {args.views}")

    if (len(standard) != figures["placed_cells"]
            or abs(standard_area - figures["cell_area_um2"]) > TOLERANCE_UM2):
        raise Refused(f"the layout has {len(standard)} cells of {standard_area:.1f} um2 besides fill, decap and "
                      f"blocks, and the report {figures['placed_cells']:.0f} of {figures['cell_area_um2']:.1f} um2")
    say(f"{len(standard)} cells of {standard_area:.1f} um2 besides fill, decap and blocks, as the report has")
    return {"placed_cells": figures["placed_cells"], "cell_area_um2": figures["cell_area_um2"],
            "def_sha256": inputs[key], "views": views}


def measure(args):
    """Classes and remarks of one layout"""
    level = LEVELS[args.level]
    for option in ("clock", "port_names", "hold_names"):
        if getattr(args, option) is None:
            setattr(args, option, level["clocks" if option == "clock" else option])
    if args.views and not args.report:
        raise Refused("--views needs --report, whose inputs name the views")

    args.work.mkdir(parents=True, exist_ok=True)
    (args.work / SUMMARY).unlink(missing_ok=True)
    say(f"reading {args.design}")
    digest = sha256(args.design)
    found = run_layout(args, args.work / "cell_classes.log")
    if sha256(args.design) != digest:
        raise Refused(f"{args.design} changed while it was read")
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

    # Clones of a clock gate must be on the tree with it
    gates = {row["name"] for row in rows if row["cell"] == args.gate}
    clones = []
    for row in placed:
        for suffix in args.clone_suffixes:
            if row["name"].endswith(suffix) and row["name"][:-len(suffix)] in gates:
                if row["class"] != "clock_gate":
                    raise Refused(f"{row['name']} is named as a clone of the clock gate {row['name'][:-len(suffix)]} "
                                  f"but is a {row['class'].replace('_', ' ')} cell, on no clock tree")
                clones.append(row["name"])
    say(f"{len(clones)} of the {totals['clock_gate'][0]} clock gates are clones")

    # Standard cells without fill and decap against the sign-off's figures
    standard = [row for row in placed if row["class"] not in ("fill", "decap", "macro", "partition")]
    standard_area = sum(row["area"] for row in standard)
    checked = check_report(args, design, standard, standard_area) if args.report else None

    # Remarks: spares taken into use, port buffers that moved off their port, other cells at ports
    spare_named = [row for row in placed if re.fullmatch(args.spare_names, row["name"])]
    port_buffers = [row for row in placed if row["class"] == "port_buffer"]
    hold_named = [row for row in placed if re.fullmatch(args.hold_names or HOLD_REPAIR_NAMES,
                                                        row["name"].rsplit("/", 1)[-1])]
    remarks = {
        "spare_ties": sum(1 for row in placed if row["class"] == "spare" and "spare_tie" in row["facts"]),
        "spares_in_use": sum(1 for row in spare_named if row["class"] != "spare"),
        "spares_unnamed": sum(1 for row in placed if row["class"] == "spare"
                              and not re.fullmatch(args.spare_names, row["name"])),
        "port_buffers": len(port_buffers),
        "port_delay": sum(1 for row in port_buffers if row["cell"].startswith("sg13g2_dlygate")),
        "port_off": sum(1 for row in port_buffers if "at_port" not in row["facts"]),
        "at_port_others": dict(sorted(Counter(row["class"] for row in placed if "at_port" in row["facts"]
                                              and row["class"] != "port_buffer").items())),
        "open_ties": [row["name"] for row in placed if "open_tie" in row["facts"]],
        "others": [row["name"] for row in placed if row["class"] == "other"],
        "clones": clones,
        "hold_named": sum(1 for row in hold_named if row["class"] == "hold"),
        "hold_named_function": sum(1 for row in hold_named if row["class"] == "function"),
    }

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

    return {
        "level": args.level, "design": design, "run": args.run, "layout": str(args.design), "sha256": digest,
        "report": str(args.report) if args.report else None, "views": str(args.views) if args.views else None,
        "instances": count, "classes": {key: totals[key] for key, _ in CLASSES}, "total": [total_count, total_area],
        "standard": [len(standard), standard_area], "checked": checked, "remarks": remarks,
        "rules": {"clocks": args.clock, "gate": args.gate, "port_text": level["port_text"],
                  "hold_names": args.hold_names, "clone_suffixes": args.clone_suffixes},
    }


# Wording shared by the level table and the comparison

def counted(number, noun):
    return f"{number} {noun[:-1] if number == 1 and noun.endswith('s') else noun}"


def nouns_of(summary):
    titles = titles_of(summary)
    nouns = {key: title[0].lower() + title[1:] for key, title in titles.items()}
    return {**nouns, "clock_gate": "clock gates", "hold": "hold cells", "spare": "spares"}


def titles_of(summary):
    return {**dict(CLASSES), "hold": hold_title(summary["rules"]["hold_names"])}


def rules_text(summary):
    rules = summary["rules"]
    clocks = rules["clocks"]
    ports = ", ".join(f"``{clock}``" for clock in clocks)
    text = ("A partition or macro is a block of the layout. Fill and decap cells go by their names "
            "(``sg13g2_fill_*``, ``sg13g2_decap_*``), taps and antenna diodes by their LEF class. Clock tree "
            f"cells are the buffers and clock gates (``{rules['gate']}``) reached from the "
            f"{'ports' if len(clocks) > 1 else 'port'} {ports} through buffers and gates")
    text += ", so the ``clk_axi`` delay chain counts here. " if "clk_axi" in clocks else ". "
    if summary["remarks"]["clones"] or summary["level"] == "partition":
        suffixes = ", ".join(f"``<gate>{suffix}``" for suffix in rules["clone_suffixes"])
        text += (f"A clone of a clock gate ({suffixes}) must be on a tree, so it is counted with the gates. ")
    text += ("A spare has its inputs on tie cells or open and drives nothing, and a tie cell that drives spares alone "
             f"is counted with them. Port buffers are the cells that {rules['port_text']}. ")
    if rules["hold_names"]:
        text += (f"Hold cells are the buffers and delay cells that hold repair inserted (named "
                 f"``{pattern_text(rules['hold_names'])}``) and the remaining ``sg13g2_dlygate*`` cells, which it made "
                 "by resizing, and every other standard cell is a function cell. A port buffer that hold repair "
                 "resized into a delay cell is still counted as a port buffer.")
    else:
        text += "Hold delay cells are the remaining ``sg13g2_dlygate*`` cells, and every other standard cell is a " \
                "function cell."
    return text


def remarks_text(summary, noun):
    remarks = summary["remarks"]
    spares = summary["classes"]["spare"][0]
    nouns = nouns_of(summary)
    lines = [f"The spares are {spares - remarks['spare_ties']} cells and {remarks['spare_ties']} tie cells. "
             f"{remarks['spares_in_use']} cells of the spare clusters have been taken into use and count as function "
             f"cells, and {remarks['spares_unnamed']} spares carry other names than those of the clusters and their "
             "tie cells.", ""]
    others = remarks["at_port_others"]
    lines += [f"Of the {remarks['port_buffers']} port buffers, {remarks['port_delay']} are delay cells, and "
              f"{remarks['port_off']} no longer touch their port. Other cells right at a "
              "port: " + (", ".join(counted(number, nouns[key]) for key, number in others.items()) or "none") + "."]
    if remarks["clones"]:
        lines += ["", f"{len(remarks['clones'])} of the {summary['classes']['clock_gate'][0]} clock gates are "
                      "clones: " + ", ".join(f"``{name}``" for name in remarks["clones"]) + "."]
    if summary["rules"]["hold_names"]:
        lines += ["", f"Hold repair inserted {remarks['hold_named']} of the "
                      f"{summary['classes']['hold'][0]} hold cells."]
    elif remarks["hold_named_function"]:
        lines += ["", f"The {remarks['hold_named_function']} buffers that hold repair inserted in the {noun} "
                      f"(named ``{pattern_text(HOLD_REPAIR_NAMES)}``) count as function cells."]
    if remarks["open_ties"]:
        lines += ["", f"Tie cells that drive nothing: {len(remarks['open_ties'])}."]
    if remarks["others"]:
        lines += ["", "Other instances: " + ", ".join(f"``{name}``" for name in remarks["others"]) + "."]
    return lines


def remark_rows(old, new):
    def at_port(summary):
        nouns = nouns_of(summary)
        return ", ".join(counted(number, nouns[key]) for key, number in summary["remarks"]["at_port_others"].items()) \
            or "none"

    rows = [
        ("Spare cells without their tie cells",
         lambda summary: summary["classes"]["spare"][0] - summary["remarks"]["spare_ties"]),
        ("Tie cells of the spares", lambda summary: summary["remarks"]["spare_ties"]),
        ("Cells of the spare clusters taken into use", lambda summary: summary["remarks"]["spares_in_use"]),
        ("Spares named other than the clusters and their tie cells",
         lambda summary: summary["remarks"]["spares_unnamed"]),
        ("Port buffers that are delay cells", lambda summary: summary["remarks"]["port_delay"]),
        ("Port buffers that no longer touch their port", lambda summary: summary["remarks"]["port_off"]),
        ("Other cells right at a port", at_port),
        ("Clones among the clock gates", lambda summary: len(summary["remarks"]["clones"])),
    ]
    if new["rules"]["hold_names"]:
        rows.append((f"Hold cells that hold repair inserted (``{pattern_text(new['rules']['hold_names'])}``)",
                     lambda summary: summary["remarks"]["hold_named"]))
    else:
        rows.append((f"Buffers that hold repair inserted (``{pattern_text(HOLD_REPAIR_NAMES)}``), counted as "
                     "function cells", lambda summary: summary["remarks"]["hold_named_function"]))
    if old["remarks"]["open_ties"] or new["remarks"]["open_ties"]:
        rows.append(("Tie cells that drive nothing", lambda summary: len(summary["remarks"]["open_ties"])))
    if old["remarks"]["others"] or new["remarks"]["others"]:
        rows.append(("Other instances", lambda summary: ", ".join(f"``{name}``" for name in
                                                                 summary["remarks"]["others"]) or "none"))
    return rows


def level_document(summary, command):
    noun = summary["level"]
    run = summary["run"]
    lines = [f".. Generated by scripts/cell_classes.py: {command}",
             f"   Commit {commit_of(Path.cwd())}. From the layout {summary['layout']} of run {run}. Do not edit.", ""]
    lines += [f"The {noun} of run {run} holds {summary['instances']} placed instances. Each is counted in exactly "
              "one class, taken in the order of the checks below the table, and the classes must add up to the "
              "instance count.", ""]
    titles = titles_of(summary)
    table = [[titles[key], summary["classes"][key][0], f"{summary['classes'][key][1]:.1f}"] for key, _ in CLASSES]
    table.append(["Total", summary["total"][0], f"{summary['total'][1]:.1f}"])
    lines += list_table(f"Placed instances of ``{summary['design']}`` by class, run {run}",
                        ["Class", "Instances", "Area um2"], table)
    lines += [rules_text(summary), ""]
    lines += remarks_text(summary, noun)
    if summary["checked"]:
        lines += ["", f"The {summary['standard'][0]} standard cells other than fill and decap cover "
                  f"{summary['standard'][1]:.1f} um2, the same figures as the sign-off's ``placed_cells`` and "
                  "``cell_area_um2``."]
    return lines


def level_main(args):
    summary = measure(args)
    if args.out:
        lines = level_document(summary, args.command)
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(lines) + "\n")
        say(f"wrote {args.out}")
    (args.work / SUMMARY).write_text(json.dumps(summary, indent=1) + "\n")


# Two releases of each level side by side

def signed(value, digits=0):
    text = f"{value:+.{digits}f}"
    return "0" if float(text) == 0 else text


def read_summary(folder, level):
    path = Path(folder) / SUMMARY
    if not path.is_file():
        raise Refused(f"no {path}, so the layout of {folder} was not classified or was refused")
    summary = json.loads(path.read_text())
    if summary["level"] != level:
        raise Refused(f"{path} is of the {summary['level']}, not the {level}")
    if not summary["checked"]:
        raise Refused(f"{path} was made without the sign-off report of its layout")
    if sha256(summary["layout"]) != summary["sha256"]:
        raise Refused(f"{summary['layout']} changed after {path} was written")
    return summary


def compare_main(args):
    old_release, new_release = args.releases
    levels = []
    for level, old, new in args.level:
        if level not in LEVELS:
            raise Refused(f"no level {level}; the levels are {', '.join(LEVELS)}")
        levels.append((level, read_summary(old, level), read_summary(new, level)))
        say(f"{level}: run {levels[-1][1]['run']} against run {levels[-1][2]['run']}")

    lines = [f".. Generated by scripts/cell_classes.py: {args.command}",
             f"   Commit {commit_of(Path.cwd())}. Do not edit. Layouts and sign-off reports:"]
    for level, old, new in levels:
        for release, summary in ((old_release, old), (new_release, new)):
            lines.append(f"   {level} {release}, run {summary['run']}: {summary['layout']} (sha256 "
                         f"{summary['sha256'][:16]}), {summary['report']}"
                         + (f", partition views {summary['views']}" if summary["views"] else ""))
    lines.append("")
    lines += [f"Gadulka-SAC is laid out at two levels, the ``gsac_anode`` partition, which the top holds four times, "
              f"and the ``gadulka_sac`` top. For release {new_release} both levels were laid out anew. The tables "
              f"count the placed instances of each level by class at release {old_release} and release "
              f"{new_release}. A difference is the count or area at release {new_release} less that at release "
              f"{old_release}, so you read a positive one as cells that release {new_release} added. Each instance is counted in exactly one class, the classes add up to the instance "
              "count, and the cells other than fill, decap and blocks match the ``placed_cells`` and "
              "``cell_area_um2`` of the sign-off report of the same layout. A class with no instance at either "
              "release is left out of the table.", ""]

    for level, old, new in levels:
        titles = titles_of(new)
        if titles["hold"] != titles_of(old)["hold"]:
            raise Refused(f"the {level}'s two summaries count hold cells by different rules")
        table = []
        for key, _ in CLASSES:
            (old_count, old_area), (new_count, new_area) = old["classes"][key], new["classes"][key]
            if old_count or new_count:
                table.append([titles[key], old_count, new_count, signed(new_count - old_count),
                              f"{old_area:.1f}", f"{new_area:.1f}", signed(new_area - old_area, 1)])
        for title, part in (("Total", "total"), ("Without fill, decap and blocks", "standard")):
            (old_count, old_area), (new_count, new_area) = old[part], new[part]
            table.append([title, old_count, new_count, signed(new_count - old_count),
                          f"{old_area:.1f}", f"{new_area:.1f}", signed(new_area - old_area, 1)])
        noun = "partition" if level == "partition" else "top"
        lines += list_table(f"Placed instances of ``{new['design']}`` by class, run {old['run']} (release "
                            f"{old_release}) and run {new['run']} (release {new_release})",
                            ["Class", f"{old_release}", f"{new_release}", "Difference", f"{old_release} um2",
                             f"{new_release} um2", "Difference um2"],
                            table, widths=[34, 11, 11, 11, 11, 11, 11])
        if old["sha256"] == new["sha256"]:
            lines += [f"Both columns of the {noun} come from the same layout (sha256 {new['sha256'][:16]}), so "
                      "every difference is zero.", ""]
        lines += [rules_text(new), ""]
        lines += list_table(f"Spares, port buffers, clones and hold cells of ``{new['design']}``",
                            ["Cells", f"{old_release}", f"{new_release}"],
                            [[title, value(old), value(new)] for title, value in remark_rows(old, new)],
                            widths=[60, 20, 20])
        for summary in (old, new):
            say(f"{level} run {summary['run']}: {summary['total'][0]} instances, "
                + ", ".join(f"{key} {summary['classes'][key][0]}" for key, _ in CLASSES if summary['classes'][key][0]))

    args.out.parent.mkdir(parents=True, exist_ok=True)
    staging = args.out.with_name(args.out.name + ".new")
    staging.write_text("\n".join(lines).rstrip("\n") + "\n")
    staging.replace(args.out)
    say(f"wrote {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="mode", required=True)

    level = commands.add_parser("level", help="classify the placed instances of one layout")
    level.add_argument("--level", choices=list(LEVELS), default="top")
    level.add_argument("--layout", required=True, help="command that runs a layout script")
    level.add_argument("--script", default="flow/checks/cell_classes.tcl")
    level.add_argument("--design", required=True, type=Path)
    level.add_argument("--liberty", nargs="+", required=True)
    level.add_argument("--clock", nargs="+", help="clock ports; the level's own by default")
    level.add_argument("--gate", default="sg13g2_slgcp_1")
    level.add_argument("--clone-suffixes", nargs="+", default=["_east", "_band_1", "_band_2"],
                       help="name endings of the clones of a clock gate")
    level.add_argument("--partition-master", nargs="+", default=["gsac_anode"])
    level.add_argument("--port-names", help="names that the clock stage gives its port buffers")
    level.add_argument("--hold-names", help="last name part of the cells that hold repair inserted, "
                                            "empty for delay cells alone")
    level.add_argument("--spare-names", default=r"spare_\d+_\d+_.*|eco_sweep_tie_\d+",
                       help="names of the spare clusters and of the tie cells of released cells")
    level.add_argument("--report", type=Path, help="sign-off report of the same layout, for its cell count and area")
    level.add_argument("--views", type=Path, help="partition views that the top's sign-off report must have read")
    level.add_argument("--run", required=True, help="run record name of the layout")
    level.add_argument("--work", required=True, type=Path)
    level.add_argument("--out", type=Path)
    level.add_argument("--command", default="make cell-classes-top")

    compare = commands.add_parser("compare", help="two releases of each level side by side")
    compare.add_argument("--releases", nargs=2, required=True, metavar=("OLD", "NEW"))
    compare.add_argument("--level", nargs=3, action="append", required=True, metavar=("LEVEL", "OLD", "NEW"),
                         help="a level and the work folders of its two classified layouts")
    compare.add_argument("--out", required=True, type=Path)
    compare.add_argument("--command", default="make cell-classes-compare")
    args = parser.parse_args()

    try:
        if args.mode == "level":
            level_main(args)
        else:
            compare_main(args)
    except Refused as error:
        say(f"FAIL, {error}")
        sys.exit(1)
    say("pass")


if __name__ == "__main__":
    main()
