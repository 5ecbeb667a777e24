#!/usr/bin/env python3
"""Integration figures from the final runs"""

import argparse
import csv
import hashlib
import json
import os
import re
import shlex
import shutil
import statistics
import subprocess
import sys
import tomllib
from pathlib import Path

ANODE, TOP = "gsac_anode", "gadulka_sac"
LEVELS = (ANODE, TOP)
BLOCKS = "u_anode*"
BLOCK_COUNT = 4
MODES = ("func", "shift")

# Sign-off corners by the cells' name, with the memory release's name for each. The SRAM has no m40C view.
CORNERS = {
    "slow_1p08V_125C": "slow_1p08V_125C",
    "typ_1p20V_25C": "typ_1p20V_25C",
    "fast_1p32V_m40C": "fast_1p32V_m55C",
}
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Power groups of the timer's report, and the sign-off figures that hold the same groups
POWER_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Total")
SIGNOFF_GROUPS = ("sequential_power_mw", "combinational_power_mw", "clock_power_mw", "macro_power_mw", "power_mw")

# Every line that the layout session writes for this script, by its first word
LINES = {
    "session": re.compile(r"session (\S+) (\S+) (\S+)$"),
    "fail": re.compile(r"fail, (.+)$"),
    "annotation": re.compile(r"annotation (\d+) (\d+)$"),
    "sink": re.compile(r"sink (\S+) (register|macro) (\S+) (\S+) ([-0-9.]+) ([-0-9.]+)$"),
    "crossing": re.compile(r"crossing (\S+) (\S+) (setup|hold) ([-0-9.eE+]+) (\S+)$"),
    "activity": re.compile(r"activity (\d+)$"),
    "power": re.compile(r"power (\w+) (\S+) (\S+) (\S+) (\S+)$"),
    "block": re.compile(r"block (\S+) (\S+) (\S+)$"),
    "end": re.compile(r"end$"),
}


class Refused(Exception):
    pass


def progress(text):
    print(f"integration_figures: {text}", flush=True)


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def need_file(path):
    if not Path(path).is_file():
        raise Refused(f"missing {path}")
    return Path(path)


def field(data, *keys, where):
    """A nested field of a report, which must be there."""
    value = data
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            raise Refused(f"{where} has no field {'.'.join(str(key) for key in keys)}")
        value = value[key]
    return value


# Sign-off runs

# Checks whose figures the tables take
FIGURE_CHECKS = ("power", "clocks", "slack", "parasitics")

