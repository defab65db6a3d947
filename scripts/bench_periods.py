#!/usr/bin/env python3
"""Runs the top's RTL bench over its run list at several clk periods and seeds, side by side."""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys


def rows_of(design, only):
    rows = []
    for line in json.load(open(design))["bench"]["plusargs"]:
        words = line.split()
        fields = dict(word[1:].split("=", 1) for word in words if "=" in word and not word.startswith("+verilator+"))
        rows.append({
            "test": fields["test"],
            "seed": int(fields["seed"]),
            # the run list's own start-state options belong to the sign-off simulator
            "random_start": "+verilator+rand+reset+2" in words,
            "own_period": fields.get("clk_period_ns"),
            "plusargs": [word for word in words if not word.startswith("+verilator+")],
        })
    if only:
        wanted = set(only.split())
        rows = [row for row in rows if f"{row['test']}.{row['seed']}" in wanted]
        if len(rows) != len(wanted):
            sys.exit(f"bench periods: {only} names runs that the run list does not hold")
    return rows


def jobs_of(rows, periods, seed_offsets):
    jobs = []
    for row in rows:
        for offset in seed_offsets:
            seed = row["seed"] + offset
            # a run that sets its own clk period is the same at every period, so it runs once a seed
            row_periods = [row["own_period"]] if row["own_period"] else periods
            for period in row_periods:
                jobs.append((row, seed, period))
    return jobs


def run(job, args):
    row, seed, period = job
    name = f"{row['test']}.{seed}.{period}"
    log = os.path.join(args.out, name + ".log")
    plusargs = [re.sub(r"^\+seed=\d+$", f"+seed={seed}", word) for word in row["plusargs"]]
    command = shlex.split(args.sim) + ["--seed", str(seed)]
    if row["random_start"]:
        command += shlex.split(args.random_start.format(seed=seed))
    command += ["--top", args.top, "-f", args.files] + args.cells + plusargs + [f"+period_ns={period}"]
    status = None
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        pass
    lines = open(log).read().splitlines()
    expected = f"test {row['test']} seed {seed} clk {round(float(period) * 1000)} ps"
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if status is None:
        verdict = f"timed out after {args.timeout} s"
    elif expected not in lines:
        verdict = f"no line '{expected}'"
    elif status == 0 and not failures and lines[-1] == "BENCH PASS":
        verdict = "pass"
    else:
        verdict = (failures[0] if failures else f"exit {status}, last line '{lines[-1] if lines else ''}'")[:160]
    return name, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--random-start", required=True, help="start-state options, with {seed}")
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", required=True)
    parser.add_argument("--cells", nargs="*", default=[])
    parser.add_argument("--periods", required=True)
    parser.add_argument("--seed-offsets", default="0 100 200")
    parser.add_argument("--only", default="", help="test.seed of the run list's rows to run")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    periods = args.periods.split()
    jobs = jobs_of(rows_of(args.design, args.only), periods, [int(word) for word in args.seed_offsets.split()])
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = sorted(pool.map(lambda job: run(job, args), jobs))

    failed = [(name, verdict) for name, verdict in results if verdict != "pass"]
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        for name, verdict in results:
            summary.write(f"{verdict if verdict == 'pass' else 'FAIL'}  {name}  {'' if verdict == 'pass' else verdict}\n")
    for name, verdict in failed:
        print(f"FAIL  {name}: {verdict}")
    print(f"bench periods: {len(results) - len(failed)} of {len(results)} runs passed at clk periods "
          f"{', '.join(periods)} ns, seed offsets {args.seed_offsets}")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
