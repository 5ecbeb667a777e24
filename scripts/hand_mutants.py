#!/usr/bin/env python3
"""Hand mutation campaigns of the top's RTL.

Each mutant is a written edit of one RTL file (tests/cases/hand_mutants.toml): a text found exactly once and
its replacement. The RTL is copied, the edit applied, and every run of the top's bench is run on the copy in
the simulator (tools/bench_sim.py). A mutant is caught when a run fails; the first failing run in the bench's
order and its first error are printed. The file's extra_runs, runs too long for the bench's main list, are
taken only by a mutant that survives every main run, as the sign-off's mutant check takes its extra benches;
the unmutated RTL must pass them too.

A mutant that no run catches is a survivor. The campaign fails when a survivor has no 'invisible' entry (a
written reason why no port or register read can see it), when a mutant with such an entry is caught (its
reason is wrong), when an edit does not apply, when the unmutated RTL fails a run, and when a run ends
without a verdict (a time-out or a crash of the simulator). None of these is ever counted as caught.
"""

import argparse
import concurrent.futures
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

RESULT = re.compile(r"^bench_sim: (?P<run>.+): (?P<status>PASS|FAIL) in (?P<seconds>[\d.]+) s ?(?P<rest>.*)$")


def read_mutants(path):
    """The mutants and the extra runs of the file."""
    text = tomllib.loads(Path(path).read_text())
    mutants = text.get("mutant", [])
    extra_runs = text.get("extra_runs", [])
    if not isinstance(extra_runs, list) or not all(isinstance(run, str) and run for run in extra_runs):
        sys.exit(f"hand_mutants: FAIL, extra_runs in {path} is not a list of plusargs")
    names = set()
    for mutant in mutants:
        for key in ("campaign", "name", "file", "find", "replace"):
            if not isinstance(mutant.get(key), str) or not mutant[key]:
                sys.exit(f"hand_mutants: FAIL, mutant {mutant.get('name', '?')} has no {key}")
        if mutant["name"] in names:
            sys.exit(f"hand_mutants: FAIL, mutant {mutant['name']} is listed twice")
        if mutant["find"] == mutant["replace"]:
            sys.exit(f"hand_mutants: FAIL, mutant {mutant['name']} changes nothing")
        names.add(mutant["name"])
    if not mutants:
        sys.exit(f"hand_mutants: FAIL, {path} lists no mutant")
    return mutants, extra_runs


def first_error(folder, run):
    """The first error line of a run's log."""
    for log in folder.glob("run.*.log"):
        if log.name.startswith("run." + re.sub(r"[^\w.,=+-]", "_", run)[:40]):
            for line in log.read_text(errors="replace").splitlines():
                if re.match(r"(ERROR|%Error|Error|BENCH FAIL)", line.strip()):
                    return line.strip()[:200]
    return ""


def run_bench(name, design, files, runs, edit, options, timeout=None):
    """Copy the RTL, apply the edit, run the bench's runs. Returns (verdict, run, detail, results)."""
    folder = Path(options.out) / name
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "rtl").mkdir(parents=True)
    copies = []
    for source in files:
        copy = folder / "rtl" / Path(source).name
        shutil.copy(source, copy)
        copies.append(str(copy))
    if edit:
        target = folder / "rtl" / Path(edit["file"]).name
        if edit["file"] not in files:
            return "error", "", f"{edit['file']} is not a file of the design", []
        text = target.read_text()
        count = text.count(edit["find"])
        if count != 1:
            return "error", "", f"the edit's text is found {count} times in {edit['file']}", []
        target.write_text(text.replace(edit["find"], edit["replace"]))
    mutated = dict(design, files=copies)
    mutated["bench"] = dict(design["bench"], plusargs=runs)
    (folder / "design.json").write_text(json.dumps(mutated, indent=2) + "\n")
    command = [sys.executable, "tools/bench_sim.py", "--design", str(folder / "design.json"), "--config",
               options.config, "--threads", str(options.threads), "--timeout", str(timeout or options.timeout),
               "--out", str(folder / "sim")]
    done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (folder / "bench.log").write_text(done.stdout)
    results = []
    for line in done.stdout.splitlines():
        match = RESULT.match(line)
        if match:
            results.append((match["run"], match["status"], match["rest"]))
    if len(results) != len(runs):
        return "error", "", f"{len(results)} of {len(runs)} runs gave a verdict (see {folder}/bench.log)", results
    failed = [result for result in results if result[1] == "FAIL"]
    undecided = [result for result in failed if "no verdict after" in result[2] or "exited with -" in result[2]]
    if undecided:
        return "error", undecided[0][0], f"no verdict: {undecided[0][2]}", results
    if (done.returncode != 0) != bool(failed):
        return "error", "", f"the bench exited with {done.returncode} against {len(failed)} failed runs", results
    if failed:
        run = failed[0][0]
        return "caught", run, first_error(folder / "sim", run) or failed[0][2], results
    return "survived", "", "", results


def run_mutant(name, design, files, runs, extra_runs, edit, options):
    """The main runs, then the extra runs one at a time for a survivor, up to the first that catches it.
    Returns (verdict, run, detail, results, runs taken)."""
    verdict, run, detail, results = run_bench(name, design, files, runs, edit, options)
    taken = len(runs)
    for index, extra in enumerate(extra_runs):
        if verdict != "survived":
            break
        verdict, run, detail, more = run_bench(f"{name}.extra{index}", design, files, [extra], edit, options,
                                               options.extra_timeout)
        results = results + more
        taken += 1
    return verdict, run, detail, results, taken


