#!/usr/bin/env python3
"""DEF splice and net comparison for a metal-only ECO.

splice: the patched layout with the wiring of the routed nets taken from the router's scratch layout,
and the vias that this wiring uses. Every other net keeps the patched layout's entry byte for byte.
conflicts: the nets of a routing check's violations that join the routed ones for the next splice.
compare: the nets whose entries (connections and wires) differ between two layouts, and the cells,
pins and special nets, which must not differ.
"""

import argparse
import re
import sys


def sections(text):
    """Text of each DEF section, by name, and the text between them"""
    found = {}
    for match in re.finditer(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;\s*$(.*?)^END \1\s*$",
                             text, re.S | re.M):
        found[match.group(1)] = (match.start(), match.end(), match.group(2))
    return found


def entries(body):
    """Entries of a section, by name, in order"""
    found = {}
    order = []
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", body, re.S | re.M):
        found[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return found, order


def section_entries(text, name):
    found = sections(text)
    if name not in found:
        return {}, []
    return entries(found[name][2])


def splice(args):
    patched = open(args.patched).read()
    routed = open(args.routed).read()
    names = [line.strip() for line in open(args.nets) if line.strip()]
    patched_nets, order = section_entries(patched, "NETS")
    routed_nets, _ = section_entries(routed, "NETS")
    missing = [name for name in names if name not in routed_nets or name not in patched_nets]
    if missing:
        sys.exit("def_splice: FAIL, %d routed nets missing from a layout, such as %s" % (len(missing), missing[0]))
    for name in names:
        patched_nets[name] = routed_nets[name]
    print("def_splice: %d of %d nets take the router's wiring" % (len(names), len(order)))

    # Vias of the routed wiring that the patched layout lacks
    patched_vias, via_order = section_entries(patched, "VIAS")
    routed_vias, _ = section_entries(routed, "VIAS")
    added = 0
    for via, entry in routed_vias.items():
        if via not in patched_vias:
            patched_vias[via] = entry
            via_order.append(via)
            added += 1
        elif patched_vias[via] != entry:
            sys.exit("def_splice: FAIL, via %s differs between the layouts" % via)
    print("def_splice: %d vias added" % added)

    # Rebuild the two sections
    found = sections(patched)
    parts = []
    position = 0
    for section in sorted(found, key=lambda key: found[key][0]):
        start, end, body = found[section]
        parts.append(patched[position:start])
        if section == "NETS":
            parts.append("NETS %d ;\n%s\nEND NETS\n" % (len(order), "\n".join(patched_nets[name].strip("\n") for name in order)))
        elif section == "VIAS":
            parts.append("VIAS %d ;\n%s\nEND VIAS\n" % (len(via_order), "\n".join(patched_vias[name].strip("\n") for name in via_order)))
        else:
            parts.append(patched[start:end] + "\n")
        position = end + 1
    parts.append(patched[position:])
    if "VIAS" not in found and added:
        sys.exit("def_splice: FAIL, the patched layout has no VIAS section for the router's vias")
    open(args.out, "w").write("".join(parts))
    print("def_splice: wrote %s" % args.out)
    return 0


def compare(args):
    start = open(args.start).read()
    final = open(args.final).read()
    failures = 0
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        before, _ = section_entries(start, section)
        after, _ = section_entries(final, section)
        if not before:
            print("def_compare: FAIL, the start has no %s section" % section)
            failures += 1
            continue
        changed = [name for name in set(before) | set(after) if before.get(name) != after.get(name)]
        print("def_compare: %s: %d entries, %d differ" % (section, len(before), len(changed)))
        for name in sorted(changed)[:10]:
            print("def_compare: FAIL, %s entry %s differs" % (section, name))
        failures += len(changed)
    before, _ = section_entries(start, "NETS")
    after, _ = section_entries(final, "NETS")
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    print("def_compare: NETS: %d in the start, %d added, %d removed, %d changed" % (len(before), len(added), len(removed), len(changed)))
    with open(args.list, "w") as handle:
        handle.write("# Nets whose entries differ from the start (def_splice.py compare)\n")
        for name in added:
            handle.write("added %s\n" % name)
        for name in removed:
            handle.write("removed %s\n" % name)
        for name in changed:
            handle.write("changed %s\n" % name)
    if args.allowed:
        allowed = set(line.strip() for line in open(args.allowed) if line.strip())
        stray = [name for name in added + removed + changed if name not in allowed]
        print("def_compare: %d nets differ beyond the routed ones" % len(stray))
        for name in stray[:10]:
            print("def_compare: FAIL, net %s differs and was not routed" % name)
        failures += len(stray)
    if failures:
        print("def_compare: FAIL")
        return 1
    print("def_compare: pass")
    return 0


def conflicts(args):
    """Nets that the routing check finds in conflict with the routed ones join them for the next round"""
    routed = [line.strip() for line in open(args.nets) if line.strip()]
    known = set(routed)
    text = open(args.report).read()
    violations = text.split("violation type:")[1:]
    added = []
    stranded = 0
    for violation in violations:
        nets = re.findall(r"net:(\S+)", violation)
        if not any(net in known for net in nets):
            stranded += 1
            print("def_splice: FAIL, a violation touches no routed net: %s" % " ".join(violation.split())[:160])
            continue
        for net in nets:
            if net not in known:
                known.add(net)
                added.append(net)
    print("def_splice: %d violations, %d nets join the %d routed ones" % (len(violations), len(added), len(routed)))
    if stranded:
        return 2
    if not violations:
        return 0
    if not added:
        print("def_splice: FAIL, the violations lie between routed nets, which no further round changes")
        return 2
    with open(args.nets, "a") as handle:
        handle.write("".join(net + "\n" for net in added))
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--patched", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--out", required=True)
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--start", required=True)
    compare_parser.add_argument("--final", required=True)
    compare_parser.add_argument("--list", required=True)
    compare_parser.add_argument("--allowed", help="nets that may differ, one a line")
    conflicts_parser = commands.add_parser("conflicts")
    conflicts_parser.add_argument("--report", required=True)
    conflicts_parser.add_argument("--nets", required=True)
    args = parser.parse_args()
    return {"splice": splice, "compare": compare, "conflicts": conflicts}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
