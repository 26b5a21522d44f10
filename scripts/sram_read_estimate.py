#!/usr/bin/env python3
"""SRAM read-clock power of the slice workload, from counted accesses and the SRAM's Liberty."""

import argparse
import gzip
import re
import sys


def fail(message):
    print(f"sram estimate: FAIL {message}")
    sys.exit(1)


def clock_energy_pj(liberty, pin):
    opener = gzip.open if liberty.endswith(".gz") else open
    with opener(liberty, "rt") as handle:
        text = handle.read()
    match = re.search(r"pin\(\s*" + pin + r"\s*\)\s*\{(.*?)\n    \}", text, re.S)
    if not match:
        fail(f"no pin {pin} in {liberty}")
    values = re.findall(r'values\s*\(\s*"([^"]+)"\s*\)', match.group(1))
    if len(values) != 2:
        fail(f"pin {pin} in {liberty} has {len(values)} power tables, expected rise and fall")
    # Both tables are flat over slew, so one entry of each gives the energy per edge.
    return sum(float(table.split(",")[0]) for table in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="simulator log with the SRAM count lines")
    parser.add_argument("--info", required=True, help="the workload's info file")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--period-ns", type=float, default=0.740)
    args = parser.parse_args()

    # Read the run's length
    words = [line.strip() for line in open(args.info) if line.strip() and not line.startswith("//")]
    if len(words) < 2:
        fail(f"{args.info} has no line count")
    cycles = int(words[1], 16)
    workload_ns = cycles * args.period_ns
    print(f"sram estimate: {cycles} cycles, {workload_ns:.1f} ns")

    # Read the counts of each SRAM
    log = open(args.log).read()
    if "BENCH PASS" not in log:
        fail(f"{args.log} has no BENCH PASS")
    counts = re.findall(r"SRAM \S+\.(u_bank_\w+)\.u_reads requests (\d+) fetches (\d+) writes (\d+)", log)
    if len(counts) != 8:
        fail(f"{args.log} gives {len(counts)} SRAMs, expected 8")

    energy = clock_energy_pj(args.liberty, "rclk")
    print(f"sram estimate: {energy:.3f} pJ for each read-clock cycle")
    print(f"{'bank':<14}{'requests':>10}{'fetches':>10}{'writes':>8}{'before mW':>11}{'after mW':>10}")
    total_before = total_after = 0.0
    for bank, requests, fetches, writes in counts:
        before = int(requests) * energy / workload_ns
        after = int(fetches) * energy / workload_ns
        total_before += before
        total_after += after
        print(f"{bank:<14}{requests:>10}{fetches:>10}{writes:>8}{before:>11.3f}{after:>10.3f}")
    print(f"sram estimate: read clocks {total_before:.2f} mW before, {total_after:.2f} mW after, "
          f"{total_before - total_after:.2f} mW saved per slice")


if __name__ == "__main__":
    main()
