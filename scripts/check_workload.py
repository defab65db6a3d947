#!/usr/bin/env python3
"""Check the latency and throughput that the workload test of the testbench prints."""

import argparse
import re
import sys

LATENCY_CYCLES = 17
THROUGHPUT_PCT = 100


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the bench run with +test=workload")
    parser.add_argument("--report", help="file that receives the verdict as well")
    args = parser.parse_args()

    lines = []
    failed = 0

    def check(name, ok, detail):
        nonlocal failed
        if not ok:
            failed += 1
        lines.append(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    try:
        with open(args.log, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        text = None
        check("inputs", False, f"{args.log} cannot be read ({error.strerror})")

    if text is not None:
        header = re.search(r"^test (\S+) seed (\d+) clk (\d+) ps$", text, re.M)
        check("test", header is not None and header.group(1) == "workload",
              header.group(0) if header else f"no test line in {args.log}")

        # the bench prints its figures even when it fails, so its verdict is checked apart
        check("verdict", re.search(r"^BENCH PASS$", text, re.M) is not None
              and re.search(r"^BENCH FAIL", text, re.M) is None,
              "BENCH PASS" if "BENCH PASS" in text else f"no BENCH PASS in {args.log}")

        figures = dict(re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.M))
        latency = figures.get("latency_cycles")
        check("latency", latency is not None and int(latency) == LATENCY_CYCLES,
              f"{latency} cycles, specified {LATENCY_CYCLES}" if latency is not None
              else "no FIGURE latency_cycles line")
        throughput = figures.get("throughput_pct")
        check("throughput", throughput is not None and int(throughput) >= THROUGHPUT_PCT,
              f"{throughput} % of the cycles on each pipe, specified {THROUGHPUT_PCT} %" if throughput is not None
              else "no FIGURE throughput_pct line")

    lines.append(f"{len(lines) - failed} passed, {failed} failed")
    output = "\n".join(lines) + "\n"
    sys.stdout.write(output)
    if args.report:
        with open(args.report, "w", encoding="utf-8") as handle:
            handle.write(f"log              {args.log}\n" + output)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
