#!/usr/bin/env python3
"""Clock and hold figures of the top"""

import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import shlex
import statistics
import subprocess
import sys
import time
from pathlib import Path

TOP = "gadulka_sac"
ANODE = "gsac_anode"
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
MODES = ("func", "shift")

# Sign-off corners by the cells' name, with the memory release's name for each. The SRAM has no m40C view.
CORNERS = {
    "slow_1p08V_125C": "slow_1p08V_125C",
    "typ_1p20V_25C": "typ_1p20V_25C",
    "fast_1p32V_m40C": "fast_1p32V_m55C",
}
SLOW, TYPICAL, FAST = CORNERS
ROLES = {SLOW: "slow", TYPICAL: "typical", FAST: "fast"}
CLOCKS = ("clk_core", "clk_axi", "clk_host")

# The specification's slew limit at register and memory clock pins, at the typical corner only
CLOCK_PIN_SLEW_NS = 0.150
CLOCK_PIN_KINDS = ("register", "macro")

# What each session reads: the alignment at slow and fast, the port and partition cells at slow,
# and the slews everywhere, all in the functional mode but the slews
ALIGNMENT_CORNERS = (SLOW, FAST)
PORT_CORNER = SLOW

LINES = {
    "session": re.compile(r"session (\S+) (\S+) (.+)$"),
    "fail": re.compile(r"fail, (.+)$"),
    "annotation": re.compile(r"annotation (\d+) (\d+)$"),
    "sink": re.compile(r"sink (\S+) (\S+) ([-0-9.]+) ([-0-9.]+)$"),
    "exchange": re.compile(r"exchange (\S+) (\S+) (\S+) (\S+)$"),
    "port_path": re.compile(r"port_path (\S+) (\S+) (\d+) (register|clock_gate|macro|port) ([-0-9.]+)$"),
    "port_cell": re.compile(r"port_cell (\S+) (\S+) (\d+) (delay|buffer|logic) (\S+) (\S+) ([-0-9.]+)$"),
    "partition_cell": re.compile(r"partition_cell (input|output) (\S+) (\S+) (\S+) ([-0-9.]+)$"),
    "partition_pin": re.compile(r"partition_pin (input|output|inout) (\S+)$"),
    "clock": re.compile(r"clock (\S+)$"),
    "clock_pin": re.compile(r"clock_pin (\S+) (port|port_buffer|tree|clock_gate|register|macro|partition|diode|other) "
                            r"(\S+) (\S+) ([-0-9.]+) ([-0-9.]+)$"),
    "end": re.compile(r"end$"),
}


class Refused(Exception):
    pass


PREFIX = "clock_figures"


def progress(text):
    print(f"{PREFIX}: {text}", flush=True)


