#!/usr/bin/env python3
"""Compare two timing sessions of one layout: the slack at every port and every constraint but the port delays.

Usage: compare_port_slacks.py REFERENCE CANDIDATE
Each name is the prefix of a session's NAME.slacks and NAME.sdc (scripts/port_slacks.tcl).
"""
import sys

TOLERANCE = 1.0


def slacks(prefix):
    table = {}
    with open(prefix + ".slacks") as handle:
        for line in handle:
            port, setup, hold = line.split()
            table[port] = (setup, hold)
    return table


def constraints(prefix):
    with open(prefix + ".sdc") as handle:
        return [line.rstrip("\n") for line in handle
                if not line.startswith(("#", "set_input_delay", "set_output_delay"))]


def worst(table, column):
    values = [float(row[column]) for row in table.values() if row[column] != "none"]
    return f"{min(values):.3f}" if values else "none"


def main(reference_prefix, candidate_prefix):
    reference = slacks(reference_prefix)
    candidate = slacks(candidate_prefix)
    faults = []
    if set(reference) != set(candidate):
        faults.append("ports differ: " + " ".join(sorted(set(reference) ^ set(candidate))))
    largest = 0.0
    for port in sorted(set(reference) & set(candidate)):
        for column, check in enumerate(("setup", "hold")):
            before, after = reference[port][column], candidate[port][column]
            if "none" in (before, after):
                if before != after:
                    faults.append(f"{port} {check} slack {before} against {after}")
                continue
            gap = abs(float(before) - float(after))
            largest = max(largest, gap)
            if gap > TOLERANCE:
                faults.append(f"{port} {check} slack {before} ps against {after} ps")

    left, right = constraints(reference_prefix), constraints(candidate_prefix)
    if left != right:
        extra = sorted(set(left) ^ set(right))
        faults.append(f"{len(extra)} constraints other than port delays differ, first: {extra[0] if extra else 'order'}")

    for column, check in enumerate(("setup", "hold")):
        print(f"worst {check} slack at the ports: {worst(reference, column)} ps and {worst(candidate, column)} ps")
    print(f"{len(reference)} ports, largest difference {largest:.3f} ps")
    for fault in faults[:20]:
        print(fault)
    if faults:
        print(f"{candidate_prefix}: {len(faults)} differences from {reference_prefix}")
        return 1
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
