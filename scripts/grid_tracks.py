#!/usr/bin/env python3
"""Routing tracks that a level's M5 and M6 power straps take, from its routed DEF.

A track is taken when a signal wire on it, of the layer's minimum width, would come no farther from a strap than
the layer's minimum spacing, so that a track in the gap of a strap pair counts as taken. Tracks are counted over
the core, as the routing tracks of the layer's direction lie in the DEF. The specification's tile grid table gives these figures.
"""

import argparse
import re
import sys

# Minimum width and spacing of signal wires on each layer, in um (technology LEF of the kit)
RULES = {"M5": (0.024, 0.024), "M6": (0.032, 0.032)}
DIRECTION = {"M5": "X", "M6": "Y"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(float(x) / units, float(y) / units, int(n), float(step) / units)
            for x, y, n, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\S+)\s+\S+", text, re.M)]
    if not rows:
        raise SystemExit(f"{args.def_file}: no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + 0.27)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"{args.def_file}: no SPECIALNETS section")
    failed = False
    for layer, axis in DIRECTION.items():
        match = re.search(rf"^TRACKS {axis} (\S+) DO (\d+) STEP (\S+) LAYER {layer} ;", text, re.M)
        if not match:
            raise SystemExit(f"{args.def_file}: no {axis} tracks on {layer}")
        start, count, step = float(match.group(1)) / units, int(match.group(2)), float(match.group(3)) / units
        tracks = [start + i * step for i in range(count)]
        low, high = (core[0], core[2]) if axis == "X" else (core[1], core[3])
        tracks = [t for t in tracks if low <= t <= high]
        width, spacing = RULES[layer]
        straps = {}
        for net_entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", net_entry)
            if not name:
                continue
            for w, x1, y1, x2, y2 in re.findall(rf"{layer} (\d+) \+ SHAPE STRIPE \(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", net_entry):
                centre = float(x1 if axis == "X" else y1) / units
                straps.setdefault(name.group(1), []).append((centre, float(w) / units))
        if not straps:
            print(f"FAIL {layer}: no straps")
            failed = True
            continue
        taken = set()
        for net, items in straps.items():
            for centre, strap_width in items:
                reach = strap_width / 2 + spacing + width / 2
                taken.update(i for i, t in enumerate(tracks) if abs(t - centre) <= reach + 1e-6)
        counts = ", ".join(f"{len(items)} {net}" for net, items in sorted(straps.items()))
        print(f"{layer}: {counts}; {len(taken)} of {len(tracks):,} tracks taken, {100 * len(taken) / len(tracks):.1f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