def need_file(path):
    if not Path(path).is_file():
        raise Refused(f"missing {path}")
    return Path(path)


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def commit_of(repository):
    head = subprocess.run(["git", "-C", str(repository), "rev-parse", "--short", "HEAD"], capture_output=True,
                          text=True)
    if head.returncode != 0:
        return "unknown (not a git checkout)"
    status = subprocess.run(["git", "-C", str(repository), "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True).stdout.splitlines()
    changed = [line for line in status if not line[3:].startswith("doc/generated/")]
    return head.stdout.strip() + (" with local changes" if changed else "")


# Sessions

class Session:
    level = TOP
    lines = LINES

    def __init__(self, mode, corner, parts, args):
        self.mode, self.corner, self.parts = mode, corner, parts
        self.liberty = self.views(args)
        self.parasitics = Path(args.rc) / f"{corner}.spef"
        self.sdc = Path(args.constraints) / f"{mode}.sdc"
        self.log = Path(args.work) / "sessions" / f"{mode}.{corner}.log"
        self.found = None
        self.seconds = None

    def views(self, args):
        return [Path(args.cells) / f"sg13g2_stdcell_{self.corner}.lib",
                Path(args.kit) / "lib" / f"{SRAM}_{CORNERS[self.corner]}.lib",
                Path(args.anode_views) / f"{ANODE}_{self.corner}.lib"]

    @property
    def name(self):
        return f"{self.mode} {self.corner}"

    def inputs(self):
        return self.liberty + [self.parasitics, self.sdc]

    def environment(self, database):
        return {
            "CLOCK_FIGURES_LEVEL": self.level,
            "CLOCK_FIGURES_MODE": self.mode,
            "CLOCK_FIGURES_CORNER": self.corner,
            "CLOCK_FIGURES_ROLE": ROLES[self.corner],
            "CLOCK_FIGURES_LIBERTY": " ".join(map(str, self.liberty)),
            "CLOCK_FIGURES_DATABASE": str(database),
            "CLOCK_FIGURES_PARASITICS": str(self.parasitics),
            "CLOCK_FIGURES_SDC": str(self.sdc),
            "CLOCK_FIGURES_PARTS": " ".join(self.parts),
        }

    def run(self, layout, script, database):
        command = shlex.split(layout) + ["-log", str(self.log), str(script)]
        start = time.monotonic()
        result = subprocess.run(command, env={**os.environ, **self.environment(database)}, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
        self.seconds = time.monotonic() - start
        self.log.with_suffix(".out").write_text(result.stdout)
        found = {kind: [] for kind in self.lines}
        for line in result.stdout.splitlines():
            if not line.startswith("clock_figures: "):
                continue
            text = line[len("clock_figures: "):]
            kind = text.split(" ", 1)[0].rstrip(",")
            match = self.lines[kind].match(text) if kind in self.lines else None
            if not match:
                raise Refused(f"unparsed line in {self.log.with_suffix('.out')}: {line}")
            found[kind].append(match.groups())
        if found["fail"]:
            raise Refused(f"the {self.name} session failed: {found['fail'][0][0]}; see {self.log}")
        if result.returncode != 0 or not found["end"]:
            raise Refused(f"the {self.name} session stopped (exit {result.returncode}); see {self.log}")
        unannotated, partial = (int(value) for value in found["annotation"][0])
        if unannotated or partial:
            raise Refused(f"{unannotated} loaded drivers without parasitics and {partial} in part in the {self.name} "
                          f"session; see {self.log}")
        self.found = found
        return self


def check_extraction(database, rc, level=TOP):
    """The extraction must be the sign-off's of this very layout, which its report names by the DEF."""
    report_path = need_file(Path(rc).parent / "report.json")
    try:
        inputs = json.loads(report_path.read_text())["inputs"]
    except (json.JSONDecodeError, KeyError, TypeError):
        raise Refused(f"{report_path} is no sign-off report with inputs")
    layout = f"build/{level}/final.def"
    if layout not in inputs:
        raise Refused(f"{report_path} does not list {layout} among its inputs")
    beside = need_file(Path(database).with_suffix(".def"))
    if digest(beside) != inputs[layout]:
        raise Refused(f"the extraction in {rc} is of another layout than {beside}; make the extraction of this one "
                      f"(make's rc rule) first")
    return report_path


def plan(args, check_only):
    sessions = []
    for mode in args.modes:
        for corner in args.corners:
            parts = ["slew"]
            if not check_only and mode == "func":
                if corner in ALIGNMENT_CORNERS:
                    parts.append("alignment")
                if corner == PORT_CORNER:
                    parts += ["ports", "partitions"]
            sessions.append(Session(mode, corner, parts, args))
    return sessions


def run_all(sessions, args):
    (Path(args.work) / "sessions").mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        running = {}
        for session in sessions:
            progress(f"session {session.name} ({', '.join(session.parts)}) starts")
            running[pool.submit(session.run, args.layout, args.script, args.database)] = session
        failures = []
        for future in concurrent.futures.as_completed(running):
            session = running[future]
            try:
                future.result()
                progress(f"session {session.name} done in {session.seconds:.1f} s")
            except Refused as reason:
                failures.append(str(reason))
                progress(f"session {session.name} failed: {reason}")
    if failures:
        raise Refused(failures[0] if len(failures) == 1 else f"{len(failures)} sessions failed, first: {failures[0]}")


# Figures

def midpoint(early, late):
    """Arrival without the on-chip variation derate, which moves early and late alike."""
    return (float(early) + float(late)) / 2


def alignment(session):
    arrivals = {clock: {} for clock in ("clk_core", "clk_axi")}
    for clock, pin, early, late in session.found["sink"]:
        arrivals[clock][pin] = midpoint(early, late)
    for clock, pins in arrivals.items():
        if not pins:
            raise Refused(f"no {clock} register arrival in the {session.name} session")
    exchanging = {clock: set() for clock in arrivals}
    for source_clock, source, target_clock, target in session.found["exchange"]:
        for clock, pin in ((source_clock, source), (target_clock, target)):
            if pin not in arrivals[clock]:
                raise Refused(f"{pin} exchanges data but has no {clock} arrival in the {session.name} session")
            exchanging[clock].add(pin)
    for clock, pins in exchanging.items():
        if not pins:
            raise Refused(f"no {clock} register exchanges data with the other clock in the {session.name} session")
    mean = {clock: statistics.fmean(arrivals[clock][pin] for pin in pins) for clock, pins in exchanging.items()}
    return {
        "corner": session.corner,
        "axi_count": len(exchanging["clk_axi"]), "axi_mean": mean["clk_axi"],
        "core_count": len(exchanging["clk_core"]), "core_mean": mean["clk_core"],
        "difference": mean["clk_axi"] - mean["clk_core"],
        "axi_all_count": len(arrivals["clk_axi"]), "axi_all_mean": statistics.fmean(arrivals["clk_axi"].values()),
        "core_all_count": len(arrivals["clk_core"]), "core_all_mean": statistics.fmean(arrivals["clk_core"].values()),
    }


def port_paths(session):
    """Every path from each port to a register it reaches first, with its delay cells and buffers."""
    paths = {}
    for port, endpoint, index, kind, slack in session.found["port_path"]:
        paths[port, endpoint, index] = {"port": port, "endpoint": endpoint, "kind": kind, "slack": float(slack),
                                        "delay": [], "buffer": [], "logic": []}
    for port, endpoint, index, role, cell, master, delay in session.found["port_cell"]:
        if (port, endpoint, index) not in paths:
            raise Refused(f"a cell of an unlisted path from {port} to {endpoint} in the {session.name} session")
        paths[port, endpoint, index][role].append((cell, master, float(delay)))
    if not paths:
        raise Refused(f"no path from a ts* or push* port in the {session.name} session")
    return list(paths.values())


def port_rows(paths):
    """The path of each port with the most delay-cell delay."""
    best = {}
    for path in paths:
        total = sum(delay for _, _, delay in path["delay"])
        key = path["port"]
        if key not in best or total > best[key][0]:
            best[key] = (total, path)
    rows = []
    for port in sorted(best, key=port_order):
        total, path = best[port]
        endpoints = len({other["endpoint"] for other in paths if other["port"] == port})
        rows.append({
            "port": port, "endpoint": path["endpoint"], "endpoint_kind": path["kind"], "endpoints": endpoints,
            "delay_cells": [cell for cell, _, _ in path["delay"]],
            "delay_masters": [master for _, master, _ in path["delay"]],
            "delay_count": len(path["delay"]), "delay_total": total,
            "buffers": [cell for cell, _, _ in path["buffer"]],
            "buffer_count": len(path["buffer"]), "buffer_total": sum(delay for _, _, delay in path["buffer"]),
            "slack": path["slack"],
        })
    return rows


def port_order(name):
    match = re.fullmatch(r"(.*?)(\d*)_?(\w*?)(?:\[(\d+)\])?", name)
    base, number, field, bit = match.groups()
    return (base, int(number) if number else -1, field, int(bit) if bit else -1)


def partition_figures(session):
    cells = {"input": {}, "output": {}}
    pins_with_cells = {"input": set(), "output": set()}
    for direction, pin, cell, master, delay in session.found["partition_cell"]:
        cells[direction][cell] = (master, float(delay))
        pins_with_cells[direction].add(pin)
    pins = {"input": 0, "output": 0}
    for direction, _ in session.found["partition_pin"]:
        if direction in pins:
            pins[direction] += 1
    if not pins["input"] or not pins["output"]:
        raise Refused(f"no partition input or output pin was traced in the {session.name} session")
    figures = {}
    for direction, found in cells.items():
        figures[direction] = summary_of(found, pins[direction], len(pins_with_cells[direction]))
    both = {**cells["input"], **cells["output"]}
    figures["both"] = summary_of(both, pins["input"] + pins["output"],
                                 len(pins_with_cells["input"]) + len(pins_with_cells["output"]))
    return figures, cells


def summary_of(cells, pins, pins_with_cells):
    masters = {}
    for master, _ in cells.values():
        masters[master] = masters.get(master, 0) + 1
    return {"count": len(cells), "delay": sum(delay for _, delay in cells.values()), "masters": masters,
            "pins": pins, "pins_with_cells": pins_with_cells}


def slew_figures(session, spec_slew):
    """Every clock pin against its limit, and the figures of each clock."""
    listed = {clock for (clock,) in session.found["clock"]}
    pins = []
    for clock, kind, pin, master, slew, limit in session.found["clock_pin"]:
        slew, limit = float(slew), float(limit)
        source = "Liberty or SDC"
        if session.corner == TYPICAL and kind in CLOCK_PIN_KINDS and spec_slew < limit:
            limit, source = spec_slew, "specification"
        pins.append({"mode": session.mode, "corner": session.corner, "clock": clock, "kind": kind, "pin": pin,
                     "master": master, "slew": slew, "limit": limit, "source": source})
    rows = []
    for clock in sorted(listed | {pin["clock"] for pin in pins}, key=lambda name: (name not in CLOCKS, name)):
        own = [pin for pin in pins if pin["clock"] == clock]
        if not own:
            raise Refused(f"no pin of {clock}'s clock network was checked in the {session.name} session")
        kinds = {}
        for pin in own:
            kinds[pin["kind"]] = kinds.get(pin["kind"], 0) + 1
        worst = max(own, key=lambda pin: pin["slew"])
        nearest = min(own, key=lambda pin: pin["limit"] - pin["slew"])
        rows.append({"mode": session.mode, "corner": session.corner, "clock": clock, "count": len(own),
                     "kinds": kinds, "worst": worst, "nearest": nearest,
                     "over": [pin for pin in own if pin["slew"] > pin["limit"]]})
    if not rows:
        raise Refused(f"no clock in the {session.name} session")
    return rows, pins


# Tables

def write_tsv(path, header, rows):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def list_table(caption, header, rows, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for number, cell in enumerate(row):
            lines.append(f"   {'*' if number == 0 else ' '} - {cell}")
    return "\n".join(lines) + "\n"


def literal(name):
    return f"``{name}``"


def masters_text(masters):
    return ", ".join(f"{count} {master}" for master, count in sorted(masters.items())) or "none"


def main():
    parser = argparse.ArgumentParser(description="Clock and hold figures of the top from its layout and extraction.")
    parser.add_argument("--layout", required=True, help="command that runs a single-thread layout script")
    parser.add_argument("--jobs", type=int, default=4, help="sessions side by side")
    parser.add_argument("--database", required=True, help="the top's routed layout database")
    parser.add_argument("--rc", required=True, help="folder of the sign-off extraction's SPEF files")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/ihp-sg13g2/lib"))
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--anode-views", default=f"build/{ANODE}/views")
    parser.add_argument("--constraints", default=f"constraints/{TOP}")
    parser.add_argument("--script", default="flow/checks/clock_figures_session.tcl")
    parser.add_argument("--work", default="build/checks/clock_figures")
    parser.add_argument("--rst", help="generated table document; none with --check-slew")
    parser.add_argument("--run", default="", help="run record name of the layout, for the table's heading")
    parser.add_argument("--command", default="", help="the command that ran this script, for the table's heading")
    parser.add_argument("--check-slew", action="store_true", help="run the clock slew check alone and fail on a pin "
                                                                  "over its limit")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    args = parser.parse_args()
    global PREFIX
    PREFIX = prefix = "check_clock_slew" if args.check_slew else "clock_figures"

    work = Path(args.work)
    try:
        if args.jobs < 1:
            raise Refused("--jobs must be 1 or more")
        if not args.check_slew:
            if not args.rst:
                raise Refused("give --rst, the table document to write")
            if not args.run:
                raise Refused("give --run, the run record name of the layout")
            if set(args.modes) != set(MODES) or set(args.corners) != set(CORNERS):
                raise Refused("the figures need every mode and corner")

        # Check every input before any session
        sessions = plan(args, args.check_slew)
        need_file(args.database)
        need_file(args.script)
        check_extraction(args.database, args.rc)
        for session in sessions:
            for path in session.inputs():
                need_file(path)
        work.mkdir(parents=True, exist_ok=True)
        for stale in work.glob("*.tsv"):
            stale.unlink()
        progress(f"layout {args.database}, extraction {args.rc}, {len(sessions)} sessions, {args.jobs} side by side")
        run_all(sessions, args)

        # Clock slews, every session
        slew_rows, slew_pins = [], []
        for session in sessions:
            rows, pins = slew_figures(session, CLOCK_PIN_SLEW_NS)
            slew_rows += rows
            slew_pins += pins
        over = [pin for row in slew_rows for pin in row["over"]]

        if not args.check_slew:
            by_name = {(session.mode, session.corner): session for session in sessions}
            alignments = [alignment(by_name["func", corner]) for corner in ALIGNMENT_CORNERS]
            paths = port_paths(by_name["func", PORT_CORNER])
            ports = port_rows(paths)
            partitions, partition_cells = partition_figures(by_name["func", PORT_CORNER])
    except Refused as reason:
        sys.exit(f"{prefix}: FAIL, {reason}")

    # Session times and every clock pin
    write_tsv(work / "sessions.tsv", ["mode", "corner", "parts", "seconds", "log"],
              [[session.mode, session.corner, " ".join(session.parts), f"{session.seconds:.1f}", str(session.log)]
               for session in sessions])
    write_tsv(work / "clock_slew_pins.tsv", ["mode", "corner", "clock", "kind", "pin", "master", "slew_ns", "limit_ns",
                                             "limit_from"],
              [[pin["mode"], pin["corner"], pin["clock"], pin["kind"], pin["pin"], pin["master"], f"{pin['slew']:.6f}",
                f"{pin['limit']:.6f}", pin["source"]] for pin in slew_pins])
    slew_table = [[row["mode"], row["corner"], row["clock"], str(row["count"]),
                   " ".join(f"{kind}={count}" for kind, count in sorted(row["kinds"].items())),
                   f"{row['worst']['slew']:.4f}", row["worst"]["pin"], f"{row['worst']['limit']:.4f}",
                   f"{row['nearest']['limit'] - row['nearest']['slew']:.4f}", row["nearest"]["pin"],
                   str(len(row["over"]))] for row in slew_rows]
    write_tsv(work / "clock_slew.tsv", ["mode", "corner", "clock", "pins_checked", "pins_by_kind", "worst_slew_ns",
                                        "worst_pin", "worst_pin_limit_ns", "least_margin_ns", "least_margin_pin",
                                        "pins_over"], slew_table)
    for row in slew_rows:
        progress(f"slew {row['mode']} {row['corner']} {row['clock']}: {row['count']} pins checked, worst "
                 f"{row['worst']['slew']:.4f} ns at {row['worst']['pin']}, {len(row['over'])} over")

    if args.check_slew:
        for pin in over:
            print(f"{prefix}: FAIL, {pin['pin']} ({pin['clock']}, {pin['kind']}) has {pin['slew']:.4f} ns of slew, "
                  f"over its limit of {pin['limit']:.4f} ns ({pin['source']}), mode {pin['mode']}, "
                  f"corner {pin['corner']}")
        if over:
            sys.exit(f"{prefix}: FAIL, {len(over)} clock pins over their slew limit")
        checked = sum(row["count"] for row in slew_rows)
        print(f"{prefix}: pass, {checked} clock pins within their limits over {len(sessions)} sessions")
        return

    # Figures of the functional mode
    write_tsv(work / "alignment.tsv", ["corner", "clk_axi_exchanging", "clk_axi_exchanging_mean_ns",
                                       "clk_core_exchanging", "clk_core_exchanging_mean_ns", "difference_ns",
                                       "clk_axi_all", "clk_axi_all_mean_ns", "clk_core_all", "clk_core_all_mean_ns"],
              [[row["corner"], row["axi_count"], f"{row['axi_mean']:.4f}", row["core_count"], f"{row['core_mean']:.4f}",
                f"{row['difference']:+.4f}", row["axi_all_count"], f"{row['axi_all_mean']:.4f}",
                row["core_all_count"], f"{row['core_all_mean']:.4f}"] for row in alignments])
    write_tsv(work / "port_paths.tsv", ["port", "endpoint", "endpoint_kind", "slack_ns", "delay_cells", "delay_ns",
                                        "buffers", "buffer_ns", "logic"],
              [[path["port"], path["endpoint"], path["kind"], f"{path['slack']:.4f}",
                " ".join(f"{cell}:{master}" for cell, master, _ in path["delay"]),
                f"{sum(delay for _, _, delay in path['delay']):.4f}",
                " ".join(f"{cell}:{master}" for cell, master, _ in path["buffer"]),
                f"{sum(delay for _, _, delay in path['buffer']):.4f}",
                " ".join(f"{cell}:{master}" for cell, master, _ in path["logic"])]
               for path in sorted(paths, key=lambda path: (port_order(path["port"]), path["endpoint"]))])
    write_tsv(work / "port_delay_cells.tsv", ["port", "landing", "landing_kind", "landings", "delay_cells", "masters",
                                              "delay_count", "delay_ns", "buffers", "buffer_count", "buffer_ns"],
              [[row["port"], row["endpoint"], row["endpoint_kind"], row["endpoints"], " ".join(row["delay_cells"]),
                " ".join(row["delay_masters"]), row["delay_count"], f"{row['delay_total']:.4f}", " ".join(row["buffers"]),
                row["buffer_count"], f"{row['buffer_total']:.4f}"] for row in ports])
    write_tsv(work / "partition_delay_cells.tsv", ["direction", "cell", "master", "delay_ns"],
              [[direction, cell, master, f"{delay:.4f}"] for direction, found in partition_cells.items()
               for cell, (master, delay) in sorted(found.items())])
    write_tsv(work / "partition_summary.tsv", ["direction", "partition_pins", "pins_with_delay_cells", "delay_cells",
                                               "delay_ns", "masters"],
              [[direction, figures["pins"], figures["pins_with_cells"], figures["count"], f"{figures['delay']:.4f}",
                masters_text(figures["masters"])] for direction, figures in partitions.items()])

    worst_port = max(ports, key=lambda row: row["delay_total"])
    progress(f"worst hold delay on a port path: {worst_port['port']}, {worst_port['delay_count']} delay cells, "
             f"{worst_port['delay_total']:.4f} ns at {PORT_CORNER}")
    for row in alignments:
        progress(f"alignment {row['corner']}: clk_axi {row['axi_mean']:.4f} ns ({row['axi_count']}), clk_core "
                 f"{row['core_mean']:.4f} ns ({row['core_count']}), difference {row['difference']:+.4f} ns")
    for direction in ("input", "output", "both"):
        figures = partitions[direction]
        progress(f"partition {direction}: {figures['count']} delay cells, {figures['delay']:.4f} ns")

    # Summary, then the tables behind it
    summary = []
    for row in alignments:
        summary += [
            [f"``clk_axi`` registers that exchange data with ``clk_core`` registers, mean clock arrival (ns)",
             row["corner"], f"{row['axi_mean']:.3f} ({row['axi_count']} registers)"],
            [f"``clk_core`` registers that exchange data with ``clk_axi`` registers, mean clock arrival (ns)",
             row["corner"], f"{row['core_mean']:.3f} ({row['core_count']} registers)"],
            ["difference, ``clk_axi`` less ``clk_core`` (ns)", row["corner"], f"{row['difference']:+.3f}"],
            ["all ``clk_axi`` registers, mean clock arrival (ns)", row["corner"],
             f"{row['axi_all_mean']:.3f} ({row['axi_all_count']} registers)"],
        ]
    summary.append([f"most hold delay on a ``ts*`` or ``push`` port's path, late (ns)", PORT_CORNER,
                    f"{worst_port['delay_total']:.3f} (``{worst_port['port']}``, {worst_port['delay_count']} delay "
                    f"cells)"])
    for direction, text in (("input", "into a partition input"), ("output", "from a partition output"),
                            ("both", "at a partition port, either way")):
        figures = partitions[direction]
        summary.append([f"hold delay cells {text}, count and total late delay (ns)", PORT_CORNER,
                        f"{figures['count']}, {figures['delay']:.3f}"])
    for mode in MODES:
        for corner in CORNERS:
            rows = [row for row in slew_rows if (row["mode"], row["corner"]) == (mode, corner)]
            worst = max((row["worst"] for row in rows), key=lambda pin: pin["slew"])
            count = sum(row["count"] for row in rows)
            failing = sum(len(row["over"]) for row in rows)
            summary.append([f"clock slew, worst over every clock pin (ns), mode {mode}", corner,
                            f"{worst['slew']:.4f} (``{worst['pin']}``), {failing} of {count} pins over"])

    heading = (f".. Generated by scripts/clock_figures.py: {args.command or 'run by hand'}\n"
               f"   Commit {commit_of(Path.cwd())}. Layout {args.database} (run {args.run}, sha256\n"
               f"   {digest(args.database)[:16]}), extraction {args.rc}. Do not edit.\n\n")
    tables = [
        list_table(f"Clock and hold figures of the top, run {args.run}", ["Figure", "Corner", "Value"], summary,
                   widths=[55, 15, 30]),
        list_table(f"Mean clock arrival of ``clk_axi`` registers against the ``clk_core`` registers that they exchange "
                   f"data with, in ns, mode func, run {args.run}",
                   ["Corner", "clk_axi, exchanging", "Mean", "clk_core, exchanging", "Mean", "Difference",
                    "clk_axi, all", "Mean"],
                   [[row["corner"], str(row["axi_count"]), f"{row['axi_mean']:.3f}", str(row["core_count"]),
                     f"{row['core_mean']:.3f}", f"{row['difference']:+.3f}", str(row["axi_all_count"]),
                     f"{row['axi_all_mean']:.3f}"] for row in alignments]),
        list_table(f"Hold delay cells from each time stamp and push port to the register it reaches first, late delay "
                   f"at {PORT_CORNER} in ns, mode func, run {args.run}",
                   ["Port", "Landing", "Delay cells", "Delay", "Buffers", "Buffer delay"],
                   [[literal(row["port"]), literal(row["endpoint"]) + (f" (one of {row['endpoints']} reached)"
                                                                        if row["endpoints"] > 1 else ""),
                     masters_text(count_masters(row["delay_masters"])), f"{row['delay_total']:.3f}",
                     str(row["buffer_count"]), f"{row['buffer_total']:.3f}"] for row in ports],
                   widths=[16, 34, 22, 8, 10, 10]),
        list_table(f"Hold delay cells at the partitions' ports, traced through buffers and delay cells, late delay at "
                   f"{PORT_CORNER} in ns, run {args.run}",
                   ["Direction", "Partition pins", "Pins with delay cells", "Delay cells", "Delay", "Types"],
                   [[direction, str(figures["pins"]), str(figures["pins_with_cells"]), str(figures["count"]),
                     f"{figures['delay']:.3f}", masters_text(figures["masters"])]
                    for direction, figures in partitions.items()]),
        list_table(f"Slew at every clock network pin, in ns, run {args.run}",
                   ["Mode", "Corner", "Clock", "Pins checked", "Worst slew", "At", "Its limit", "Least margin",
                    "Over limit"],
                   [[row["mode"], row["corner"], literal(row["clock"]), str(row["count"]), f"{row['worst']['slew']:.4f}",
                     literal(row["worst"]["pin"]), f"{row['worst']['limit']:.3f}",
                     f"{row['nearest']['limit'] - row['nearest']['slew']:.4f} (``{row['nearest']['pin']}``)",
                     str(len(row["over"]))] for row in slew_rows]),
    ]
    if over:
        tables.append(list_table(
            f"Clock pins over their slew limit, in ns, run {args.run}",
            ["Mode", "Corner", "Clock", "Pin", "Kind", "Slew", "Limit", "Limit from"],
            [[pin["mode"], pin["corner"], literal(pin["clock"]), literal(pin["pin"]), pin["kind"], f"{pin['slew']:.4f}",
              f"{pin['limit']:.3f}", pin["source"]] for pin in over]))
    rst = Path(args.rst)
    rst.parent.mkdir(parents=True, exist_ok=True)
    staging = rst.with_name(rst.name + ".new")
    staging.write_text(heading + "\n".join(tables))
    staging.replace(rst)
    progress(f"wrote {rst} and the tables in {work}")
    if over:
        progress(f"{len(over)} clock pins over their slew limit; make check-clock-slew-top names them")
    progress("pass")


def count_masters(masters):
    counted = {}
    for master in masters:
        counted[master] = counted.get(master, 0) + 1
    return counted


if __name__ == "__main__":
    main()
