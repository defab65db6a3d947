#!/usr/bin/env python3
"""Largest distance from a standard cell to a complete spare cluster, from a placed DEF.

usage: spare_distance.py DEF LEF... [--limit UM] [--report FILE]

A cluster is the group of spare_<index>_* instances. It is complete when it holds an inverter or buffer,
a NAND2, a NOR2, an AO22 or AOI22 and an XOR2 or XNOR2, and its place is the mean of those cells' centres.
Every other standard cell (fill, decap and taps aside) must lie within the limit of a complete cluster,
centre to centre. Exit 0 within the limit, 1 beyond it, 2 when the layout cannot be read.
"""
import argparse
import math
import re
import sys

KINDS = {
    "inverter or buffer": re.compile(r"^(INV|BUF)"),
    "NAND2": re.compile(r"^NAND2x"),
    "NOR2": re.compile(r"^NOR2x"),
    "AO22 or AOI22": re.compile(r"^AOI?22x"),
    "XOR2 or XNOR2": re.compile(r"^X(N)?OR2x"),
}
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE = re.compile(r"^spare_(\d+)_")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_components(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise ValueError(f"{path}: no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    components = []
    for record in section.group(1).split(";"):
        record = " ".join(record.split())
        if not record:
            continue
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
        if not match:
            if "UNPLACED" in record:
                raise ValueError(f"{path}: unplaced component: {record}")
            raise ValueError(f"{path}: unread component: {record}")
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--limit", type=float, default=20.0)
    parser.add_argument("--report")
    args = parser.parse_args()
    try:
        sizes = read_sizes(args.lefs)
        components = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL spare distance: {error}")
        return 2

    clusters = {}
    cells = []
    for name, master, x, y, orient in components:
        if "_ASAP7_75t_" not in master:
            continue
        if master not in sizes:
            print(f"FAIL spare distance: no LEF size for {master} ({name})")
            return 2
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (x + width / 2, y + height / 2)
        spare = SPARE.match(name)
        if spare:
            cluster = clusters.setdefault(int(spare.group(1)), {"kinds": set(), "points": []})
            for kind, pattern in KINDS.items():
                if pattern.match(master):
                    cluster["kinds"].add(kind)
                    cluster["points"].append(centre)
        elif not SKIPPED.match(master):
            cells.append((name, centre))

    if not cells or not clusters:
        print(f"FAIL spare distance: {len(cells)} standard cells and {len(clusters)} spare clusters in {args.def_file}")
        return 2
    complete = {}
    for index, cluster in sorted(clusters.items()):
        if cluster["kinds"] == set(KINDS):
            points = cluster["points"]
            complete[index] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    if not complete:
        print(f"FAIL spare distance: none of the {len(clusters)} clusters holds every kind")
        return 1

    # each cluster's cells, and how far they would lie from the next cluster without it
    worst = (0.0, None, None)
    served = {index: 0 for index in complete}
    alone = {index: 0.0 for index in complete}
    for name, (x, y) in cells:
        ranked = sorted((math.hypot(x - cx, y - cy), i) for i, (cx, cy) in complete.items())
        distance, index = ranked[0]
        served[index] += 1
        if len(ranked) > 1:
            alone[index] = max(alone[index], ranked[1][0])
        if distance > worst[0]:
            worst = (distance, name, index)

    verdict = "PASS" if worst[0] <= args.limit else "FAIL"
    lines = [
        f"{verdict} spare distance: {worst[0]:.2f} um at most (limit {args.limit:.1f}), "
        f"from {worst[1]} to cluster {worst[2]}",
        f"  {len(cells)} standard cells, {len(complete)} complete clusters of {len(clusters)}",
    ]
    for index, (cx, cy) in complete.items():
        lines.append(f"  cluster {index:3d} at ({cx:7.2f}, {cy:7.2f}) um, nearest to {served[index]:5d} cells, "
                     f"{alone[index]:6.2f} um without it")
    print("\n".join(lines[:2]))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
