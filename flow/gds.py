"""GDS stream-out of a routed level."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--blocks", nargs="*", default=[], help="GDS files of hardened blocks, placed unchanged")
    parser.add_argument("--empty", default="", help="pattern of cells that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # Give the LEF files by absolute path, since the reader takes the others from the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"Read {args.def_file}: top cell {top.name}, {layout.cells()} cells")

    # Name the vias after the level, so that they never meet a block's vias of the same name
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and re.match(r"(?i)via", cell.name):
            cell.name = f"{top.name}_{cell.name}"

    # Empty every cell that the DEF placed, keeping the vias
    placed = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith(f"{top.name}_"):
            continue
        cell.clear()
        placed.add(cell.name)

    # Take the blocks first, whole, under their own names
    for path in args.blocks:
        layout.read(path)
        print(f"Merged block {path}")

    # Fill the cells that are still empty from the cell libraries
    library = db.Layout()
    for path in args.cells:
        library.read(path)
    missing = []
    for name in sorted(placed):
        cell = layout.cell(name)
        if not cell.is_empty():
            continue
        source = library.cell(name)
        if source is None:
            missing.append(name)
            continue
        cell.copy_tree(source)
    allowed = re.compile(args.empty) if args.empty else None
    unknown = [name for name in missing if not (allowed and allowed.fullmatch(name))]
    if unknown:
        sys.exit(f"no layout for {', '.join(unknown)}")
    if missing:
        print(f"Left without layout: {', '.join(missing)}")

    # Check that every block and cell lies within the die, as a wrongly read outline would not
    die = layout.layer(235, 0)
    outline = db.DBox()
    for shape in top.shapes(die).each():
        outline += shape.dbbox()
    if outline.empty():
        sys.exit("the DEF gave no die outline")
    outside = [inst.cell.name for inst in top.each_inst() if not inst.cell.is_empty() and not inst.dbbox().inside(outline)]
    if outside:
        sys.exit(f"{len(outside)} instances lie outside the die, such as {outside[0]}")

    # Write the level with its top cell alone at the root
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(args.out)
    print(f"Wrote {args.out}: {layout.cells()} cells")


if __name__ == "__main__":
    main()
