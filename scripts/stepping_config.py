#!/usr/bin/env python3
"""Sign-off configurations of steppings C0 and C1, written from those of B0, and of derivative R2, written from C1's.

usage: stepping_config.py write | check [FOLDER]

C0 is B0 with spare clusters and one repair round, and C1 a metal-only change of the packer on C0. Their files
differ from B0's only in the locked limits, which hold B0's hold uncertainty and transition themselves, the
layouts and sign-off runs that they name, the freeze and, for C1, the design description and the resynthesized
netlist. R2 is C1's top in the two-row outline, implemented again around C1's partitions: its file is C1's with
its own limits, design description and layout, no freeze, and the bump feed points of its own grid, which
scripts/bump_sources.py writes and which are kept as they stand in the file. 'write' writes signoff/LEVEL_c0.toml,
signoff/LEVEL_c1.toml and signoff/fernleaf_pol_r2.toml; 'check' writes nothing and fails if one differs from what
'write' would give, reading the files under FOLDER (default: the project's root).
"""
import os
import re
import sys

STEPPINGS = {
    "c0": ["fp_policer", "fp_packer", "fernleaf_pol"],
    "c1": ["fp_packer", "fernleaf_pol"],
}
# the level and stepping whose layouts each stepping reads
SOURCES = {
    "c0": {"fp_policer": "c0", "fp_packer": "c0", "fernleaf_pol": "c0"},
    "c1": {"fp_policer": "c0", "fp_packer": "c1", "fernleaf_pol": "c1"},
}
HEADER = {
    "c0": ("# Stepping C0, written by scripts/stepping_config.py from signoff/{level}_b0.toml: edit that file or the\n"
           "# script, and run it again. C0 is B0 with spare clusters and one repair round of hold and slew cells.\n"),
    "c1": ("# Stepping C1, written by scripts/stepping_config.py from signoff/{level}_b0.toml: edit that file or the\n"
           "# script, and run it again. C1 is a metal-only change of the packer on C0, whose freeze the locked\n"
           "# limits hold.\n"),
}
C0_FROZEN = """# Spares and the repair round's buffers are added; every B0 cell keeps its master and place, fill aside, which
# the final stage draws again around them. The buffers (c0_*) are changes that the logic freeze allows, so only
# the spares, with the flops that join the tree, are excepted.
[frozen]
start = "build/b0/{level}/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
except = ["spare_*"]
reason = "C0 adds spare clusters (spare_*), whose flops join leaf nets of the tree, to the routed B0 database"
"""


def section_span(text, start_pattern):
    """The lines from a comment block or table header that matches, up to the next blank line."""
    match = re.search(start_pattern, text, re.M)
    if not match:
        raise ValueError("no match for %r" % start_pattern)
    end = text.find("\n\n", match.start())
    return match.start(), (len(text) if end < 0 else end + 2)


def config_text(level, stepping):
    text = open("signoff/%s_b0.toml" % level).read()
    text = text[text.index("include = "):]
    text = text.replace('include = "signoff/%s.limits.toml"' % level,
                        'include = "signoff/%s_%s.limits.toml"' % (level, stepping))
    if stepping == "c1" and level == "fp_packer":
        text = text.replace('design = "designs/%s.json"' % level, 'design = "designs/%s_c1.json"' % level)
        text = text.replace('synth = "build/%s/1_synth.v"' % level, 'synth = "build/c1/%s/1_synth.v"' % level)
    elif stepping == "c1":
        text = text.replace('design = "designs/%s.json"' % level, 'design = "designs/%s_c1.json"' % level)

    # layouts, abstracts and sign-off runs of the stepping
    for part, source in SOURCES[stepping].items():
        text = text.replace('"build/b0/%s/' % part, '"build/%s/%s/' % (source, part))
        text = text.replace('"build/signoff/%s_b0/report.json"' % part,
                            '"build/signoff/%s_%s/report.json"' % (part, source))
    text = text.replace('"build/b0/fernleaf_pol/blocks/', '"build/%s/fernleaf_pol/blocks/' % stepping)

    # B0's freeze and instance goal give way to the stepping's own freeze
    start, end = section_span(text, r"^# Only the ECO's own cells are added")
    frozen = C0_FROZEN.format(level=level) + "\n" if stepping == "c0" else ""
    text = text[:start] + frozen + text[end:]
    start, end = section_span(text, r"^\[\[goal\]\]\nfigure = \"eco_instances_pct\"")
    text = text[:start] + text[end:]

    # the locked limits hold the hold uncertainty and the transition, so B0's own entries go
    start, end = section_span(text, r"^# B0's hold uncertainty of 10 ps")
    while True:
        following = text[end:]
        if not following.startswith("[[timing.clock]]"):
            break
        end += following.find("\n\n") + 2
    text = text[:start] + text[end:]
    start, end = section_span(text, r"^# The locked max_slew_ns of 0\.150")
    text = text[:start] + text[end:]
    return HEADER[stepping].format(level=level) + text


