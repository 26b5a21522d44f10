#!/usr/bin/env python3
"""Layer-by-layer comparison of GDS layouts"""

import argparse
import multiprocessing
import os
import re
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

from checklib import CheckError, list_table, main, need_file

TEXT_PROPERTY = "text"


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", help="KLayout technology file, for the layer names")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes, one layer each")
    commands = parser.add_subparsers(dest="command", required=True)

    inside = commands.add_parser("slice-in-top", help="a cell of a top GDS against the top cell of its own GDS")
    inside.add_argument("--top", required=True, help="top GDS that places the cell")
    inside.add_argument("--slice", required=True, help="GDS whose top cell the placed cell must equal")
    inside.add_argument("--cell", default="ems_slice")
    inside.add_argument("--placements", type=int, help="number of placements of the cell that the top must hold")

    masks = commands.add_parser("masks", help="every layer of two releases of one level, flattened")
    masks.add_argument("--old", required=True)
    masks.add_argument("--new", required=True)
    masks.add_argument("--without", action="append", default=[], help="cell left out with its subtree")
    masks.add_argument("--title", default="Masks that change")
    masks.add_argument("--table", required=True, help="reStructuredText file to write")
    return parser.parse_args()


# Layer names of the platform

def layer_names(tech_path):
    """Names by (layer, datatype): the LEF/DEF stream map first, then the layer properties."""
    names = {}
    if not tech_path:
        return names
    technology = db.Technology()
    technology.load(need_file(tech_path, "technology file"))

    # Read the layer properties beside the technology file
    # The technology's own base path is relative to the flow's folder, so it is not used.
    properties_file = technology.layer_properties_file
    if properties_file:
        path = os.path.join(os.path.dirname(os.path.abspath(tech_path)), properties_file)
        for entry in ElementTree.parse(need_file(path, "layer properties")).iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source", ""))
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name", ""))
            name = re.sub(r"\s+drawing$", "", name).strip()
            if source and name:
                names[(int(source.group(1)), int(source.group(2)))] = name

    # Read the stream map that the GDS merge uses
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    layer_map = lefdef.layer_map
    for line in layer_map.to_string().splitlines():
        found = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", line)
        if found:
            names[(int(found.group(2)), int(found.group(3)))] = found.group(1)
    if not names:
        raise CheckError(f"no layer names in {tech_path}")
    return names


