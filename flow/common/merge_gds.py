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
    parser.add_argument("--out", required=True)
    return parser.parse_args()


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
        layout.read(gds_file)
        print(f"gds: read {gds_file}")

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
