#!/usr/bin/env python3
"""Picture of a level's spare cells, drawn from its placed DEF.

usage: spare_map.py DEF LEF... --out PNG [--used REPORT] [--width PIXELS]

Standard cells are drawn light grey, macros and partitions dark grey, spare gates red, spare flops blue,
and each cluster gets a red frame around its cells. With --used, the spares that the spare mapping stage's
report names as taken into use are drawn green instead. Run with a Python that has the klayout module.
Exit 0 when the picture is written, 2 when the layout cannot be read.
"""
import argparse
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_distance import SKIPPED, SPARE, read_components, read_sizes  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
USED = re.compile(r"^\s+\S+\s+\S+\s+(spare_\S+)\s+[0-9.]+ um from its logic")

# layer: (fill, frame, solid)
STYLE = {
    1: (0xFFFFFF, 0x000000, False),  # die
    2: (0xD0D0D0, 0xD0D0D0, True),   # standard cells
    3: (0x707070, 0x303030, True),   # macros and partitions
    4: (0xE00000, 0xE00000, True),   # spare gates
    5: (0x0040FF, 0x0040FF, True),   # spare flops
    6: (0x00A000, 0x00A000, True),   # spares in use
    7: (0xFFFFFF, 0xE00000, False),  # cluster frames
}


def read_die(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise ValueError(f"{path}: no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    return [int(v) / scale for v in die.groups()]


def read_used(path):
    used = set()
    with open(path) as handle:
        for line in handle:
            match = USED.match(line)
            if match:
                used.add(match.group(1))
    if not used:
        raise ValueError(f"{path}: no spare taken into use is listed")
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--used")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()
    try:
        sizes = read_sizes(args.lefs)
        components = read_components(args.def_file)
        die = read_die(args.def_file)
        used = read_used(args.used) if args.used else set()
    except (OSError, ValueError) as error:
        print(f"FAIL spare map: {error}")
        return 2

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("SPARE_MAP")
    layers = {number: layout.layer(number, 0) for number in STYLE}

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    top.shapes(layers[1]).insert(box(*die))
    clusters = {}
    counts = {"spares": 0, "flops": 0, "used": 0}
    for name, master, x, y, orient in components:
        if master not in sizes:
            print(f"FAIL spare map: no LEF size for {master} ({name})")
            return 2
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        shape = box(x, y, x + width, y + height)
        spare = SPARE.match(name)
        if "_ASAP7_75t_" not in master:
            layer = 3
        elif spare:
            counts["spares"] += 1
            if name in used:
                layer = 6
                counts["used"] += 1
            elif FLOP.match(master):
                layer = 5
                counts["flops"] += 1
            else:
                layer = 4
            if not master.startswith("TIE"):
                clusters[spare.group(1)] = clusters.get(spare.group(1), db.DBox()) + shape
        elif SKIPPED.match(master):
            continue
        else:
            layer = 2
        top.shapes(layers[layer]).insert(shape)
    if not counts["spares"]:
        print(f"FAIL spare map: no spare_* cell in {args.def_file}")
        return 2
    missing = used - {name for name, *_ in components}
    if missing:
        print(f"FAIL spare map: spares in use not in the layout: {' '.join(sorted(missing))}")
        return 2
    for frame in clusters.values():
        top.shapes(layers[7]).insert(frame.enlarged(1.0, 1.0))

    with tempfile.TemporaryDirectory() as scratch:
        path = os.path.join(scratch, "spare_map.oas")
        layout.write(path)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.load_layout(path, True)
        view.clear_layers()
        for number in (1, 2, 3, 7, 4, 5, 6):
            fill, frame, solid = STYLE[number]
            props = lay.LayerPropertiesNode()
            props.source = f"{number}/0@1"
            props.fill_color = fill
            props.frame_color = frame
            props.dither_pattern = 0 if solid else 1
            props.width = 2 if number == 7 else 1
            view.insert_layer(view.end_layers(), props)
        view.max_hier()
        view.zoom_box(box(*die).enlarged(2.0, 2.0))
        height = int(args.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
        view.save_image(args.out, args.width, height)
    print(f"spare map: {counts['spares']} spares ({counts['flops']} flops, {counts['used']} in use) "
          f"in {len(clusters)} clusters, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
