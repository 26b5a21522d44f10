#!/usr/bin/env python3
"""Copy of a GDS whose top cell has one shape less, for the checks that must tell two layouts apart"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer", type=int, default=19, help="GDS layer of the removed shape")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    removed = None
    for layer_index in layout.layer_indexes():
        if layout.get_info(layer_index).layer != arguments.layer:
            continue
        shapes = top.shapes(layer_index)
        if not shapes.is_empty():
            removed = next(iter(shapes.each()))
            print(f"changed copy: removed {removed} on {layout.get_info(layer_index)} from {top.name}")
            shapes.erase(removed)
            break
    if removed is None:
        print(f"changed copy: {top.name} has no shape on layer {arguments.layer}")
        return 1
    layout.write(arguments.out)
    print(f"changed copy: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
