#!/usr/bin/env python3
"""Sign-off figures of each level."""

import argparse
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="report.json of each level's whole sign-off run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Keep only passed whole runs, so that a partial or failed run is never recorded
    rows = []
    for path in arguments.reports:
        with open(path) as handle:
            report = json.load(handle)
        print(f"signoff-figures: {report['name']} {report['verdict']} in {path}")
        if report["verdict"] != "PASS" or report.get("not_run"):
            sys.exit(f"signoff-figures: {path} is not a passed whole run")

        # Take the figures that sign-off's record check holds to this file
        for check in report["checks"].values():
            for figure, entry in (check.get("figures") or {}).items():
                if isinstance(entry, dict) and entry.get("recorded"):
                    rows.append([report["name"], figure, f"{report['figures'][figure]:.6g}"])

    # Write one row per figure
    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        writer.writerows(rows)
    print(f"signoff-figures: {len(rows)} figures into {arguments.out}")


if __name__ == "__main__":
    main()
