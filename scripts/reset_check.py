import argparse
import fnmatch
import os
import re
import shutil

import gate_netlist as gate

CYCLES = 2000


# the reset pin's first registers take the inactive level, so that nothing is ever reset
def tie_reset_off(top, reset):
    _, loads = gate.drivers_and_loads(top)
    nets = [reset]
    flops = []
    while nets:
        net = nets.pop()
        for load, pin in loads.get(net, []):
            if gate.is_buffer(load):
                nets.append(load.pins["Y"])
            elif load.cell.startswith("SDF") and pin == "D":
                flops.append(load)
    if not flops:
        gate.fail(f"{top.path}: no register takes {reset}")
    text = top.text
    for flop in sorted(flops, key=lambda instance: instance.start, reverse=True):
        print(f"fault: {flop.name.strip()} takes 1 in place of {reset}")
        text = gate.reconnect(text, flop, "D", "1'b1")
    return text


def matches(port, patterns):
    return any(fnmatch.fnmatchcase(port.name, pattern) for pattern in patterns)


def write_wrapper(top, idle, in_reset, in_preset, checked, ignored, folder):
    connections = {}
    for port in top.ports:
        if port.name in ("clk", "rst_n", "pclk", "presetn"):
            connections[port.name] = port.name
        elif port.direction != "input":
            continue
        elif matches(port, in_reset):
            connections[port.name] = f"{{{port.width}{{rst_quiet}}}}" if port.vector else "rst_quiet"
        elif matches(port, in_preset):
            connections[port.name] = f"{{{port.width}{{preset_quiet}}}}" if port.vector else "preset_quiet"
        else:
            connections[port.name] = gate.constant(port, "0" if matches(port, idle) else "x")
    low = 0
    masks = []
    for port in checked:
        connections[port.name] = f"observed[{low + port.width - 1}:{low}]"
        masks.append(f"{{width}}'h{((1 << port.width) - 1) << low:x}")
        low += port.width
    names = ", ".join(f'"{port.name}"' for port in checked)
    masks = ", ".join(mask.format(width=low) for mask in masks)

    with open(os.path.join(folder, "reset_outputs.svh"), "w") as handle:
        handle.write(f"localparam bit APB = {int(any(port.name == 'presetn' for port in top.ports))};\n")
        handle.write(f"localparam bit IGNORED = {int(ignored)};\n")
        handle.write(f"localparam int CYCLES = {CYCLES};\n")
        handle.write(f"localparam int PORTS = {len(checked)};\n")
        handle.write(f"localparam int WIDTH = {low};\n")
        handle.write(f"localparam string PORT_NAME [PORTS] = '{{{names}}};\n")
        handle.write(f"localparam logic [WIDTH-1:0] PORT_MASK [PORTS] = '{{{masks}}};\n")

    with open(os.path.join(folder, "gate_dut.sv"), "w") as handle:
        handle.write("module gate_dut (\n")
        handle.write("    input  logic clk,\n")
        handle.write("    input  logic rst_n,\n")
        handle.write("    input  logic pclk,\n")
        handle.write("    input  logic presetn,\n")
        handle.write("    input  logic rst_quiet,\n")
        handle.write("    input  logic preset_quiet,\n")
        handle.write(f"    output logic [{low - 1}:0] observed\n")
        handle.write(");\n\n")
        handle.write(gate.instantiate(top, connections) + "\n\n")
        handle.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser(description="outputs of a routed netlist after reset from an unknown state")
    parser.add_argument("--database", action="append", required=True,
                        help="the level's routed database first, then those of its blocks")
    parser.add_argument("--export", required=True, help="layout tool command that writes a database's netlist")
    parser.add_argument("--idle", nargs="+", required=True, help="inputs held low, as names or patterns")
    parser.add_argument("--ignored-in-reset", nargs="+", default=[], metavar="PORT",
                        help="inputs ignored up to two edges after rst_n is released")
    parser.add_argument("--ignored-in-preset", nargs="+", default=[], metavar="PORT",
                        help="inputs ignored while presetn is asserted")
    parser.add_argument("--known", nargs="+", required=True, help="outputs that must be 0 or 1")
    parser.add_argument("--memory", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sim", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tie-reset", metavar="PORT", help="tie the reset pin's registers off on purpose")
    options = parser.parse_args()

    shutil.rmtree(options.out, ignore_errors=True)
    os.makedirs(options.out)
    netlists = gate.export_netlists(options.export, options.database, options.out)
    top = gate.read_module(netlists[0])
    checked = [top.port(name) for name in options.known]
    for port in checked:
        if port.direction != "output":
            gate.fail(f"{top.path}: {port.name} is not an output")
    for pattern in options.idle + options.ignored_in_reset + options.ignored_in_preset:
        if not any(matches(port, [pattern]) and port.direction == "input" for port in top.ports):
            gate.fail(f"{top.path}: no input matches {pattern}")

    if options.tie_reset:
        text = tie_reset_off(top, options.tie_reset)
        netlists[0] = os.path.join(options.out, "faulty.v")
        with open(netlists[0], "w") as handle:
            handle.write(text)
    models = gate.cell_models(options.cells, options.out)

    # inputs that the interface ignores around the resets are also run unknown there, where a design can take them
    scenarios = ["idle"]
    if options.ignored_in_reset or options.ignored_in_preset:
        scenarios.append("ignored")
    results = []
    for scenario in scenarios:
        folder = os.path.join(options.out, scenario)
        os.makedirs(folder)
        write_wrapper(top, options.idle, options.ignored_in_reset, options.ignored_in_preset, checked,
                      scenario == "ignored", folder)
        sources = models + [options.memory] + netlists + [os.path.join(folder, "gate_dut.sv"), options.bench]
        log_path = os.path.join(folder, "reset_check.log")
        status, log_text = gate.run_bench(options.sim, "reset_check_tb", sources, folder, log_path)
        print(f"{scenario}:")
        for line in log_text.splitlines():
            if " known in " in line or " unknown in " in line or line.startswith("resets released"):
                print("    " + re.sub(r"^(ERROR: )?\S*reset_check_tb\.sv:\d+: ", "", line))
        results.append(gate.verdict(status, log_text, log_path))

    if gate.BROKEN in results:
        return gate.BROKEN
    return gate.FAILED if gate.FAILED in results else gate.PASSED


if __name__ == "__main__":
    gate.run(main)
