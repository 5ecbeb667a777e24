#!/usr/bin/env python3
"""Layout digests of a release"""

import argparse
import hashlib
import json
import multiprocessing
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Metal and via layers of SG13G2: every datatype of these numbers belongs to that mask
MASK_LAYERS = {
    "Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30, "Via3": 49, "Metal4": 50,
    "Via4": 66, "Metal5": 67, "TopVia1": 125, "TopMetal1": 126, "TopVia2": 133, "TopMetal2": 134,
}
MASK_NAMES = {number: name for name, number in MASK_LAYERS.items()}
KIT_PROPERTIES = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                              "sg13g2.lyp")
COLUMNS = ("level", "item", "value", "shapes", "name")
MAX_JOBS = 4
HASH_CHUNK = 500000

# The pool forks after the layout is read, so that every worker shares it
LAYOUT = None


class DigestError(Exception):
    pass


def progress(message):
    print(f"layout_digest: {message}", flush=True)


def command_line():
    return "scripts/layout_digest.py " + " ".join(sys.argv[1:])


def layer_key(layer, datatype):
    return f"{layer}/{datatype}"


def layer_number(key):
    return int(key.split("/")[0])


def key_order(key):
    if "/" in key:
        return (1, *map(int, key.split("/")))
    return (0, ("def", "top_cell", "dbu").index(key), 0)


def kit_layer_names(path):
    """Layer names of the kit's layer properties, by layer/datatype"""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise DigestError(f"cannot read the kit's layer properties {path}: {error}")
    names = {}
    for node in root.iter("properties"):
        source = node.findtext("source")
        name = node.findtext("name")
        if source and name:
            names[source.split("@")[0].strip()] = name.strip()

    # Check the metal and via numbers against the kit
    for name, number in MASK_LAYERS.items():
        found = names.get(layer_key(number, 0))
        if found != f"{name}.drawing":
            raise DigestError(f"the kit names {number}/0 '{found}', but {name}.drawing is expected there ({path})")
    return names


def file_digest(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 24), b""):
                digest.update(block)
    except OSError as error:
        raise DigestError(f"cannot read {path}: {error}")
    return digest.hexdigest()


