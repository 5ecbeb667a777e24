#!/usr/bin/env python3
"""Hand-off constraints against the sign-off"""

import argparse
import json
import re
import sys
from pathlib import Path

# Figures that every mode and corner must have, and those compared wherever either side has one
REQUIRED = ("setup", "hold", "output_setup", "output_hold")
OPTIONAL = ("recovery", "removal")
REFERENCE = re.compile(r"-clock \[get_clocks \{(\S+?)\}\].*-reference_pin \[get_pins \{([^}]*)\}\]")
ANY_REFERENCE = re.compile(r" -reference_pin \[get_pins \{[^}]*\}\]")


def signoff_figures(report, mode, corner, problems):
    """{figure: ns} of one mode and corner, from the sign-off report's slack items"""
    found = {}
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        parts = item.get("name", "").split("/")
        if len(parts) != 3 or parts[1:] != [mode, corner] or parts[0] not in REQUIRED + OPTIONAL:
            continue
        match = re.match(r"\s*(-?[0-9.]+(?:[eE][-+]?[0-9]+)?) ns\b", item.get("text", ""))
        if not match:
            problems.append(f"sign-off item {item['name']} unparsed: {item.get('text', '')!r}")
            continue
        found[parts[0]] = float(match.group(1))
    return found


def clean_figures(rows, problems, label):
    """{figure: (ns, startpoint, endpoint)} from one clean session's rows"""
    found = {}
    if not rows.is_file():
        problems.append(f"{label}: no rows from the clean session ({rows})")
        return found
    for line in rows.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) == 7 and fields[3] == "error":
            problems.append(f"{label}: the clean session failed: {fields[6]}")
            continue
        if len(fields) != 7:
            problems.append(f"{label}: unparsed row {line!r}")
            continue
        try:
            found[fields[3]] = (float(fields[4]), fields[6], fields[5])
        except ValueError:
            problems.append(f"{label}: unparsed slack {fields[4]!r}")
    return found


def references(text):
    """{clock: {pins}} of the budgets' reference pins in written constraints"""
    found = {}
    for line in text.splitlines():
        match = REFERENCE.search(line)
        if match:
            found.setdefault(match.group(1), set()).add(match.group(2))
    return found


def constraint_lines(text):
    """The constraints as a sorted list, without comments and with every reference pin left out"""
    return sorted(ANY_REFERENCE.sub(" -reference_pin PIN", line) for line in text.splitlines()
                  if line.strip() and not line.startswith("#"))


def read_picks(path):
    """{(clock, corner): (pin, shift_ps)} from a resolution session's choices"""
    found = {}
    if not path.is_file():
        return found
    lines = path.read_text().splitlines()
    for line in lines[1:]:
        fields = line.split("\t")
        shift = float(fields[5]) if len(fields) >= 6 else 0.0
        found[(fields[0], fields[1])] = (fields[2], shift)
    return found


