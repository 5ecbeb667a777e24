#!/usr/bin/env python3
"""Hand-off collection"""

import argparse
import filecmp
import hashlib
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


def sourced_files(sdc, seen):
    """The SDC and every file that it sources, depth first, each once"""
    if sdc in seen:
        return
    seen.append(sdc)
    if not sdc.is_file():
        return
    for match in re.finditer(r"^\s*source\s+(\S+)", sdc.read_text(), re.M):
        sourced_files(Path(match.group(1)), seen)


class Handoff:
    def __init__(self, out):
        self.out = out
        self.rows = []
        self.problems = []
        self.external = []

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

        # Take the sign-off's parasitics only if it extracted this very layout, which its copy of the DEF shows
        signoff_def = signoff / "layout" / "final.def"
        layout_def = layout / "final.def"
        current = signoff_def.is_file() and layout_def.is_file() and filecmp.cmp(signoff_def, layout_def, shallow=False)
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

    def take_constraints(self, level, folder):
        for mode in MODES:
            files = []
            sourced_files(folder / f"{mode}.sdc", files)
            for number, sdc in enumerate(files):
                if sdc.is_absolute():
                    if sdc not in self.external:
                        self.external.append(sdc)
                    continue
                target = str(sdc)
                if any(row[0] == target for row in self.rows):
                    continue
                self.take(sdc, target, level, f"SDC {mode}" if number == 0 else "SDC, sourced")

    def write_manifest(self):
        lines = ["file\tlevel\tkind\tcorner\tsource\tsha256"]
        lines += ["\t".join(row) for row in self.rows]
        for path in self.external:
            state = f"not included, {sha256(path)}" if path.is_file() else "not included, absent here"
            lines.append(f"{path}\tboth\tSDC procedures of the sign-off tool\t-\t{path}\t{state}")
        (self.out / "manifest.tsv").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Collect both levels' hand-off views with a manifest.")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("NAME", "LAYOUT", "VIEWS", "SIGNOFF", "CONSTRAINTS"))
    parser.add_argument("--kit", type=Path, required=True)
    args = parser.parse_args()

    # Assemble beside the old hand-off and replace it only when complete
    partial = args.out.with_name(args.out.name + ".part")
    shutil.rmtree(partial, ignore_errors=True)
    partial.mkdir(parents=True)
    handoff = Handoff(partial)

    for name, layout, views, signoff, constraints in args.level:
        handoff.take_level(name, Path(layout), Path(views), Path(signoff))
        handoff.take_constraints(name, Path(constraints))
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
    for path in handoff.external:
        print(f"handoff: note, the SDCs source {path}, which is not included")
    print(f"handoff: {len(handoff.rows)} files in {args.out}, listed in {args.out / 'manifest.tsv'}")


if __name__ == "__main__":
    main()
