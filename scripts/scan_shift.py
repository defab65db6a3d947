import argparse
import os
import re
import shutil

import gate_netlist as gate

CHECKED_BITS = 512


# chain lengths from the flow's scan reports, each given as FILE or as FILE@FIRST with the number of its first chain
def read_chains(specs, chains):
    lengths = {}
    for spec in specs:
        path, _, first = spec.partition("@")
        offset = int(first) if first else 0
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            gate.fail(f"cannot read the scan report {path}: {error}")
        rows = [line.split() for line in lines[1:] if line.strip()]
        if not rows:
            gate.fail(f"{path}: no chains")
        for row in rows:
            chain = offset + int(row[0])
            if chain in lengths:
                gate.fail(f"{path}: chain {chain} is given twice")
            lengths[chain] = int(row[2])
            if lengths[chain] < 1:
                gate.fail(f"{path}: chain {chain} has no flops")
    if sorted(lengths) != list(range(chains)):
        gate.fail(f"the scan reports give chains {sorted(lengths)}, the netlist has {chains}")
    return [lengths[chain] for chain in range(chains)]


# Repair can also place inverters on the chains, in pairs, as in the 1.2 GHz grade, where every chain holds some.
def is_repeater(instance):
    return gate.is_buffer(instance) or instance.cell.startswith("INV")


# the middle scan flop takes the scan input of the flop before it, which shortens its chain by one
# A link through buffers alone is taken first, and one through inverters only where no chain has such a link.
def skip_one_flop(top):
    drivers, loads = gate.drivers_and_loads(top)
    flops = [instance for instance in top.instances if instance.cell.startswith("SDF")]
    for through in (gate.is_buffer, is_repeater):
        for flop in flops[len(flops) // 2:]:
            before = gate.scan_predecessor_input(flop, drivers, through)
            chain = gate.scan_chain_of(flop, loads, through)
            if before is not None and chain is not None:
                print(f"fault: {flop.name.strip()} skipped, so chain {chain} is one shorter")
                return gate.reconnect(top.text, flop, "SI", before), chain
    gate.fail(f"{top.path}: no scan flop with a scan flop before it")


def write_wrapper(top, path):
    connections = {}
    for port in top.ports:
        if port.name in ("clk", "pclk", "scan_en", "scan_in", "scan_out"):
            connections[port.name] = port.name
        elif port.direction == "input":
            connections[port.name] = gate.constant(port, "x")
    width = top.port("scan_in").width
    with open(path, "w") as handle:
        handle.write("module gate_dut (\n")
        handle.write("    input  logic clk,\n")
        handle.write("    input  logic pclk,\n")
        handle.write("    input  logic scan_en,\n")
        handle.write(f"    input  logic [{width - 1}:0] scan_in,\n")
        handle.write(f"    output logic [{width - 1}:0] scan_out\n")
        handle.write(");\n\n")
        handle.write("    // every functional input, resets included, is left unknown in shift\n")
        handle.write(gate.instantiate(top, connections) + "\n\n")
        handle.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a routed netlist")
    parser.add_argument("--database", action="append", required=True,
                        help="the level's routed database first, then those of its blocks")
    parser.add_argument("--export", required=True, help="layout tool command that writes a database's netlist")
    parser.add_argument("--chains", action="append", required=True, help="scan report, FILE or FILE@FIRST")
    parser.add_argument("--memory", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--sim", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip-flop", action="store_true", help="break one chain link on purpose")
    options = parser.parse_args()

    shutil.rmtree(options.out, ignore_errors=True)
    os.makedirs(options.out)
    netlists = gate.export_netlists(options.export, options.database, options.out)
    top = gate.read_module(netlists[0])
    chains = top.port("scan_in").width
    if top.port("scan_out").width != chains:
        gate.fail(f"{top.path}: scan_in and scan_out differ in width")
    lengths = read_chains(options.chains, chains)

    fault_chain = None
    if options.skip_flop:
        text, fault_chain = skip_one_flop(top)
        netlists[0] = os.path.join(options.out, "faulty.v")
        with open(netlists[0], "w") as handle:
            handle.write(text)

    with open(os.path.join(options.out, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {chains};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};\n")
        handle.write(f"localparam int SHIFTS = {max(lengths) + CHECKED_BITS - 1};\n")
    write_wrapper(top, os.path.join(options.out, "gate_dut.sv"))

    sources = gate.cell_models(options.cells, options.out) + [options.memory] + netlists
    sources += [os.path.join(options.out, "gate_dut.sv"), options.bench]
    log_path = os.path.join(options.out, "scan_shift.log")
    status, log_text = gate.run_bench(options.sim, "scan_shift_tb", sources, options.out, log_path)
    for line in log_text.splitlines():
        if line.startswith("chain "):
            print(line)
    result = gate.verdict(status, log_text, log_path)

    if fault_chain is not None and result == gate.FAILED:
        failing = sorted(int(match) for match in re.findall(r"^chain (\d+) .* FAIL$", log_text, re.M))
        if failing != [fault_chain]:
            print(f"the fault is on chain {fault_chain}, but chains {failing} failed")
            return gate.BROKEN
    return result


if __name__ == "__main__":
    gate.run(main)
