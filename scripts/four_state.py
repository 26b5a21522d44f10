#!/usr/bin/env python3
"""Four-state reset simulation of the top."""

import argparse
import json
import os
import re

from checklib import SRAM, CheckError, main, need_file, run, simulator_command, write_file_list, kit_model_files

TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "four_state_tb.sv")
TOP = "ems_four_state_tb"
STARTS = ("both", "core", "config")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--sram-model", default=f"tb/models/{SRAM}.sv")
    parser.add_argument("--substitute", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design file FILE")
    parser.add_argument("--work", default="build/checks/four_state")
    parser.add_argument("--timeout", type=int, default=600)
    return parser.parse_args()


def design_files(check, arguments):
    with open(need_file(arguments.design, "design description")) as handle:
        files = json.load(handle)["files"]
    for pair in arguments.substitute:
        original, _, copy = pair.partition("=")
        if original not in files or not copy:
            raise CheckError(f"no design file to substitute: {pair}")
        files[files.index(original)] = copy
        check.step(f"substitute {copy} for {original}")
    return files


def body(check):
    arguments = parse_arguments()
    os.makedirs(arguments.work, exist_ok=True)

    # Collect sources
    files = design_files(check, arguments)
    files += [arguments.sram_model] + kit_model_files(arguments.cell_models) + [TESTBENCH]
    file_list = write_file_list(os.path.join(arguments.work, "files.f"), files)
    check.step(f"{len(files)} sources in {file_list}")

    # Run each start
    for start in STARTS:
        log_path = os.path.join(arguments.work, f"start_{start}.log")
        command = simulator_command(arguments.simulator, TOP, file_list, [f"+start={start}"])
        text = run(check, command, log_path, arguments.timeout)
        for line in text.splitlines():
            if line.startswith("four-state:") and "FAIL" in line:
                print("    " + line, flush=True)
        summary = re.search(rf"^four-state: (PASS|FAIL) start={start}\b.*$", text, re.M)
        if not summary:
            raise CheckError(f"no verdict of start {start} in {log_path}")
        check.verdict(summary.group(1) == "PASS", summary.group(0).removeprefix("four-state: "))


if __name__ == "__main__":
    main("four-state", body)