def main():
    parser = argparse.ArgumentParser(description="Run the hand mutation campaigns on the top's bench.")
    parser.add_argument("--mutants", default="tests/cases/hand_mutants.toml")
    parser.add_argument("--design", default="designs/gadulka_sac.json")
    parser.add_argument("--config", default="signoff/gadulka_sac.toml")
    parser.add_argument("--out", default="build/checks/hand_mutants")
    parser.add_argument("--only", action="append", default=[], help="run only these mutants")
    parser.add_argument("--leave-out-run", action="append", default=[],
                        help="leave out the bench runs whose name contains this text (to show a failing campaign)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2, help="simulator threads of each job")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    parser.add_argument("--extra-timeout", type=int, default=2400, help="seconds for one extra run")
    parser.add_argument("--no-extra-runs", action="store_true",
                        help="leave out the extra runs (to show a failing campaign)")
    parser.add_argument("--table", default="", help="write each mutant's verdict to this TSV file")
    options = parser.parse_args()

    design = json.loads(Path(options.design).read_text())
    files = design["files"]
    for source in files:
        if not Path(source).is_file():
            sys.exit(f"hand_mutants: FAIL, no file {source}")
    runs = [run for run in design["bench"]["plusargs"]
            if not any(text in run for text in options.leave_out_run)]
    left_out = len(design["bench"]["plusargs"]) - len(runs)
    if not runs:
        sys.exit("hand_mutants: FAIL, no bench run is left")
    mutants, extra_runs = read_mutants(options.mutants)
    if options.no_extra_runs:
        extra_runs = []
    if options.only:
        unknown = set(options.only) - {mutant["name"] for mutant in mutants}
        if unknown:
            sys.exit(f"hand_mutants: FAIL, no mutant named {', '.join(sorted(unknown))}")
        mutants = [mutant for mutant in mutants if mutant["name"] in options.only]
    print(f"hand_mutants: {len(mutants)} mutants from {options.mutants}, {len(runs)} bench runs"
          + (f" ({left_out} left out)" if left_out else "")
          + f", {len(extra_runs)} extra runs for survivors" + f", {options.jobs} jobs", flush=True)

    # The unmutated RTL must pass every main run first. Its extra runs go beside the mutants, each in a job
    # of its own, and must pass before any verdict counts.
    start = time.monotonic()
    verdict, run, detail, _ = run_bench("unmutated", design, files, runs, None, options)
    if verdict != "survived":
        sys.exit(f"hand_mutants: FAIL, the unmutated RTL does not pass the bench: {verdict} {run} {detail}")
    print(f"hand_mutants: the unmutated RTL passes all {len(runs)} runs", flush=True)

    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        clean = [pool.submit(run_bench, f"unmutated.extra{index}", design, files, [extra], None, options,
                             options.extra_timeout) for index, extra in enumerate(extra_runs)]
        futures = {pool.submit(run_mutant, mutant["name"], design, files, runs, extra_runs, mutant, options): mutant
                   for mutant in mutants}
        outcome = {}
        for future in concurrent.futures.as_completed(futures):
            mutant = futures[future]
            outcome[mutant["name"]] = future.result()
        for extra, future in zip(extra_runs, clean):
            verdict, run, detail, _ = future.result()
            if verdict != "survived":
                sys.exit(f"hand_mutants: FAIL, the unmutated RTL does not pass the extra run {extra}: {verdict} "
                         f"{run} {detail}")
    if extra_runs:
        print(f"hand_mutants: the unmutated RTL passes all {len(extra_runs)} extra runs", flush=True)
    problems = []
    for mutant in mutants:
        verdict, run, detail, results, taken = outcome[mutant["name"]]
        caught_by = sum(result[1] == "FAIL" for result in results)
        invisible = mutant.get("invisible", "")
        if verdict == "survived" and invisible:
            shown = "survived, invisible"
        elif verdict == "survived":
            shown = "SURVIVED"
            problems.append(f"{mutant['name']} survived every run and has no reason why no read can see it")
        elif verdict == "caught" and invisible:
            shown = "CAUGHT, listed invisible"
            problems.append(f"{mutant['name']} is listed as invisible but {run} caught it")
        elif verdict == "caught":
            shown = "caught"
        else:
            shown = "ERROR"
            problems.append(f"{mutant['name']}: {detail}")
        rows.append((mutant["campaign"], mutant["name"], shown, caught_by, run, detail))
        text = f"{mutant['campaign']} {mutant['name']}: {shown}"
        if verdict == "caught":
            text += f" by {run} ({caught_by} of {taken} runs fail): {detail}"
        elif verdict == "error":
            text += f": {detail}"
        print(text, flush=True)

    if options.table:
        Path(options.table).parent.mkdir(parents=True, exist_ok=True)
        with open(options.table, "w") as table:
            table.write("campaign\tmutant\tverdict\tfailing_runs\tfirst_catching_run\tfirst_error\n")
            for row in rows:
                table.write("\t".join(str(value) for value in row) + "\n")

    for campaign in sorted({row[0] for row in rows}):
        own = [row for row in rows if row[0] == campaign]
        caught = sum(row[2] == "caught" for row in own)
        invisible = sum(row[2] == "survived, invisible" for row in own)
        print(f"hand_mutants: campaign {campaign}: {caught} of {len(own)} caught, {invisible} survive that no "
              f"port or register read can see, {len(own) - caught - invisible} other")
    print(f"hand_mutants: {time.monotonic() - start:.0f} s in all")
    if problems:
        for problem in problems:
            print(f"hand_mutants: FAIL, {problem}")
        sys.exit(1)
    print("hand_mutants: PASS, every mutant that a port or register read can see is caught")


if __name__ == "__main__":
    main()
