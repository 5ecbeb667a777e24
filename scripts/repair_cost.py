#!/usr/bin/env python3
"""Cells that a level's repair stage adds, at the grade's period against the last release's, and their power.

Counts the cells of each master in the netlists before and after the repair stage of two layouts (the
trial at the new period and the release before it), or in the repaired netlists as a whole (synthesis
and repair together), groups the difference by role
(setup buffers and inverters, hold delay cells, resized or added logic, registers and clock gates) and
prices each group by the mean power of its masters in the last release's sign-off power report,
scaled from that release's clock to the new one. The result is an estimate: each added cell is priced
at its master's mean, not at the activity of the net it sits on.

    repair_cost.py prices --power INSTANCES.tsv --run NAME --out PRICES.tsv
    repair_cost.py cost [--trial-before CLOCK.v --base-before CLOCK.v] --trial-after REPAIR.v --base-after REPAIR.v
                   --prices PRICES.tsv --lef CELLS.lef --scale 1.087 [--out TABLE.tsv]

'prices' writes each master's mean power from a sign-off power report (instances.tsv), so that the
last release's prices are committed and a trial needs no sign-off run of that release.

The cell columns count the net change of each group's masters (a resized cell adds one to its new
master and takes one from its old).
"""
import argparse
import collections
import csv
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\(")


def fail(text):
    print(f"repair_cost: FAIL, {text}")
    sys.exit(1)


def masters(path):
    counts = collections.Counter()
    try:
        with open(path) as handle:
            for line in handle:
                match = INSTANCE.match(line)
                if match:
                    counts[match.group(1)] += 1
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not counts:
        fail(f"no cell instance in {path}")
    return counts


def role(master):
    name = master[len("sg13g2_"):]
    if name.startswith("dlygate"):
        return "hold delay cells"
    if name.startswith(("buf_", "inv_")):
        return "buffers and inverters"
    if name.startswith(("fill", "decap", "antenna", "tie")):
        return "spacers, ties and diodes"
    if name.startswith(("dfr", "sdf", "dll", "dlh", "lgcp", "slgcp")):
        return "registers and clock gates"
    return "logic"


def read_prices(path):
    prices = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#") or line.startswith("cell\t"):
                    continue
                words = line.rstrip("\n").split("\t")
                if len(words) != 3:
                    fail(f"{path} line {number} is not 'cell, instances, mean_w': {line.strip()}")
                try:
                    prices[words[0]] = float(words[2])
                except ValueError:
                    fail(f"{path} line {number}: unreadable power '{words[2]}'")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not prices:
        fail(f"no price in {path}")
    return prices


def mean_power(path):
    totals = collections.defaultdict(float)
    counts = collections.Counter()
    try:
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames is None or not {"cell", "total_w"} <= set(reader.fieldnames):
                fail(f"{path} has no cell and total_w columns")
            for row in reader:
                try:
                    totals[row["cell"]] += float(row["total_w"])
                except ValueError:
                    fail(f"{path}: unreadable power '{row['total_w']}' of {row.get('instance')}")
                counts[row["cell"]] += 1
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not counts:
        fail(f"no instance in {path}")
    return {cell: (counts[cell], totals[cell] / counts[cell]) for cell in counts}


def areas(path):
    sizes = {}
    master = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = float(words[1]) * float(words[3])
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not sizes:
        fail(f"no cell size in {path}")
    return sizes


def family(master):
    return master.rsplit("_", 1)[0]


def price(master, power, sizes):
    """A master's mean power, or its family's power per unit area times its area where the report has none"""
    if master in power:
        return power[master], "report"
    kin = [cell for cell in power if family(cell) == family(master) and cell in sizes]
    if not kin or master not in sizes:
        return None, None
    density = sum(power[cell] / sizes[cell] for cell in kin) / len(kin)
    return density * sizes[master], "family " + family(master)


def prices_command(args):
    power = mean_power(args.power)
    with open(args.out, "w") as handle:
        handle.write(f"# Generated by scripts/repair_cost.py prices from the sign-off power report of run {args.run}\n")
        handle.write("# (typical corner, functional mode): each master's instances and mean power in W\n")
        handle.write("cell\tinstances\tmean_w\n")
        for cell in sorted(power):
            count, watts = power[cell]
            handle.write(f"{cell}\t{count}\t{watts:.6e}\n")
    print(f"repair_cost: {len(power)} masters priced from run {args.run} into {args.out}")


def cost_command(args):
    if (args.trial_before is None) != (args.base_before is None):
        fail("give the netlists before repair of both layouts, or of neither")
    trial = masters(args.trial_after)
    base = masters(args.base_after)
    if args.trial_before:
        trial.subtract(masters(args.trial_before))
        base.subtract(masters(args.base_before))
    power = read_prices(args.prices)
    sizes = areas(args.lef)

    groups = collections.defaultdict(lambda: [0, 0, 0.0])
    unpriced = set()
    for master in sorted(set(trial) | set(base)):
        extra = trial[master] - base[master]
        if extra == 0:
            continue
        group = groups[role(master)]
        group[0] += trial[master]
        group[1] += base[master]
        watts, source = price(master, power, sizes)
        if watts is None:
            unpriced.add(master)
            continue
        if source != "report":
            print(f"repair_cost: {master} priced by its {source} per unit area")
        group[2] += extra * watts * args.scale
    if unpriced:
        fail(f"no price in {args.prices} for {', '.join(sorted(unpriced))}")

    rows = [("group", "trial_cells", "base_cells", "extra_mw")]
    total = 0.0
    for name in sorted(groups):
        added, before, watts = groups[name]
        rows.append((name, str(added), str(before), f"{watts * 1e3:.3f}"))
        total += watts
    rows.append(("all", str(sum(g[0] for g in groups.values())), str(sum(g[1] for g in groups.values())),
                 f"{total * 1e3:.3f}"))
    for row in rows:
        print("repair_cost: " + "\t".join(row))
    if args.out:
        with open(args.out, "w") as handle:
            for row in rows:
                handle.write("\t".join(row) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    prices = commands.add_parser("prices")
    prices.add_argument("--power", required=True, help="a sign-off run's power/instances.tsv")
    prices.add_argument("--run", required=True, help="the run's record name")
    prices.add_argument("--out", required=True)
    cost = commands.add_parser("cost")
    for name in ("trial-after", "base-after", "prices", "lef"):
        cost.add_argument(f"--{name}", required=True)
    for name in ("trial-before", "base-before"):
        cost.add_argument(f"--{name}", help="the netlist before repair; without both, the whole netlists are compared")
    cost.add_argument("--scale", type=float, required=True, help="new clock over the last release's")
    cost.add_argument("--out")
    args = parser.parse_args()
    if args.command == "prices":
        prices_command(args)
    else:
        cost_command(args)


if __name__ == "__main__":
    main()