class SignoffRun:
    def __init__(self, level, run, report_path):
        self.level, self.run = level, run
        self.report_path = need_file(report_path)
        try:
            self.report = json.loads(self.report_path.read_text())
        except json.JSONDecodeError as error:
            raise Refused(f"{report_path} is not JSON: {error}")
        where = str(report_path)
        if field(self.report, "name", where=where) != level:
            raise Refused(f"{report_path} is the run of {self.report['name']}, not of {level}")
        verdict = field(self.report, "verdict", where=where)
        checks = field(self.report, "checks", where=where)
        if verdict == "OPEN":
            # An open run's failures are all on the pending list; the figures need their own checks to pass
            open_checks = sorted(name for name, check in checks.items() if check.get("status") == "open")
            needed = [name for name in FIGURE_CHECKS if field(checks, name, "status", where=where) != "pass"]
            if needed:
                raise Refused(f"{report_path} says OPEN and its {', '.join(needed)} check did not pass")
            print(f"integration_figures: {report_path} says OPEN on {', '.join(open_checks)} alone, "
                  f"and its {', '.join(FIGURE_CHECKS)} checks pass")
        elif verdict == "PARTIAL":
            # A development layout's run of the figures' own checks alone: each of them must have run and passed
            needed = [name for name in FIGURE_CHECKS if name not in checks or checks[name].get("status") != "pass"]
            if needed:
                raise Refused(f"{report_path} says PARTIAL and its {', '.join(needed)} check did not run and pass")
            print(f"integration_figures: {report_path} says PARTIAL, a run of its {', '.join(FIGURE_CHECKS)} checks, "
                  f"which pass; it is no sign-off")
        elif verdict != "PASS":
            raise Refused(f"{report_path} says {verdict}; only a passing, open or partial sign-off run of the "
                          f"{', '.join(FIGURE_CHECKS)} checks gives integration figures")
        self.inputs = field(self.report, "inputs", where=where)
        self.power_check = field(self.report, "checks", "power", where=where)
        self.where = where

    def figure(self, name):
        return float(field(self.report, "figures", name, where=self.where))

    def check_inputs(self, layout_files):
        """The layout, views and constraints that the run judged must be the ones here now."""
        for path in layout_files:
            if str(path) not in self.inputs:
                raise Refused(f"{self.where} does not list {path} among its inputs")
        changed = []
        for path, recorded in sorted(self.inputs.items()):
            if not path.startswith(("build/", "constraints/")):
                continue
            if not Path(path).is_file():
                changed.append(f"{path} (missing)")
            elif digest(path) != recorded:
                changed.append(path)
        if changed:
            raise Refused(f"sign-off run {self.run} judged other files than these: {', '.join(changed)}")

    def reported_power(self):
        """The sign-off's own power figure, with the mode and corner that it names."""
        items = field(self.power_check, "items", where=self.where)
        texts = [item.get("text", "") for item in items if item.get("name") == "total"]
        if not texts:
            raise Refused(f"{self.where} has no power item 'total'")
        match = re.search(r"mW on the run \S+, mode (\S+), corner (\S+)$", texts[0])
        if not match:
            raise Refused(f"{self.where}: unreadable power total '{texts[0]}'")
        mode, corner = match.groups()
        if corner not in CORNERS or mode not in MODES:
            raise Refused(f"{self.where}: power at mode {mode}, corner {corner}, which this script does not know")
        return {"mode": mode, "corner": corner, "total": self.figure("power_mw")}


def check_run_name(runs_table, name, prefix):
    if not name.startswith(prefix):
        raise Refused(f"run name {name} does not start with {prefix}")
    with open(need_file(runs_table), newline="") as stream:
        names = {row.get("run") for row in csv.DictReader(stream)}
    if name not in names:
        raise Refused(f"run {name} has no row in {runs_table}; record the run first")


def commit_of(repository):
    """The commit, and whether tracked files differ from it outside the generated tables."""
    head = subprocess.run(["git", "-C", str(repository), "rev-parse", "--short", "HEAD"], capture_output=True,
                          text=True)
    if head.returncode != 0:
        raise Refused("not a git checkout, so the commit can't be named")
    status = subprocess.run(["git", "-C", str(repository), "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True).stdout.splitlines()
    changed = [line for line in status if not line[3:].startswith("doc/generated/")]
    return head.stdout.strip() + (" with local changes" if changed else "")


# Pins from the DEF

def read_def_pins(path):
    text = need_file(path).read_text(errors="replace")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise Refused(f"{path} has no units, die area or PINS section")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    pins = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes, pending = [], []
        index = 0
        while index < len(words):
            word = words[index]
            if word == "LAYER":
                numbers, cursor = [], index + 2
                while len(numbers) < 4 and cursor < len(words):
                    if re.fullmatch(r"-?\d+", words[cursor]):
                        numbers.append(int(words[cursor]) / scale)
                    cursor += 1
                if len(numbers) < 4:
                    raise Refused(f"{path}: pin {name} has an unreadable LAYER shape")
                pending.append((words[index + 1], numbers))
                index = cursor
                continue
            if word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]) / scale, int(words[index + 3]) / scale
                orient = words[index + 5]
                for layer, (x1, y1, x2, y2) in pending:
                    corners = [place(orient, px, py) for px, py in ((x1, y1), (x2, y2))]
                    xs = [x + point[0] for point in corners]
                    ys = [y + point[1] for point in corners]
                    shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
                pending = []
                index += 6
                continue
            index += 1
        if not shapes:
            raise Refused(f"{path}: pin {name} has no placed shape")
        pins.append({"name": name, "use": use, "shapes": shapes})
    if len(pins) != int(section.group(1)):
        raise Refused(f"{path}: PINS says {section.group(1)} pins, {len(pins)} were read")
    return die, pins


