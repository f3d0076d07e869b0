#!/usr/bin/env python3
"""IR drop of both levels"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
ITEM = re.compile(r"([\d.]+) % .*?([\d.]+) mV")


def fail(message):
    print(f"ERROR {message}")
    print("IR SUM FAIL")
    sys.exit(1)


def read_report(folder):
    """Give each rail's worst drop in percent and the supply in volts from a sign-off report."""
    path = folder / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        rail = item.get("name", "").removeprefix("drop/")
        found = ITEM.match(item.get("text", ""))
        if rail in RAILS and found:
            percent, millivolts = float(found[1]), float(found[2])
            drops[rail] = (percent, millivolts / percent / 10)
    for rail in RAILS:
        if rail not in drops:
            fail(f"{path} gives no drop for {rail} ({check.get('status')})")
    return drops


def tile_drop(folder, rail, supply):
    """Give the worst drop in percent that the top's map shows at a tile's pins, or None."""
    path = folder / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        fail(f"{path} is missing")
    worst = None
    with path.open() as table:
        for row in csv.DictReader(table):
            if not re.fullmatch(r"u_tile_\d+", row["Instance"]):
                continue
            volts = float(row["Voltage"])
            drop = supply - volts if rail == "VDD" else volts
            worst = drop if worst is None else max(worst, drop)
    return None if worst is None else 100 * worst / supply


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tile", type=Path, help="sign-off output folder of hiz_tile")
    parser.add_argument("top", type=Path, help="sign-off output folder of euphorbia_hiz")
    parser.add_argument("--scale", type=float, default=1.25, help="power over the virus run's power")
    parser.add_argument("--limit", type=float, default=3.0, help="drop in percent of the supply, per rail")
    args = parser.parse_args()

    print(f"Reading {args.tile} and {args.top}")
    tile = read_report(args.tile)
    top = read_report(args.top)

    # Both levels must be solved at one supply, or their percentages do not add
    for rail in RAILS:
        if abs(tile[rail][1] - top[rail][1]) > 0.005:
            fail(f"{rail} was solved at {tile[rail][1]:.3f} V in the tile and {top[rail][1]:.3f} V at the top")

    print(f"Scaling to {args.scale} times virus power, limit {args.limit}% per rail")
    passed = True
    print(f"{'rail':5} {'tile':>7} {'top at tile':>12} {'sum':>7} {'top worst':>10}")
    for rail in RAILS:
        supply = top[rail][1]
        own = tile[rail][0] * args.scale
        worst = top[rail][0] * args.scale
        under = tile_drop(args.top, rail, supply)
        if under is None:
            print(f"{rail}: the top's map holds no tile pin, so the top's worst drop stands in")
            under = worst
        else:
            under *= args.scale
        total = own + under
        verdict = total <= args.limit and worst <= args.limit
        passed &= verdict
        print(f"{rail:5} {own:6.3f}% {under:11.3f}% {total:6.3f}% {worst:9.3f}%  {'pass' if verdict else 'FAIL'}")

    print("IR SUM PASS" if passed else "IR SUM FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
