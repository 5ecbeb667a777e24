#!/usr/bin/env python3
"""Layout of a sign-off run"""

import argparse
import hashlib
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Name the layout that a sign-off run judged, and refuse a stale run.")
    parser.add_argument("--run", type=Path, required=True, help="the run's folder, with report.json")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="the level's routed DEF")
    parser.add_argument("--views", type=Path, nargs="*", default=[],
                        help="timing views that must be the run's own, where its report lists them")
    args = parser.parse_args()

    try:
        report = json.loads((args.run / "report.json").read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"signed layout: FAIL, {args.run / 'report.json'} unread: {error}")
    if not args.layout.is_file():
        sys.exit(f"signed layout: FAIL, no layout {args.layout}")

    # The run must have judged this very DEF, byte for byte
    digest = hashlib.sha256(args.layout.read_bytes()).hexdigest()
    judged = report.get("inputs", {}).get(str(args.layout))
    if judged is None:
        sys.exit(f"signed layout: FAIL, the run {args.run} names no input {args.layout}")
    if judged != digest:
        sys.exit(f"signed layout: FAIL, the run {args.run} judged another {args.layout} "
                 f"(sha256 {judged[:12]}, now {digest[:12]}); run the sign-off again")

    # A view that the run read must be unchanged since, such as the partition's Liberty under the top
    for view in args.views:
        judged = report.get("inputs", {}).get(str(view))
        if judged is not None and (not view.is_file() or hashlib.sha256(view.read_bytes()).hexdigest() != judged):
            sys.exit(f"signed layout: FAIL, {view} has changed since the run {args.run} read it; run the sign-off again")
    print(f"{args.layout} (sha256 {digest[:12]}), SIGNOFF {report.get('verdict', '?')} in {args.run}")


if __name__ == "__main__":
    main()
