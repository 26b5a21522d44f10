# Layout merge into GDS

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF out with the cells' own layouts.")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression for cells that may have no layout")
    parser.add_argument("--add-to-existing", action="store_true",
                        help="add a later file's copy of a cell to the cell already read, which repeats its "
                             "shapes; only for the negative test of the cell check")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def flat_layers(cell):
    """Merged shapes and sorted texts of a cell and its subtree, by (layer, datatype)."""
    layout = cell.layout()
    layers = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        shapes = db.Region(cell.begin_shapes_rec(layer_index))
        texts = []
        iterator = cell.begin_shapes_rec(layer_index)
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            texts.append(str(iterator.shape().text.transformed(iterator.trans())))
            iterator.next()
        if not shapes.is_empty() or texts:
            layers[(info.layer, info.datatype)] = (shapes.merged(), sorted(texts))
    return layers


def same_layout(first, second):
    first_layers = flat_layers(first)
    second_layers = flat_layers(second)
    if first_layers.keys() != second_layers.keys():
        return False
    for layer, (shapes, texts) in first_layers.items():
        other_shapes, other_texts = second_layers[layer]
        if texts != other_texts or not (shapes ^ other_shapes).is_empty():
            return False
    return True


def read_cells(layout, gds_file):
    """Read a GDS and keep the cells that are already filled, once each.

    A block's GDS holds the library cells and vias that the top has already read. Its copies are
    skipped so that their shapes are not added a second time, but only after they are seen to
    be equal, because a skipped cell of the same name but another layout would change the block.
    """
    source = db.Layout()
    source.read(gds_file)
    shared = differing = 0
    for cell in source.each_cell():
        existing = layout.cell(cell.name)
        if existing is None or existing.is_ghost_cell() or cell.is_ghost_cell():
            continue
        shared += 1
        if not same_layout(existing, cell):
            print(f"gds: {cell.name} in {gds_file} differs from the cell of that name already read",
                  file=sys.stderr)
            differing += 1
    if differing:
        return False

    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(gds_file, options)
    kept = f", {shared} of them already read and kept once" if shared else ""
    print(f"gds: read {gds_file}, {source.cells()} cells{kept}")
    return True


def main():
    arguments = parse_arguments()

    # Read the DEF with the technology's layer map and every LEF by its full path
    # The technology file names its LEFs relative to the DEF, so they are replaced here; a
    # LEF that is not found costs the vias with no more than a warning.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = arguments.lef
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {arguments.def_file}, top cell {top.name}")

    # Fill the cells from their own layouts
    for gds_file in arguments.gds:
        if arguments.add_to_existing:
            layout.read(gds_file)
            print(f"gds: read {gds_file}, adding to the cells already read")
        elif not read_cells(layout, gds_file):
            return 1

    # Check that every cell placed in the top has a layout
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"gds: {cell.name} has no layout, as allowed")
            else:
                empty.append(cell.name)
    if empty:
        print(f"gds: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}", file=sys.stderr)
        return 1

    # Drop the library cells that the design does not place
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Write without timestamps, so that an unchanged layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"gds: wrote {arguments.out} with {len(list(top.called_cells()))} cells under {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
