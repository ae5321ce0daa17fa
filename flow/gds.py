# GDS of a level from its final DEF

import argparse
import os
import sys
import tempfile

import klayout.db as db


def log(text):
    print(f"GDS: {text}", flush=True)


def read_def(args):
    # Name every LEF by its full path, because the technology's own LEF paths count from the DEF's folder and its vias would go missing
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout


def library_cells(paths):
    names = set()
    for path in paths:
        library = db.Layout()
        library.read(path)
        names.update(cell.name for cell in library.each_cell())
    return names


def merge_block(layout, name, path, library_names, scratch):
    # Empty the partition's library cells and rename its vias, which may share a name with the top's own
    block = db.Layout()
    block.read(path)
    top = block.cell(name)
    if top is None:
        sys.exit(f"GDS: {path} has no cell {name}")
    if layout.cell(name) is None:
        sys.exit(f"GDS: the top has no instance of {name}")
    for cell in block.each_cell():
        if cell.name in library_names:
            cell.clear()
        elif cell.cell_index() != top.cell_index():
            cell.name = f"{name}_{cell.name}"

    # Read it into the top, whose cell of the same name takes its shapes and instances
    copy = os.path.join(scratch, f"{name}.gds")
    block.write(copy)
    layout.cell(name).clear()
    layout.read(copy)
    log(f"merged {name} from {path}")


def main():
    parser = argparse.ArgumentParser(description="Stream a final DEF to GDS with the cells' layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF, in order")
    parser.add_argument("--cells", action="append", default=[], help="GDS of library cells")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a partition")
    parser.add_argument("--empty", action="append", default=[], help="cell that has no layout, such as a memory abstract")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"GDS: {args.def_file} has no cell {args.top}")
    log(f"read {args.def_file}")

    # Empty the cells' LEF views
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # Merge the partitions, then the library cells
    library_names = library_cells(args.cells) | set(args.empty)
    blocks = dict(entry.split("=", 1) for entry in args.block)
    with tempfile.TemporaryDirectory() as scratch:
        for name, path in blocks.items():
            merge_block(layout, name, path, library_names, scratch)
    for path in args.cells:
        layout.read(path)
        log(f"read cells from {path}")

    # Check for cells without layout
    used = set()
    top_only = db.Layout()
    top_only.dbu = layout.dbu
    final = top_only.create_cell(args.top)
    final.copy_tree(top)
    missing = []
    for cell in top_only.each_cell():
        used.add(cell.name)
        if cell.cell_index() != final.cell_index() and cell.is_empty() and cell.name not in args.empty:
            missing.append(cell.name)
    for name in args.empty:
        if name in used:
            log(f"{name} has no layout and stays an empty cell")
    if missing:
        sys.exit(f"GDS: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
    orphans = [cell.name for cell in top_only.each_cell() if cell.cell_index() != final.cell_index() and cell.parent_cells() == 0]
    if orphans:
        sys.exit(f"GDS: cells outside the top: {', '.join(orphans[:5])}")

    # Leave the date out, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    top_only.write(args.out, options)
    log(f"wrote {args.out} with {top_only.cells()} cells")


if __name__ == "__main__":
    main()
