"""Check that a top's GDS holds each partition's layout, as in the partition's own GDS.

Usage: check_gds_partitions.py TOP.gds PARTITION.gds...
       check_gds_partitions.py --empty CELL TOP.gds OUT.gds   (writes a copy with CELL emptied)
"""
import sys

import klayout.db as db


def summary(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    called = [layout.cell(index) for index in cell.called_cells()]
    return {
        "box": cell.bbox().to_s(),
        "instances": cell.child_instances(),
        "shapes": shapes,
        "called": len(called),
        "empty": sorted(child.name for child in called if child.bbox().empty()),
    }


def check(top_file, partition_files):
    top = db.Layout()
    top.read(top_file)
    faults = []
    for name in partition_files:
        own = db.Layout()
        own.read(name)
        source = own.top_cell()
        cell = top.cell(source.name)
        if cell is None:
            faults.append(f"{source.name}: no such cell in {top_file}")
            continue
        placed = sum(1 for parent in cell.each_parent_inst())
        if not placed:
            faults.append(f"{source.name}: never placed in {top_file}")
        expected, found = summary(own, source), summary(top, cell)
        for key in expected:
            if expected[key] != found[key]:
                faults.append(f"{source.name}: {key} {found[key]} in {top_file}, {expected[key]} in {name}")
        total = sum(found["shapes"].values())
        print(f"{source.name}: placed {placed} times, {found['instances']} instances, {total} shapes of its own, "
              f"{found['called']} cells below it, box {found['box']}")
    for fault in faults:
        print(fault)
    return 1 if faults else 0


def empty(cell_name, top_file, out_file):
    layout = db.Layout()
    layout.read(top_file)
    layout.cell(cell_name).clear()
    layout.write(out_file)
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "--empty":
        sys.exit(empty(*sys.argv[2:]))
    if len(sys.argv) < 3 or sys.argv[1].startswith("-"):
        sys.exit(__doc__)
    sys.exit(check(sys.argv[1], sys.argv[2:]))
