#!/usr/bin/env python3
"""The 1.2 GHz grade's sign-off configurations and design descriptions, written from the 1.1 GHz grade's.

usage: grade_config.py write | check [FOLDER]

The grade differs from the 1.1 GHz configuration of a level only in what names the grade: its locked limits, its
design description, its constraint files, the folder of its layouts (build/1200) and of its sign-off runs
(LEVEL_1200), and the partitions' port budgets, which keep their share of the shorter cycle. Everything else (the
memories, crossings, allowances and inserted scan) is taken as it stands, so the grades cannot drift apart. The
top's bump feed points are the grade's own: scripts/bump_sources.py writes them from the grade's final layout, and
this script keeps the block that the grade's file already holds.

'write' writes signoff/LEVEL_1200.toml and designs/LEVEL_1200.json; 'check' writes nothing and fails if either
differs from what 'write' would give, reading the grade's files under FOLDER (default: the project's root).
"""
import json
import os
import re
import sys

LEVELS = ["fp_policer", "fp_packer", "fernleaf_pol"]
GRADE = "1200"
SUFFIX = "_" + GRADE
ROOT = "build/" + GRADE
PERIOD_NS = 0.833
# the 1.1 GHz figures in the configurations, and the grade's (constraints/fp_grade.sdc and the grade's limits)
BUDGETS = {"0.45": "0.412", "0.410": "0.376", "0.455": "0.417"}
BUDGET_TEXT = {
    "port budgets: the top spends at most 450 ps of each cycle on its side of every boundary":
    "port budgets: the top spends at most 412 ps of each 833 ps cycle on its side of every boundary",
}
BEGIN = "# bump feed points, written by scripts/bump_sources.py from the top's final DEF"
END = "# end of bump feed points"
HEADER = ("# The 1.2 GHz grade, written by scripts/grade_config.py from signoff/{level}.toml: edit that file or the\n"
          "# script, and run it again. Only the grade's names, folders and port budgets differ.\n")


def config_text(level, current):
    text = open("signoff/%s.toml" % level).read()
    text = text.replace('include = "signoff/%s.limits.toml"' % level,
                        'include = "signoff/%s%s.limits.toml"' % (level, SUFFIX))
    text = text.replace('design = "designs/%s.json"' % level, 'design = "designs/%s%s.json"' % (level, SUFFIX))
    # layouts, views and abstracts of the grade, except the memory's view, which both grades share
    text = re.sub(r'"build/(?!views/|signoff/)', '"%s/' % ROOT, text)
    text = re.sub(r'"build/signoff/(\w+)/report\.json"', r'"build/signoff/\1%s/report.json"' % SUFFIX, text)
    text = re.sub(r'"constraints/(\w+)_(func|shift)\.sdc"', r'"constraints/\1%s_\2.sdc"' % SUFFIX, text)
    # the partitions' sign-off runs of the grade, which the top's levels check reads
    for part in ("fp_policer", "fp_packer"):
        lib = re.search(r'^lib = \{ slow = "%s/%s/final_ss\.lib".*$' % (re.escape(ROOT), part), text, re.M)
        if lib:
            text = text[:lib.end()] + '\nreport = "build/signoff/%s%s/report.json"' % (part, SUFFIX) + text[lib.end():]
    for old, new in BUDGET_TEXT.items():
        text = text.replace(old, new)
    for old, new in BUDGETS.items():
        text = re.sub(r'(_ns = \[0\.0, )%s\]' % re.escape(old), r'\g<1>%s]' % new, text)
    # the grade's own feed points, where its file has them
    if BEGIN in text and current and BEGIN in current:
        mine = current[current.index(BEGIN):current.index(END) + len(END)]
        text = text[:text.index(BEGIN)] + mine + text[text.index(END) + len(END):]
    return HEADER.format(level=level) + text


def design_text(level):
    design = json.load(open("designs/%s.json" % level))
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = PERIOD_NS
            clock["target_ns"] = PERIOD_NS
    design["flow"]["config"] = "flow/settings/%s%s.tcl" % (level, SUFFIX)
    design["flow"]["sdc"] = [re.sub(r"_(func|shift)\.sdc$", r"%s_\1.sdc" % SUFFIX, sdc) for sdc in design["flow"]["sdc"]]
    return json.dumps(design, indent=2) + "\n"


def main():
    if len(sys.argv) not in (2, 3) or sys.argv[1] not in ("write", "check") or (sys.argv[1] == "write" and len(sys.argv) == 3):
        sys.exit(__doc__)
    folder = sys.argv[2] if len(sys.argv) == 3 else "."
    stale = []
    for level in LEVELS:
        outputs = {
            "signoff/%s%s.toml" % (level, SUFFIX): None,
            "designs/%s%s.json" % (level, SUFFIX): design_text(level),
        }
        for path in outputs:
            try:
                current = open(os.path.join(folder, path)).read()
            except FileNotFoundError:
                current = None
            wanted = outputs[path] if outputs[path] is not None else config_text(level, current)
            if sys.argv[1] == "write":
                if current != wanted:
                    open(path, "w").write(wanted)
                    print("wrote " + path)
            elif current != wanted:
                stale.append(path)
    if stale:
        print("FAIL grade configurations: %s differ from scripts/grade_config.py write" % " ".join(stale))
        sys.exit(1)
    if sys.argv[1] == "check":
        print("grade configurations: %d files as written" % (2 * len(LEVELS)))


if __name__ == "__main__":
    main()
