#!/usr/bin/env python3
"""Draw a map of the static IR drop of one level from a sign-off run's voltage files.

Each pixel is the worst drop, in percent of the supply, of the cell supply pins in its square of the die. VDD and
VSS stand side by side on one scale, from dark blue at no drop to red at the highest drop of either rail, with a bar
of the scale beneath. The image is written without any imaging package, as an 8-bit RGB PNG.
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off output folder of the level, holding ir/RAIL.voltage.csv")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="die in um")
    parser.add_argument("--step", type=float, default=1.0, help="square of the map in um")
    parser.add_argument("--zoom", type=int, default=2, help="pixels per square")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    args.supply = read_supply(args.run)
    maps, worst = [], 0.0
    for rail in RAILS:
        xs, ys, drops = read_rail(args.run / "ir" / f"{rail}.voltage.csv", rail, args.supply)
        if xs.max() > args.die[0] + 1 or ys.max() > args.die[1] + 1:
            fail(f"{rail} pins lie outside the die of {args.die[0]} x {args.die[1]} um")
        maps.append(grid(xs, ys, drops, args.die[0], args.die[1], args.step))
        worst = max(worst, float(np.nanmax(maps[-1])))
        print(f"{rail}: {len(drops)} pins, worst drop {np.nanmax(maps[-1]):.3f}%")
    top = worst if worst > 0 else 1.0

    gap = 4
    panels = [np.kron(colour(m, top), np.ones((args.zoom, args.zoom, 1))) for m in maps]
    height, width = panels[0].shape[:2]
    scale = max(2, width // 100)
    bar_height, text_height = 10 * scale, 7 * scale
    canvas = np.zeros((height + bar_height + text_height + 3 * gap, 2 * width + 3 * gap, 3))
    for index, panel in enumerate(panels):
        canvas[gap:gap + height, gap + index * (width + gap):gap + index * (width + gap) + width] = panel
    ramp = colour(np.linspace(0, top, 2 * width + gap)[None, :], top)
    canvas[2 * gap + height:2 * gap + height + bar_height, gap:gap + 2 * width + gap] = np.repeat(ramp, bar_height, 0)
    label(canvas, "0%", 3 * gap + height + bar_height - gap // 2, gap, scale)
    text = f"{top:.2f}%"
    label(canvas, text, 3 * gap + height + bar_height - gap // 2, 2 * width + 2 * gap - 4 * scale * len(text), scale)
    write_png(args.out, canvas)
    print(f"Wrote {args.out}: VDD left, VSS right, scale 0 to {top:.3f}% of {args.supply} V")


if __name__ == "__main__":
    main()
