#!/usr/bin/env python3
"""Feed points of the top's supplies under the chip's bumps, for the sign-off configuration.

The chip feeds each rail from bumps on a 50 um grid, VSS offset from VDD by 25 um along the rows, with the
grid centred on the die. Each bump's 16 um pad lands on the M9 straps of its own net beneath it, so every
strap under a pad gets feed points along the pad's height.
"""
import re
import sys

PITCH = 50.0
OFFSET = 25.0
PAD = 16.0
POINT_STEP = 1.0
LAYER = "M9"
BEGIN = "# bump feed points, written by scripts/bump_sources.py from the top's final DEF"
END = "# end of bump feed points"


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    straps = {}
    for block in re.split(r"^\s*- ", special, flags=re.M)[1:]:
        net = block.split()[0]
        for width, x0, y0, x1, y1 in re.findall(
                r"%s (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)" % LAYER, block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            straps.setdefault(net, []).append((float(x0) / units, float(width) / units,
                                               min(float(y0), float(y1)) / units, max(float(y0), float(y1)) / units))
    return die, straps


def bump_centres(die, shift):
    x_min, y_min, x_max, y_max = die
    centre_x = (x_min + x_max) / 2 + shift
    centre_y = (y_min + y_max) / 2
    xs = [centre_x + PITCH * k for k in range(-50, 51)]
    ys = [centre_y + PITCH * k for k in range(-50, 51)]
    inside = lambda value, low, high: low + PAD / 2 <= value <= high - PAD / 2
    return [(x, y) for y in ys if inside(y, y_min, y_max) for x in xs if inside(x, x_min, x_max)]


def feed_points(die, straps, net, shift):
    points = []
    for bump_x, bump_y in bump_centres(die, shift):
        under = [s for s in straps.get(net, []) if abs(s[0] - bump_x) <= PAD / 2 - s[1] / 2]
        if not under:
            sys.exit("no %s strap of %s under the bump at (%.2f, %.2f)" % (LAYER, net, bump_x, bump_y))
        for x, _, y_low, y_high in under:
            steps = int(PAD / POINT_STEP)
            for i in range(steps + 1):
                y = bump_y - PAD / 2 + i * POINT_STEP
                if y_low <= y <= y_high:
                    points.append((x, round(y, 3)))
    return points


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bump_sources.py FINAL.def CONFIG.toml")
    die, straps = read_def(sys.argv[1])
    lines = [BEGIN, "[power]"]
    for net, shift in (("VDD", 0.0), ("VSS", OFFSET)):
        points = feed_points(die, straps, net, shift)
        body = ", ".join('["%s", %.3f, %.3f]' % (LAYER, x, y) for x, y in points)
        lines.append("sources.%s = [%s]" % (net, body))
        print("%s: %d bumps, %d feed points" % (net, len(bump_centres(die, shift)), len(points)))
    lines.append(END)
    config = open(sys.argv[2]).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    block = "\n".join(lines) + "\n"
    if pattern.search(config):
        config = pattern.sub(lambda match: block, config)
    else:
        config = config.rstrip("\n") + "\n\n" + block
    open(sys.argv[2], "w").write(config)


if __name__ == "__main__":
    main()