R2_HEADER = ("# Derivative R2, written by scripts/stepping_config.py from the C1 configuration, itself written from\n"
             "# signoff/fernleaf_pol_b0.toml: edit that file or the script, and run it again. R2 is C1's top implemented\n"
             "# again in the two-row outline around C1's partitions, whose entries below are C1's.\n")
BUMPS_BEGIN = "# bump feed points, written by scripts/bump_sources.py from the top's final DEF"
BUMPS_END = "# end of bump feed points"


def r2_text(folder):
    text = config_text("fernleaf_pol", "c1")
    text = text[text.index("include = "):]
    text = text.replace('include = "signoff/fernleaf_pol_c1.limits.toml"', 'include = "signoff/fernleaf_pol_r2.limits.toml"')
    text = text.replace('design = "designs/fernleaf_pol_c1.json"', 'design = "designs/fernleaf_pol_r2.json"')
    for view in ("def", "gds"):
        text = text.replace('%s = "build/c1/fernleaf_pol/final.%s"' % (view, view), '%s = "build/r2/fernleaf_pol/final.%s"' % (view, view))

    # R2's own grid and bumps: the block as bump_sources.py last wrote it, or none yet
    start = text.index("# bump feed points, as in the A0 configuration")
    end = text.index(BUMPS_END, start) + len(BUMPS_END) + 1
    block = BUMPS_BEGIN + "\n[power]\n" + BUMPS_END + "\n"
    target = os.path.join(folder, "signoff/fernleaf_pol_r2.toml")
    if os.path.exists(target):
        found = re.search(re.escape(BUMPS_BEGIN) + r".*?" + re.escape(BUMPS_END) + r"\n", open(target).read(), re.S)
        if found:
            block = found.group(0)
    text = text[:start] + block + text[end:]
    return R2_HEADER + text


def main():
    if len(sys.argv) < 2 or sys.argv[1] not in ("write", "check"):
        print(__doc__)
        return 2
    folder = sys.argv[2] if len(sys.argv) > 2 else "."
    differ = []
    for stepping, levels in STEPPINGS.items():
        for level in levels:
            path = "signoff/%s_%s.toml" % (level, stepping)
            text = config_text(level, stepping)
            if sys.argv[1] == "write":
                with open(path, "w") as handle:
                    handle.write(text)
                print("wrote", path)
            else:
                target = os.path.join(folder, path)
                if not os.path.exists(target) or open(target).read() != text:
                    differ.append(path)
    path = "signoff/fernleaf_pol_r2.toml"
    text = r2_text(folder)
    if sys.argv[1] == "write":
        with open(path, "w") as handle:
            handle.write(text)
        print("wrote", path)
    else:
        target = os.path.join(folder, path)
        if not os.path.exists(target) or open(target).read() != text:
            differ.append(path)
    if differ:
        print("FAIL stepping configurations: %s differ from scripts/stepping_config.py" % " ".join(differ))
        return 1
    if sys.argv[1] == "check":
        print("stepping configurations: %d files as written" % (sum(len(v) for v in STEPPINGS.values()) + 1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
