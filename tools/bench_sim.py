#!/usr/bin/env python3
# Top-level testbench in the simulator

import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

POPPY = os.environ.get("POPPY", "poppy")
CELLS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
CHATTER = re.compile(r"^(- |FIGURE |.*: warning: )")


def read_config(path):
    """The configuration with the files that it includes, their lists added up."""
    config = tomllib.loads(Path(path).read_text())
    included = config.pop("include", [])
    for name in [included] if isinstance(included, str) else included:
        for key, value in read_config(name).items():
            if isinstance(value, list):
                config[key] = config.get(key, []) + value
            else:
                config.setdefault(key, value)
    return config


def run_name(words):
    return ",".join(re.sub(r"(?<==).*/", "", word[1:]) for word in words) or "default"


def verdict(text, code):
    """PASS only for a last line of BENCH PASS, no BENCH FAIL, no error and a clean exit."""
    lines = [line.strip() for line in text.splitlines() if line.strip() and not CHATTER.match(line.strip())]
    if "BENCH FAIL" in text:
        return "FAIL", next(line for line in lines if "BENCH FAIL" in line)
    error = next((line for line in lines if re.match(r"(ERROR|%Error|Error)\b", line)), None)
    if error:
        return "FAIL", error
    if code != 0:
        return "FAIL", f"the simulator exited with {code}"
    if not lines or lines[-1] != "BENCH PASS":
        return "FAIL", f"the last line is {lines[-1]!r}" if lines else "no output"
    return "PASS", ""


def main():
    parser = argparse.ArgumentParser(description="Run every plusargs entry of the bench in the simulator.")
    parser.add_argument("--design", default="designs/gadulka_sac.json")
    parser.add_argument("--config", default="signoff/gadulka_sac.toml")
    parser.add_argument("--out", default="build/tb/sim")
    parser.add_argument("--only", default="", help="run only the runs whose name contains this text")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    options = parser.parse_args()

    # Collect the sources: RTL, kit cells, macro models, bench
    design = json.loads(Path(options.design).read_text())
    config = read_config(options.config)
    bench = design["bench"]
    models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    sources = [*design["files"], str(CELLS / "sg13g2_udp.v"), str(CELLS / "sg13g2_stdcell.v"), *models, *bench["files"]]
    for source in sources:
        if not Path(source).is_file():
            sys.exit(f"bench_sim: FAIL, no file {source}")
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    file_list = out / "files.f"
    file_list.write_text("\n".join(sources) + "\n")

    period = design["clocks"][0]["period_ns"]
    runs = [entry.split() for entry in bench.get("plusargs", [])]
    if not runs:
        sys.exit("bench_sim: FAIL, the bench has no plusargs")

    # One simulation a run, each from the project's root
    results = []
    for words in runs:
        name = run_name(words)
        if options.only and options.only not in name:
            continue
        log = out / ("run." + re.sub(r"[^\w.,=+-]", "_", name) + ".log")
        command = [POPPY, "sim", "-f", str(file_list), "--top", bench["top"], "-nospecify", "--timescale", "1ns/1ps",
                   "--threads", str(options.threads), "--build-threads", str(options.threads),
                   "--cache", str(out / "cache"), *words, f"+period_ns={period:g}"]
        print(f"bench_sim: {name} ...", flush=True)
        start = time.monotonic()
        try:
            done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                  timeout=options.timeout)
            text, code = done.stdout, done.returncode
        except subprocess.TimeoutExpired as expired:
            text, code = (expired.stdout or b"").decode(errors="replace"), -1
            text += f"\nno verdict after {options.timeout} s\n"
        seconds = time.monotonic() - start
        log.write_text(" ".join(command) + "\n" + text)
        status, reason = verdict(text, code)
        figures = " ".join(line.split(None, 1)[1] for line in text.splitlines() if line.startswith("FIGURE "))
        results.append((name, status, seconds, reason, figures))
        print(f"bench_sim: {name}: {status} in {seconds:.1f} s {reason} {figures}".rstrip(), flush=True)

    if not results:
        sys.exit("bench_sim: FAIL, no run matched")
    failed = [result for result in results if result[1] != "PASS"]
    print(f"bench_sim: {len(results) - len(failed)} passed, {len(failed)} failed, "
          f"{sum(result[2] for result in results):.1f} s in all")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