def table(header, rows):
    """A reStructuredText simple table"""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="Compare clean-session timing of the hand-off SDCs with the sign-off.")
    parser.add_argument("--signoff", nargs=2, action="append", required=True, metavar=("LEVEL", "RUN"))
    parser.add_argument("--rows", type=Path, required=True, help="folder of the clean sessions' rows")
    parser.add_argument("--picks", type=Path, required=True, help="folder of the resolution sessions' choices")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=10.0)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    problems = []
    slack_rows = []
    pin_rows = []
    constraint_rows = []
    compared = 0
    for level, run in args.signoff:
        run = Path(run)
        report_path = run / "report.json"
        try:
            report = json.loads(report_path.read_text())
        except (OSError, ValueError) as error:
            problems.append(f"{level}: sign-off report {report_path} unread: {error}")
            continue
        for mode in args.modes:
            joint = read_picks(args.picks / level / f"{mode}.picks.tsv")
            for corner in args.corners:
                label = f"{level} {mode} {corner}"
                print(f"check handoff sdc: {label}")

                # Compare each figure, and fail on one that is missing on either side
                theirs = signoff_figures(report, mode, corner, problems)
                ours = clean_figures(args.rows / f"{level}.{mode}.{corner}.tsv", problems, label)
                for figure in REQUIRED + OPTIONAL:
                    if figure not in REQUIRED and figure not in theirs and figure not in ours:
                        continue
                    signed = theirs.get(figure)
                    clean = ours.get(figure, (None,))[0]
                    if signed is None or clean is None:
                        side = "sign-off" if signed is None else "clean session"
                        problems.append(f"{label}: {figure} missing in the {side}")
                        slack_rows.append((level, mode, corner, figure, "-" if signed is None else f"{signed:.5f}",
                                           "-" if clean is None else f"{clean:.5f}", "missing"))
                        continue
                    difference = (clean - signed) * 1000
                    compared += 1
                    verdict = abs(difference) <= args.tolerance_ps + 1e-6
                    if not verdict:
                        problems.append(f"{label}: {figure} differs by {difference:+.2f} ps: sign-off {signed:.5f} ns, "
                                        f"clean session {clean:.5f} ns ({ours[figure][1]} to {ours[figure][2]})")
                    slack_rows.append((level, mode, corner, figure, f"{signed:.5f}", f"{clean:.5f}",
                                       f"{difference:+.2f}" + ("" if verdict else " FAIL")))
                for figure in sorted(set(ours) - set(REQUIRED + OPTIONAL)):
                    print(f"check handoff sdc: {label}: {figure} {ours[figure][0]:.5f} ns, which the sign-off does "
                          f"not list, is not compared")

                # The constraints that the clean session holds must be those that the sign-off timed
                signed_path = run / "timing" / mode / corner / "effective.sdc"
                clean_path = args.rows / f"{level}.{mode}.{corner}.effective.sdc"
                if not signed_path.is_file() or not clean_path.is_file():
                    missing = signed_path if not signed_path.is_file() else clean_path
                    problems.append(f"{label}: no constraints to compare, {missing} is missing")
                    constraint_rows.append((level, mode, corner, "-", "missing"))
                else:
                    signed_text = signed_path.read_text()
                    clean_text = clean_path.read_text()
                    signed_lines = constraint_lines(signed_text)
                    clean_lines = constraint_lines(clean_text)
                    only_signed = sorted(set(signed_lines) - set(clean_lines))
                    only_clean = sorted(set(clean_lines) - set(signed_lines))
                    if only_signed or only_clean or len(signed_lines) != len(clean_lines):
                        first = (only_signed or only_clean or ["(a line held a different number of times)"])[0]
                        problems.append(f"{label}: the constraints differ from the sign-off's in "
                                        f"{len(only_signed)} and {len(only_clean)} lines, first {first}")
                        constraint_rows.append((level, mode, corner, len(signed_lines),
                                                f"{len(only_signed)} and {len(only_clean)} lines differ"))
                    else:
                        constraint_rows.append((level, mode, corner, len(signed_lines), "same"))

                    # Reference pins: the sign-off's, the single-corner session's, and the hand-off's
                    single = read_picks(args.picks / level / f"{mode}.{corner}.picks.tsv")
                    signed_pins = references(signed_text)
                    clean_pins = references(clean_text)
                    for clock in sorted(set(signed_pins) | set(clean_pins)):
                        theirs_pin = ", ".join(sorted(signed_pins.get(clock, {"-"})))
                        ours_pin = ", ".join(sorted(clean_pins.get(clock, {"-"})))
                        resolved = single.get((clock, corner), ("-", 0.0))[0]
                        chosen, shift = joint.get((clock, corner), ("-", None))
                        if resolved != theirs_pin:
                            problems.append(f"{label}: {clock}: the sign-off counts from {theirs_pin}, the resolution "
                                            f"session of this corner from {resolved}")
                        if ours_pin != chosen:
                            problems.append(f"{label}: {clock}: the hand-off file counts from {ours_pin}, its "
                                            f"resolution from {chosen}")
                        pin_rows.append((level, mode, corner, clock, theirs_pin,
                                         "same" if resolved == theirs_pin else resolved, ours_pin,
                                         "-" if shift is None else f"{shift:+.3f}"))

    lines = ["Hand-off constraints in a clean session", "=======================================", "",
             f"Worst slack in ns of each figure, and the clean session's difference from the sign-off in ps "
             f"(at most {args.tolerance_ps:g}).", ""]
    lines += table(("Level", "Mode", "Corner", "Figure", "Sign-off", "Clean session", "Difference"), slack_rows)
    lines += ["", "Constraints as each session holds them, reference pins aside.", ""]
    lines += table(("Level", "Mode", "Corner", "Lines", "Against the sign-off"), constraint_rows)
    lines += ["", "Reference pins: the sign-off's at each corner, the resolution session's of that corner, the "
              "hand-off file's for all corners, and its shift in ps from the sign-off's pin.", ""]
    lines += table(("Level", "Mode", "Corner", "Clock", "Sign-off", "Resolved", "Hand-off", "Shift"), pin_rows)
    lines += ["", "Verdict: " + ("pass" if not problems else f"FAIL, {len(problems)} problems"), ""]
    lines += [f"- {problem}" for problem in problems]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines).rstrip() + "\n")

    for row in slack_rows:
        print("check handoff sdc: " + " ".join(row))
    if problems:
        for problem in problems:
            print(f"check handoff sdc: FAIL, {problem}")
        print(f"check handoff sdc: FAIL, {len(problems)} problems, see {args.out}")
        sys.exit(1)
    print(f"check handoff sdc: pass, {compared} figures within {args.tolerance_ps:g} ps of the sign-off, see {args.out}")


if __name__ == "__main__":
    main()
