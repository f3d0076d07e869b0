#!/usr/bin/env python3
"""Say which windows of a die the sign-off DRC deck checked, over one or more sign-off runs of one level.

On a large die the deck runs on a drawn share of the die's windows of about 10 um (the die split into whole
columns and rows), and each run's drc folder keeps the cut of every drawn window as windowN.gds: the shapes that
touch the window grown by 0.6 um, written whole, and the nearest tap. The window of a cut is the one whose grown
box every shape of the cut touches; a cut whose shapes don't single out one window is an error. The script gives,
for each run, its seed, its drc verdict and how many windows it drew, then the windows checked over all runs as a
share of the die, and lists every window that no run drew, by column and row from the south-west corner and by box
in um. With --def and --lef, it also says how many of those windows lie wholly over each kind of macro of the DEF
(a hardened block is checked inside by its own runs). With --at X,Y (in um, repeatable), it says for each point which
of the runs drew the window that holds it. With --changed OLD.def NEW.def, it lists the windows that an ECO touches
(the box of each cell that NEW adds, and the bounding box of the wiring of each net whose routing differs) and how
many of them the runs drew. It fails when a run's report lacks a passed drc check, when
the number of cuts differs from the number that the report states, when a cut can't be read or placed, when a
macro of the DEF has no size in the LEF files, when a point of --at lies outside the die, or when
a DEF of --changed has no NETS section.

Needs the klayout Python module.
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

import numpy as np

WINDOW_UM = 10.0
MARGIN_UM = 0.6


def fail(message):
    print(f"ERROR {message}")
    sys.exit(1)


def read_run(folder):
    """Give (drc status, windows drawn, windows of the die, seed) from a run's report."""
    path = folder / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("drc")
    if not check:
        fail(f"{path} has no drc check")
    drawn = total = None
    for note in check.get("notes", []):
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            drawn, total = int(found[1]), int(found[2])
    # The report keeps no seed: take it from a folder name ending in seedN, as make drc-draws names them
    found = re.search(r"seed(\d+)$", folder.resolve().name)
    seed = found[1] if found else "default"
    return check.get("status"), drawn, total, seed


def shape_boxes(layout):
    """Give an array of (left, bottom, right, top) in um of every shape of the cut, the outline excepted."""
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == 235 or info.name in ("prBoundary", "boundary"):  # the place-and-route outline
            continue
        boxes.extend((box.left, box.bottom, box.right, box.top) for box in (shape.bbox() for shape in top.shapes(index).each()))
    return np.array(boxes, dtype=float).reshape(-1, 4) * layout.dbu


def locate(boxes, xs, ys):
    """Give the (column, row) whose grown window at least 90% of the shapes touch (the nearest tap may lie
    outside), or None when no single window does."""
    def best(low, high, edges):
        # Shapes whose span, grown by the margin, reaches each column or row
        first = np.searchsorted(edges, low - MARGIN_UM, side="right") - 1
        last = np.searchsorted(edges, high + MARGIN_UM, side="left") - 1
        places = np.arange(len(edges) - 1)
        score = ((first[:, None] <= places) & (last[:, None] >= places)).sum(axis=0)
        winners = np.flatnonzero(score == score.max())
        return (int(winners[0]) if len(winners) == 1 else None), first, last

    column, first_column, last_column = best(boxes[:, 0], boxes[:, 2], xs)
    row, first_row, last_row = best(boxes[:, 1], boxes[:, 3], ys)
    if column is None or row is None:
        return None
    touching = ((first_column <= column) & (last_column >= column) & (first_row <= row) & (last_row >= row)).sum()
    return (column, row) if touching >= 0.9 * len(boxes) else None


def read_macros(def_file, lefs):
    """Give [(master, left, bottom, right, top)] in um of every instance in the DEF of a master that the LEFs size."""
    sizes = {}
    for lef in lefs:
        if not lef.is_file():
            fail(f"{lef} is missing")
        master = None
        for line in lef.read_text().splitlines():
            found = re.match(r"\s*MACRO (\S+)", line)
            if found:
                master = found[1]
            found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if found and master:
                sizes[master] = (float(found[1]), float(found[2]))
    if not def_file.is_file():
        fail(f"{def_file} is missing")
    text = def_file.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or not sizes:
        fail(f"{def_file} gives no units, or the LEF files no macro size")
    boxes = []
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = int(x) / int(units[1]), int(y) / int(units[1])
            boxes.append((master, left, bottom, left + width, bottom + height))
    for master in sizes:
        if not any(box[0] == master for box in boxes):
            fail(f"{def_file} places no {master}")
    return boxes


