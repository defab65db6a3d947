#!/usr/bin/env python3

import glob
import os
import re
import shutil
import subprocess
import sys

BUDGET_S = 1800
CLOCKS = {"fernleaf_pol": ["clk", "pclk"]}


def libraries():
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    found = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            found += sorted(glob.glob(f"{folder}/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
    return found + [f"{folder}/fakeregfile_128x64.lib"]


def without_scan_outputs(source, target):
    # the RTL ties scan_out low and the chains drive it, so both sides leave it out
    text = open(source).read()
    header, body = text.split(";", 1)
    header = re.sub(r"\s*scan_out\s*,", "", header)
    header = re.sub(r",\s*scan_out\s*\)", ")", header)
    body, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", body)
    if count != 1:
        sys.exit(f"{source}: no scan_out port to take off")
    open(target, "w").write(header + ";" + body)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eqcheck_job.py FOLDER STAGES, with the netlist in FOLDER/in/placed.v")
    folder, stages = sys.argv[1], sys.argv[2]
    level = os.environ["LEVEL"]
    inputs = os.path.join(folder, "in")
    libs = libraries()

    without_scan_outputs(os.path.join(inputs, "placed.v"), os.path.join(inputs, "net.v"))
    shutil.copytree(stages, os.path.join(inputs, "stages"))

    command = ["gatesyn", "ref", "--top", level, "--remove-port", "scan_out",
               "-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "ref.found")]
    for lib in libs:
        command += ["--lib", lib]
    for module in os.environ.get("SYNTH_BLACKBOXES", "").split():
        command += ["--blackbox", module]
    command += os.environ["SYNTH_FILES"].split()
    subprocess.run(command, check=True)

    clocks = CLOCKS.get(level, ["clk"])

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{level}'",
        f"verilog_design2_top: '{level}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {os.environ.get('THREADS', '4')}",
        f"budget_wall_s: {BUDGET_S}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if len(clocks) > 1:
        lines.append("control_rule: off")
    open(os.path.join(folder, "job.yaml"), "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