def read_layout(path):
    progress(f"reading {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise DigestError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DigestError(f"{path} has {len(tops)} top cells, exactly one is expected")
    return layout


def flat_counts(layout):
    """Number of shapes of each layer in the flattened top cell, from the hierarchy"""
    occurrences = {layout.top_cell().cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = occurrences.get(cell_index)
        if not count:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            occurrences[child] = occurrences.get(child, 0) + count * instance.size()
    counts = {}
    for layer_index in layout.layer_indexes():
        total = sum(count * layout.cell(cell_index).shapes(layer_index).size()
                    for cell_index, count in occurrences.items())
        if total:
            counts[layer_index] = total
    return counts


def layer_digest(job):
    """SHA-256 over the sorted canonical lines of one layer's flattened shapes"""
    layer_index, expected = job
    start = time.time()
    top = LAYOUT.top_cell()
    info = LAYOUT.get_info(layer_index)
    key = layer_key(info.layer, info.datatype)

    # Reduce boxes, paths and polygons to normalized polygons in top coordinates
    region = db.Region(db.RecursiveShapeIterator(LAYOUT, top, layer_index))
    text = region.to_s(region.count() + 1)
    if text.endswith("..."):
        return key, None, f"the shape list of {key} was cut short"
    lines = text[1:-1].split(");(") if text else []
    del text

    # Reduce texts to their string and position
    for label in db.Texts(db.RecursiveShapeIterator(LAYOUT, top, layer_index)).each():
        lines.append(f"text {json.dumps(label.string)} {label.x},{label.y}")

    # Every shape of the layer must be in the list
    if len(lines) != expected:
        return key, None, f"{key} holds {expected} shapes, but {len(lines)} could be reduced"

    lines.sort()
    digest = hashlib.sha256()
    for first in range(0, len(lines), HASH_CHUNK):
        digest.update(("\n".join(lines[first:first + HASH_CHUNK]) + "\n").encode())
    return key, (len(lines), digest.hexdigest()), f"{time.time() - start:.1f} s"


def gds_digests(path, jobs):
    """Top cell, database unit, and shape count and digest of each layer of a GDS"""
    global LAYOUT
    start = time.time()
    layout = read_layout(path)
    counts = flat_counts(layout)
    progress(f"{path}: top cell {layout.top_cell().name}, {len(counts)} layers, "
             f"{sum(counts.values())} shapes after flattening")
    results = {"top_cell": (layout.top_cell().name, "-"), "dbu": (f"{layout.dbu:g}", "-")}

    # Largest layers first, to keep the workers busy until the end
    LAYOUT = layout
    work = sorted(((index, count) for index, count in counts.items()), key=lambda job: -job[1])
    failures = []
    with multiprocessing.get_context("fork").Pool(max(1, min(jobs, MAX_JOBS, len(work)))) as pool:
        for key, result, note in pool.imap_unordered(layer_digest, work):
            if result is None:
                failures.append(note)
                progress(f"{path}: FAIL, {note}")
                continue
            results[key] = (result[1], str(result[0]))
            progress(f"{path}: {key} {result[0]} shapes, {note}")
    LAYOUT = None
    if failures:
        raise DigestError(f"{path}: " + "; ".join(failures))
    progress(f"{path}: {len(counts)} layers in {time.time() - start:.1f} s")
    return results


def level_digests(args):
    start = time.time()
    results = {"def": (file_digest(args.def_file), "-")}
    progress(f"{args.def_file}: sha256 {results['def'][0]}")
    results.update(gds_digests(args.gds, args.jobs))
    progress(f"{args.level}: digests in {time.time() - start:.1f} s")
    return results


def read_digests(path, level):
    """Committed rows of one level: item to (value, shapes)"""
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise DigestError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise DigestError(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
        if fields[0] == level:
            rows[fields[1]] = (fields[2], fields[3])
    if not rows:
        raise DigestError(f"{path} holds no digests of {level}")
    return rows


def layer_label(key, names):
    return f"{key} ({names.get(key, 'unnamed')})"


def compare(committed, current, names):
    """Items that differ, each as a line"""
    differences = []
    for key in sorted(set(committed) | set(current), key=key_order):
        label = layer_label(key, names) if "/" in key else key
        old = committed.get(key)
        new = current.get(key)
        if old == new:
            continue
        if old is None:
            differences.append(f"{label}: extra, {new[1]} shapes not in the digests")
        elif new is None:
            differences.append(f"{label}: missing, {old[1]} shapes in the digests")
        else:
            differences.append(f"{label}: shapes {old[1]} / {new[1]}, value {old[0]} / {new[0]}")
    return differences


def run_digest(args):
    names = kit_layer_names(args.layer_properties)
    results = level_digests(args)

    # Keep the other levels of an existing file
    headers, rows = [], []
    if os.path.exists(args.out):
        for line in open(args.out).read().splitlines():
            if line.startswith("# ") and not line.startswith(f"# {args.level}:"):
                headers.append(line)
            elif line and not line.startswith("#") and line.split("\t")[0] != args.level:
                rows.append(line)
    headers.append(f"# {args.level}: generated by {command_line()}")
    for key in sorted(results, key=key_order):
        value, shapes = results[key]
        name = names.get(key, "unnamed") if "/" in key else "-"
        rows.append("\t".join((args.level, key, value, shapes, name)))

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        stream.write("\n".join(headers) + "\n#" + "\t".join(COLUMNS) + "\n" + "\n".join(rows) + "\n")
    progress(f"wrote {len(results)} digests of {args.level} to {args.out}")
    return 0


def run_check(args):
    names = kit_layer_names(args.layer_properties)
    committed = read_digests(args.digests, args.level)
    differences = compare(committed, level_digests(args), names)
    for line in differences:
        progress(f"differs: {line}")
    if differences:
        progress(f"FAIL, {len(differences)} items of {args.level} differ from {args.digests}")
        return 1
    progress(f"pass, {args.level} matches {args.digests} ({len(committed)} items)")
    return 0


def locate(key, base_gds, new_gds, limit=5):
    """Where one layer of two layouts differs, as boxes in um"""
    layer, datatype = map(int, key.split("/"))
    # Keep both layouts open, because a region still reads from its layout
    layouts = [read_layout(path) for path in (base_gds, new_gds)]
    regions = []
    for layout in layouts:
        layer_index = layout.find_layer(layer, datatype)
        region = db.Region()
        if layer_index is not None:
            region = db.Region(db.RecursiveShapeIterator(layout, layout.top_cell(), layer_index))
        regions.append(region)
    difference = regions[0] ^ regions[1]
    dbu = layouts[1].dbu
    boxes = [polygon.bbox() for polygon in difference.merged().each()]
    places = [f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f})-({box.right * dbu:.3f}, {box.top * dbu:.3f})"
              for box in sorted(boxes, key=lambda box: (box.left, box.bottom))[:limit]]
    if not boxes:
        return f"the merged geometry equals that of {base_gds}"
    more = f" and {len(boxes) - limit} more" if len(boxes) > limit else ""
    return f"{len(boxes)} areas differ from {base_gds}: " + ", ".join(places) + more


def run_masks(args):
    names = kit_layer_names(args.layer_properties)
    committed = read_digests(args.digests, args.level)
    current = gds_digests(args.gds, args.jobs)

    # Every layer that is not a metal or via must be unchanged
    refused, changed, unchanged = [], [], []
    for item in ("top_cell", "dbu"):
        if committed.get(item) != current.get(item):
            refused.append(f"{item} {committed.get(item, ('none',))[0]} / {current.get(item, ('none',))[0]}")
    keys = sorted((key for key in set(committed) | set(current) if "/" in key), key=key_order)
    for key in keys:
        old = committed.get(key, ("-", "0"))
        new = current.get(key, ("-", "0"))
        mask = MASK_NAMES.get(layer_number(key))
        row = (key, names.get(key, "unnamed"), old[1], new[1])
        if mask:
            (unchanged if old == new else changed).append((mask, *row))
        elif old != new:
            line = f"base layer {layer_label(key, names)} changed, shapes {old[1]} / {new[1]}"
            if args.base_gds:
                line += ", " + locate(key, args.base_gds, args.gds)
            refused.append(line)

    # Masks that the revision remakes
    masks_changed = sorted({entry[0] for entry in changed}, key=lambda mask: list(MASK_LAYERS).index(mask))
    report = [f"Masks of {args.level}", "",
              f"Generated by {command_line()}",
              f"Release digests: {args.digests}", f"New layout: {args.gds}", ""]
    if refused:
        report += ["Refused, layers other than metal and via differ:"] + [f"  {line}" for line in refused] + [""]
    report += ["Mask       Layer     Name                 Shapes before  Shapes after  State"]
    for state, entries in (("changed", changed), ("unchanged", unchanged)):
        for mask, key, name, old, new in sorted(entries, key=lambda entry: key_order(entry[1])):
            report.append(f"{mask:<10} {key:<9} {name:<20} {old:>13}  {new:>12}  {state}")
    report += ["", "Masks that change: " + (" ".join(masks_changed) or "none")]
    unchanged_masks = [mask for mask in MASK_LAYERS if mask not in masks_changed]
    report.append("Masks that stay: " + (" ".join(unchanged_masks) or "none"))

    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write("\n".join(report) + "\n")
        progress(f"wrote {args.report}")
    print("\n".join(report), flush=True)
    for line in refused:
        progress(f"FAIL, {line}")
    if refused:
        progress(f"FAIL, {args.gds} changes {len(refused)} items besides metal and via")
        return 1
    progress(f"pass, only metal and via layers change: {' '.join(masks_changed) or 'none'}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layer-properties", default=KIT_PROPERTIES, help="the kit's KLayout layer properties")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"worker processes, at most {MAX_JOBS}")
    commands = parser.add_subparsers(dest="command", required=True)

    digest = commands.add_parser("digest", help="write the digests of one level")
    check = commands.add_parser("check", help="compare one level with its digests")
    for command in (digest, check):
        command.add_argument("--level", required=True)
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--gds", required=True)
    digest.add_argument("--out", required=True)
    check.add_argument("--digests", required=True)

    masks = commands.add_parser("masks", help="list the masks that a new GDS changes")
    masks.add_argument("--digests", required=True)
    masks.add_argument("--level", required=True)
    masks.add_argument("--gds", required=True)
    masks.add_argument("--base-gds", help="the released GDS, to locate differences of base layers")
    masks.add_argument("--report")
    args = parser.parse_args()

    try:
        return {"digest": run_digest, "check": run_check, "masks": run_masks}[args.command](args)
    except DigestError as error:
        progress(f"FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
