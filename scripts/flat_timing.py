#!/usr/bin/env python3
"""Flat timing of the top with its four slices."""

import argparse
import os
import re

from checklib import CheckError, add_flat_arguments, flat_command, flat_environment, main, need_file, run

FIGURES = ("unannotated", "setup_wns", "setup_tns", "hold_wns", "hold_tns")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    add_flat_arguments(parser)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--layout-steps", required=True, help="the router's procedures, as for the layout")
    parser.add_argument("--work", default="build/checks/flat_timing")
    parser.add_argument("--timeout", type=int, default=1800)
    return parser.parse_args()


def read_figures(path):
    figures = {}
    with open(need_file(path, "timing result")) as handle:
        for line in handle:
            match = re.fullmatch(r"(\w+) (-?\d+(?:\.\d+)?)\s*", line)
            if not match or match.group(1) not in FIGURES:
                raise CheckError(f"{path}: unparsed line {line.strip()!r}")
            figures[match.group(1)] = float(match.group(2))
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)}")
    return figures


def body(check):
    arguments = parse_arguments()
    os.makedirs(arguments.work, exist_ok=True)
    rows = []

    # Time each mode at each corner, one corner in a session
    for mode in arguments.modes:
        for corner in arguments.corners:
            name = f"{mode}_{corner}"
            check.step(f"{mode} mode at the {corner} corner")
            result = os.path.join(arguments.work, f"{name}.txt")
            environment = flat_environment(arguments, mode, corner, result)
            environment["LAYOUT_STEPS"] = os.path.abspath(need_file(arguments.layout_steps, "router procedures"))
            run(check, flat_command(arguments, "flat_timing.tcl"),
                os.path.join(arguments.work, f"{name}.log"), arguments.timeout, environment=environment)
            figures = read_figures(result)
            rows.append((mode, corner, figures))

            check.verdict(figures["unannotated"] == 0,
                          f"{name}: {figures['unannotated']:.0f} loaded drivers without full parasitics")
            for side in ("setup", "hold"):
                wns = figures[f"{side}_wns"]
                tns = figures[f"{side}_tns"]
                check.verdict(wns >= 0 and tns >= 0,
                              f"{name}: {side} WNS {wns:.1f} ps, TNS {tns:.1f} ps "
                              f"(paths in {result}.{side}.rpt)")

    # Summarize
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12}")
    for mode, corner, figures in rows:
        print(f"{mode:6} {corner:6} {figures['setup_wns']:10.1f} {figures['setup_tns']:12.1f} "
              f"{figures['hold_wns']:10.1f} {figures['hold_tns']:12.1f}")


if __name__ == "__main__":
    main("flat-timing", body)
