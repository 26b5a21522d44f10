#!/usr/bin/env python3
"""Copy of a DEF without some of its components."""

import argparse
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cells", required=True, help="instance names to take out (regular expression, whole name)")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    arguments = parse_arguments()
    pattern = re.compile(arguments.cells)
    with open(arguments.def_path) as handle:
        lines = handle.readlines()

    # Find the components to take out
    removed = set()
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            words = line.split()
            if len(words) > 1 and words[0] == "-" and pattern.fullmatch(unescape(words[1])):
                removed.add(words[1])
    if not removed:
        print(f"def without cells: no component of {arguments.def_path} matches {arguments.cells}")
        sys.exit(1)

    # Drop their statements and their pins on every net
    # Component statements are one line each in the layout's DEF, and a net
    # names each pin as ( instance pin ) on one line.
    connection = re.compile(r"\(\s*(\S+)\s+\S+\s*\)\s?")
    pins = 0

    def drop(match):
        nonlocal pins
        if match.group(1) in removed:
            pins += 1
            return ""
        return match.group(0)

    output = []
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS "):
            inside = True
            line = f"COMPONENTS {int(line.split()[1]) - len(removed)} ;\n"
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            words = line.split()
            if len(words) > 1 and words[0] == "-" and words[1] in removed:
                continue
        elif "(" in line:
            line = connection.sub(drop, line)
        output.append(line)
    with open(arguments.out, "w") as handle:
        handle.writelines(output)
    print(f"def without cells: {len(removed)} components and {pins} of their pins out of {arguments.def_path}, "
          f"in {arguments.out}")


if __name__ == "__main__":
    main()
