#!/usr/bin/env python3
"""Withdrawn macro check"""

import argparse
import gzip
import re
import sys
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_2P_1024x32_c2_bm_bist"


def text_of(path):
    data = path.read_bytes()
    if path.suffix == ".gz":
        data = gzip.decompress(data)
    return data.decode(errors="replace")


def main():
    parser = argparse.ArgumentParser(description=f"Fail if a netlist or DEF names {WITHDRAWN}.")
    parser.add_argument("files", nargs="+", type=Path)
    args = parser.parse_args()

    failed = False
    pattern = re.compile(re.escape(WITHDRAWN))
    for path in args.files:
        if not path.is_file():
            print(f"FAIL {path}: no such file")
            failed = True
            continue
        text = text_of(path)
        if not text.strip():
            print(f"FAIL {path}: empty")
            failed = True
            continue

        # a netlist must at least hold one module or one DEF component list
        if not re.search(r"^\s*(module\s+\w|COMPONENTS\s+\d)", text, re.M):
            print(f"FAIL {path}: neither a Verilog module nor DEF components found")
            failed = True
            continue

        hits = [number for number, line in enumerate(text.splitlines(), 1) if pattern.search(line)]
        if hits:
            shown = ", ".join(str(number) for number in hits[:10])
            print(f"FAIL {path}: names {WITHDRAWN} on {len(hits)} lines ({shown})")
            failed = True
        else:
            print(f"ok   {path}: no {WITHDRAWN}")

    if failed:
        sys.exit(1)
    print(f"check_withdrawn: {len(args.files)} files clean")


if __name__ == "__main__":
    main()
