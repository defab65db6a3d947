#!/usr/bin/env python3
# Writes a run-time copy of the kit's 128x64 register-file Liberty without its internal_power groups.
# Their energy (1.345 pJ on every edge of both clocks) is a placeholder, and the specification counts each
# memory at 2.0 mW in all, which sign-off adds on its own.
import sys


def strip_groups(text, name):
    out = []
    position = 0
    removed = 0
    while True:
        start = text.find(name, position)
        if start < 0:
            out.append(text[position:])
            break
        brace = text.find("{", start)
        depth = 0
        end = brace
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        line_start = text.rfind("\n", 0, start) + 1
        out.append(text[position:line_start])
        position = end + 1
        removed += 1
    return "".join(out), removed


source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text, removed = strip_groups(text, "internal_power")
if removed == 0:
    sys.exit(f"{source}: no internal_power group found")
if "internal_power" in text or text.count("{") != text.count("}"):
    sys.exit(f"{source}: the copy is not well formed")
open(target, "w").write(text)
print(f"{target}: {removed} internal_power groups removed")
