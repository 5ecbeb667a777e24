#!/usr/bin/env python3
"""Kit installation for Gadulka-SAC"""

import argparse
import hashlib
import os
import shutil
import sys
from pathlib import Path

WITHDRAWN = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}


def sources():
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    return pdk / "sg13g2_sram", platform


def plan(sram, platform):
    """(source, folder in the kit) for every file that is installed."""
    files = []

    # standard cells, as the platform ships them for layout and sign-off
    files.append((platform / "lef" / "sg13g2_tech.lef", "lef"))
    files.append((platform / "lef" / "sg13g2_stdcell.lef", "lef"))
    files += [(platform / "lib" / f"sg13g2_stdcell_{corner}.lib", "lib") for corner in CORNERS.values()]
    files.append((platform / "gds" / "sg13g2_stdcell.gds", "gds"))
    files.append((platform / "verilog" / "sg13g2_stdcell.v", "verilog"))
    files.append((platform / "cdl" / "sg13g2_stdcell.cdl", "cdl"))

    # memory release: every macro the release ships, in every view
    macros = sorted(path.stem for path in (sram / "lef").glob("RM_IHPSG13_*.lef"))
    for macro in macros:
        files.append((sram / "lef" / f"{macro}.lef", "lef"))
        files += [(sram / "lib" / f"{macro}_{corner}.lib", "lib") for corner in SRAM_CORNERS.values()]
        files.append((sram / "gds" / f"{macro}.gds", "gds"))
        files.append((sram / "verilog" / f"{macro}.v", "verilog"))
        cdl = sram / "cdl" / f"{macro}.cdl"
        if cdl.exists():
            files.append((cdl, "cdl"))
    files += [(path, "verilog") for path in sorted((sram / "verilog").glob("RM_IHPSG13_*_core_*.v"))]
    return files


def withdrawn_in(path):
    """Lines of a file that define or name the withdrawn macro."""
    if WITHDRAWN in path.name:
        return [f"{path.name}: file of the withdrawn macro"]
    found = []
    with open(path, "rb") as stream:
        for number, line in enumerate(stream, 1):
            if WITHDRAWN.encode() in line:
                found.append(f"{path.name}:{number}: {line.decode(errors='replace').strip()[:100]}")
    return found


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Install the memory release and standard cells into the build tree.")
    parser.add_argument("--out", default="build/kit", help="kit folder (default build/kit)")
    args = parser.parse_args()

    sram, platform = sources()
    files = plan(sram, platform)
    missing = [str(source) for source, _ in files if not source.is_file()]
    if missing:
        sys.exit("kit: missing source files:\n  " + "\n  ".join(missing))

    # drop the withdrawn shape before anything is copied
    kept = [(source, folder) for source, folder in files if WITHDRAWN not in source.name]
    print(f"kit: {len(files)} files in the release, {len(files) - len(kept)} of {WITHDRAWN} left out")

    # install into a fresh folder, then swap it in whole
    out = Path(args.out)
    staging = out.with_name(out.name + ".new")
    if staging.exists():
        shutil.rmtree(staging)
    manifest = []
    for source, folder in kept:
        target = staging / folder / source.name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        manifest.append(f"{digest(target)}\t{folder}/{source.name}\t{source}")
    (staging / "manifest.tsv").write_text("\n".join(manifest) + "\n")

    # refuse a kit in which the withdrawn macro survives
    leaks = [line for path in sorted(staging.rglob("*")) if path.is_file() and path.name != "manifest.tsv"
             for line in withdrawn_in(path)]
    if leaks:
        shutil.rmtree(staging)
        sys.exit("kit: the withdrawn macro is still named:\n  " + "\n  ".join(leaks[:20]))

    # check that the replacement macro is complete
    needed = ["lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef", "verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]
    needed += [f"lib/RM_IHPSG13_2P_512x32_c2_bm_bist_{corner}.lib" for corner in SRAM_CORNERS.values()]
    absent = [name for name in needed if not (staging / name).is_file()]
    if absent:
        shutil.rmtree(staging)
        sys.exit("kit: the release lacks " + ", ".join(absent))

    if out.exists():
        shutil.rmtree(out)
    staging.rename(out)
    count = {folder: sum(1 for _, kind in kept if kind == folder) for folder in sorted({kind for _, kind in kept})}
    print("kit: installed " + ", ".join(f"{number} {folder}" for folder, number in count.items()) + f" into {out}")
    print(f"kit: no file names {WITHDRAWN}")


if __name__ == "__main__":
    main()
