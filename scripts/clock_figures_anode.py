#!/usr/bin/env python3
"""Clock and hold figures of the anode partition"""

import argparse
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clock_figures as top  # noqa: E402
from clock_figures import CORNERS, FAST, MODES, SLOW, SRAM, Refused, list_table, literal, midpoint, write_tsv  # noqa: E402

ANODE = "gsac_anode"
FIGURE_CORNERS = (SLOW, FAST)
STRUCTURE_CORNER = SLOW
PORT_GROUPS = ("input", "output")
SRAM_GROUPS = ("feeding", "capturing")

LINES = {
    **top.LINES,
    "sram_pin": re.compile(r"sram_pin (\S+) ([-0-9.]+) ([-0-9.]+)$"),
    "port": re.compile(r"port (input|output) (\S+) (\d+)$"),
    "port_register": re.compile(r"port_register (input|output) (\S+) (\S+)$"),
    "sram_register": re.compile(r"sram_register (feeding|capturing) (\S+) (\S+)$"),
    "tree_cell": re.compile(r"tree_cell (\S+) (\S+) (buffer|inverter|clock_gate) (\d+) (\S+)$"),
    "hold_cell": re.compile(r"hold_cell (\S+) (\S+) (inserted|resized) (\S+) (\S+)$"),
}


class Session(top.Session):
    level = ANODE
    lines = LINES

    def views(self, args):
        return [Path(args.kit) / "lib" / f"sg13g2_stdcell_{self.corner}.lib",
                Path(args.kit) / "lib" / f"{SRAM}_{CORNERS[self.corner]}.lib"]


def plan(args, check_only):
    sessions = []
    for mode in args.modes:
        for corner in args.corners:
            parts = ["slew"]
            if not check_only and mode == "func":
                if corner in FIGURE_CORNERS:
                    parts += ["insertion", "ports", "sram"]
                if corner == STRUCTURE_CORNER:
                    parts += ["tree", "hold"]
            sessions.append(Session(mode, corner, parts, args))
    return sessions


# Figures

def mean_of(pins, arrivals):
    return statistics.fmean(arrivals[pin] for pin in pins) if pins else None


def insertion(session):
    arrivals = {pin: midpoint(early, late) for clock, pin, early, late in session.found["sink"]}
    if not arrivals:
        raise Refused(f"no clk_core register arrival in the {session.name} session")
    first = min(arrivals, key=arrivals.get)
    last = max(arrivals, key=arrivals.get)
    return {"corner": session.corner, "arrivals": arrivals, "count": len(arrivals),
            "mean": statistics.fmean(arrivals.values()), "min": arrivals[first], "min_pin": first,
            "max": arrivals[last], "max_pin": last, "spread": arrivals[last] - arrivals[first]}


def port_registers(session, registers):
    ports = {(direction, port): int(count) for direction, port, count in session.found["port"]}
    found = {direction: {} for direction in PORT_GROUPS}
    for direction, port, pin in session.found["port_register"]:
        if pin not in registers["arrivals"]:
            raise Refused(f"{pin} on port {port} is no clk_core register in the {session.name} session")
        found[direction].setdefault(pin, []).append(port)
    figures = {}
    for direction in PORT_GROUPS:
        if not found[direction]:
            raise Refused(f"no register on a partition {direction} port in the {session.name} session")
        mean = mean_of(found[direction], registers["arrivals"])
        figures[direction] = {
            "ports": sum(1 for key in ports if key[0] == direction),
            "bare_ports": sorted(port for (side, port), count in ports.items() if side == direction and not count),
            "registers": found[direction], "count": len(found[direction]), "mean": mean,
            "offset": mean - registers["mean"],
        }
    return figures


