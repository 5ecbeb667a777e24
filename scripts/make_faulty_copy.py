#!/usr/bin/env python3
"""Faulty copies for the checks' own tests"""

import argparse
import json
import re
import sys
from pathlib import Path


def instance_span(text, name):
    """Start and end of the instance statement with this name in a structural netlist."""
    escaped = re.escape(name)
    pattern = rf"^\s*\S+\s+(?:\\{escaped}\s+|{escaped}\s*)\("
    match = re.search(pattern, text, re.M)
    if not match:
        raise SystemExit(f"faulty copy: no instance {name}")
    end = text.index(";", match.end())
    return match.start(), end + 1


def pin_connection(statement, pin):
    match = re.search(rf"\.{pin}\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", statement)
    if not match:
        raise SystemExit(f"faulty copy: no pin {pin} in {statement.split()[1]}")
    return match


def reconnect(text, name, pin, connection):
    start, end = instance_span(text, name)
    statement = text[start:end]
    match = pin_connection(statement, pin)
    old = match.group(1).strip()
    statement = statement[:match.start(1)] + connection + " " + statement[match.end(1):]
    print(f"faulty copy: {name}.{pin} moved from {old} to {connection}")
    return text[:start] + statement + text[end:]


def skip_scan_flop(args):
    """Feed the flop after the middle one of a chain from the flop before it, so the middle one drops out."""
    report = json.loads(Path(args.report).read_text())
    chain = next((entry for entry in report["chains"] if entry["chain"] == args.chain), None)
    if chain is None or len(chain["flops"]) < 3:
        raise SystemExit(f"faulty copy: no chain {args.chain} of three flops or more in {args.report}")
    middle = len(chain["flops"]) // 2
    skipped, following = chain["flops"][middle], chain["flops"][middle + 1]
    if "/" in skipped or "/" in following:
        raise SystemExit("faulty copy: the chain's middle lies in a partition; use a flat netlist")
    text = Path(args.input).read_text()
    start, end = instance_span(text, skipped)
    source = pin_connection(text[start:end], args.pin).group(1).strip()
    text = reconnect(text, following, args.pin, source)
    print(f"faulty copy: {skipped} is off chain {args.chain}, which is now {len(chain['flops']) - 1} flops")
    return text


def tie_pin(args):
    text = Path(args.input).read_text()
    return reconnect(text, args.instance, args.pin, f"1'b{args.value}")


def tie_net(args):
    """Connect every pin that reads a net to a constant instead."""
    text = Path(args.input).read_text()
    name = re.escape(args.net)
    pattern = rf"(\.\w+\s*\(\s*)(?:\\{name}\s|{name}(?![\w\[]))(\s*\))"
    text, count = re.subn(pattern, rf"\g<1>1'b{args.value}\g<2>", text)
    if count == 0:
        raise SystemExit(f"faulty copy: no pin reads {args.net}")
    print(f"faulty copy: {count} pins on {args.net} tied to {args.value}")
    return text


def drop_line(args):
    """Remove the first line that matches, from the first file that has one."""
    text = Path(args.input).read_text()
    lines = text.splitlines(keepends=True)
    for number, line in enumerate(lines):
        if re.search(args.pattern, line):
            print(f"faulty copy: line {number + 1} of {args.input} removed: {line.strip()}")
            return "".join(lines[:number] + lines[number + 1:])
    raise SystemExit(f"faulty copy: no line of {args.input} matches {args.pattern!r}")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist or RTL file with one known fault.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("skip-scan-flop", help="take the middle flop of a chain off it")
    command.add_argument("--report", required=True, help="chain report of the tracer")
    command.add_argument("--chain", type=int, default=0)
    command.add_argument("--pin", default="SCD", help="scan data pin")
    command.set_defaults(action=skip_scan_flop)

    command = commands.add_parser("tie-pin", help="tie one pin of one instance to a constant")
    command.add_argument("--instance", required=True)
    command.add_argument("--pin", required=True)
    command.add_argument("--value", choices=["0", "1"], required=True)
    command.set_defaults(action=tie_pin)

    command = commands.add_parser("tie-net", help="tie every pin on one net to a constant")
    command.add_argument("--net", required=True)
    command.add_argument("--value", choices=["0", "1"], required=True)
    command.set_defaults(action=tie_net)

    command = commands.add_parser("drop-line", help="remove the first line that matches a pattern")
    command.add_argument("--pattern", required=True)
    command.set_defaults(action=drop_line)

    for command in commands.choices.values():
        command.add_argument("input")
        command.add_argument("output")
    args = parser.parse_args()

    text = args.action(args)
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
