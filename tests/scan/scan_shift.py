#!/usr/bin/env python3
"""Scan shift simulation of a placed or routed netlist in Icarus."""

import argparse
import os
import random
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
MEMORY_MODELS = ["tb/models/amo_regfile_model.sv", "tb/models/fakeregfile_128x64.sv",
                 "tb/models/fakeregfile_64x64.sv"]


def parse_arguments():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("--top", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's last")
    parser.add_argument("--chains", action="append", required=True,
                        help="chain report, optionally OFFSET=FILE to add OFFSET to its port numbers (a block's chains)")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--break-chain", type=int, default=None,
                        help="self-test: expect one chain longer than reported, so that chain must fail")
    return parser.parse_args()


def read_chains(specs):
    """Return {port index: length} from the chain reports."""
    chains = {}
    for spec in specs:
        offset, path = spec.split("=", 1) if "=" in spec else ("0", spec)
        with open(path) as report:
            for line in report:
                fields = line.split()
                if len(fields) >= 3 and fields[0].isdigit():
                    chains[int(offset) + int(fields[0])] = int(fields[2])
    return chains


def write_cell_models(out):
    """Write run-time copies of the kit's RVT models for each threshold flavour used."""
    sources = sorted(name for name in os.listdir(CELL_MODELS)
                     if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    primitive = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)
    models = []
    for flavour in ["R", "L", "SL"]:
        target = os.path.join(out, f"cells_{flavour}.v")
        with open(target, "w") as handle:
            for name in sources:
                text = open(os.path.join(CELL_MODELS, name)).read()
                if flavour != "R":
                    text = primitive.sub("", text)
                    text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                handle.write(text + "\n")
        models.append(target)
    return models


def write_bench(out, top, ports, chains, break_chain):
    """Write a bench that shifts random bits through every chain."""
    longest = max(chains.values())
    cycles = longest + 40
    random.seed(1)
    patterns = {chain: [random.randint(0, 1) for _ in range(cycles)] for chain in chains}
    width = max(chains) + 1
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  reg clk = 0;",
        f"  reg [{width - 1}:0] scan_in = 0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  reg [{width - 1}:0] history [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer errors = 0;",
        "  integer checked = 0;",
    ]
    connections = [".clk(clk)", ".scan_en(1'b1)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    for name, width_of in ports:
        if name in ("clk", "scan_en", "scan_in", "scan_out"):
            continue
        if name == "pclk":
            connections.append(".pclk(clk)")
        elif name in ("rst_n", "presetn"):
            connections.append(f".{name}(1'b1)")
        elif width_of is not None:
            connections.append(f".{name}()" if name in OUTPUTS else f".{name}({{{width_of}{{1'b0}}}})")
        else:
            connections.append(f".{name}()" if name in OUTPUTS else f".{name}(1'b0)")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("  always #5 clk = ~clk;")
    lines.append("  initial begin")
    lines.append(f"    $display(\"scan: shifting {cycles} cycles through {len(chains)} chains\");")
    for cycle in range(cycles):
        bits = "".join(str(patterns[chain][cycle]) if chain in patterns else "0"
                       for chain in range(width - 1, -1, -1))
        lines.append(f"    history[{cycle}] = {width}'b{bits};")
    lines.append("    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    lines.append("      @(negedge clk);")
    lines.append("      scan_in = history[cycle];")
    for chain, length in sorted(chains.items()):
        expected_length = length + (1 if chain == break_chain else 0)
        invert = "~" if expected_length % 2 else ""
        lines.append(f"      if (cycle >= {expected_length} && scan_out[{chain}] !== "
                     f"{invert}history[cycle - {expected_length}][{chain}]) begin")
        lines.append("        errors = errors + 1;")
        lines.append(f"        if (errors < 20) $display(\"scan: chain {chain} wrong at cycle %0d\", cycle);")
        lines.append("      end")
        lines.append(f"      if (cycle >= {expected_length}) checked = checked + 1;")
    lines.append("    end")
    lines.append("    $display(\"scan: %0d bits compared, %0d wrong\", checked, errors);")
    lines.append(f"    if (errors == 0) $display(\"{len(chains)} passed, 0 failed\");")
    lines.append(f"    else $display(\"0 passed, {len(chains)} failed\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path = os.path.join(out, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


OUTPUTS = set()


def read_ports(netlist, top):
    """Return [(name, width or None)] of the top module and fill OUTPUTS."""
    text = open(netlist).read()
    match = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);(.*?)\bendmodule" % re.escape(top), text, re.S)
    if not match:
        sys.exit(f"scan: module {top} not found in {netlist}")
    body = match.group(2)
    ports = []
    for direction, high, low, names in re.findall(r"\b(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            width = int(high) - int(low) + 1 if high else None
            ports.append((name, width))
            if direction == "output":
                OUTPUTS.add(name)
    return ports


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    chains = read_chains(arguments.chains)
    print(f"scan: {len(chains)} chains, {min(chains.values())} to {max(chains.values())} flops")
    ports = read_ports(arguments.netlist[-1], arguments.top)
    models = write_cell_models(arguments.out)
    bench = write_bench(arguments.out, arguments.top, ports, chains, arguments.break_chain)
    binary = os.path.join(arguments.out, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench] + \
        arguments.netlist + models + MEMORY_MODELS
    print("scan: compiling", len(arguments.netlist), "netlists with Icarus")
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        sys.exit("scan: compile failed")
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    print(run.stdout)
    passed = re.search(r"^(\d+) passed, 0 failed$", run.stdout, re.M)
    if arguments.break_chain is not None:
        if passed:
            sys.exit("scan: self-test FAILED, the wrong chain length was not noticed")
        print("scan: self-test passed, the wrong chain length was caught")
        return
    if not passed:
        sys.exit("scan: FAIL")


if __name__ == "__main__":
    main()