def sram_figures(session, registers):
    pins = {pin: midpoint(early, late) for pin, early, late in session.found["sram_pin"]}
    if not pins:
        raise Refused(f"no SRAM clock pin in the {session.name} session")
    groups = {(group, pin): set() for group in SRAM_GROUPS for pin in pins}
    for group, pin, register in session.found["sram_register"]:
        if pin not in pins:
            raise Refused(f"registers of {pin}, which has no clock arrival, in the {session.name} session")
        if register not in registers["arrivals"]:
            raise Refused(f"{register} at {pin} is no clk_core register in the {session.name} session")
        groups[group, pin].add(register)
    rows = []
    for pin in sorted(pins):
        row = {"corner": session.corner, "pin": pin, "arrival": pins[pin]}
        for group in SRAM_GROUPS:
            mean = mean_of(groups[group, pin], registers["arrivals"])
            row[group] = {"registers": sorted(groups[group, pin]), "count": len(groups[group, pin]), "mean": mean,
                          "ahead": None if mean is None else mean - pins[pin]}
        if not row["feeding"]["count"] and not row["capturing"]["count"]:
            raise Refused(f"no register feeds {pin} or captures its read data in the {session.name} session")
        rows.append(row)
    worst = {}
    for group in SRAM_GROUPS:
        counted = [row for row in rows if row[group]["count"]]
        if not counted:
            raise Refused(f"no SRAM clock pin has {group} registers in the {session.name} session")
        worst[group] = {"pins": len(counted),
                        "least": min(counted, key=lambda row: row[group]["ahead"]),
                        "most": max(counted, key=lambda row: row[group]["ahead"])}
    return rows, worst


def tree_figures(session):
    cells = []
    for cell, master, role, loads, load_role in session.found["tree_cell"]:
        delay_only = role == "buffer" and int(loads) == 1 and load_role in ("buffer", "inverter", "clock_gate")
        cells.append({"cell": cell, "master": master, "role": role, "loads": int(loads), "load_role": load_role,
                      "delay_only": delay_only})
    if not any(cell["role"] == "buffer" for cell in cells):
        raise Refused(f"no clock tree buffer in the {session.name} session")
    masters = {}
    for cell in cells:
        counts = masters.setdefault((cell["role"], cell["master"]), {"count": 0, "delay_only": 0})
        counts["count"] += 1
        counts["delay_only"] += cell["delay_only"]
    return cells, masters


def port_side(source, target):
    if source != "-" and target != "-":
        return "both"
    if source != "-":
        return "input"
    if target != "-":
        return "output"
    return "internal"


def hold_figures(session):
    cells = [{"cell": cell, "master": master, "origin": origin, "side": port_side(source, target),
              "from": source, "to": target}
             for cell, master, origin, source, target in session.found["hold_cell"]]
    if not cells:
        raise Refused(f"no hold repair cell in the {session.name} session")
    masters = {}
    for cell in cells:
        counts = masters.setdefault(cell["master"], {"inserted": 0, "resized": 0, "input": 0, "output": 0,
                                                     "both": 0, "internal": 0})
        counts[cell["origin"]] += 1
        counts[cell["side"]] += 1
    return cells, masters


def same_sets(slow, fast, what):
    if slow != fast:
        raise Refused(f"the {what} differ between {SLOW} and {FAST}")


# Tables

