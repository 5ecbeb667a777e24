#!/usr/bin/env python3
"""Partition model against flat timing"""

import argparse
import bisect
import math
import re
import statistics
import sys
from pathlib import Path

# Boundary groups by the partition's ports
GROUPS = [
    ("stamps in", ["ts_valid", "ts_time", "ts_push"]),
    ("calibration in", ["cal_valid", "coef_a", "coef_b", "coef_c", "coef_commit", "lock_lo", "lock_hi"]),
    ("acquisition and readout control in", ["acq_enable", "rd_valid", "rd_word"]),
    ("lock events out", ["lock_valid", "lock_mass", "lock_push"]),
    ("read data out", ["rdata_valid", "rdata_even", "rdata_odd"]),
    ("status out", ["idle", "drop_pulse", "range_pulse", "event_pulse"]),
    ("reset in", ["rst_core_n"]),
    ("test in", ["test_mode", "scan_en", "scan_in"]),
    ("test out", ["scan_out"]),
]
CLOCK_PIN = "clk_core"
SIDES = ("setup", "hold")
CHECK_ARCS = {
    "setup": ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling"),
    "hold": ("hold_rising", "hold_falling", "removal_rising", "removal_falling"),
}
DELAY_ARCS = ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall")
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_disable_timing",
              "set_case_analysis")


def log(message):
    print(f"model compare: {message}", flush=True)


class Failures(list):
    def add(self, message):
        log(f"FAIL, {message}")
        self.append(message)


