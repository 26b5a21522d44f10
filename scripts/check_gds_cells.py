#!/usr/bin/env python3
"""Library cells of a merged GDS against the kit's GDS"""

import argparse
import collections
import re
import time

import klayout.db as db

from checklib import CheckError, main, need_file


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="merged GDS to check")
    parser.add_argument("--kit", action="append", default=[], required=True, help="the kit's cell GDS")
    parser.add_argument("--library", default="_ASAP7_75t_", help="regular expression found in every library cell name")
    return parser.parse_args()


def shape_key(shape):
    if shape.is_text():
        return f"text {shape.text}"
    return str(shape.polygon)


def cell_shapes(cell):
    """Own shapes of a cell by (layer, datatype), as sorted lists."""
    layout = cell.layout()
    layers = {}
    for layer_index in layout.layer_indexes():
        shapes = cell.shapes(layer_index)
        if shapes.is_empty():
            continue
        info = layout.get_info(layer_index)
        layers[(info.layer, info.datatype)] = sorted(shape_key(shape) for shape in shapes.each())
    return layers


def read_kit(check, paths):
    """Shapes of every kit cell by name."""
    kit = {}
    for path in paths:
        layout = db.Layout()
        layout.read(need_file(path, "kit GDS"))
        for cell in layout.each_cell():
            if cell.name in kit:
                raise CheckError(f"{cell.name} is in more than one kit GDS, the second time in {path}")
            kit[cell.name] = (cell_shapes(cell), cell.child_instances())
        check.step(f"read kit {path}: {layout.cells()} cells")
    return kit


def layer_text(layer):
    return f"{layer[0]}/{layer[1]}"


def compare_with_kit(cell, kit_cell):
    """None when the cell holds exactly the kit's shapes, else the kind of difference and its detail."""
    kit_layers, kit_children = kit_cell
    if cell.child_instances() != kit_children:
        return "other child placements", f"{cell.child_instances()}, kit {kit_children}"
    layers = cell_shapes(cell)
    counts = {layer: len(shapes) for layer, shapes in layers.items()}
    kit_counts = {layer: len(shapes) for layer, shapes in kit_layers.items()}
    if counts != kit_counts:
        total = sum(counts.values())
        kit_total = sum(kit_counts.values())

        # Name a whole multiple of the kit's shapes, which is what a repeated merge gives
        times = total // kit_total if kit_total else 0
        if times > 1 and counts == {layer: times * count for layer, count in kit_counts.items()}:
            return f"the kit's shapes {times} times", f"{total} shapes, kit {kit_total}"
        parts = [f"{layer_text(layer)} {counts.get(layer, 0)}/{kit_counts.get(layer, 0)}"
                 for layer in sorted(set(counts) | set(kit_counts)) if counts.get(layer, 0) != kit_counts.get(layer, 0)]
        return "other shape counts", f"here/kit {', '.join(parts)}"
    differing = [layer_text(layer) for layer in sorted(layers) if layers[layer] != kit_layers[layer]]
    if differing:
        return "the kit's shape counts but other shapes", f"on {' '.join(differing)}"
    return None


def repeated_shapes(cell):
    repeated = 0
    for shapes in cell_shapes(cell).values():
        repeated += sum(count - 1 for count in collections.Counter(shapes).values() if count > 1)
    return repeated


def check_cells(check, arguments):
    kit = read_kit(check, arguments.kit)
    library = re.compile(arguments.library)

    # Read the merged GDS
    started = time.time()
    layout = db.Layout()
    layout.read(need_file(arguments.gds, "GDS"))
    tops = " ".join(cell.name for cell in layout.top_cells())
    check.step(f"read {arguments.gds} in {time.time() - started:.1f} s: {layout.cells()} cells, top {tops}")

    # Compare the library cells with the kit
    compared = 0
    kinds = collections.Counter()
    others = []
    for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
        if not library.search(cell.name):
            others.append(cell)
            continue
        compared += 1
        if cell.name not in kit:
            check.verdict(False, f"{cell.name} is not in the kit")
            kinds["no kit cell of that name"] += 1
            continue
        difference = compare_with_kit(cell, kit[cell.name])
        if difference:
            kind, detail = difference
            check.verdict(False, f"{cell.name} holds {kind} ({detail})")
            kinds[kind] += 1
    if compared == 0:
        raise CheckError(f"no library cell matching '{arguments.library}' in {arguments.gds}")
    failed = sum(kinds.values())
    summary = ", ".join(f"{count} with {kind}" for kind, count in sorted(kinds.items()))
    check.verdict(failed == 0, f"{compared - failed} of {compared} library cells hold exactly the kit's shapes"
                  + (f", {failed} do not: {summary}" if failed else ""))

    # Look for repeated shapes in the other leaf cells, which are vias and empty macros
    leaves = [cell for cell in others if cell.child_instances() == 0]
    repeating = 0
    for cell in leaves:
        repeated = repeated_shapes(cell)
        if repeated:
            check.verdict(False, f"{cell.name} holds {repeated} repeated shapes")
            repeating += 1
    check.verdict(repeating == 0, f"{len(leaves) - repeating} of {len(leaves)} other leaf cells hold no repeated shape")
    hierarchical = [cell.name for cell in others if cell.child_instances() > 0]
    check.step(f"cells with placements, not compared: {' '.join(hierarchical)}")


if __name__ == "__main__":
    arguments = parse_arguments()
    main("gds cells", lambda check: check_cells(check, arguments))
