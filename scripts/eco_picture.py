#!/usr/bin/env python3
"""Draw the pictures of a functional ECO from its GDS: the whole die and a close view of each group of the cells
that the ECO added, each added cell outlined in white.

The added cells are the components of the ECO's DEF that the DEF it started from does not hold; filler, tap and
decap cells are left out. Cell outlines come from the cells' LEF sizes and the DEF's placement. The script fails when
a DEF has no COMPONENTS section, when the ECO adds no logic cell, when an added cell's master has no size in the LEF
files, or when the GDS has no top cell of the DEF's design name.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Layers drawn (GDS layer, datatype, colour, dither pattern: 1 hollow, 2 solid-like, 5 sparse): metal 1 to 7 of the
# ASAP7 stream-out; the die view draws metal 4 to 7 alone, where the standard cells' metal 1 hides the rest
LAYERS = [
    (19, 0, 0x4070ff, 1), (20, 0, 0xd02020, 5), (30, 0, 0x20b020, 5), (40, 0, 0xe08000, 5),
    (50, 0, 0xb040c0, 5), (60, 0, 0x00a0a0, 5), (70, 0, 0xc8b400, 5),
]
DIE_LAYERS = (40, 50, 60, 70)


def read_components(path):
    """Return the design name, the DEF units per um and {name: (master, (x, y, orient))} in DEF units."""
    text = open(path).read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        sys.exit(f"{path}: no COMPONENTS section")
    if design is None or units is None:
        sys.exit(f"{path}: no DESIGN or UNITS statement")
    comps = {}
    for stmt in section.group(1).split(";"):
        words = stmt.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            sys.exit(f"{path}: unread component statement: {' '.join(words)[:80]}")
        pos = None
        for key in ("PLACED", "FIXED", "COVER"):
            if key in words:
                i = words.index(key)
                pos = (int(words[i + 2]), int(words[i + 3]), words[i + 5])
        comps[words[1]] = (words[2], pos)
    return design.group(1), int(units.group(1)), comps


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--start", required=True, help="DEF the ECO started from")
    ap.add_argument("--eco", required=True, help="DEF of the ECO")
    ap.add_argument("--gds", required=True, help="GDS of the ECO")
    ap.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes")
    ap.add_argument("--out", required=True, help="prefix of the pictures")
    ap.add_argument("--width", type=int, default=800)
    args = ap.parse_args()

    _, _, before = read_components(args.start)
    design, units, after = read_components(args.eco)
    sizes = read_sizes(args.lef)

    added = []
    for name, (master, pos) in sorted(after.items()):
        if name in before or PHYSICAL.match(master):
            continue
        if master not in sizes:
            sys.exit(f"added cell {name}: master {master} has no size in the LEF files")
        if pos is None:
            sys.exit(f"added cell {name} is not placed")
        x, y, orient = pos
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = db.DBox(x / units, y / units, x / units + w, y / units + h)
        added.append((name, master, box))
    if not added:
        sys.exit(f"{args.eco} adds no logic cell to {args.start}")

    # Groups of added cells within 20 um of each other
    groups = []
    for name, master, box in added:
        print(f"  {name:40s} {master:24s} at ({box.center().x:.3f}, {box.center().y:.3f}) um")
        for g in groups:
            if g["box"].enlarged(20, 20).overlaps(box):
                g["box"] += box
                g["cells"].append(name)
                break
        else:
            groups.append({"box": db.DBox(box), "cells": [name]})
    print(f"ECO cells added: {len(added)}, in {len(groups)} groups")

    view = lay.LayoutView()
    view.load_layout(args.gds)
    layout = view.cellview(0).layout()
    top = layout.cell(design)
    if top is None:
        sys.exit(f"{args.gds}: no cell {design}")
    view.select_cell(top.cell_index(), 0)
    def draw_layers(wanted):
        view.clear_layers()
        for layer, datatype, colour, dither in LAYERS:
            if layer not in wanted:
                continue
            node = lay.LayerPropertiesNode()
            node.source = f"{layer}/{datatype}@1"
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = dither
            node.width = 1
            view.insert_layer(view.end_layers(), node)

    view.max_hier()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    # Die view: each group framed with 6 um round it
    die = top.dbbox()
    draw_layers(DIE_LAYERS)
    markers = []
    for g in groups:
        m = lay.Marker(view)
        m.set(g["box"].enlarged(6, 6))
        m.color = 0xffffff
        m.frame_color = 0xffffff
        m.line_width = 3
        m.vertex_size = 0
        m.dither_pattern = 1
        markers.append(m)
    view.zoom_box(die)
    height = int(args.width * die.height() / die.width())
    view.save_image(f"{args.out}_die.png", args.width, height)
    print(f"wrote {args.out}_die.png")

    # Close views: each added cell framed
    markers = []
    draw_layers([layer for layer, _, _, _ in LAYERS])
    for name, master, box in added:
        m = lay.Marker(view)
        m.set(box)
        m.color = 0xffffff
        m.frame_color = 0xffffff
        m.line_width = 3
        m.vertex_size = 0
        m.dither_pattern = 1
        markers.append(m)

    for i, g in enumerate(groups):
        box = (g["box"].enlarged(8, 8)) & die
        view.zoom_box(box)
        height = int(args.width * box.height() / box.width())
        view.save_image(f"{args.out}_area{i}.png", args.width, height)
        print(f"wrote {args.out}_area{i}.png: {box} um, cells {', '.join(g['cells'])}")


if __name__ == "__main__":
    main()