# Liberty

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def parse_liberty(path):
    tokens = [token for token in TOKEN.findall(path.read_text()) if not token.startswith("/*") and token != "\\\n"]
    root = {"type": "", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            at += 1
        elif token == ";":
            at += 1
        elif at + 1 < len(tokens) and tokens[at + 1] == ":":
            stack[-1]["attrs"][token] = tokens[at + 2].strip('"')
            at += 3
        elif at + 1 < len(tokens) and tokens[at + 1] == "(":
            end = tokens.index(")", at)
            args = [item.strip('"') for item in tokens[at + 2:end] if item != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"type": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                at = end + 2
            else:
                stack[-1]["attrs"].setdefault(token, args)
                at = end + 1
        else:
            raise ValueError(f"{path}: cannot read '{token}' at token {at}")
    if len(stack) != 1:
        raise ValueError(f"{path}: the file ends inside a group")
    return root


def model_cell(path):
    root = parse_liberty(path)
    library = next(group for group in root["groups"] if group["type"] == "library")
    templates = {group["args"][0]: group for group in library["groups"] if group["type"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, not one")
    pins = {}
    for group in cells[0]["groups"]:
        members = [group] if group["type"] == "pin" else group["groups"] if group["type"] == "bus" else []
        for pin in members:
            if pin["type"] != "pin":
                continue
            direction = pin["attrs"].get("direction") or group["attrs"].get("direction")
            arcs = [timing for timing in pin["groups"] if timing["type"] == "timing"]
            pins[pin["args"][0]] = {"direction": direction, "arcs": arcs}
    return pins, templates


def numbers(parts):
    return [float(item) for item in ",".join(parts).split(",") if item.strip()]


def lookup(table, templates, values):
    """Value of an NLDM table, linear between its points and beyond its ends"""
    template = templates.get(table["args"][0], {"attrs": {}}) if table["args"] else {"attrs": {}}
    axes = []
    for number in (1, 2):
        index = table["attrs"].get(f"index_{number}") or template["attrs"].get(f"index_{number}")
        if index:
            axes.append((template["attrs"].get(f"variable_{number}", ""), numbers(index)))
    grid = numbers(table["attrs"]["values"])

    def weights(points, value):
        if len(points) == 1:
            return [(0, 1.0)]
        at = min(max(bisect.bisect_right(points, value) - 1, 0), len(points) - 2)
        share = (value - points[at]) / (points[at + 1] - points[at])
        return [(at, 1.0 - share), (at + 1, share)]

    for variable, _ in axes:
        if variable not in values:
            raise ValueError(f"a table of template {table['args'][0]} varies with {variable or 'an unnamed variable'}")
    if not axes:
        return grid[0]
    first = weights(axes[0][1], values[axes[0][0]])
    if len(axes) == 1:
        return sum(grid[at] * weight for at, weight in first)
    second = weights(axes[1][1], values[axes[1][0]])
    width = len(axes[1][1])
    return sum(grid[row * width + column] * row_weight * column_weight
               for row, row_weight in first for column, column_weight in second)


def arc_kinds(pin):
    return {timing["attrs"].get("timing_type", "combinational") for timing in pin["arcs"]}


def clock_tree_path(pin, templates, kind, slew):
    for timing in pin["arcs"]:
        if timing["attrs"].get("timing_type") == f"{kind}_clock_tree_path":
            table = next(group for group in timing["groups"] if group["type"] == "cell_rise")
            return lookup(table, templates, {"input_net_transition": slew})
    return None


def clock_to_output(pin, templates, clock, slew, load):
    """Late rising-edge arc of an output at a clock slew and load; early arcs carry an sdf_cond"""
    found = []
    for timing in pin["arcs"]:
        attrs = timing["attrs"]
        if attrs.get("related_pin") != clock or attrs.get("timing_type") != "rising_edge" or "sdf_cond" in attrs:
            continue
        for group in timing["groups"]:
            if group["type"] in ("cell_rise", "cell_fall"):
                found.append(lookup(group, templates, {"input_net_transition": slew, "related_pin_transition": slew,
                                                       "total_output_net_capacitance": load}))
    return max(found) if found else None


# Constraints

def sdc_statements(path, seen=None):
    """Statements of an SDC and of the project files it sources, with file and line"""
    seen = seen if seen is not None else set()
    if path in seen:
        return []
    seen.add(path)
    statements = []
    lines = path.read_text().splitlines()
    number = 0
    while number < len(lines):
        first = number + 1
        text = lines[number]
        while text.endswith("\\") and number + 1 < len(lines):
            number += 1
            text = text[:-1] + " " + lines[number].strip()
        number += 1
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if words[0] == "source" and len(words) == 2 and not words[1].startswith("/"):
            statements.extend(sdc_statements(Path(words[1]), seen))
        else:
            statements.append((path, first, text))
    return statements


def port_patterns(statements):
    """Each statement with the port patterns that it names, through variables too"""
    variables = {}
    named = []
    for path, line, text in statements:
        patterns = []
        for found in re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", text):
            patterns.extend(found.strip("{}").split())
        for variable in re.findall(r"\$(\w+)", text):
            patterns.extend(variables.get(variable, []))
        setting = re.match(r"set\s+(\w+)\s+\[get_ports", text)
        if setting:
            variables[setting.group(1)] = patterns
        named.append((path, line, text, patterns))
    return named


def matches(pattern, port):
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, port) is not None


def exceptions_on(named, port):
    return [(path, line, text) for path, line, text, patterns in named
            if text.split()[0] in EXCEPTIONS and any(matches(pattern, port) for pattern in patterns)]


def cuts(text, side):
    """Whether an exception removes the checks of one side"""
    command = text.split()[0]
    if command in ("set_disable_timing", "set_case_analysis"):
        return True
    if command == "set_false_path":
        other = "-hold" if side == "setup" else "-setup"
        return other not in text.split()
    return False


# Session tables

class Stopped(Exception):
    pass


def read_session(path, kind, corner):
    if not path.is_file():
        raise Stopped(f"{path} missing")
    rows = [line.rstrip("\n").split("\t") for line in path.read_text().splitlines()]
    if rows and rows[0][0] == "stopped":
        raise Stopped(f"the session stopped, see {rows[0][1]}")
    if not rows or rows[0][:3] != ["session", kind, corner]:
        raise Stopped(f"{path} is no {kind} session at {corner}")
    if rows[-1][0] != "end":
        raise Stopped(f"{path} ends early")
    session = {"pins": {}, "clocks": {}, "references": {}, "latency": {}, "clock_ports": {}, "outputs": {}}
    for row in rows[1:-1]:
        kind_of_row = row[0]
        if kind_of_row == "pin":
            instance, pin, direction, connected, value = row[1:6]
            figures = row[6:]
            session["pins"][(instance, pin)] = {
                "direction": direction, "connected": int(connected), "value": value,
                "setup": number_or_none(figures[0]), "setup_path": figures[1:3],
                "hold": number_or_none(figures[3]), "hold_path": figures[4:6],
                "arrival_max": number_or_none(figures[6]), "arrival_min": number_or_none(figures[7])}
        elif kind_of_row == "annotation":
            session["unannotated"] = int(row[1])
        elif kind_of_row == "clock":
            session["clocks"][row[1]] = [number_or_none(item) for item in row[3:7]]
        elif kind_of_row == "reference":
            session["references"][row[1]] = (row[2], number_or_none(row[3]), number_or_none(row[4]))
        elif kind_of_row == "latency":
            session["latency"][(row[1], row[2])] = [int(row[3])] + [float(item) for item in row[4:8]]
        elif kind_of_row == "clock_port":
            session["clock_ports"][row[1]] = (row[2], *[number_or_none(item) for item in row[3:6]])
        elif kind_of_row == "output_port":
            session["outputs"][row[1]] = [number_or_none(item) for item in row[2:4]]
    if "unannotated" not in session:
        raise Stopped(f"{path} has no count of drivers without parasitics")
    if int(rows[-1][1]) != len(session["pins"]):
        raise Stopped(f"{path} counts {rows[-1][1]} pins but holds {len(session['pins'])}")
    return session


def number_or_none(text):
    if text in ("-", "", "Inf", "-Inf", "INF", "-INF"):
        return None
    value = float(text)
    return None if math.isinf(value) else value


def base_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def group_of(pin):
    for name, ports in GROUPS:
        if base_name(pin) in ports:
            return name
    return None


def pin_order(key):
    instance, pin = key
    found = re.match(r"(.*)\[(\d+)\]$", pin)
    return (instance, found.group(1), int(found.group(2))) if found else (instance, pin, -1)


# Comparison

def compare_corner(corner, model, flat, cell, named, mode_named, failures):
    """Rows of one corner: a figure for each pin and side, or the reason there is none"""
    pins, templates = cell
    rows = []
    for key in sorted(set(model["pins"]) | set(flat["pins"]), key=pin_order):
        instance, pin = key
        name = f"{instance}/{pin}"
        if key not in model["pins"] or key not in flat["pins"]:
            failures.add(f"{name} at {corner}: no row in the {'model' if key not in model['pins'] else 'flat'} session")
            continue
        if pin not in pins:
            failures.add(f"{name}: no such pin in the model")
            continue
        group = group_of(pin)
        if group is None:
            failures.add(f"{name}: in no boundary group")
            continue
        by_model, by_flat = model["pins"][key], flat["pins"][key]
        kinds = arc_kinds(pins[pin])
        notes = [f"the model was written under ``{text}`` ({path}, line {line}), which flat timing does not apply"
                 for path, line, text in exceptions_on(named, pin)]
        notes += [f"the model keeps the arcs of {pin}, which ``{text}`` ({path}, line {line}) holds in the "
                  f"partition's own mode" for path, line, text in exceptions_on(mode_named, pin)
                  if text.split()[0] == "set_case_analysis" and (path, line, text) not in exceptions_on(named, pin)]
        for side in SIDES:
            row = {"corner": corner, "side": side, "instance": instance, "pin": pin, "group": group,
                   "direction": by_model["direction"], "model": by_model[side], "flat": by_flat[side],
                   "model_path": by_model[f"{side}_path"], "flat_path": by_flat[f"{side}_path"],
                   "status": "", "notes": list(notes)}
            if row["model"] is not None and row["flat"] is not None:
                row["status"] = "compared"
                row["difference"] = row["model"] - row["flat"]
            elif row["model"] is None and row["flat"] is None:
                if not by_model["connected"] and not by_flat["connected"]:
                    row["status"] = "unconnected at the top"
                elif by_model["value"] in ("0", "1") and by_flat["value"] in ("0", "1"):
                    row["status"] = f"held at {by_model['value']} in this mode"
                else:
                    row["status"] = "no timed path in either session"
            else:
                only = "flat" if row["model"] is None else "model"
                wanted = CHECK_ARCS[side] if by_model["direction"] == "input" else DELAY_ARCS
                reason = None
                if only == "flat" and not kinds & set(wanted):
                    cut = [(path, line, text) for path, line, text in exceptions_on(named, pin) if cuts(text, side)]
                    if cut:
                        path, line, text = cut[0]
                        reason = (f"the model has no {side} arc at {pin}, because ``{text}`` ({path}, line {line}) "
                                  f"cut it when the model was written")
                if reason:
                    row["status"] = f"{only} session only"
                    row["notes"] = [note for note in row["notes"] if f"``{text}``" not in note] + [reason]
                    log(f"{name}: {side} path at {corner} in the {only} session only: {reason}")
                else:
                    row["status"] = f"{only} session only, unexplained"
                    failures.add(f"{name}: {side} path at {corner} in the {only} session only, and no reason found "
                                 f"(model arcs: {', '.join(sorted(kinds)) or 'none'})")
            rows.append(row)
    return rows


def extreme(rows, sign):
    compared = [row for row in rows if row["status"] == "compared" and sign * row["difference"] > 0]
    if not compared:
        return None
    return max(compared, key=lambda row: sign * row["difference"])


def ns(value, signed=False):
    if value is None:
        return "--"
    return f"{value:+.3f}" if signed else f"{value:.3f}"


def list_table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        for at, cell in enumerate(row):
            lines.append(f"   {'*' if at == 0 else ' '} - {cell if str(cell) else ' '}")
    return lines + [""]


def group_table(rows, corner, side):
    table = []
    for name, _ in GROUPS:
        chosen = [row for row in rows if row["group"] == name and row["corner"] == corner and row["side"] == side]
        compared = [row for row in chosen if row["status"] == "compared"]
        worst_model = min((row["model"] for row in compared), default=None)
        worst_flat = min((row["flat"] for row in compared), default=None)
        cells = [name, f"{len(compared)} of {len(chosen)}", ns(worst_model), ns(worst_flat)]
        for sign in (1, -1):
            found = extreme(chosen, sign)
            cells.append(f"{ns(found['difference'], True)} ({found['instance']}/{found['pin']})" if found else "none")
        table.append(cells)
    return table


def at_port(row):
    """Whether the worst path of either session starts or ends at a top port"""
    return any("/" not in point for point in row["model_path"] + row["flat_path"] if point != "-")


def figure_summary(rows, corner, side):
    chosen = [row for row in rows if row["corner"] == corner and row["side"] == side and row["status"] == "compared"]
    return {"figures": chosen,
            "optimistic": [row for row in chosen if row["difference"] >= 0.0005],
            "over": [row for row in chosen if row["difference"] > 0.010],
            "worst": extreme(chosen, 1),
            "worst_inside": extreme([row for row in chosen if not at_port(row)], 1)}


def pin_with(row, signed=True):
    return f"{ns(row['difference'], signed)} (``{row['instance']}/{row['pin']}``)" if row else "none"


def main():
    parser = argparse.ArgumentParser(description="Compare the partition's timing model with flat timing.")
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText table")
    parser.add_argument("--figures", type=Path, required=True, help="every figure, tab separated")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--runs", nargs=2, metavar=("TOP", "PARTITION"), required=True)
    parser.add_argument("--views-sdc", type=Path, required=True)
    parser.add_argument("--mode-sdc", type=Path, required=True)
    parser.add_argument("--setup-corner", required=True)
    parser.add_argument("--hold-corner", required=True)
    parser.add_argument("--load", type=float, required=True, help="output load of the views, pF")
    parser.add_argument("--corner", nargs=5, action="append", required=True,
                        metavar=("NAME", "MODEL_TSV", "FLAT_TSV", "PARTITION_LIB", "TOP_LIB"))
    args = parser.parse_args()

    failures = Failures()
    named = port_patterns(sdc_statements(args.views_sdc))
    mode_named = port_patterns(sdc_statements(args.mode_sdc))
    corners = [corner[0] for corner in args.corner]
    for wanted in (args.setup_corner, args.hold_corner):
        if wanted not in corners:
            failures.add(f"no session at {wanted}")

    # Read every session and model
    rows, sessions, cells, top_cells = [], {}, {}, {}
    for name, model_path, flat_path, partition_lib, top_lib in args.corner:
        try:
            model = read_session(Path(model_path), "model", name)
            flat = read_session(Path(flat_path), "flat", name)
            cells[name] = model_cell(Path(partition_lib))
            top_cells[name] = model_cell(Path(top_lib))
        except (Stopped, OSError, ValueError, IndexError, StopIteration) as error:
            failures.add(f"{name}: {error}")
            continue
        sessions[name] = (model, flat)
        log(f"{name}: {len(model['pins'])} pins with the model, {len(flat['pins'])} flat")
        for kind, session in (("model", model), ("flat", flat)):
            for instance in sorted({instance for instance, _ in session["pins"]} - set(session["clocks"])):
                failures.add(f"{instance} at {name}: no clock figures in the {kind} session")
        expected = {(instance, pin) for instance in model["clocks"] for pin in cells[name][0] if pin != CLOCK_PIN}
        for instance, pin in sorted(expected - set(model["pins"])):
            failures.add(f"{instance}/{pin} at {name}: a pin of the model without a row")
        rows.extend(compare_corner(name, model, flat, cells[name], named, mode_named, failures))

    # Every group must have a figure at the setup and the hold corner in one session at least
    for corner, side in ((args.setup_corner, "setup"), (args.hold_corner, "hold")):
        for group, _ in GROUPS:
            chosen = [row for row in rows if row["group"] == group and row["corner"] == corner and row["side"] == side]
            if corner in sessions and not any(row["model"] is not None or row["flat"] is not None for row in chosen):
                failures.add(f"{group}: no {side} figure at {corner} in either session")

    # Clock latency, the model's tree paths at the pin's slew against the flat tree
    latency_rows = []
    for corner, (model, flat) in sessions.items():
        pins, templates = cells[corner]
        for instance in sorted(model["clocks"]):
            late_slew, early_slew = model["clocks"][instance][2:4]
            kinds = [flat["latency"].get((instance, kind)) for kind in ("flops", "macros")]
            model_min = clock_tree_path(pins[CLOCK_PIN], templates, "min", early_slew or 0.0)
            model_max = clock_tree_path(pins[CLOCK_PIN], templates, "max", late_slew or 0.0)
            if None in kinds or model_min is None or model_max is None or late_slew is None:
                failures.add(f"{instance} at {corner}: clock latency figures missing")
                continue
            earliest = min(kind[1] for kind in kinds)
            latest = max(kind[4] for kind in kinds)
            latency_rows.append([corner, instance, ns(late_slew), ns(model_min), ns(earliest),
                                 ns(model_min - earliest, True), ns(model_max), ns(latest),
                                 ns(model_max - latest, True),
                                 f"{ns(kinds[0][1])} to {ns(kinds[0][4])}", f"{ns(kinds[1][1])} to {ns(kinds[1][4])}"])
            log(f"{instance} at {corner}: model tree {model_min:.3f} to {model_max:.3f} ns, "
                f"flat {earliest:.3f} to {latest:.3f} ns")

    # Views by corner: each corner's clock to output against the sessions of every corner
    view_rows = []
    arcs = {}
    for corner, (model, flat) in sessions.items():
        partition, top = [], []
        for (instance, pin), by_model in model["pins"].items():
            by_flat = flat["pins"].get((instance, pin))
            if by_model["direction"] != "output" or not by_flat or by_flat["arrival_max"] is None \
                    or by_model["arrival_max"] is None or instance not in model["clocks"] \
                    or instance not in flat["clocks"]:
                continue
            partition.append((by_model["arrival_max"] - model["clocks"][instance][0],
                              by_flat["arrival_max"] - flat["clocks"][instance][0]))
        pins, templates = top_cells[corner]
        for port, (late, _) in model["outputs"].items():
            pin = pins.get(port)
            if pin is None or late is None:
                continue
            for clock, (source, clock_late, _, slew) in model["clock_ports"].items():
                try:
                    view = clock_to_output(pin, templates, source, slew or 0.0, args.load)
                except ValueError as error:
                    failures.add(f"gadulka_sac view at {corner}, {port}: {error}")
                    continue
                if view is not None and clock_late is not None:
                    top.append((view, late - clock_late))
        arcs[corner] = {"gsac_anode": partition, "gadulka_sac": top}
    for level in ("gsac_anode", "gadulka_sac"):
        measured = {corner: statistics.median(session for _, session in arcs[corner][level])
                    for corner in arcs if arcs[corner][level]}
        for corner in arcs:
            pairs = arcs[corner][level]
            if not pairs:
                failures.add(f"{level} at {corner}: no clock to output arc to compare")
                continue
            view = statistics.median(view for view, _ in pairs)
            nearest = min(measured, key=lambda other: abs(measured[other] - view))
            ratios = [view / session for view, session in pairs if session > 0] or [math.nan]
            view_rows.append([level, corner, str(len(pairs)), ns(view),
                              " / ".join(f"{ns(measured[other])}" for other in corners if other in measured),
                              f"{min(ratios):.3f} to {max(ratios):.3f}", nearest])
            if nearest != corner:
                failures.add(f"the {level} view of {corner} is nearest the sessions of {nearest}")
            log(f"{level} view at {corner}: median clock to output {view:.3f} ns, nearest {nearest}")

    # Every figure, for scripts
    args.figures.parent.mkdir(parents=True, exist_ok=True)
    with args.figures.open("w") as figures:
        print("corner\tside\tinstance\tpin\tgroup\tdirection\tmodel_ns\tflat_ns\tdifference_ns\tstatus\t"
              "model_start\tmodel_end\tflat_start\tflat_end\tnotes", file=figures)
        for row in rows:
            print("\t".join([row["corner"], row["side"], row["instance"], row["pin"], row["group"], row["direction"],
                             ns(row["model"]), ns(row["flat"]), ns(row.get("difference"), True), row["status"],
                             *row["model_path"], *row["flat_path"], " ".join(row["notes"])]), file=figures)

    write_table(args, rows, sessions, latency_rows, view_rows, failures)
    if failures:
        log(f"FAIL, {len(failures)} problems, the first: {failures[0]}")
        sys.exit(1)
    log(f"pass, {args.out} written")


def write_table(args, rows, sessions, latency_rows, view_rows, failures):
    top_run, partition_run = args.runs
    title = "Partition model against flat timing"
    lines = [title, "=" * len(title), "",
             f"This file is generated by ``flow/checks/model_compare.py`` (``make model-compare``, rules in "
             f"``flow/model_compare.mk``). Do not edit it. It compares the top's timing with the partition's Liberty "
             f"model of each corner against flat timing of the top with every partition as its routed netlist, in the "
             f"``{args.mode}`` mode, on the paths through the boundary pins of each ``gsac_anode`` instance. Both "
             f"sessions read the netlists and parasitics of the sign-off runs in ``{top_run}`` and "
             f"``{partition_run}``. The models read are:", ""]
    for name, _, _, partition_lib, _ in args.corner:
        lines.append(f"* ``{partition_lib}`` ({name})")
    lines += ["", "The top's views checked below are:", ""]
    for name, _, _, _, top_lib in args.corner:
        lines.append(f"* ``{top_lib}`` ({name})")
    lines += ["", "Flat timing (``make flat-timing``) checks that every driver without parasitics reaches no load, "
              "such as an unread memory output. Here only their counts are taken, and a driver with part of its "
              "parasitics stops the session.", ""]
    lines += list_table(["Corner", "Drivers without parasitics, with model", "Drivers without parasitics, flat"],
                        [[corner, str(model.get("unannotated", "--")), str(flat.get("unannotated", "--"))]
                         for corner, (model, flat) in sessions.items()])
    lines += ["A difference is the model's slack less the flat slack of the worst path through the pin. A "
              "positive difference means that the model is optimistic there. Times are in ns.", ""]

    # Verdict
    lines += ["Verdict", "-------", ""]
    if failures:
        lines += [f"The comparison failed with {len(failures)} problems:", ""]
        lines += [f"* {failure}" for failure in failures] + [""]
    for corner, side in ((args.setup_corner, "setup"), (args.hold_corner, "hold")):
        summary = figure_summary(rows, corner, side)
        if not summary["figures"]:
            continue
        worst, inside = summary["worst"], summary["worst_inside"]
        if worst:
            text = (f"The model is optimistic for {side} at {corner} at {len(summary['optimistic'])} of "
                    f"{len(summary['figures'])} pin figures, at {len(summary['over'])} of them by more than 10 ps, "
                    f"and by up to {worst['difference']:.3f} ns at ``{worst['instance']}/{worst['pin']}`` "
                    f"({worst['group']}).")
            if inside is not worst:
                text += " On paths that neither start nor end at a top port, whose budgets move between the sessions "
                text += (f"(see Port budgets), the largest is {inside['difference']:.3f} ns at "
                         f"``{inside['instance']}/{inside['pin']}`` ({inside['group']})." if inside
                         else "(see Port budgets), the model is nowhere optimistic.")
        else:
            text = f"The model is nowhere optimistic for {side} at {corner} ({len(summary['figures'])} pin figures)."
        lines += [text, ""]
    lines += list_table(["Corner", "Side", "Pin figures", "Optimistic", "By over 10 ps", "Largest",
                         "Largest off port paths"],
                        [[corner, side, str(len(summary["figures"])), str(len(summary["optimistic"])),
                          str(len(summary["over"])), pin_with(summary["worst"]), pin_with(summary["worst_inside"])]
                         for corner in sessions for side in SIDES
                         for summary in [figure_summary(rows, corner, side)]])

    # Groups
    lines += ["Groups", "------", "",
              "Each row gives the pins with a path in both sessions, the worst slack of the group in each session, "
              "and the largest difference in each direction with its pin.", ""]
    headers = ["Group", "Pins compared", "Worst with model", "Worst flat", "Most optimistic", "Most pessimistic"]
    shown = [(args.setup_corner, "setup"), (args.hold_corner, "hold")]
    shown += [(corner, side) for corner in sessions for side in SIDES if (corner, side) not in shown]
    for corner, side in shown:
        if corner not in sessions:
            continue
        heading = f"{side.capitalize()} at {corner}"
        lines += [heading, "~" * len(heading), ""]
        lines += list_table(headers, group_table(rows, corner, side))

    # Paths that differ
    lines += ["Paths that differ between the sessions", "---------------------------------------", "",
              "These pins have no path in one session or in both, or their model was written under constraints that "
              "flat timing does not apply. Bus bits that share a status and reason stand in one row.", ""]
    differing = [row for row in rows if row["status"] not in ("compared",) or row["notes"]]
    seen = {}
    for row in differing:
        key = (row["pin"] if not re.search(r"\[\d+\]$", row["pin"]) else base_name(row["pin"]) + "[*]",
               row["status"], tuple(row["notes"]))
        seen.setdefault(key, set()).add((row["corner"], row["side"], row["instance"]))
    table = []
    for (pin, status, notes), where in sorted(seen.items()):
        corners_sides = sorted({f"{side} at {corner}" for corner, side, _ in where})
        instances = sorted({instance for _, _, instance in where})
        table.append([f"``{pin}``", ", ".join(instances), "; ".join(corners_sides),
                      "in both sessions" if status == "compared" else status,
                      " ".join(f"{note[0].upper()}{note[1:]}." for note in notes) or " "])
    lines += list_table(["Pin", "Instances", "Figures", "Status", "Reason"], table)

    # Port budgets
    references = []
    for corner, (model, flat) in sessions.items():
        for clock in sorted(model["references"]):
            by_model, by_flat = model["references"][clock], flat["references"].get(clock)
            if not by_flat or None in by_model[1:] or None in by_flat[1:]:
                continue
            mean_model = (by_model[1] + by_model[2]) / 2
            mean_flat = (by_flat[1] + by_flat[2]) / 2
            references.append([corner, clock, ns(mean_model), ns(mean_flat), ns(mean_model - mean_flat, True)])
    port_rows = sorted({base_name(row["pin"]) for row in rows if row["status"] == "compared" and at_port(row)})
    lines += ["Port budgets", "~~~~~~~~~~~~", "",
              "The top's port budgets count from the mean clock arrival at its registers. Flat timing counts the "
              "partitions' registers too, so the budgets move between the two sessions. This moves the slack of "
              f"paths that start or end at a top port, which here are those through "
              f"{', '.join(f'``{pin}``' for pin in port_rows) or 'no pin'}.", ""]
    lines += list_table(["Corner", "Clock", "Mean arrival with model", "Mean arrival flat", "Model less flat"],
                        references)

    # Latency
    lines += ["Clock latency", "-------------", "",
              f"The model's clock tree paths at the slew at ``{CLOCK_PIN}`` against the flat tree from the same pin to "
              "the partition's flops and memory clock pins, early times for the least and late times for the most.",
              ""]
    lines += list_table(["Corner", "Instance", "Pin slew", "Model min", "Flat earliest", "Difference", "Model max",
                         "Flat latest", "Difference", "Flat flops", "Flat memories"], latency_rows)

    # Views
    lines += ["Views by corner", "---------------", "",
              "Each corner's views are checked for another corner's delays. For the partition, the model's clock to "
              "output at each output pin is taken from the model session and set against the flat tree and logic "
              "from the clock pin to that output. For the top, the late rising-edge arc of each output of "
              f"``gadulka_sac_CORNER.lib`` at the clock's slew and {args.load} pF is set against the top's own session "
              "with the partition model of the same corner. That session gives the clock ports the sign-off "
              "driving cell, which the views leave out, so its times are longer by the driver's delay too. The "
              "medians are compared with the sessions of every corner, and the nearest must be the view's own.", ""]
    lines += list_table(["Level", "View", "Arcs", "Median of view", f"Median of sessions ({' / '.join(sessions)})",
                         "View over session", "Nearest"], view_rows)

    # Pins
    setup, hold = args.setup_corner, args.hold_corner
    lines += ["Pins", "----", "", f"Setup at {setup} and hold at {hold}, for each boundary pin of each instance.",
              ""]
    by_pin = {}
    for row in rows:
        if (row["corner"], row["side"]) in ((setup, "setup"), (hold, "hold")):
            by_pin.setdefault((row["instance"], row["pin"]), {})[row["side"]] = row
    table = []
    for (instance, pin), sides in sorted(by_pin.items(), key=lambda item: pin_order(item[0])):
        cells = [instance, f"``{pin}``"]
        for side in SIDES:
            row = sides.get(side)
            if row is None:
                cells += ["--", "--", "--"]
            else:
                cells += [ns(row["model"]), ns(row["flat"]), ns(row.get("difference"), True)]
        table.append(cells)
    lines += list_table(["Instance", "Pin", "Setup with model", "Setup flat", "Difference", "Hold with model",
                         "Hold flat", "Difference"], table)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    main()
