#!/usr/bin/env python3
"""Hand-off collection"""

import argparse
import filecmp
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MODES = ("func", "shift")


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Handoff:
    def __init__(self, out):
        self.out = out
        self.rows = []
        self.problems = []

    def take(self, source, target, level, kind, corner="-", origin=None, newer_than=None):
        if not source.is_file():
            self.problems.append(f"{level} {kind}{'' if corner == '-' else ' ' + corner} missing: no {source}")
            return
        if newer_than is not None and newer_than.is_file() and source.stat().st_mtime < newer_than.stat().st_mtime:
            self.problems.append(f"{level} {kind} stale: {source} is older than the routed database {newer_than}")
            return
        destination = self.out / target
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, destination)
        self.rows.append((target, level, kind, corner, origin or str(source), sha256(destination)))
        print(f"handoff: {level:<12} {kind:<16} {target}")

    def take_level(self, level, layout, views, signoff):
        final = layout / "final.odb"
        self.take(layout / "final.gds", f"{level}/{level}.gds", level, "GDS", newer_than=final)
        self.take(views / f"{level}.lef", f"{level}/{level}.lef", level, "LEF", newer_than=final)
        for corner in CORNERS:
            self.take(views / f"{level}_{corner}.lib", f"{level}/{level}_{corner}.lib", level, "Liberty", corner,
                      newer_than=final)
        self.take(layout / "final.v", f"{level}/{level}.v", level, "netlist", newer_than=final)

        # Take the sign-off's parasitics only if it extracted this very layout. Its report's digest of the DEF shows
        # that, and so does a copy of the DEF identical to the flow's. The top's export rewrites the DEF in another
        # order, so only the digest shows it there.
        signoff_def = signoff / "layout" / "final.def"
        layout_def = layout / "final.def"
        try:
            judged = json.loads((signoff / "report.json").read_text()).get("inputs", {}).get(str(layout_def))
        except (OSError, ValueError):
            judged = None
        current = layout_def.is_file() and (judged == sha256(layout_def) or signoff_def.is_file()
                                            and filecmp.cmp(signoff_def, layout_def, shallow=False))
        if current and all((signoff / "parasitics" / f"{corner}.spef").is_file() for corner in CORNERS):
            print(f"handoff: {level}: parasitics from the sign-off run {signoff}")
            for corner in CORNERS:
                source = signoff / "parasitics" / f"{corner}.spef"
                self.take(source, f"{level}/{level}_{corner}.spef", level, "SPEF", corner,
                          origin=f"sign-off extraction, {source}")
        else:
            reason = "is of another layout" if signoff_def.is_file() else "has no layout"
            print(f"handoff: {level}: the sign-off run {signoff} {reason}, so the flow's own extraction is taken")
            source = layout / "final.spef"
            for corner in CORNERS:
                self.take(source, f"{level}/{level}_{corner}.spef", level, "SPEF", corner,
                          origin=f"flow extraction, one RC corner for all, {source}", newer_than=final)

    def take_constraints(self, level, layout, constraints, standalone):
        """Each mode's stand-alone SDC, which must source nothing and be resolved on this layout"""
        layout_def = layout / "final.def"
        digest = sha256(layout_def) if layout_def.is_file() else None
        for mode in MODES:
            source = standalone / level / f"{level}_{mode}.sdc"
            if not source.is_file():
                self.problems.append(f"{level} SDC {mode} missing: no {source}, which make handoff-sdc writes")
                continue
            text = source.read_text()
            sourced = re.search(r"^\s*(source|read_sdc|include)\s.*", text, re.M)
            if sourced:
                self.problems.append(f"{level} SDC {mode} not stand-alone: {source} runs '{sourced.group(0)}'")
                continue
            resolved = re.search(r"^# Layout: (\S+) \(sha256 ([0-9a-f]+)\)", text, re.M)
            if not resolved or digest is None or not digest.startswith(resolved.group(2)):
                on = f"a layout of sha256 {resolved.group(2)}" if resolved else "no layout that it names"
                have = f"sha256 {digest[:12]}" if digest else "no such file"
                self.problems.append(f"{level} SDC {mode} stale: {source} is resolved on {on}, and {layout_def} "
                                     f"has {have}")
                continue

            # Every constraint file of the mode must be the level's own and older than the stand-alone file
            named = [Path(name) for name in re.findall(r"^#   (\S+\.sdc)$", text, re.M)]
            if not named:
                self.problems.append(f"{level} SDC {mode}: {source} names no constraint files")
                continue
            for sdc in named:
                if sdc.parent != constraints:
                    self.problems.append(f"{level} SDC {mode}: {source} is made from {sdc}, outside {constraints}")
                elif not sdc.is_file() or sdc.stat().st_mtime > source.stat().st_mtime:
                    self.problems.append(f"{level} SDC {mode} stale: {sdc} is missing or newer than {source}")
            if any(problem.startswith(f"{level} SDC {mode}") for problem in self.problems):
                continue
            self.take(source, f"{level}/{level}_{mode}.sdc", level, f"SDC {mode}",
                      origin=f"stand-alone, resolved on {resolved.group(1)}, {source}")

    def write_manifest(self):
        lines = ["file\tlevel\tkind\tcorner\tsource\tsha256"]
        lines += ["\t".join(row) for row in self.rows]
        (self.out / "manifest.tsv").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Collect both levels' hand-off views with a manifest.")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("NAME", "LAYOUT", "VIEWS", "SIGNOFF", "CONSTRAINTS"))
    parser.add_argument("--kit", type=Path, required=True)
    parser.add_argument("--standalone-sdc", type=Path, required=True, metavar="FOLDER",
                        help="the stand-alone SDCs, FOLDER/LEVEL/LEVEL_MODE.sdc")
    args = parser.parse_args()

    # Assemble beside the old hand-off and replace it only when complete
    partial = args.out.with_name(args.out.name + ".part")
    shutil.rmtree(partial, ignore_errors=True)
    partial.mkdir(parents=True)
    handoff = Handoff(partial)

    for name, layout, views, signoff, constraints in args.level:
        handoff.take_level(name, Path(layout), Path(views), Path(signoff))
        handoff.take_constraints(name, Path(layout), Path(constraints), args.standalone_sdc)
    handoff.take(args.kit, f"kit/{args.kit.name}", "both", "kit set-up")

    if handoff.problems:
        for item in handoff.problems:
            print(f"handoff: FAIL, {item}")
        print(f"handoff: FAIL, {len(handoff.problems)} items missing or stale, nothing handed over")
        shutil.rmtree(partial)
        sys.exit(1)

    # Check every netlist handed over for the withdrawn macro
    netlists = [str(partial / row[0]) for row in handoff.rows if row[2] == "netlist"]
    check = Path(__file__).with_name("check_withdrawn.py")
    if subprocess.run([sys.executable, str(check), *netlists]).returncode:
        print("handoff: FAIL, a netlist names the withdrawn macro, nothing handed over")
        shutil.rmtree(partial)
        sys.exit(1)

    handoff.write_manifest()
    shutil.rmtree(args.out, ignore_errors=True)
    partial.rename(args.out)
    print(f"handoff: {len(handoff.rows)} files in {args.out}, listed in {args.out / 'manifest.tsv'}")


if __name__ == "__main__":
    main()