def flat_multiplicity(layout, root, without=()):
    """Number of flat placements of every cell under the root."""
    times = {root.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = times.get(index)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            if child not in without:
                times[child] = times.get(child, 0) + count * instance.size()
    return times


# One side of a comparison: a root cell and its subtree

class Side:
    def __init__(self, check, path, cell_name=None, without=()):
        started = time.time()
        self.path = need_file(path, "GDS")
        self.layout = db.Layout()
        self.layout.read(self.path)
        if cell_name:
            self.root = self.layout.cell(cell_name)
            if self.root is None:
                raise CheckError(f"no cell {cell_name} in {path}")
        else:
            tops = list(self.layout.top_cells())
            if len(tops) != 1:
                raise CheckError(f"{path} has {len(tops)} top cells, not one")
            self.root = tops[0]
        self.without = []
        for name in without:
            cell = self.layout.cell(name)
            if cell is None:
                raise CheckError(f"no cell {name} in {path} to leave out")
            self.without.append(cell.cell_index())
        self.times = flat_multiplicity(self.layout, self.root, self.without)
        self.counts = self.flat_counts()
        self.placements = None
        check.step(f"read {path} in {time.time() - started:.1f} s: cell {self.root.name}, "
                   f"{len(self.times) - 1} cells below it{self.without_text()}")

    def without_text(self):
        names = [self.layout.cell(index).name for index in self.without]
        return f", without {' '.join(names)}" if names else ""

    def flat_counts(self):
        """Flat numbers of shapes and of texts by (layer, datatype)."""
        counts = {}
        for layer_index in self.layout.layer_indexes():
            info = self.layout.get_info(layer_index)
            shapes = texts = 0
            for cell_index, count in self.times.items():
                cell_shapes = self.layout.cell(cell_index).shapes(layer_index)
                if cell_shapes.is_empty():
                    continue
                cell_texts = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
                shapes += count * (cell_shapes.size() - cell_texts)
                texts += count * cell_texts
            if shapes or texts:
                counts[(info.layer, info.datatype)] = (shapes, texts)
        return counts

    def prepare_digests(self):
        """Collect the child placements of every cell, which the text hashes need."""
        if self.placements is not None or not any(texts for _, texts in self.counts.values()):
            return
        placements = {}
        for index in self.times:
            placements[index] = []
            for instance in self.layout.cell(index).each_inst():
                if instance.cell_index in self.without:
                    continue
                trans = instance.trans
                key = (trans.disp.x, trans.disp.y, trans.rot)
                if instance.is_complex():
                    key += (str(instance.cplx_trans),)
                if instance.is_regular_array():
                    key += (str(instance.a), str(instance.b), instance.na, instance.nb)
                placements[index].append((instance.cell_index, key))
        self.placements = placements

    def text_digest(self, layer):
        """Hash of the flat texts on one layer, built bottom-up over the cells that hold any."""
        layer_index = self.layout.find_layer(*layer)
        if layer_index is None or self.placements is None:
            return None
        digests = {}
        for index in self.layout.each_cell_bottom_up():
            if index not in self.times:
                continue
            texts = sorted((shape.text.string, str(shape.text.trans))
                           for shape in self.layout.cell(index).shapes(layer_index).each(db.Shapes.STexts))
            children = sorted((digests[child], key) for child, key in self.placements[index]
                              if digests.get(child) is not None)
            digests[index] = hash((tuple(texts), tuple(children))) if texts or children else None
        return digests[self.root.cell_index()]

    def iterator(self, layer):
        """Recursive shape iterator on one layer, an empty layer if this side has none."""
        layer_index = self.layout.find_layer(*layer)
        if layer_index is None:
            layer_index = self.layout.insert_layer(db.LayerInfo(*layer))
        shapes = self.root.begin_shapes_rec(layer_index)
        if self.without:
            shapes.unselect_cells(self.without)
        return shapes


# Layer-by-layer comparison

class Difference:
    def __init__(self, layer, name, old_counts, new_counts):
        self.layer = layer
        self.name = name
        self.old_shapes, self.old_texts = old_counts
        self.new_shapes, self.new_texts = new_counts
        self.xor_area = 0.0
        self.xor_polygons = 0
        self.text_changes = 0
        self.seconds = 0.0

    @property
    def gds(self):
        return f"{self.layer[0]}/{self.layer[1]}"

    @property
    def changed(self):
        return self.xor_polygons > 0 or self.text_changes > 0

    def area_text(self):
        return "0" if self.xor_polygons == 0 else f"{self.xor_area:.6f}"

    def line(self):
        text = (f"{self.name or 'unnamed'} {self.gds}: shapes {self.old_shapes} / {self.new_shapes}, "
                f"XOR {self.area_text()} um2 in {self.xor_polygons} polygons")
        if self.old_texts or self.new_texts:
            text += f", texts {self.old_texts} / {self.new_texts} with {self.text_changes} differing"
        return text + f" ({self.seconds:.1f} s)"


# Both sides, the layer names and the process's shape store, shared with the workers by fork
shared = {}


def compare_layer(layer):
    """XOR of the merged, flattened shapes and comparison of the texts on one layer."""
    started = time.time()
    old, new = shared["old"], shared["new"]
    difference = Difference(layer, shared["names"].get(layer, ""), old.counts.get(layer, (0, 0)),
                            new.counts.get(layer, (0, 0)))
    # Keep one store per process, since it holds a copy of each side's hierarchy
    if "store" not in shared:
        shared["store"] = db.DeepShapeStore()
    store = shared["store"]

    # XOR the shapes hierarchically, which gives the flat result
    if difference.old_shapes or difference.new_shapes:
        old_region = db.Region(old.iterator(layer), store)
        new_region = db.Region(new.iterator(layer), store)
        xor = (old_region ^ new_region).merged()
        difference.xor_polygons = xor.count()
        difference.xor_area = xor.area() * old.layout.dbu ** 2

    # Compare texts as small boxes that carry their string
    # The comparison with their strings is slow on millions of cell pin labels, so it runs only
    # where the texts' hashes over the hierarchy differ.
    if (difference.old_texts or difference.new_texts) and old.text_digest(layer) != new.text_digest(layer):
        same_text = db.Region.SamePropertiesConstraint
        old_texts = db.Texts(old.iterator(layer), store).polygons(1, TEXT_PROPERTY)
        new_texts = db.Texts(new.iterator(layer), store).polygons(1, TEXT_PROPERTY)
        difference.text_changes = (old_texts.not_(new_texts, same_text).count()
                                   + new_texts.not_(old_texts, same_text).count())

    difference.seconds = time.time() - started
    return difference


def compare(check, old, new, names, jobs):
    """Every layer of either side, one layer per worker process at a time."""
    if abs(old.layout.dbu - new.layout.dbu) > 1e-12:
        raise CheckError(f"database units differ: {old.layout.dbu} and {new.layout.dbu} um")
    layers = sorted(set(old.counts) | set(new.counts))
    if not layers:
        raise CheckError("no shapes on any layer of either side")
    for side in (old, new):
        side.prepare_digests()
    shared.update(old=old, new=new, names=names)

    # Fork the workers after both layouts are read, so that each holds them without reading again
    started = time.time()
    differences = []
    if jobs > 1:
        with multiprocessing.get_context("fork").Pool(jobs) as pool:
            for difference in pool.imap_unordered(compare_layer, layers):
                check.step(difference.line())
                differences.append(difference)
    else:
        for layer in layers:
            differences.append(compare_layer(layer))
            check.step(differences[-1].line())
    check.step(f"compared {len(layers)} layers in {time.time() - started:.1f} s with {max(jobs, 1)} processes")
    return sorted(differences, key=lambda difference: difference.layer)


def changed_summary(differences):
    changed = [difference for difference in differences if difference.changed]
    if not changed:
        return f"no layer changed ({len(differences)} layers compared)"
    names = ", ".join(difference.name or difference.gds for difference in changed)
    return f"{len(changed)} of {len(differences)} layers changed: {names}"


# Slice cell inside the top against the slice's own GDS

def slice_in_top(check, arguments):
    names = layer_names(arguments.tech)
    placed = Side(check, arguments.top, cell_name=arguments.cell)
    own = Side(check, arguments.slice)

    # Count the placements of the cell in the top
    top = placed.layout.top_cell()
    placements = flat_multiplicity(placed.layout, top).get(placed.root.cell_index(), 0)
    places = ", ".join(str(parent.child_inst().dcplx_trans) for parent in placed.root.each_parent_inst())
    check.step(f"{arguments.cell} is placed {placements} times in {top.name}: {places}")
    if arguments.placements is not None:
        check.verdict(placements == arguments.placements,
                      f"{placements} placements of {arguments.cell}, {arguments.placements} expected")
    else:
        check.verdict(placements > 0, f"{placements} placements of {arguments.cell}")

    check.step(f"compare {arguments.cell} in {arguments.top} with {own.root.name} of {arguments.slice}")
    differences = compare(check, placed, own, names, arguments.jobs)
    for difference in differences:
        if difference.changed:
            check.verdict(False, f"{difference.line()} differs")

    # Repeated shapes change the counts but neither the masks nor the texts
    recounted = [difference.name or difference.gds for difference in differences if not difference.changed
                 and (difference.old_shapes, difference.old_texts) != (difference.new_shapes, difference.new_texts)]
    if recounted:
        check.step(f"note: equal geometry and texts with other shape counts on {', '.join(recounted)}")
    check.verdict(not any(difference.changed for difference in differences),
                  f"{arguments.cell} in the top equals {arguments.slice}: {changed_summary(differences)}")


# Masks that change between two releases of one level

def masks(check, arguments):
    names = layer_names(arguments.tech)
    old = Side(check, arguments.old, without=arguments.without)
    new = Side(check, arguments.new, without=arguments.without)
    if old.root.name != new.root.name:
        raise CheckError(f"top cells differ: {old.root.name} and {new.root.name}, so the GDS are not one level")
    check.step(f"compare {arguments.old} (before) with {arguments.new} (after)")
    differences = compare(check, old, new, names, arguments.jobs)
    summary = changed_summary(differences)

    # Write the table
    header = ["Layer", "GDS", "Shapes before", "Shapes after", "XOR area (um2)", "Label changes", "Changed"]
    rows = [[difference.name or "unnamed", difference.gds, str(difference.old_shapes), str(difference.new_shapes),
             difference.area_text(), str(difference.text_changes), "yes" if difference.changed else "no"]
            for difference in differences]
    scope = f"cell {old.root.name}{old.without_text()}, flattened"
    text = (f".. Generated by scripts/compare_gds.py from {arguments.old} and {arguments.new}. Do not edit.\n\n"
            + list_table(f"{arguments.title} ({scope})", header, rows)
            + f"\nMasks that change in {scope}: {summary}.\n")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.table)), exist_ok=True)
    with open(arguments.table, "w") as handle:
        handle.write(text)
    check.step(f"wrote {arguments.table}")
    check.step(f"masks that change: {summary}")


if __name__ == "__main__":
    arguments = parse_arguments()
    if arguments.command == "slice-in-top":
        main("slice in top", lambda check: slice_in_top(check, arguments))
    else:
        main("masks", lambda check: masks(check, arguments))