def place(orient, x, y):
    """A shape's point turned by the pin's orientation."""
    turns = {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
             "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}
    if orient not in turns:
        raise Refused(f"unknown pin orientation {orient}")
    return turns[orient]


def bus_groups(names):
    """Port names as buses with their bit ranges, in the order given."""
    groups = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault(base, []).append(bit)
    written = []
    for base, bits in groups.items():
        if bits == [None]:
            written.append(base)
            continue
        bits = sorted(bit for bit in bits if bit is not None)
        runs, start = [], bits[0]
        for previous, bit in zip(bits, bits[1:] + [None]):
            if bit != previous + 1:
                runs.append(f"{previous}:{start}" if previous != start else f"{start}")
                if bit is not None:
                    start = bit
        written.append(f"{base}[{','.join(reversed(runs))}]")
    return written


def pin_rows(level, path):
    die, pins = read_def_pins(path)
    x_low, y_low, x_high, y_high = die
    width, height = x_high - x_low, y_high - y_low
    rows = []

    # Signal pins by the die edge that each lies on
    edges = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        distances = {"west": x - x_low, "east": x_high - x, "south": y - y_low, "north": y_high - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > 5.0:
            raise Refused(f"{path}: pin {pin['name']} lies {distances[edge]:.1f} um inside the die")
        along = y if edge in ("west", "east") else x
        edges.setdefault(edge, []).append((along, layer, pin["name"]))
    for edge in ("north", "east", "south", "west"):
        if edge not in edges:
            continue
        # North to south along the west and east edges, west to east along the others
        placed = sorted(edges[edge], key=lambda item: -item[0] if edge in ("west", "east") else item[0])
        positions = [along for along, _, _ in placed]
        layers = {}
        for _, layer, _ in placed:
            layers[layer] = layers.get(layer, 0) + 1
        rows.append([level, edge, ", ".join(f"{layer} ({count})" for layer, count in sorted(layers.items())),
                     str(len(placed)), f"{min(positions):.2f} to {max(positions):.2f}",
                     ", ".join(bus_groups([name for _, _, name in placed]))])

    # Supply pins: straps that run across the die
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        straps = {}
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if y2 - y1 >= 0.9 * height:
                straps.setdefault((layer, "north to south"), set()).add((x1 + x2) / 2)
            elif x2 - x1 >= 0.9 * width:
                straps.setdefault((layer, "west to east"), set()).add((y1 + y2) / 2)
        if not straps:
            raise Refused(f"{path}: supply pin {pin['name']} has no strap across the die")
        for (layer, direction), centres in sorted(straps.items()):
            rows.append([level, f"straps {direction}", layer, str(len(centres)),
                         f"{min(centres):.2f} to {max(centres):.2f}", pin["name"]])
    return rows


# Scan chains

def trace_chains(trace, libs, netlists, top, resets, out):
    command = [sys.executable, str(trace), "--top", top, "--report", str(out)]
    for lib in libs:
        command += ["--lib", str(lib)]
    command += ["--hold", "test_mode=1", "--hold", "scan_en=1", "--spare", "*spare_*"]
    for reset in resets:
        command += ["--reset", reset]
    command += [str(netlist) for netlist in netlists]
    log = out.with_suffix(".log")
    with log.open("w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not out.is_file():
        raise Refused(f"the scan tracer failed on {top} (exit {result.returncode}); see {log}")
    report = json.loads(out.read_text())
    if report.get("failures"):
        raise Refused(f"the scan tracer reports faults in {top}; see {log}")
    return report["chains"]


def scan_rows(anode_chains, top_chains):
    firsts = {chain["flops"][0]: chain["chain"] for chain in anode_chains}
    rows = []
    for chain in anode_chains:
        rows.append([ANODE, str(chain["chain"]), chain["domain"], str(chain["length"]), chain["scan_in"],
                     chain["scan_out"], "yes" if chain["inverted"] else "no", "-"])
    for chain in top_chains:
        through = []
        for flop in chain["flops"]:
            if "/" not in flop:
                continue
            instance, inner = flop.split("/", 1)
            if inner in firsts:
                through.append(f"{instance} chain {firsts[inner]}")
        rows.append([TOP, str(chain["chain"]), chain["domain"], str(chain["length"]), chain["scan_in"],
                     chain["scan_out"], "yes" if chain["inverted"] else "no", ", ".join(through) or "-"])
    return rows


# Layout sessions

def run_session(layout, script, log, environment):
    command = shlex.split(layout) + ["-log", str(log), str(script)]
    result = subprocess.run(command, env={**os.environ, **environment}, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    found = {kind: [] for kind in LINES}
    for line in result.stdout.splitlines():
        if not line.startswith("integration: "):
            continue
        text = line[len("integration: "):]
        kind = text.split(" ", 1)[0].rstrip(",")
        match = LINES[kind].match(text) if kind in LINES else None
        if not match:
            raise Refused(f"unparsed line in {log}: {line}")
        found[kind].append(match.groups())
    if found["fail"]:
        raise Refused(f"the layout session failed: {found['fail'][0][0]}; see {log}")
    if result.returncode != 0 or not found["end"]:
        raise Refused(f"the layout session stopped (exit {result.returncode}); see {log}")
    unannotated, partial = (int(value) for value in found["annotation"][0])
    if unannotated or partial:
        raise Refused(f"{unannotated} loaded drivers without parasitics and {partial} in part; see {log}")
    return found


def liberty_of(level, corner, anode_views, kit):
    sram_corner = CORNERS[corner]
    files = [Path(kit) / "lib" / f"sg13g2_stdcell_{corner}.lib", Path(kit) / "lib" / f"{SRAM}_{sram_corner}.lib"]
    if level == TOP:
        files.append(Path(anode_views) / f"{ANODE}_{corner}.lib")
    return [need_file(path) for path in files]


def power_of(found, where):
    """Internal, switching, leakage and total power in mW, and the total of each group."""
    groups = {group: [float(value) * 1e3 for value in values] for group, *values in found["power"]}
    if set(POWER_GROUPS) - set(groups):
        raise Refused(f"no power of {', '.join(sorted(set(POWER_GROUPS) - set(groups)))} in {where}")
    internal, switching, leakage, total = groups["Total"]
    power = {"internal": internal, "switching": switching, "leakage": leakage, "total": total}
    power.update({group: groups[group][3] for group in POWER_GROUPS})
    return power


def spread(values):
    return min(values), statistics.fmean(values), max(values)


# Tables

def midpoint(early, late):
    """Arrival without the on-chip variation derate, which moves early and late alike."""
    return (float(early) + float(late)) / 2


def clock_rows(sessions, runs, clocks):
    """Insertion delay at each port by kind of sink; the partitions' registers add their own tree to their pin."""
    rows = []
    for level in LEVELS:
        for clock in clocks[level]:
            for corner in CORNERS:
                groups = {}
                for name, kind, master, _, early, late in sessions[level, "func", corner]["sink"]:
                    if name != clock:
                        continue
                    group = "registers" if kind == "register" else \
                        "partition clock pins" if master == ANODE else "SRAM clock pins"
                    groups.setdefault(group, []).append(midpoint(early, late))
                if not groups.get("registers"):
                    raise Refused(f"no register on {clock} in the {level} session at {corner}")
                figures = {group: (len(values), *spread(values)) for group, values in groups.items()}
                mean = figures["registers"][2]
                signed = runs[level].figure(f"clock_arrival_{clock}_func_{corner}_ns")
                if abs(mean - signed) > 0.01:
                    raise Refused(f"{level} {clock} at {corner}: mean register arrival {mean:.4f} ns against "
                                  f"{signed:.4f} ns in sign-off run {runs[level].run}")
                if "partition clock pins" in figures:
                    inner = [midpoint(early, late) for _, kind, _, _, early, late
                             in sessions[ANODE, "func", corner]["sink"] if kind == "register"]
                    pins, inside = figures["partition clock pins"][1:], spread(inner)
                    figures["partition registers"] = (BLOCK_COUNT * len(inner),
                                                      *(pin + own for pin, own in zip(pins, inside)))
                for group in ("registers", "SRAM clock pins", "partition clock pins", "partition registers"):
                    if group in figures:
                        count, least, middle, most = figures[group]
                        rows.append([level, f"``{clock}``", corner, group, str(count), f"{least:.3f}",
                                     f"{middle:.3f}", f"{most:.3f}", f"{signed:.3f}" if group == "registers" else "-"])
    return rows


def phase_rows(sessions, first, second):
    """Worst slack both ways at each corner. The second clock may lead the first by what neither setup into
    its domain nor hold out of it would lose, and lag by what neither hold into it nor setup out of it would."""
    rows, windows = [], []
    for corner in CORNERS:
        slack = {(source, target, side): float(value)
                 for source, target, side, value, _ in sessions[TOP, "func", corner]["crossing"]}
        try:
            forward_setup, forward_hold = slack[first, second, "setup"], slack[first, second, "hold"]
            back_setup, back_hold = slack[second, first, "setup"], slack[second, first, "hold"]
        except KeyError as missing:
            raise Refused(f"no crossing slack {missing} at {corner}")
        windows.append((min(forward_setup, back_hold), min(forward_hold, back_setup)))
        rows.append([corner, f"{forward_setup:.3f}", f"{forward_hold:.3f}", f"{back_setup:.3f}", f"{back_hold:.3f}",
                     f"{windows[-1][0]:.3f}", f"{windows[-1][1]:.3f}"])
    early, late = min(window[0] for window in windows), min(window[1] for window in windows)
    if early < 0 or late < 0:
        raise Refused(f"{second} has no room against {first}: {early:.3f} ns early, {late:.3f} ns late")
    rows.append(["all three", "-", "-", "-", "-", f"{early:.3f}", f"{late:.3f}"])
    return rows


def power_rows(sessions, runs, work):
    """Power at every mode and corner, and the comparison with sign-off at its own mode and corner."""
    rows, comparison = [], []
    for level in LEVELS:
        signed = runs[level].reported_power()
        for mode in MODES:
            for corner in CORNERS:
                where = work / f"{level}.{mode}.{corner}.log"
                power = power_of(sessions[level, mode, corner], where)
                if level == TOP:
                    # A partition's view has no internal power, so the top's session counts only the wires
                    # that the partition drives, and the partition's own figure is added once
                    blocks = {name: float(internal) * 1e3
                              for name, internal, _ in sessions[level, mode, corner]["block"]}
                    if len(blocks) != BLOCK_COUNT:
                        raise Refused(f"{len(blocks)} partitions in {where}, not {BLOCK_COUNT}")
                    if max(blocks.values()) > 0.001:
                        raise Refused(f"a partition's view carries internal power in {where}, which would count twice")
                    inner = power_of(sessions[ANODE, mode, corner], work / f"{ANODE}.{mode}.{corner}.log")
                    for key in ("internal", "switching", "leakage", "total", "Total"):
                        power[key] += BLOCK_COUNT * inner[key]
                    power["Macro"] += BLOCK_COUNT * inner["total"]
                activity = (f"workload of run {runs[level].run}" if mode == "func"
                            else "vectorless shift, half the flops switching each edge")
                signed_text = "-"
                if (mode, corner) == (signed["mode"], signed["corner"]):
                    signed_text = f"{signed['total']:.2f}"
                    for group, figure in zip(POWER_GROUPS, SIGNOFF_GROUPS):
                        ours, theirs = power[group], runs[level].figure(figure)
                        comparison.append([level, f"{mode}, {corner}", group.lower(), f"{theirs:.2f}", f"{ours:.2f}",
                                           f"{theirs - ours:+.2f}"])
                rows.append([level, mode, corner, activity, f"{power['internal']:.2f}", f"{power['switching']:.2f}",
                             f"{power['leakage']:.3f}", f"{power['total']:.2f}", signed_text])
    return rows, comparison


def list_table(caption, header, rows, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for number, cell in enumerate(row):
            lines.append(f"   {'*' if number == 0 else ' '} - {cell}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the integration notes' tables from the final runs.")
    parser.add_argument("--anode-run", required=True, help="run record name of the partition's sign-off run")
    parser.add_argument("--top-run", required=True, help="run record name of the top's sign-off run")
    parser.add_argument("--layout", required=True, help="command that runs a layout script")
    parser.add_argument("--command", default="", help="the command that ran this script, for the tables' heading")
    parser.add_argument("--script", default="flow/checks/integration_session.tcl")
    parser.add_argument("--anode", default=f"build/{ANODE}", help="the partition's flow folder")
    parser.add_argument("--top", default=f"build/{TOP}", help="the top's flow folder")
    parser.add_argument("--anode-signoff", default=f"build/signoff/{ANODE}")
    parser.add_argument("--top-signoff", default=f"build/signoff/{TOP}")
    parser.add_argument("--anode-report", help="default: report.json of the partition's sign-off run")
    parser.add_argument("--top-report", help="default: report.json of the top's sign-off run")
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--runs", default="runs/runs.csv")
    parser.add_argument("--trace", default="scripts/trace_scan_chains.py")
    parser.add_argument("--related", default=f"signoff/{TOP}.base.toml",
                        help="sign-off configuration that names the related clocks")
    parser.add_argument("--work", default="build/checks/integration")
    parser.add_argument("--out", default="doc/generated")
    args = parser.parse_args()

    work, out = Path(args.work), Path(args.out)
    folders = {ANODE: Path(args.anode), TOP: Path(args.top)}
    signoff_folders = {ANODE: Path(args.anode_signoff), TOP: Path(args.top_signoff)}
    reports = {ANODE: args.anode_report or signoff_folders[ANODE] / "report.json",
               TOP: args.top_report or signoff_folders[TOP] / "report.json"}
    names = {ANODE: args.anode_run, TOP: args.top_run}
    anode_views = folders[ANODE] / "views"
    clocks = {ANODE: ["clk_core"], TOP: ["clk_core", "clk_axi", "clk_host"]}
    try:
        # Check the run names, the sign-off runs and every input before any session
        check_run_name(args.runs, args.anode_run, "anode-")
        check_run_name(args.runs, args.top_run, "top-")
        runs = {level: SignoffRun(level, names[level], reports[level]) for level in LEVELS}
        for level in LEVELS:
            progress(f"{level}: sign-off run {names[level]} from {runs[level].report_path}")
            layout_files = [folders[level] / "final.def"]
            if level == TOP:
                layout_files += [anode_views / f"{ANODE}_{corner}.lib" for corner in CORNERS]
            runs[level].check_inputs(layout_files)
            for file in ("final.def", "final.odb", "final.v"):
                need_file(folders[level] / file)
            need_file(signoff_folders[level] / "activity" / "activity.tcl")
            for corner in CORNERS:
                need_file(signoff_folders[level] / "parasitics" / f"{corner}.spef")
                liberty_of(level, corner, anode_views, args.kit)
                for clock in clocks[level]:
                    runs[level].figure(f"clock_arrival_{clock}_func_{corner}_ns")
            for mode in MODES:
                need_file(Path("constraints") / level / f"{mode}.sdc")
            runs[level].reported_power()
            for figure in SIGNOFF_GROUPS:
                runs[level].figure(figure)
        related = tomllib.loads(need_file(args.related).read_text()).get("related_clocks")
        if not related:
            raise Refused(f"{args.related} names no related clocks")
        for script in (args.script, args.trace):
            need_file(script)
        commit = commit_of(Path.cwd())
        work.mkdir(parents=True, exist_ok=True)

        # Trace the chains of both final netlists
        progress("scan chains of the final netlists")
        scan_libs = [need_file(Path(args.kit) / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"),
                     need_file(Path(args.kit) / "lib" / f"{SRAM}_slow_1p08V_125C.lib")]
        anode_chains = trace_chains(args.trace, scan_libs, [folders[ANODE] / "final.v"], ANODE, ["rst_core_n"],
                                    work / "chains_anode.json")
        top_chains = trace_chains(args.trace, scan_libs, [folders[TOP] / "final.v", folders[ANODE] / "final.v"],
                                  TOP, ["rst_core_n", "rst_axi_n", "rst_host_n"], work / "chains_top.json")

        # One session a level, mode and corner
        sessions = {}
        for level in LEVELS:
            for mode in MODES:
                for corner in CORNERS:
                    progress(f"{level}, mode {mode}, corner {corner}")
                    log = work / f"{level}.{mode}.{corner}.log"
                    activity = signoff_folders[level] / "activity" / "activity.tcl" if mode == "func" else "vectorless"
                    environment = {
                        "INTEGRATION_LEVEL": level,
                        "INTEGRATION_MODE": mode,
                        "INTEGRATION_CORNER": corner,
                        "INTEGRATION_LIBERTY": " ".join(map(str, liberty_of(level, corner, anode_views, args.kit))),
                        "INTEGRATION_DATABASE": str(folders[level] / "final.odb"),
                        "INTEGRATION_PARASITICS": str(signoff_folders[level] / "parasitics" / f"{corner}.spef"),
                        "INTEGRATION_SDC": str(Path("constraints") / level / f"{mode}.sdc"),
                        "INTEGRATION_ACTIVITY": str(activity),
                        "INTEGRATION_RELATED": " ".join(map(" ".join, related)) if (level, mode) == (TOP, "func")
                        else "",
                        "INTEGRATION_BLOCKS": BLOCKS if level == TOP else "",
                    }
                    sessions[level, mode, corner] = run_session(args.layout, args.script, log, environment)
                    if not int(sessions[level, mode, corner]["activity"][0][0]):
                        raise Refused(f"no activity was annotated; see {log}")

        clock_table = clock_rows(sessions, runs, clocks)
        phase_tables = [(first, second, phase_rows(sessions, first, second)) for first, second in related]
        power_table, comparison_table = power_rows(sessions, runs, work)
        pin_table = [row for level in LEVELS for row in pin_rows(level, folders[level] / "final.def")]
        scan_table = scan_rows(anode_chains, top_chains)
    except Refused as reason:
        sys.exit(f"integration_figures: FAIL, {reason}")

    # Write every table into a fresh folder, then swap it in whole
    heading = (f".. Generated by scripts/integration_figures.py: {args.command or 'run by hand'}\n"
               f"   Commit {commit}. Sign-off runs {args.anode_run} ({args.anode_signoff}) and {args.top_run}\n"
               f"   ({args.top_signoff}), final layouts in {args.anode} and {args.top}. Do not edit.\n\n")
    both = f"runs {args.anode_run} and {args.top_run}"
    tables = {
        "clock_insertion": list_table(
            f"Clock insertion delay from each port, in ns, {both}",
            ["Level", "Port", "Corner", "Sinks", "Count", "Min", "Mean", "Max", "Sign-off mean"], clock_table),
        "clock_phase": "\n".join(list_table(
            f"Worst slack between ``{first}`` and ``{second}``, and the offset of ``{second}`` at its port that "
            f"it allows, in ns, run {args.top_run}",
            ["Corner", f"Setup {first} to {second}", f"Hold {first} to {second}", f"Setup {second} to {first}",
             f"Hold {second} to {first}", "May lead by", "May lag by"], rows) for first, second, rows in phase_tables),
        "power_signoff": list_table(
            f"Power by group at the sign-off's mode and corner, in mW, {both}",
            ["Level", "Mode and corner", "Group", "Sign-off", "Session", "Difference"], comparison_table),
        "power": list_table(
            f"Power in mW, {both}",
            ["Level", "Mode", "Corner", "Activity", "Internal", "Switching", "Leakage", "Total", "Sign-off total"],
            power_table),
        "pins": list_table(
            f"Pins by edge, final layouts of {both}",
            ["Level", "Edge", "Layer", "Count", "Span (um)", "Ports"], pin_table, widths=[10, 10, 10, 6, 14, 50]),
        "scan_chains": list_table(
            f"Scan chains of the final netlists, {both}",
            ["Level", "Chain", "Clock", "Length", "Scan in", "Scan out", "Inverts", "Through"], scan_table),
    }
    staging = out.with_name(out.name + ".new")
    if staging.exists():
        shutil.rmtree(staging)
    staging.mkdir(parents=True)
    for name, table in tables.items():
        (staging / f"{name}.rst").write_text(heading + table)
    out.mkdir(parents=True, exist_ok=True)
    for name in tables:
        (staging / f"{name}.rst").replace(out / f"{name}.rst")
    staging.rmdir()
    for name in tables:
        progress(f"wrote {out / name}.rst")
    progress("pass")


if __name__ == "__main__":
    main()
