#!/usr/bin/env python3
"""Equivalence job for a layout netlist"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

TOOLS = Path(__file__).resolve().parent


def run(command, cwd=None):
    print("eqcheck_run: " + " ".join(str(word) for word in command), flush=True)
    return subprocess.run([str(word) for word in command], cwd=cwd).returncode


def without_ports(netlist, top, ports):
    """The netlist with these output ports of the top turned into plain wires."""
    text = netlist.read_text()
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"eqcheck_run: no module {top} in {netlist}")
    header = match.group(1)
    for port in ports:
        header, count = re.subn(rf"\s*,?\s*\\?\b{re.escape(port)}\b\s*(?=,|$)", "", header, count=1)
        if not count:
            sys.exit(f"eqcheck_run: {top} has no port {port}")
    header = header.strip().lstrip(",")
    body = text[match.end():]
    end = body.index("endmodule")
    module, rest = body[:end], body[end:]
    for port in ports:
        module, count = re.subn(rf"\boutput(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"wire\1{port};", module, count=1)
        if not count:
            sys.exit(f"eqcheck_run: no output declaration of {port}")
    return text[:match.start()] + f"module {top} ({header});" + module + rest


def main():
    parser = argparse.ArgumentParser(description="Prove a layout netlist equal to the RTL with eqcheck.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--stages", required=True, type=Path, help="synthesis stages, as hints")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--lib", action="append", required=True, type=Path)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="input=value held during the proof")
    parser.add_argument("--remove-port", action="append", default=[], help="scan output taken off both designs")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("rtl", nargs="+", type=Path)
    args = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder
    work = args.out.resolve()
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)

    # Reference from the RTL, without the scan outputs
    libs = []
    for lib in args.lib:
        shutil.copyfile(lib, inputs / lib.name)
        libs.append(f"'in/{lib.name}'")
    reference = ["gatesyn", "ref", "--top", args.top, "--ignore-assertions", "-o", inputs / "ref.v",
                 "--findings", inputs / "ref.findings", "--threads", args.threads]
    for lib in args.lib:
        reference += ["--lib", lib.resolve()]
    for port in args.remove_port:
        reference += ["--remove-port", port]
    if run(reference + [path.resolve() for path in args.rtl]):
        sys.exit("eqcheck_run: the reference could not be written")

    # Layout netlist, without the scan outputs, and the synthesis stages as hints
    (inputs / "net.v").write_text(without_ports(args.netlist, args.top, args.remove_port))
    shutil.copytree(args.stages, inputs / "stages")

    # Job
    constants = ", ".join(f"{name}: {value}" for name, value in (hold.split("=") for hold in args.hold))
    job = (TOOLS / "eqcheck_job.yaml").read_text()
    for key, value in {"TOP": args.top, "LIBS": ", ".join(libs), "CLOCKS": ", ".join(args.clock),
                       "CONSTANTS": constants, "THREADS": str(args.threads), "WALL": str(args.wall)}.items():
        job = job.replace(f"@{key}@", value)
    (work / "job.yaml").write_text(job)

    status = run(["eqcheck", "--config", "job.yaml"], cwd=work)
    if status:
        sys.exit(f"eqcheck_run: not proved (exit {status}); see {work}/eqcheck.log")
    print(f"eqcheck_run: {args.netlist} equals the RTL of {args.top}")


if __name__ == "__main__":
    main()
