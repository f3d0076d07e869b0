#!/usr/bin/env python3
"""Draw a map of the static IR drop of one level from a sign-off run's voltage files.

Each pixel is the worst drop, in percent of the supply, of the cell supply pins in its square of the die. VDD and
VSS stand side by side on one scale, from dark blue at no drop to red at the highest drop of either rail, with a bar
of the scale beneath. The image is written without any imaging package, as an 8-bit RGB PNG.

Several runs of one level, such as the first and the final grid, are drawn as rows on one scale. --scale multiplies
every drop, for the drop at a multiple of the runs' power (static drop grows with the current), --top fixes the top
of the colour scale, and --marks outlines in white the hot spots that scripts/ir_hotspots.py found in each run.
"""

import argparse
import csv
import json
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

RAILS = ("VDD", "VSS")
# Five-colour ramp: dark blue, cyan, green, yellow, red
RAMP = np.array([[0, 0, 128], [0, 200, 255], [0, 200, 0], [255, 230, 0], [220, 0, 0]], dtype=float)
# 3x5 digits for the scale's labels
DIGITS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "001", "001", "001"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"], "%": ["101", "001", "010", "100", "101"],
}


def fail(message):
    print(f"ERROR {message}")
    sys.exit(1)


def read_supply(folder):
    """Give the supply in volts that the run's ir check took, from its drop in percent and in millivolts."""
    path = folder / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    check = json.loads(path.read_text()).get("checks", {}).get("ir")
    if not check:
        fail(f"{path} has no ir check")
    for item in check.get("items", []):
        found = re.match(r"([\d.]+) % .*?([\d.]+) mV", item.get("text", ""))
        if found and float(found[1]) > 0:
            # The report gives the millivolts to two places, so the quotient is rounded to the kit's 10 mV steps
            return round(float(found[2]) / float(found[1]) / 10, 2)
    fail(f"{path} gives no drop to take the supply from ({check.get('status')})")


def read_rail(path, rail, supply):
    """Give arrays of x, y and drop in percent for every pin in a voltage file."""
    if not path.is_file():
        fail(f"{path} is missing")
    xs, ys, drops = [], [], []
    with path.open() as table:
        reader = csv.DictReader(table)
        needed = {"X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {sorted(needed)}")
        for row in reader:
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except ValueError:
                fail(f"{path}: unreadable row {row}")
            xs.append(x)
            ys.append(y)
            drops.append(100 * ((supply - volts) if rail == "VDD" else volts) / supply)
    if not drops:
        fail(f"{path} has no pins")
    return np.array(xs), np.array(ys), np.array(drops)


def grid(xs, ys, drops, width, height, step):
    """Give the worst drop in each square of the die; NaN where no pin lies."""
    columns, rows = int(np.ceil(width / step)), int(np.ceil(height / step))
    image = np.full((rows, columns), np.nan)
    cx = np.clip((xs / step).astype(int), 0, columns - 1)
    cy = np.clip((ys / step).astype(int), 0, rows - 1)
    flat = np.full(rows * columns, -np.inf)
    np.maximum.at(flat, cy * columns + cx, drops)
    flat[np.isinf(flat)] = np.nan
    image[:, :] = flat.reshape(rows, columns)
    return image[::-1]  # north up


def colour(values, top):
    """Map drops to RGB on the ramp; grey where no pin lies."""
    rgb = np.full(values.shape + (3,), 60.0)
    known = ~np.isnan(values)
    position = np.clip(values[known] / top, 0, 1) * (len(RAMP) - 1)
    low = np.minimum(position.astype(int), len(RAMP) - 2)
    part = (position - low)[:, None]
    rgb[known] = RAMP[low] * (1 - part) + RAMP[low + 1] * part
    return rgb


def label(canvas, text, row, column, scale):
    """Draw text in white 3x5 digits."""
    for character in text:
        pattern = DIGITS.get(character)
        if pattern is None:
            fail(f"no glyph for {character!r}")
        for r, line in enumerate(pattern):
            for c, bit in enumerate(line):
                if bit == "1":
                    canvas[row + r * scale:row + (r + 1) * scale, column + c * scale:column + (c + 1) * scale] = 255
        column += 4 * scale


def write_png(path, rgb):
    """Write an RGB array as a PNG file."""
    data = rgb.astype(np.uint8)
    raw = b"".join(b"\x00" + data[r].tobytes() for r in range(data.shape[0]))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", data.shape[1], data.shape[0], 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def read_die(path):
    """Give the die's width and height in um from a DEF."""
    if not path.is_file():
        fail(f"{path} is missing")
    units = area = None
    with path.open() as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                area = numbers
                break
    if units is None or not area or len(area) != 4:
        fail(f"{path} gives no units or no rectangular DIEAREA")
    return (area[2] - area[0]) / units, (area[3] - area[1]) / units


def read_marks(path):
    """Give the hot spots' boxes of a file of scripts/ir_hotspots.py as (rail index, x0, y0, x1, y1)."""
    if not path.is_file():
        fail(f"{path} is missing")
    marks = []
    for line in path.read_text().splitlines():
        found = re.match(r"\s+(VDD|VSS)\d+: box (\S+) (\S+) (\S+) (\S+) um", line)
        if found:
            marks.append((RAILS.index(found[1]), *map(float, found.groups()[1:])))
    if not marks:
        fail(f"{path} names no hot spot")
    return marks


