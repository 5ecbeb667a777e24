#!/usr/bin/env python3
"""Stage input digest"""

import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stage_inputs.py DIGEST_FILE INPUT...")
    target, inputs = Path(sys.argv[1]), [Path(name) for name in sys.argv[2:]]

    # Digest every input; a missing one stops the stage
    lines = []
    for path in inputs:
        if not path.is_file():
            sys.exit(f"stage_inputs: missing input {path}")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path}")
    text = "\n".join(lines) + "\n"

    # Rewrite the digest only when an input changed, so that make redoes the stage only then
    if target.is_file() and target.read_text() == text:
        return
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(f"stage_inputs: {target} changed")


if __name__ == "__main__":
    main()
