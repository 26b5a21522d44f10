#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist."""

import argparse
import glob
import os
import random
import re

from checklib import SRAM, CheckError, gate_models, main, need_file, run, simulator_command, write_file_list

TOP = "ems_scan_shift_tb"
SLICE_CHAINS = 4
SLICE_COUNT = 4
TOP_CHAINS = 3
PERIOD_NS = 10.0
FLOP_DELAY_NS = 0.01
CLOCKS = ("clk", "cfg_clk")
RESETS = ("rst_n", "cfg_rst_n")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("ems_slice", "ems_top"), required=True)
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--chains", required=True, help="folder of the level's chain order files")
    parser.add_argument("--slice-netlist", help="the slice's netlist, for the top")
    parser.add_argument("--slice-chains", help="folder of the slice's chain order files, for the top")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--sram-model", default=f"tb/models/{SRAM}.sv")
    parser.add_argument("--extra-cycles", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def read_chain(path):
    """Length and output inversion of one chain order file.

    A file lists the flops from scan input to scan output, one a line, either
    by name alone or as position, inversion parity before the flop, and name,
    under an optional header that gives the length. Each flop inverts once.
    """
    length = None
    flops = 0
    parities = []
    with open(need_file(path, "chain order file")) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            header = re.match(r"#\s*chain\s+\d+\b.*\blength\s+(\d+)\s*$", text)
            numbered = re.fullmatch(r"(\d+) ([01]) (\S+)", text)
            if header and flops == 0:
                length = int(header.group(1))
            elif numbered:
                if int(numbered.group(1)) != flops:
                    raise CheckError(f"{path}:{number}: position {numbered.group(1)}, expected {flops}")
                parities.append(int(numbered.group(2)))
                flops += 1
            elif re.fullmatch(r"\S+", text) and not parities:
                flops += 1
            else:
                raise CheckError(f"{path}:{number}: unparsed line {text[:80]!r}")
    if flops == 0:
        raise CheckError(f"{path}: no flops")
    if length is not None and length != flops:
        raise CheckError(f"{path}: header gives length {length}, the file lists {flops} flops")
    if parities and any(parity != position % 2 for position, parity in enumerate(parities)):
        raise CheckError(f"{path}: inversion parities do not alternate from 0")
    return flops, flops % 2


def read_chains(folder, count):
    files = sorted(glob.glob(os.path.join(folder, "chain*.txt")))
    by_index = {}
    for path in files:
        match = re.fullmatch(r"chain_?(\d+)\.txt", os.path.basename(path))
        if not match:
            raise CheckError(f"unexpected file {path}")
        by_index[int(match.group(1))] = read_chain(path)
    if sorted(by_index) != list(range(count)):
        raise CheckError(f"{folder}: chain files {sorted(by_index)}, expected 0 to {count - 1}")
    return [by_index[index] for index in range(count)]


def module_ports(path, module):
    """[(direction, width, name)] of a module in a structural netlist."""
    ports = []
    inside = False
    with open(need_file(path, "netlist")) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{module}\b", line):
                inside = True
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
                if match:
                    direction, high, low, name = match.groups()
                    width = int(high) - int(low) + 1 if high else 0
                    ports.append((direction, width, name))
                elif re.match(r"\s*(wire|\w+\s+\S+\s*\()", line) and ports:
                    break
    if not ports:
        raise CheckError(f"{path}: no ports of module {module}")
    return ports


def testbench(module, ports, chain_count, cycles, pattern_file):
    """Shift the pattern in at every falling edge and print scan_out before it."""
    connections = []
    for direction, width, name in ports:
        if direction != "input":
            connections.append(f".{name}()")
        elif name in CLOCKS:
            connections.append(f".{name}(clk)")
        elif name == "scan_en":
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(f".{name}(scan_in)")
        elif name in RESETS:
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}({max(width, 1)}'d0)")
    if not {"scan_in", "scan_en"} <= {name for _, _, name in ports}:
        raise CheckError(f"{module} has no scan_in or scan_en")
    joined = ",\n    ".join(connections)
    return f"""// Scan shift testbench

`timescale 1ns/1ps

module {TOP};

  logic clk = 1'b0;
  logic [{chain_count - 1}:0] scan_in;
  logic [{chain_count - 1}:0] scan_out;
  logic [{chain_count - 1}:0] pattern [{cycles + 1}];

  always #{PERIOD_NS / 2} clk = ~clk;

  {module} dut (
    {joined.replace(".scan_out()", ".scan_out(scan_out)")}
  );

  initial begin
    $readmemb("{pattern_file}", pattern);
    scan_in = pattern[0];
    for (int k = 1; k <= {cycles}; k++) begin
      @(negedge clk);
      $display("shift %0d %b", k, scan_out);
      scan_in = pattern[k];
    end
    $display("shift done");
    $finish;
  end

endmodule
"""


def body(check):
    arguments = parse_arguments()
    os.makedirs(arguments.work, exist_ok=True)

    # Read chain lengths and inversions
    if arguments.level == "ems_slice":
        chains = read_chains(arguments.chains, SLICE_CHAINS)
        netlists = [arguments.netlist]
    else:
        if not arguments.slice_netlist or not arguments.slice_chains:
            raise CheckError("the top needs --slice-netlist and --slice-chains")
        slice_chains = read_chains(arguments.slice_chains, SLICE_CHAINS)
        chains = read_chains(arguments.chains, TOP_CHAINS) + slice_chains * SLICE_COUNT
        netlists = [arguments.netlist, arguments.slice_netlist]
    for index, (length, inverted) in enumerate(chains):
        check.step(f"chain {index}: {length} flops, output {'inverted' if inverted else 'true'}")

    # Draw the pattern, one bit of each chain a cycle, long enough to fill and empty every chain
    cycles = 2 * max(length for length, _ in chains) + arguments.extra_cycles
    draw = random.Random(arguments.seed)
    pattern = [[draw.randint(0, 1) for _ in chains] for _ in range(cycles + 1)]
    pattern_file = os.path.abspath(os.path.join(arguments.work, "pattern.txt"))
    with open(pattern_file, "w") as handle:
        for bits in pattern:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    # Write the testbench and the sources
    ports = module_ports(arguments.netlist, arguments.level)
    bench = os.path.join(arguments.work, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(arguments.level, ports, len(chains), cycles, pattern_file))
    models = os.path.join(arguments.work, "cells.v")
    unknown = gate_models(check, arguments.cell_models, netlists, models, FLOP_DELAY_NS)
    unknown -= {"ems_slice", SRAM}
    if unknown:
        raise CheckError(f"no model of {', '.join(sorted(unknown)[:5])}")
    file_list = write_file_list(os.path.join(arguments.work, "files.f"),
                                [models, arguments.sram_model] + netlists + [bench])

    # Shift
    check.step(f"shift {cycles} cycles at {1000 / PERIOD_NS:.0f} MHz through {len(chains)} chains")
    log_path = os.path.join(arguments.work, "shift.log")
    text = run(check, simulator_command(arguments.simulator, TOP, file_list), log_path, arguments.timeout)
    samples = {}
    for line in text.splitlines():
        match = re.fullmatch(r"shift (\d+) ([01xXzZ]+)", line.strip())
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1].lower()
    if len(samples) != cycles or "shift done" not in text:
        raise CheckError(f"{len(samples)} of {cycles} samples in {log_path}")

    # Compare each chain's output with its input one chain length earlier
    for index, (length, inverted) in enumerate(chains):
        wrong = []
        for cycle in range(length, cycles + 1):
            expected = str(pattern[cycle - length][index] ^ inverted)
            seen = samples[cycle][index]
            if seen != expected:
                wrong.append((cycle, seen, expected))
        compared = cycles + 1 - length
        text = f"chain {index}: {compared} bits out after {length} cycles"
        if wrong:
            cycle, seen, expected = wrong[0]
            text += f", {len(wrong)} wrong, first in cycle {cycle} ({seen}, expected {expected})"
        check.verdict(not wrong, text)


if __name__ == "__main__":
    main("scan-shift", body)