def draw_marks(panels, marks, zoom, step):
    """Outline each box in white on its rail's panel, at least 8 pixels across."""
    height, width = panels[0].shape[:2]
    for index, x0, y0, x1, y1 in marks:
        pixel = zoom / step
        left, right = int(min(x0, x1) * pixel), int(max(x0, x1) * pixel)
        top_row, bottom_row = height - int(max(y0, y1) * pixel), height - int(min(y0, y1) * pixel)
        grow_x, grow_y = max(0, 8 - (right - left)) // 2 + 2, max(0, 8 - (bottom_row - top_row)) // 2 + 2
        left, right = max(0, left - grow_x), min(width - 1, right + grow_x)
        top_row, bottom_row = max(0, top_row - grow_y), min(height - 1, bottom_row + grow_y)
        panel = panels[index]
        for thick in range(2):
            panel[top_row + thick, left:right + 1] = panel[bottom_row - thick, left:right + 1] = 255
            panel[top_row:bottom_row + 1, left + thick] = panel[top_row:bottom_row + 1, right - thick] = 255


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", type=Path, nargs="+",
                        help="sign-off output folders of the level, holding ir/RAIL.voltage.csv; one row each, on one scale")
    size = parser.add_mutually_exclusive_group(required=True)
    size.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="die in um")
    size.add_argument("--def", dest="def_file", type=Path, help="a DEF of the level, for the die")
    parser.add_argument("--step", type=float, default=1.0, help="square of the map in um")
    parser.add_argument("--zoom", type=int, default=2, help="pixels per square")
    parser.add_argument("--scale", type=float, default=1.0, help="multiple of the runs' power to draw the drop at")
    parser.add_argument("--top", type=float, help="top of the colour scale in %% (default: the worst drop drawn)")
    parser.add_argument("--marks", type=Path, nargs="+", default=[],
                        help="for each run in turn, a hot-spot file of scripts/ir_hotspots.py whose boxes to outline")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    if args.marks and len(args.marks) != len(args.runs):
        fail(f"{len(args.marks)} hot-spot files for {len(args.runs)} runs")
    die = args.die if args.die else read_die(args.def_file)

    rows, worst = [], 0.0
    for run in args.runs:
        supply = read_supply(run)
        maps = []
        for rail in RAILS:
            xs, ys, drops = read_rail(run / "ir" / f"{rail}.voltage.csv", rail, supply)
            drops = drops * args.scale
            if xs.max() > die[0] + 1 or ys.max() > die[1] + 1:
                fail(f"{run}: {rail} pins lie outside the die of {die[0]} x {die[1]} um")
            maps.append(grid(xs, ys, drops, die[0], die[1], args.step))
            worst = max(worst, float(np.nanmax(maps[-1])))
            print(f"{run}: {rail}: {len(drops)} pins, worst drop {np.nanmax(maps[-1]):.3f}% at {args.scale} times")
        rows.append((supply, maps))
    if len({supply for supply, _ in rows}) != 1:
        fail("the runs have different supplies")
    top = args.top if args.top else (worst if worst > 0 else 1.0)
    if worst > top * 1.0001:
        print(f"note: the worst drop drawn, {worst:.3f}%, lies above the scale's top of {top:.3f}%")

    gap = 4
    all_panels = []
    for number, (supply, maps) in enumerate(rows):
        panels = [np.kron(colour(m, top), np.ones((args.zoom, args.zoom, 1))) for m in maps]
        if args.marks:
            draw_marks(panels, read_marks(args.marks[number]), args.zoom, args.step)
        all_panels.append(panels)
    height, width = all_panels[0][0].shape[:2]
    scale = max(2, width // 100)
    bar_height, text_height = 10 * scale, 7 * scale
    body = len(rows) * (height + gap)
    canvas = np.zeros((body + bar_height + text_height + 2 * gap, 2 * width + 3 * gap, 3))
    for number, panels in enumerate(all_panels):
        row = gap + number * (height + gap)
        for index, panel in enumerate(panels):
            canvas[row:row + height, gap + index * (width + gap):gap + index * (width + gap) + width] = panel
    ramp = colour(np.linspace(0, top, 2 * width + gap)[None, :], top)
    canvas[body + gap:body + gap + bar_height, gap:gap + 2 * width + gap] = np.repeat(ramp, bar_height, 0)
    label(canvas, "0%", body + 2 * gap + bar_height - gap // 2, gap, scale)
    text = f"{top:.2f}%"
    label(canvas, text, body + 2 * gap + bar_height - gap // 2, 2 * width + 2 * gap - 4 * scale * len(text), scale)
    write_png(args.out, canvas)
    print(f"Wrote {args.out}: VDD left, VSS right, a row for each run, at {args.scale} times the runs' power, "
          f"scale 0 to {top:.3f}% of {rows[0][0]} V")


if __name__ == "__main__":
    main()
