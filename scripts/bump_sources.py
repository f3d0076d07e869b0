#!/usr/bin/env python3
"""Bump source points of the top's power analysis, from the M9 straps of a routed DEF.

The block is fed from 16 um VDD and VSS bumps on a 50 um array of 9 columns and 6 rows, centred on the die.
VDD sits where column plus row is even. Each bump feeds the M9 straps of its net whose centre lies under
its pad, at a point every 4 um along the strap.

The script writes the sources.VDD and sources.VSS lists of the power table (--write) or checks that the
lists in the configuration are the ones that the layout gives (--check), and fails when a bump lands on
no strap, when the DEF has no M9 straps, or when the configuration has no such lists.
"""

import argparse
import re
import sys

COLUMNS, ROWS, PITCH, PAD = 9, 6, 50.0, 16.0
STEP = 4.0
BEGIN = "sources.VDD = ["
END_MARK = "sources.VSS = ["


def read_straps(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"{path}: no SPECIALNETS section")
    straps = {"VDD": set(), "VSS": set()}
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or name.group(1) not in straps:
            continue
        for x1, y1, x2, y2 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry):
            x2 = x1 if x2 == "*" else x2
            if x1 != x2:
                raise SystemExit(f"{path}: an M9 strap of {name.group(1)} is not vertical")
            straps[name.group(1)].add(int(x1) / units)
    for net, xs in straps.items():
        if not xs:
            raise SystemExit(f"{path}: no M9 straps of {net}")
    return die, straps


def number(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return text if "." in text else text + ".0"


def sources(die, straps):
    width, height = die[2] - die[0], die[3] - die[1]
    x0 = die[0] + (width - (COLUMNS - 1) * PITCH) / 2
    y0 = die[1] + (height - (ROWS - 1) * PITCH) / 2
    lines = {"VDD": [], "VSS": []}
    for column in range(COLUMNS):
        for row in range(ROWS):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            x, y = x0 + column * PITCH, y0 + row * PITCH
            under = sorted((s for s in straps[net] if abs(s - x) <= PAD / 2), reverse=True)
            if not under:
                raise SystemExit(f"the {net} bump at ({x:.3f}, {y:.3f}) lands on no M9 strap of its net")
            points = [f'["M9", {number(s)}, {number(y - PAD / 2 + k * STEP)}]' for s in under for k in range(int(PAD / STEP) + 1)]
            lines[net].append("    " + ", ".join(points) + ",")
    return x0, y0, lines


def block(x0, y0, lines):
    head = [f"# 16 um bumps on a 50 um array centred on the die, 9 columns by 6 rows from ({x0:.3f}, {y0:.3f}), VDD where",
            "# column plus row is even. Each bump feeds the M9 straps of its net under its pad, a point every 4 um.",
            "# Generated from the routed DEF by scripts/bump_sources.py; do not edit by hand."]
    return "\n".join(head + [BEGIN] + lines["VDD"] + ["]", END_MARK] + lines["VSS"] + ["]"]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", action="store_true")
    action.add_argument("--check", action="store_true")
    args = parser.parse_args()

    die, straps = read_straps(args.def_file)
    x0, y0, lines = sources(die, straps)
    new = block(x0, y0, lines)
    text = open(args.config).read()
    # The block runs from the comment lines above the VDD list to the end of the VSS list
    match = re.search(r"((?:^#[^\n]*\n)*)^sources\.VDD = \[\n.*?^\]\n^sources\.VSS = \[\n.*?^\]\n", text, re.M | re.S)
    if not match:
        raise SystemExit(f"{args.config}: no sources.VDD and sources.VSS lists")
    count = {net: sum(line.count('"M9"') for line in lines[net]) for net in lines}
    print(f"Die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, first bump at ({x0:.3f}, {y0:.3f}): "
          f"{count['VDD']} VDD points on {len(lines['VDD'])} bumps, {count['VSS']} VSS points on {len(lines['VSS'])} bumps")
    if args.write:
        open(args.config, "w").write(text[:match.start()] + new + text[match.end():])
        print(f"wrote the bump sources into {args.config}")
        return 0
    if match.group(0) != new:
        print(f"FAIL: the bump sources in {args.config} are not the ones that {args.def_file} gives")
        return 1
    print(f"pass: the bump sources in {args.config} match {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