def changed_boxes(old_file, new_file):
    """Give [(name, left, bottom, right, top)] in um: each cell that NEW adds (as its placement point) and the
    bounding box of the wiring of each net that NEW routes differently or adds."""
    def read(path):
        if not path.is_file():
            fail(f"{path} is missing")
        text = path.read_text()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        start, end = text.find("\nNETS "), text.find("\nEND NETS")
        if not units or start < 0 or end < start:
            fail(f"{path} has no units or no NETS section")
        nets = {}
        for chunk in text[start:end].split("\n    - ")[1:]:
            nets[chunk.split()[0]] = chunk.strip()
        cells = dict((name, (int(x), int(y))) for name, x, y in re.findall(
            r"\n    - (\S+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[:text.find("\nEND COMPONENTS")]))
        return int(units[1]), nets, cells
    scale, old_nets, old_cells = read(old_file)
    _, new_nets, new_cells = read(new_file)
    boxes = []
    for name, (x, y) in new_cells.items():
        if name not in old_cells:
            boxes.append((name, x / scale, y / scale, x / scale, y / scale))
    for name, text in new_nets.items():
        if old_nets.get(name) != text:
            # A RECT's numbers are offsets from the last point, not places
            wiring = re.sub(r"RECT \([^)]*\)", "", text)
            points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+)", wiring)]
            if points:
                xs, ys = [p[0] / scale for p in points], [p[1] / scale for p in points]
                boxes.append((name, min(xs), min(ys), max(xs), max(ys)))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("runs", type=Path, nargs="+", help="sign-off output folders of one level, each with drc/")
    parser.add_argument("--def", dest="def_file", type=Path, help="the level's DEF, to find the never drawn windows over macros")
    parser.add_argument("--lef", type=Path, nargs="+", default=[], help="LEF files that size the macros to look for")
    parser.add_argument("--at", action="append", default=[], metavar="X,Y",
                        help="a point in um: say which runs drew its window (repeatable)")
    parser.add_argument("--changed", type=Path, nargs=2, metavar=("OLD", "NEW"),
                        help="two DEFs of an ECO: say which of the windows that it touches were drawn")
    parser.add_argument("--out", type=Path, help="also write the lines to this file")
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        fail("the klayout Python module is missing")

    points = []
    for text in args.at:
        found = re.fullmatch(r"\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*", text)
        if not found:
            fail(f"--at {text}: not X,Y in um")
        points.append((float(found[1]), float(found[2])))
    lines, checked, die, top_name = [], set(), None, None
    drawn_by = []
    for run in args.runs:
        status, drawn, total, seed = read_run(run)
        if status != "pass":
            fail(f"{run}: drc is {status}, not pass")
        cuts = sorted((run / "drc").glob("window*.gds"), key=lambda p: int(re.sub(r"\D", "", p.stem)))
        if not cuts:
            fail(f"{run}/drc holds no window cuts")
        if drawn is None:
            drawn = total = len(cuts)  # a die of 36 windows or fewer is checked whole, with no note
        if len(cuts) != drawn:
            fail(f"{run}: {len(cuts)} cuts, but the report says {drawn} windows")
        found = set()
        for cut in cuts:
            layout = db.Layout()
            try:
                layout.read(str(cut))
            except RuntimeError as error:
                fail(f"{cut}: {error}")
            outline = layout.top_cell().dbbox()
            if die is None:
                die, top_name = (outline.left, outline.bottom, outline.right, outline.top), layout.top_cell().name
                columns, rows = (math.ceil((die[2 + k] - die[k]) / WINDOW_UM - 1e-9) for k in (0, 1))
                xs, ys = np.linspace(die[0], die[2], columns + 1), np.linspace(die[1], die[3], rows + 1)
            elif layout.top_cell().name != top_name:
                fail(f"{cut}: top cell {layout.top_cell().name}, not {top_name}")
            boxes = shape_boxes(layout)
            if not len(boxes):
                fail(f"{cut} holds no shapes")
            place = locate(boxes, xs, ys)
            if place is None:
                fail(f"{cut}: its shapes single out no window")
            found.add(place)
        if total != columns * rows:
            fail(f"{run}: the report counts {total} windows, the die {columns} x {rows}")
        if len(found) != len(cuts):
            fail(f"{run}: {len(cuts)} cuts lie in only {len(found)} windows")
        new = len(found - checked)
        checked |= found
        drawn_by.append((run, seed, found))
        lines.append(f"{run}: seed {seed}, drc pass, {len(found)} of {total} windows, "
                     f"{new} not drawn before")
    total = columns * rows
    lines.append(f"{top_name}: {len(checked)} of {total} windows checked over {len(args.runs)} runs "
                 f"({100 * len(checked) / total:.1f}%)")
    never = sorted(set(np.ndindex(columns, rows)) - checked, key=lambda place: (place[1], place[0]))
    lines.append(f"never drawn: {len(never)} windows of {xs[1] - xs[0]:.3f} x {ys[1] - ys[0]:.3f} um, by row from the "
                 f"south (row: y in um: columns from the west, column c spanning x = {xs[0]:.3f} + c * {xs[1] - xs[0]:.3f} um)")
    if args.def_file:
        macros = read_macros(args.def_file, args.lef)
        masters = sorted({box[0] for box in macros})
        inside = {master: [place for place in np.ndindex(columns, rows) if any(
            box[0] == master and box[1] <= xs[place[0]] + 1e-6 and xs[place[0] + 1] <= box[3] + 1e-6
            and box[2] <= ys[place[1]] + 1e-6 and ys[place[1] + 1] <= box[4] + 1e-6 for box in macros)]
            for master in masters}
        for master in masters:
            over = [place for place in inside[master] if place not in checked]
            lines.append(f"  of these, wholly over a {master}: {len(over)}")
        lines.append("windows wholly over each kind of macro, and how many of them were drawn:")
        for master in masters:
            drawn = [place for place in inside[master] if place in checked]
            lines.append(f"  {master}: {len(inside[master])} windows, {len(drawn)} drawn")
    for row in sorted({place[1] for place in never}):
        spans, start = [], None
        members = [column for column, line in never if line == row]
        for index, column in enumerate(members):
            if start is None:
                start = column
            if index + 1 == len(members) or members[index + 1] != column + 1:
                spans.append(f"{start}" if start == column else f"{start}-{column}")
                start = None
        lines.append(f"  row {row:2d}: y {ys[row]:7.3f} to {ys[row + 1]:7.3f}: {', '.join(spans)}")
    for x, y in points:
        if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
            fail(f"--at {x},{y} lies outside the die {die}")
        place = (min(int(np.searchsorted(xs, x, side="right")) - 1, columns - 1),
                 min(int(np.searchsorted(ys, y, side="right")) - 1, rows - 1))
        runs = [f"{run} (seed {seed})" for run, seed, found in drawn_by if place in found]
        lines.append(f"point {x:.3f},{y:.3f} um: window column {place[0]}, row {place[1]}: "
                     + (f"drawn by {', '.join(runs)}" if runs else "drawn by no run"))
    if args.changed:
        boxes = changed_boxes(*args.changed)
        touched = set()
        for name, left, bottom, right, top in boxes:
            first = (max(int(np.searchsorted(xs, left, side="right")) - 1, 0), max(int(np.searchsorted(ys, bottom, side="right")) - 1, 0))
            last = (min(int(np.searchsorted(xs, right, side="right")) - 1, columns - 1), min(int(np.searchsorted(ys, top, side="right")) - 1, rows - 1))
            touched |= {(c, r) for c in range(first[0], last[0] + 1) for r in range(first[1], last[1] + 1)}
        drawn = sorted(touched & checked, key=lambda place: (place[1], place[0]))
        lines.append(f"changes of {args.changed[1]} against {args.changed[0]}: {len(boxes)} added cells and changed nets "
                     f"touch {len(touched)} windows, {len(drawn)} of them drawn")
        for place in sorted(touched, key=lambda place: (place[1], place[0])):
            runs = [f"seed {seed}" for run, seed, found in drawn_by if place in found]
            lines.append(f"  column {place[0]}, row {place[1]}: " + (f"drawn by {', '.join(runs)}" if runs else "not drawn"))
    text = f"Written by scripts/drc_windows.py from {len(args.runs)} sign-off runs\n" + "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)


if __name__ == "__main__":
    main()
