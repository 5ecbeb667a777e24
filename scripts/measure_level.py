#!/usr/bin/env python3
"""Layout figures of one level"""

import argparse
import os
import re
import shlex
import statistics
import subprocess
import sys
from pathlib import Path

# Every line that the layout script writes for this script, by its first word
LINES = {
    "stage": re.compile(r"stage (\S+)$"),
    "count": re.compile(r"count (cell|filler|tap|diode|macro|other|unplaced) (\d+) ([-0-9.]+)$"),
    "macro": re.compile(r"macro (\S+) (\d+) ([-0-9.]+)$"),
    "core": re.compile(r"core ([-0-9.]+)$"),
    "parasitics": re.compile(r"parasitics (extracted|estimated)$"),
    "sink": re.compile(r"sink (\S+) (register|macro) (\S+) (\S+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)$"),
    "unclocked": re.compile(r"unclocked (\S+)$"),
    "skew": re.compile(r"skew (\S+) ([-0-9.]+)$"),
    "end": re.compile(r"end$"),
}


class Refused(Exception):
    pass


def stage_of(path):
    return Path(path).name.split(".")[0]


def run_layout(layout, script, log, environment):
    """Run the layout script and return its parsed lines by kind."""
    command = shlex.split(layout) + ["-log", str(log), script]
    result = subprocess.run(command, env={**os.environ, **environment}, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    found = {kind: [] for kind in LINES}
    for line in result.stdout.splitlines():
        if not line.startswith("measure: "):
            continue
        text = line[len("measure: "):]
        kind = text.split(" ", 1)[0]
        match = LINES[kind].match(text) if kind in LINES else None
        if not match:
            raise Refused(f"unparsed line in {log}: {line}")
        found[kind].append(match.groups())
    if result.returncode != 0 or not found["end"]:
        raise Refused(f"the layout script stopped (exit {result.returncode}); see {log}")
    return found


def view_cell(liberty):
    """The cell that a partition's timing view describes."""
    cell = re.search(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", Path(liberty).read_text(errors="replace"))
    if not cell:
        raise Refused(f"{liberty} describes no cell")
    return cell.group(1)


def numbers(text):
    return [float(number) for number in re.findall(r"[-+]?[0-9.]+(?:[eE][-+]?\d+)?", text)]


def interpolate(indices, values, at):
    """Linear in the table, and along its end segments beyond it."""
    if len(values) == 1:
        return values[0]
    if len(indices) != len(values):
        raise Refused(f"a table of {len(values)} values has {len(indices)} indices")
    segment = 0
    while segment < len(indices) - 2 and at > indices[segment + 1]:
        segment += 1
    low, high = indices[segment], indices[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (at - low) / (high - low)


def clock_tree_delay(liberty, pin, slews):
    """Least and most rising clock tree delay behind a partition's clock pin, at the pin's early and late
    slew, from the partition's timing view."""
    text = Path(liberty).read_text(errors="replace")
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        variable = re.search(r"variable_1\s*:\s*(\w+)", body)
        index = re.search(r"index_1\s*\(([^)]*)\)", body)
        templates[name] = (variable.group(1) if variable else "", numbers(index.group(1)) if index else [])
    start = re.search(rf"\bpin\s*\(\s*\"?{re.escape(pin)}\"?\s*\)\s*\{{", text)
    if not start:
        raise Refused(f"{liberty} has no pin {pin}")
    depth, end = 1, start.end()
    while depth and end < len(text):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    body = text[start.end():end]
    delays = []
    for kind, slew in (("min", slews[0]), ("max", slews[1])):
        timing = re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path\s*;.*?cell_rise\s*\(\s*\"?(\w+)\"?\s*\)"
                           rf"\s*\{{(.*?)\}}", body, re.S)
        if not timing:
            raise Refused(f"{liberty} gives {pin} no rising {kind}_clock_tree_path")
        template, table = timing.groups()
        values = numbers(re.search(r"values\s*\(([^)]*)\)", table).group(1).replace('"', " "))
        inline = re.search(r"index_1\s*\(([^)]*)\)", table)
        variable, indices = templates.get(template, ("", []))
        if inline:
            indices = numbers(inline.group(1))
        if len(values) > 1 and variable != "input_net_transition":
            raise Refused(f"{liberty}: the {kind}_clock_tree_path of {pin} is not indexed by its slew")
        delays.append(interpolate(indices, values, slew))
    return tuple(delays)


def spread_of(points):
    """Least, mean, most and spread of clock arrivals, each the midpoint of early and late."""
    middles = [(early + late) / 2 for early, late in points]
    return [min(middles), statistics.fmean(middles), max(middles), max(middles) - min(middles)]


def placement_rows(level, stage, found):
    counts = {kind: (int(number), float(area)) for kind, number, area in found["count"]}
    if not found["core"] or "cell" not in counts:
        raise Refused(f"no cell count or core area for {stage}")
    core = float(found["core"][0][0])
    cells, cell_area = counts["cell"]
    macros, macro_area = counts["macro"]
    rows = [
        (level, stage, "-", "-", "-", "standard_cells", cells, "count"),
        (level, stage, "-", "-", "-", "standard_cell_area", round(cell_area, 1), "um2"),
        (level, stage, "-", "-", "-", "fill_and_decap_cells", counts["filler"][0], "count"),
        (level, stage, "-", "-", "-", "tap_cells", counts["tap"][0], "count"),
        (level, stage, "-", "-", "-", "antenna_diodes", counts["diode"][0], "count"),
        (level, stage, "-", "-", "-", "unplaced_instances", counts["unplaced"][0], "count"),
        (level, stage, "-", "-", "-", "macros", macros, "count"),
        (level, stage, "-", "-", "-", "macro_area", round(macro_area, 1), "um2"),
        (level, stage, "-", "-", "-", "core_area", round(core, 1), "um2"),
        (level, stage, "-", "-", "-", "utilization", round(100 * cell_area / (core - macro_area), 2), "%"),
    ]
    for master, number, area in found["macro"]:
        rows.append((level, stage, "-", "-", master, "macros", int(number), "count"))
        rows.append((level, stage, "-", "-", master, "macro_area", round(float(area), 1), "um2"))
    return rows


def clock_rows(level, stage, corner, found, partitions):
    """Arrival figures by clock and group of sinks; partitions' pins also count with their inner delay."""
    groups = {}
    for clock, kind, master, pin, early, late, early_slew, late_slew in found["sink"]:
        early, late = float(early), float(late)
        if kind == "register":
            group = "registers"
        elif master in partitions:
            group = "partition_pins"
            least, most = clock_tree_delay(partitions[master], pin.rsplit("/", 1)[-1],
                                           (float(early_slew), float(late_slew)))
            print(f"measure_level: {pin} at {corner} adds {least:.3f} to {most:.3f} ns inside, "
                  f"from {partitions[master]}")
            groups.setdefault((clock, "partition_registers"), []).append((early + least, late + most))
        else:
            group = "macros"
        groups.setdefault((clock, group), []).append((early, late))
    for (clock, group), points in list(groups.items()):
        if group != "partition_pins":
            groups.setdefault((clock, "all"), []).extend(points)
    rows = []
    for (clock, group), points in sorted(groups.items()):
        least, mean, most, spread = spread_of(points)
        rows.append((level, stage, corner, clock, group, "sinks", len(points), "count"))
        for figure, value in (("insertion_min", least), ("insertion_mean", mean), ("insertion_max", most),
                              ("insertion_spread", spread)):
            rows.append((level, stage, corner, clock, group, figure, round(value, 4), "ns"))
    for clock, skew in found["skew"]:
        rows.append((level, stage, corner, clock, "-", "path_skew", round(float(skew), 4), "ns"))
    for (pin,) in found["unclocked"]:
        rows.append((level, stage, corner, "-", "-", "unclocked_sink", pin, "pin"))
    return rows


def print_tables(rows, parasitics):
    print()
    print(f"{'stage':<14} {'figure':<22} {'group':<32} {'value':>12}  unit")
    for level, stage, corner, clock, group, figure, value, unit in rows:
        if corner == "-":
            print(f"{stage:<14} {figure:<22} {group:<32} {value:>12}  {unit}")
    print()
    print(f"{'corner':<16} {'clock':<9} {'group':<20} {'sinks':>6} {'min':>8} {'mean':>8} {'max':>8} {'spread':>8}")
    table = {}
    for level, stage, corner, clock, group, figure, value, unit in rows:
        if corner != "-" and group != "-":
            table.setdefault((corner, clock, group), {})[figure] = value
    for (corner, clock, group), figures in table.items():
        print(f"{corner:<16} {clock:<9} {group:<20} {figures['sinks']:>6} {figures['insertion_min']:>8.3f} "
              f"{figures['insertion_mean']:>8.3f} {figures['insertion_max']:>8.3f} {figures['insertion_spread']:>8.3f}")
    print()
    for level, stage, corner, clock, group, figure, value, unit in rows:
        if figure == "path_skew":
            print(f"path skew {corner} {clock}: {value:.3f} ns (report_clock_skew, setup, {parasitics[corner]} wires)")


def main():
    parser = argparse.ArgumentParser(description="Count a level's cells and measure its clock trees.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--layout", required=True, help="command that runs a layout script")
    parser.add_argument("--script", default="flow/checks/measure.tcl")
    parser.add_argument("--placed", required=True, help="database or DEF of the first placement")
    parser.add_argument("--clocked", required=True, help="database or DEF of a stage after the clock tree")
    parser.add_argument("--sdc", required=True, help="constraints whose clocks are measured")
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME", "LIBERTY"),
                        help="a corner and its Liberty files")
    parser.add_argument("--partition-view", nargs=2, action="append", default=[], metavar=("CORNER", "LIBERTY"),
                        help="a partition's timing view at a corner, whose clock tree delay adds to its pin's arrival")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files, for a DEF")
    parser.add_argument("--rcx-rules", required=True)
    parser.add_argument("--rc-script", required=True)
    parser.add_argument("--out", default="build/checks/measure")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    table = out / f"{args.level}.tsv"
    table.unlink(missing_ok=True)
    corners = {entry[0]: entry[1:] for entry in args.corner}
    views = dict(args.partition_view)
    inputs = [args.script, args.placed, args.clocked, args.sdc, args.rcx_rules, args.rc_script, *args.lef,
              *views.values()]
    inputs += [file for files in corners.values() for file in files]
    try:
        missing = [file for file in inputs if not Path(file).is_file()]
        if missing:
            raise Refused(f"missing {', '.join(missing)}")
        if set(views) - set(corners):
            raise Refused(f"partition views for unknown corners {', '.join(sorted(set(views) - set(corners)))}")

        base = {"MEASURE_LEF": " ".join(args.lef), "MEASURE_SDC": args.sdc, "MEASURE_RCX_RULES": args.rcx_rules,
                "MEASURE_RC_SCRIPT": args.rc_script}

        print(f"measure_level: {args.level}, placement of {args.placed}")
        found = run_layout(args.layout, args.script, out / f"{args.level}.{stage_of(args.placed)}.log",
                           {**base, "MEASURE_DESIGN": args.placed, "MEASURE_LIBERTY": ""})
        rows = placement_rows(args.level, stage_of(args.placed), found)

        parasitics = {}
        for number, (corner, files) in enumerate(corners.items()):
            print(f"measure_level: {args.level}, clock trees of {args.clocked} at {corner}")
            partitions = {view_cell(views[corner]): views[corner]} if corner in views else {}
            liberty = list(files) + ([views[corner]] if corner in views else [])
            log = out / f"{args.level}.{stage_of(args.clocked)}.{corner}.log"
            found = run_layout(args.layout, args.script, log, {**base, "MEASURE_DESIGN": args.clocked,
                                                  "MEASURE_LIBERTY": " ".join(liberty),
                                                  "MEASURE_SPEF": str(log.with_suffix(".spef"))})
            if not found["sink"]:
                raise Refused(f"no clocked sink at {corner}; see {log}")
            if partitions and not any(master in partitions for _, _, master, *_ in found["sink"]):
                raise Refused(f"no sink on a partition's clock pin at {corner}; see {log}")
            if number == 0:
                rows += placement_rows(args.level, stage_of(args.clocked), found)
            parasitics[corner] = found["parasitics"][0][0]
            rows += clock_rows(args.level, stage_of(args.clocked), corner, found, partitions)
    except Refused as reason:
        sys.exit(f"measure_level: FAIL, {reason}")

    print_tables(rows, parasitics)
    with table.open("w") as file:
        file.write("level\tstage\tcorner\tclock\tgroup\tfigure\tvalue\tunit\n")
        for row in rows:
            file.write("\t".join(str(value) for value in row) + "\n")
    print(f"measure_level: {args.level} written to {table}")


if __name__ == "__main__":
    main()
