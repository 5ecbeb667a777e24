#!/usr/bin/env python3
"""Excerpt of a generated report for the documents"""

import argparse
import re
import sys
from pathlib import Path

# Section marks of a report, and the lower ones that they take inside a document's subsection
DEMOTE = {"=": "-", "-": "^", "~": '"'}


def main():
    parser = argparse.ArgumentParser(description="Copy the sections of a generated report between two headings.")
    parser.add_argument("report")
    parser.add_argument("out")
    parser.add_argument("--first", required=True, help="heading of the first section taken")
    parser.add_argument("--stop", help="heading of the first section left out; default: to the end")
    parser.add_argument("--note", required=True, help="the command and runs that made the report")
    parser.add_argument("--body", action="store_true", help="leave out the first heading itself")
    options = parser.parse_args()

    # Find the sections by their headings
    lines = Path(options.report).read_text().splitlines()
    headings = [index for index in range(len(lines) - 1)
                if lines[index].strip() and re.fullmatch(r"([=~^-])\1{2,}", lines[index + 1])
                and len(lines[index + 1]) >= len(lines[index].rstrip())]
    starts = [index for index in headings if lines[index].strip() == options.first]
    if not starts:
        sys.exit(f"doc_excerpt: FAIL, no heading '{options.first}' in {options.report}")
    end = len(lines)
    if options.stop:
        stops = [index for index in headings if index > starts[0] and lines[index].strip() == options.stop]
        if not stops:
            sys.exit(f"doc_excerpt: FAIL, no heading '{options.stop}' after '{options.first}' in {options.report}")
        end = stops[0]

    # Take the sections with their headings one level down
    taken = lines[starts[0]:end]
    for index, line in enumerate(taken):
        if starts[0] + index - 1 in headings and re.fullmatch(r"([=~^-])\1{2,}", line):
            taken[index] = DEMOTE[line[0]] * len(line)
    if options.body:
        taken = taken[2:]
    header = [f".. Excerpt of {options.report}, copied by scripts/doc_excerpt.py.", f"   {options.note}", "   Do not edit.", ""]
    Path(options.out).write_text("\n".join(header + taken).rstrip() + "\n")
    print(f"doc_excerpt: {options.out} holds '{options.first}' to '{options.stop or 'the end'}' of {options.report}")


if __name__ == "__main__":
    main()
