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
    parser.add_argument("--new-layout", action="store_true",
                        help="also take a whole run that failed the record check alone")
    arguments = parser.parse_args()

    # Keep the rows of levels that are not given
    given = set()
    reports = []
    for path in arguments.reports:
        with open(path) as handle:
            reports.append((path, json.load(handle)))
            given.add(reports[-1][1]["name"])
    rows = []
    try:
        with open(arguments.out, newline="") as handle:
            rows = [row for row in list(csv.reader(handle))[1:] if row[0] not in given]
    except FileNotFoundError:
        pass

    # Keep only passed whole runs, so that a partial or failed run is never recorded
    # A new layout changes the figures, and a new configuration has no row yet, so
    # its first whole run fails the record check alone. With --new-layout that run
    # is taken, and the next whole run must pass against it.
    for path, report in reports:
        failed = sorted(name for name, check in report["checks"].items() if check.get("status") in ("fail", "error"))
        print(f"signoff-figures: {report['name']} {report['verdict']} in {path}")
        passed = report["verdict"] == "PASS" or (arguments.new_layout and failed == ["record"])
        if not passed or report.get("not_run"):
            sys.exit(f"signoff-figures: {path} is not a passed whole run (failed: {', '.join(failed) or 'none'})")

        # Take the figures that sign-off's record check holds to this file
        for check in report["checks"].values():
            for figure, entry in (check.get("figures") or {}).items():
                if isinstance(entry, dict) and entry.get("recorded"):
                    rows.append([report["name"], figure, f"{report['figures'][figure]:.6g}"])

    # Write one row per figure, level by level
    rows.sort(key=lambda row: row[0])
    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        writer.writerows(rows)
    print(f"signoff-figures: {len(rows)} figures into {arguments.out}")


if __name__ == "__main__":
    main()
