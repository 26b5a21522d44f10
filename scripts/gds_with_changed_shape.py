#!/usr/bin/env python3
"""Copy of a GDS whose top cell has one shape more, for the checks that must tell two layouts apart"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer", type=int, default=20, help="GDS layer of the added shape")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    box = top.dbbox()
    if box.empty():
        print(f"changed copy: {top.name} in {arguments.gds} is empty")
        return 1

    # Add a square of 0.1 um 1 um off the cell's lower left corner, where no shape can merge with it
    layer_index = layout.layer(arguments.layer, 0)
    added = db.DBox(box.left - 1.1, box.bottom - 1.1, box.left - 1.0, box.bottom - 1.0)
    top.shapes(layer_index).insert(added)
    print(f"changed copy: added {added} um on {arguments.layer}/0 to {top.name}")
    layout.write(arguments.out)
    print(f"changed copy: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
