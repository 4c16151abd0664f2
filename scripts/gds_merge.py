#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layout.

The DEF is read with the platform's LEF/DEF layer map (from its KLayout
technology file) and the given LEFs. Every cell that the DEF instantiates is
then filled from the first GDS library that holds a cell of its name, with its
whole tree below; cells kept as instances, as the sign-off's LVS wants. A cell
that no library holds stays empty only if its name matches --allow-empty (the
register-file macros, which have an abstract and no layout); any other fails
the merge.

usage: gds_merge.py --def D --tech LYT --lef L... --gds G... --out OUT [--allow-empty RE]
"""

import argparse
import re
import sys

import klayout.db as db


def read_def(path, tech_file, lefs):
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    config = options.lefdef_config
    # The technology's LEF paths count from the DEF's folder, so give every LEF by full path.
    config.lef_files = list(lefs)
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


def lef_macros(lefs):
    names = set()
    for path in lefs:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def top_cell(layout, name=None):
    tops = [layout.cell(index) for index in layout.each_top_cell()]
    if name:
        tops = [cell for cell in tops if cell.name == name]
    if len(tops) != 1:
        raise SystemExit(f"gds_merge: expected one top cell, found {[c.name for c in tops]}")
    return tops[0]


class Merger:
    def __init__(self, target, libraries, macros, allow_empty):
        self.target = target
        self.libraries = libraries
        self.macros = macros
        self.allow_empty = allow_empty
        self.done = set()
        self.private = {}
        self.empty = []
        self.layers = {}

    def target_layer(self, source, layer_index):
        info = source.get_info(layer_index)
        key = (info.layer, info.datatype)
        if key not in self.layers:
            self.layers[key] = self.target.layer(info.layer, info.datatype)
        return self.layers[key]

    def find(self, name):
        for layout in self.libraries:
            if layout.has_cell(name):
                return layout, layout.cell(name)
        return None, None

    def fill(self, name):
        """Replaces the content of the macro's cell by the library cell of the same name, tree included.

        A name is filled once, so a cell that two libraries hold is drawn once."""
        if name in self.done:
            return self.target.cell(name)
        self.done.add(name)
        cell = self.target.cell(name) if self.target.has_cell(name) else self.target.create_cell(name)
        source, source_cell = self.find(name)
        if source_cell is None:
            if self.allow_empty and self.allow_empty.fullmatch(name):
                cell.clear()
                self.empty.append(name)
                return cell
            raise SystemExit(f"gds_merge: no layout for cell {name}")
        cell.clear()
        self.copy(source, source_cell, cell)
        return cell

    def copy_private(self, source, source_cell, prefix):
        """Copies a cell of a library's own (a via of a hardened block) under a name of its own."""
        key = (id(source), source_cell.cell_index())
        if key not in self.private:
            name = f"{prefix}_{source_cell.name}"
            serial = 0
            while self.target.has_cell(name):
                serial += 1
                name = f"{prefix}_{source_cell.name}_{serial}"
            cell = self.target.create_cell(name)
            self.private[key] = cell
            self.copy(source, source_cell, cell, prefix)
        return self.private[key]

    def copy(self, source, source_cell, cell, prefix=None):
        prefix = prefix or source_cell.name
        for layer_index in source.layer_indexes():
            shapes = source_cell.shapes(layer_index)
            if not shapes.is_empty():
                cell.shapes(self.target_layer(source, layer_index)).insert(shapes)
        for instance in source_cell.each_inst():
            child = source.cell(instance.cell_index)
            if child.name in self.macros:
                target_child = self.fill(child.name)
            else:
                target_child = self.copy_private(source, child, prefix)
            array = instance.cell_inst.dup()
            array.cell_index = target_child.cell_index()
            cell.insert(array)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[], help="layout libraries, searched in order")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may stay empty")
    parser.add_argument("--top", default=None)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.tech, args.lef)
    top = top_cell(layout, args.top)
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        if library.dbu != layout.dbu:
            raise SystemExit(f"gds_merge: {path} has database unit {library.dbu}, the DEF {layout.dbu}")
        libraries.append(library)

    macros = lef_macros(args.lef)
    merger = Merger(layout, libraries, macros, re.compile(args.allow_empty) if args.allow_empty else None)
    # Cells of the LEFs' macros take their layout; the DEF's own via cells stay as read.
    children = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()} & macros)
    for name in children:
        merger.fill(name)

    # Drop what the LEFs brought and nothing instantiates.
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)

    cells = sum(1 for inst in top.each_inst() if layout.cell(inst.cell_index).name in macros)
    # No timestamps, so the same inputs give the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds_merge: {args.out}: top {top.name}, {cells} instances of {len(children)} cells, "
          f"{len(merger.done)} cells filled, empty: {' '.join(sorted(merger.empty)) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