def ns(value, digits=3, sign=False):
    if value is None:
        return "-"
    return f"{value:+.{digits}f}" if sign else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="Clock and hold figures of the anode partition from its layout and "
                                                 "extraction.")
    parser.add_argument("--layout", required=True, help="command that runs a single-thread layout script")
    parser.add_argument("--jobs", type=int, default=4, help="sessions side by side")
    parser.add_argument("--database", required=True, help="the partition's routed layout database")
    parser.add_argument("--rc", required=True, help="folder of the sign-off extraction's SPEF files")
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--constraints", default=f"constraints/{ANODE}")
    parser.add_argument("--script", default="flow/checks/clock_figures_session.tcl")
    parser.add_argument("--work", default="build/checks/clock_figures_anode")
    parser.add_argument("--rst", help="generated table document; none with --check-slew")
    parser.add_argument("--run", default="", help="run record name of the layout, for the table's heading")
    parser.add_argument("--command", default="", help="the command that ran this script, for the table's heading")
    parser.add_argument("--check-slew", action="store_true", help="run the clock slew check alone and fail on a pin "
                                                                  "over its limit")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    args = parser.parse_args()
    prefix = "check_clock_slew_anode" if args.check_slew else "clock_figures_anode"
    top.PREFIX = prefix
    progress = top.progress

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
        top.need_file(args.database)
        top.need_file(args.script)
        top.need_file(Path(args.script).with_name("clock_figures_anode.tcl"))
        top.check_extraction(args.database, args.rc, ANODE)
        for session in sessions:
            for path in session.inputs():
                top.need_file(path)
        work.mkdir(parents=True, exist_ok=True)
        for stale in work.glob("*.tsv"):
            stale.unlink()
        progress(f"layout {args.database}, extraction {args.rc}, {len(sessions)} sessions, {args.jobs} side by side")
        top.run_all(sessions, args)

        # Clock slews, every session
        slew_rows, slew_pins = [], []
        for session in sessions:
            rows, pins = top.slew_figures(session, top.CLOCK_PIN_SLEW_NS)
            slew_rows += rows
            slew_pins += pins
        over = [pin for row in slew_rows for pin in row["over"]]

        if not args.check_slew:
            by_name = {(session.mode, session.corner): session for session in sessions}
            registers, ports, srams, sram_worst = {}, {}, {}, {}
            for corner in FIGURE_CORNERS:
                session = by_name["func", corner]
                registers[corner] = insertion(session)
                ports[corner] = port_registers(session, registers[corner])
                srams[corner], sram_worst[corner] = sram_figures(session, registers[corner])
            same_sets(set(registers[SLOW]["arrivals"]), set(registers[FAST]["arrivals"]), "registers")
            for direction in PORT_GROUPS:
                same_sets(ports[SLOW][direction]["registers"], ports[FAST][direction]["registers"],
                          f"{direction} port registers")
            same_sets([(row["pin"], row[group]["registers"]) for row in srams[SLOW] for group in SRAM_GROUPS],
                      [(row["pin"], row[group]["registers"]) for row in srams[FAST] for group in SRAM_GROUPS],
                      "SRAM registers")
            tree_cells, tree_masters = tree_figures(by_name["func", STRUCTURE_CORNER])
            hold_cells, hold_masters = hold_figures(by_name["func", STRUCTURE_CORNER])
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
    write_tsv(work / "clock_slew.tsv", ["mode", "corner", "clock", "pins_checked", "pins_by_kind", "worst_slew_ns",
                                        "worst_pin", "worst_pin_limit_ns", "least_margin_ns", "least_margin_pin",
                                        "pins_over"],
              [[row["mode"], row["corner"], row["clock"], str(row["count"]),
                " ".join(f"{kind}={count}" for kind, count in sorted(row["kinds"].items())),
                f"{row['worst']['slew']:.4f}", row["worst"]["pin"], f"{row['worst']['limit']:.4f}",
                f"{row['nearest']['limit'] - row['nearest']['slew']:.4f}", row["nearest"]["pin"],
                str(len(row["over"]))] for row in slew_rows])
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

    # Report the figures
    for corner in FIGURE_CORNERS:
        figures = registers[corner]
        progress(f"insertion {corner}: {figures['count']} registers, mean {figures['mean']:.4f} ns, "
                 f"{figures['min']:.4f} to {figures['max']:.4f} ns, spread {figures['spread']:.4f} ns")
        for direction in PORT_GROUPS:
            group = ports[corner][direction]
            progress(f"{direction} port registers {corner}: {group['count']}, mean {group['mean']:.4f} ns, "
                     f"{group['offset']:+.4f} ns from the register mean")
        for group in SRAM_GROUPS:
            worst = sram_worst[corner][group]
            progress(f"SRAM {group} registers {corner}: ahead {worst['least'][group]['ahead']:+.4f} to "
                     f"{worst['most'][group]['ahead']:+.4f} ns over {worst['pins']} pins")

    # Machine-readable figures
    figure_rows = []
    for corner in FIGURE_CORNERS:
        figures = registers[corner]
        figure_rows += [
            ["register_insertion_mean_ns", corner, f"{figures['mean']:.4f}", figures["count"], ""],
            ["register_insertion_min_ns", corner, f"{figures['min']:.4f}", "", figures["min_pin"]],
            ["register_insertion_max_ns", corner, f"{figures['max']:.4f}", "", figures["max_pin"]],
            ["register_insertion_spread_ns", corner, f"{figures['spread']:.4f}", "", ""],
        ]
        for direction in PORT_GROUPS:
            group = ports[corner][direction]
            figure_rows += [
                [f"{direction}_port_register_mean_ns", corner, f"{group['mean']:.4f}", group["count"], ""],
                [f"{direction}_port_register_offset_ns", corner, f"{group['offset']:+.4f}", group["count"], ""],
            ]
        for group in SRAM_GROUPS:
            worst = sram_worst[corner][group]
            figure_rows += [
                [f"sram_{group}_ahead_least_ns", corner, f"{worst['least'][group]['ahead']:+.4f}", worst["pins"],
                 worst["least"]["pin"]],
                [f"sram_{group}_ahead_most_ns", corner, f"{worst['most'][group]['ahead']:+.4f}", worst["pins"],
                 worst["most"]["pin"]],
            ]
    buffers = [cell for cell in tree_cells if cell["role"] in ("buffer", "inverter")]
    gates = [cell for cell in tree_cells if cell["role"] == "clock_gate"]
    delay_only = [cell for cell in tree_cells if cell["delay_only"]]
    figure_rows += [
        ["clock_tree_buffers", "", len(buffers), len(buffers), ""],
        ["clock_tree_delay_only_buffers", "", len(delay_only), len(delay_only), ""],
        ["clock_gates", "", len(gates), len(gates), ""],
    ]
    for (role, master), counts in sorted(tree_masters.items()):
        figure_rows.append([f"clock_tree_{role}_{master}", "", counts["count"], counts["count"], ""])
    sides = {side: sum(1 for cell in hold_cells if cell["side"] == side) for side in ("input", "output", "both",
                                                                                      "internal")}
    figure_rows += [
        ["hold_cells", "", len(hold_cells), len(hold_cells), ""],
        ["hold_cells_inserted", "", sum(cell["origin"] == "inserted" for cell in hold_cells), "", ""],
        ["hold_cells_resized", "", sum(cell["origin"] == "resized" for cell in hold_cells), "", ""],
    ]
    figure_rows += [[f"hold_cells_{side}", "", count, count, ""] for side, count in sides.items()]
    for mode in MODES:
        for corner in CORNERS:
            rows = [row for row in slew_rows if (row["mode"], row["corner"]) == (mode, corner)]
            worst = max((row["worst"] for row in rows), key=lambda pin: pin["slew"])
            figure_rows.append([f"clock_slew_worst_ns_{mode}", corner, f"{worst['slew']:.4f}",
                                sum(row["count"] for row in rows), worst["pin"]])
    write_tsv(work / "figures.tsv", ["figure", "corner", "value", "count", "at"], figure_rows)

    # Tables behind the figures
    write_tsv(work / "register_arrivals.tsv", ["register_clock_pin"] + [f"{corner}_ns" for corner in FIGURE_CORNERS],
              [[pin] + [f"{registers[corner]['arrivals'][pin]:.4f}" for corner in FIGURE_CORNERS]
               for pin in sorted(registers[SLOW]["arrivals"])])
    write_tsv(work / "port_registers.tsv", ["direction", "register_clock_pin", "ports"]
              + [f"{corner}_ns" for corner in FIGURE_CORNERS],
              [[direction, pin, " ".join(sorted(names))]
               + [f"{registers[corner]['arrivals'][pin]:.4f}" for corner in FIGURE_CORNERS]
               for direction in PORT_GROUPS for pin, names in sorted(ports[SLOW][direction]["registers"].items())])
    write_tsv(work / "sram_pins.tsv", ["corner", "sram_clock_pin", "arrival_ns", "feeding", "feeding_mean_ns",
                                       "feeding_ahead_ns", "capturing", "capturing_mean_ns", "capturing_ahead_ns"],
              [[row["corner"], row["pin"], f"{row['arrival']:.4f}",
                row["feeding"]["count"], ns(row["feeding"]["mean"], 4), ns(row["feeding"]["ahead"], 4, True),
                row["capturing"]["count"], ns(row["capturing"]["mean"], 4), ns(row["capturing"]["ahead"], 4, True)]
               for corner in FIGURE_CORNERS for row in srams[corner]])
    write_tsv(work / "sram_registers.tsv", ["group", "sram_clock_pin", "register_clock_pin"],
              [[group, row["pin"], register] for row in srams[SLOW] for group in SRAM_GROUPS
               for register in row[group]["registers"]])
    write_tsv(work / "tree_cells.tsv", ["cell", "master", "role", "loads", "single_load_role", "delay_only"],
              [[cell["cell"], cell["master"], cell["role"], cell["loads"], cell["load_role"],
                "yes" if cell["delay_only"] else "no"] for cell in sorted(tree_cells, key=lambda cell: cell["cell"])])
    write_tsv(work / "hold_cells.tsv", ["cell", "master", "origin", "side", "from_ports", "to_ports"],
              [[cell["cell"], cell["master"], cell["origin"], cell["side"], cell["from"], cell["to"]]
               for cell in sorted(hold_cells, key=lambda cell: cell["cell"])])
    progress(f"clock tree: {len(buffers)} buffers, {len(delay_only)} delay-only, {len(gates)} clock gates")
    progress(f"hold cells: {len(hold_cells)}, " + ", ".join(f"{count} {side}" for side, count in sides.items()))

    # Summary, then the tables behind it
    summary = []
    rows = [
        ("registers, count", lambda corner: str(registers[corner]["count"])),
        ("register clock arrival from ``clk_core``, mean (ns)", lambda corner: ns(registers[corner]["mean"])),
        ("register clock arrival, least (ns)", lambda corner: ns(registers[corner]["min"])),
        ("register clock arrival, most (ns)", lambda corner: ns(registers[corner]["max"])),
        ("register clock arrival, spread (ns)", lambda corner: ns(registers[corner]["spread"])),
    ]
    for direction, text in (("input", "input landing registers"), ("output", "output launching registers")):
        rows += [
            (f"{text}, count", lambda corner, direction=direction: str(ports[corner][direction]["count"])),
            (f"{text}, mean clock arrival (ns)", lambda corner, direction=direction: ns(ports[corner][direction]["mean"])),
            (f"{text}, mean less the register mean (ns)",
             lambda corner, direction=direction: ns(ports[corner][direction]["offset"], sign=True)),
        ]
    for group in SRAM_GROUPS:
        rows += [
            (f"{group} registers ahead of their SRAM clock pin, least (ns)",
             lambda corner, group=group: f"{ns(sram_worst[corner][group]['least'][group]['ahead'], sign=True)} "
                                         f"(``{sram_worst[corner][group]['least']['pin']}``)"),
            (f"{group} registers ahead of their SRAM clock pin, most (ns)",
             lambda corner, group=group: f"{ns(sram_worst[corner][group]['most'][group]['ahead'], sign=True)} "
                                         f"(``{sram_worst[corner][group]['most']['pin']}``)"),
        ]
    for text, value in rows:
        summary.append([text] + [value(corner) for corner in FIGURE_CORNERS])

    heading = (f".. Generated by scripts/clock_figures_anode.py: {args.command or 'run by hand'}\n"
               f"   Commit {top.commit_of(Path.cwd())}. Layout {args.database} (run {args.run}, sha256\n"
               f"   {top.digest(args.database)[:16]}), extraction {args.rc}. Do not edit.\n\n")
    tables = [
        list_table(f"Clock figures of the partition, mode func, run {args.run}", ["Figure", SLOW, FAST], summary,
                   widths=[50, 25, 25]),
        list_table(f"SRAM clock pins against the registers that feed their port and that capture their read data, "
                   f"in ns, mode func, run {args.run}",
                   ["Corner", "Pin", "Arrival", "Feeding", "Mean", "Ahead", "Capturing", "Mean", "Ahead"],
                   [[row["corner"], literal(row["pin"]), ns(row["arrival"]), str(row["feeding"]["count"]),
                     ns(row["feeding"]["mean"]), ns(row["feeding"]["ahead"], sign=True),
                     str(row["capturing"]["count"]), ns(row["capturing"]["mean"]),
                     ns(row["capturing"]["ahead"], sign=True)] for corner in FIGURE_CORNERS for row in srams[corner]],
                   widths=[14, 34, 8, 8, 8, 8, 8, 8, 8]),
        list_table(f"Clock tree cells of ``clk_core``, run {args.run}", ["Cell", "Role", "Count", "Delay only"],
                   [[master, role.replace("_", " "), str(counts["count"]),
                     str(counts["delay_only"]) if role == "buffer" else "-"]
                    for (role, master), counts in sorted(tree_masters.items())]
                   + [["all", "", str(len(tree_cells)), str(len(delay_only))]]),
        list_table(f"Cells of hold repair, run {args.run}",
                   ["Cell", "Inserted", "Resized", "Input port", "Output port", "Both", "Internal"],
                   [[master, str(counts["inserted"]), str(counts["resized"]), str(counts["input"]),
                     str(counts["output"]), str(counts["both"]), str(counts["internal"])]
                    for master, counts in sorted(hold_masters.items())]
                   + [["all"] + [str(sum(counts[key] for counts in hold_masters.values()))
                                 for key in ("inserted", "resized", "input", "output", "both", "internal")]]),
        list_table(f"Slew at every clock network pin, in ns, run {args.run}",
                   ["Mode", "Corner", "Pins checked", "Worst slew", "At", "Its limit", "Least margin", "Over limit"],
                   [[row["mode"], row["corner"], str(row["count"]), f"{row['worst']['slew']:.4f}",
                     literal(row["worst"]["pin"]), f"{row['worst']['limit']:.3f}",
                     f"{row['nearest']['limit'] - row['nearest']['slew']:.4f} (``{row['nearest']['pin']}``)",
                     str(len(row["over"]))] for row in slew_rows]),
    ]
    if over:
        tables.append(list_table(
            f"Clock pins over their slew limit, in ns, run {args.run}",
            ["Mode", "Corner", "Pin", "Kind", "Slew", "Limit", "Limit from"],
            [[pin["mode"], pin["corner"], literal(pin["pin"]), pin["kind"], f"{pin['slew']:.4f}",
              f"{pin['limit']:.3f}", pin["source"]] for pin in over]))
    rst = Path(args.rst)
    rst.parent.mkdir(parents=True, exist_ok=True)
    staging = rst.with_name(rst.name + ".new")
    staging.write_text(heading + "\n".join(tables))
    staging.replace(rst)
    progress(f"wrote {rst} and the tables in {work}")
    if over:
        progress(f"{len(over)} clock pins over their slew limit; make check-clock-slew-anode names them")
    progress("pass")


if __name__ == "__main__":
    main()
