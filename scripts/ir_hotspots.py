#!/usr/bin/env python3
"""Find the IR-drop hot spots of a sign-off run and say where the clock buffers of their registers stand.

A hot spot is a group of cell supply pins whose drop is at least a share (default 90%) of the rail's worst in the
run, joined across squares of 5 um that touch at a side or a corner. For each rail the script gives the hot spots,
worst first: their box in um, their worst drop (also at a scale of the power, 1.25 by default) and the cells in them.
For the registers among those cells (flip-flops and latches) it follows each clock pin's net to the cell that drives
it (a clock buffer, or a clock gate's GCLK), and gives how many such drivers there are, how many stand inside the hot
spot's box grown by 2 um, and their distance from the registers that they clock, from the cells' origins in the
routed DEF. With --compare, it also gives the worst drop that another run of the same level (such as the one with the
final grid) reads inside each hot spot's box grown by 1 um. It fails on a missing or unreadable file, on a rail with
no pins, on a compared box with no pins, and on a register whose clock net or driver is not found.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_map import RAILS, fail, read_supply  # noqa: E402

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
DRIVER_PINS = ("Y", "GCLK")
SQUARE_UM = 5.0
GROWN_UM = 2.0


def clean(name):
    return name.replace("\\", "")


def read_pins(path, rail, supply):
    """Give (instances, x, y, drop in %) of every pin of a voltage file."""
    import csv
    if not path.is_file():
        fail(f"{path} is missing")
    names, xs, ys, drops = [], [], [], []
    with path.open() as table:
        reader = csv.DictReader(table)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {sorted(needed)}")
        for row in reader:
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except ValueError:
                fail(f"{path}: unreadable row {row}")
            names.append(clean(row["Instance"]))
            xs.append(x)
            ys.append(y)
            drops.append(100 * ((supply - volts) if rail == "VDD" else volts) / supply)
    if not drops:
        fail(f"{path} has no pins")
    return names, np.array(xs), np.array(ys), np.array(drops)


def hot_spots(xs, ys, drops, share):
    """Give the hot spots as lists of pin indexes, worst first."""
    hot = np.flatnonzero(drops >= share * drops.max())
    squares = defaultdict(list)
    for index in hot:
        squares[(int(xs[index] // SQUARE_UM), int(ys[index] // SQUARE_UM))].append(index)
    seen, groups = set(), []
    for start in squares:
        if start in seen:
            continue
        seen.add(start)
        stack, members = [start], []
        while stack:
            square = stack.pop()
            members.extend(squares[square])
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    near = (square[0] + dx, square[1] + dy)
                    if near in squares and near not in seen:
                        seen.add(near)
                        stack.append(near)
        groups.append(members)
    return sorted(groups, key=lambda members: -drops[members].max())


def read_def(path, wanted):
    """Give {instance: (master, x, y)} of every component and {register: (net, driver, driver pin)} of the clock pins
    of the wanted registers."""
    if not path.is_file():
        fail(f"{path} is missing")
    components, clocks, units = {}, {}, None
    section, statement = None, []
    with path.open() as layout:
        for line in layout:
            text = line.strip()
            if units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(text)
            if not text.endswith(";"):
                continue
            joined, statement = " ".join(statement), []
            if section == "components":
                found = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", joined)
                if found:
                    components[clean(found[1])] = (found[2], int(found[3]), int(found[4]))
            else:
                head = joined.split(" + ")[0]
                pins = [(clean(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
                sinks = [inst for inst, pin in pins if pin == "CLK" and inst in wanted]
                if not sinks:
                    continue
                drivers = [(inst, pin) for inst, pin in pins if pin in DRIVER_PINS or inst == "PIN"]
                net = clean(joined.split()[1])
                for sink in sinks:
                    clocks[sink] = (net, *(drivers[0] if len(drivers) == 1 else (None, None)))
    if units is None or not components:
        fail(f"{path} has no units or no components")
    scale = 1.0 / units
    components = {name: (master, x * scale, y * scale) for name, (master, x, y) in components.items()}
    return components, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("run", type=Path, help="sign-off output folder of the level, holding ir/RAIL.voltage.csv")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the routed DEF that the run read")
    parser.add_argument("--share", type=float, default=0.8, help="share of the rail's worst drop that is hot")
    parser.add_argument("--spots", type=int, default=3, help="hot spots to give per rail")
    parser.add_argument("--compare", type=Path, help="another run of the level, to read the drop in each hot spot")
    parser.add_argument("--scale", type=float, default=1.25, help="power scale for the second drop figure")
    parser.add_argument("--out", type=Path, help="also write the lines to this file")
    args = parser.parse_args()

    supply = read_supply(args.run)
    rails = {}
    for rail in RAILS:
        names, xs, ys, drops = read_pins(args.run / "ir" / f"{rail}.voltage.csv", rail, supply)
        rails[rail] = (names, xs, ys, drops, hot_spots(xs, ys, drops, args.share)[:args.spots])
    wanted = set()
    for names, xs, ys, drops, groups in rails.values():
        for members in groups:
            wanted.update(names[i] for i in members)
    components, clocks = read_def(args.def_file, wanted)
    other = {}
    if args.compare:
        other_supply = read_supply(args.compare)
        for rail in RAILS:
            other[rail] = read_pins(args.compare / "ir" / f"{rail}.voltage.csv", rail, other_supply)[1:]

    lines = [f"{args.run}: supply {supply} V; hot spots hold pins at {100 * args.share:.0f}% of the rail's worst drop "
             f"or more; drops at virus power and at {args.scale} times it"]
    for rail, (names, xs, ys, drops, groups) in rails.items():
        lines.append(f"{rail}: {len(drops)} pins, worst {drops.max():.3f}% ({args.scale * drops.max():.3f}%)")
        for number, members in enumerate(groups, 1):
            box = (xs[members].min(), ys[members].min(), xs[members].max(), ys[members].max())
            worst = members[int(np.argmax(drops[members]))]
            cells = sorted({names[i] for i in members})
            missing = [cell for cell in cells if cell not in components]
            if missing:
                fail(f"{len(missing)} cells of the hot spot are not in {args.def_file}, such as {missing[0]}")
            registers = [cell for cell in cells if REGISTER.match(components[cell][0])]
            lines.append(f"  {rail}{number}: box {box[0]:.1f} {box[1]:.1f} {box[2]:.1f} {box[3]:.1f} um, worst "
                         f"{drops[worst]:.3f}% ({args.scale * drops[worst]:.3f}%) at {xs[worst]:.1f} {ys[worst]:.1f}, "
                         f"{len(cells)} cells, {len(registers)} registers")
            if other:
                oxs, oys, odrops = other[rail]
                inside = (oxs >= box[0] - 1) & (oxs <= box[2] + 1) & (oys >= box[1] - 1) & (oys <= box[3] + 1)
                if not inside.any():
                    fail(f"{args.compare} has no {rail} pins in the box of {rail}{number}")
                lines.append(f"    in {args.compare}: worst {odrops[inside].max():.3f}% "
                             f"({args.scale * odrops[inside].max():.3f}%) in the box grown by 1 um")
            drivers = defaultdict(list)
            for register in registers:
                if register not in clocks or clocks[register][1] is None:
                    fail(f"no single clock driver found for {register}")
                net, driver, pin = clocks[register]
                drivers[(driver, pin)].append(register)
            grown = (box[0] - GROWN_UM, box[1] - GROWN_UM, box[2] + GROWN_UM, box[3] + GROWN_UM)
            inside, distances = 0, []
            for (driver, pin), sinks in sorted(drivers.items()):
                if driver == "PIN":
                    lines.append(f"    clock from a port: {len(sinks)} registers")
                    continue
                master, dx, dy = components[driver]
                near = grown[0] <= dx <= grown[2] and grown[1] <= dy <= grown[3]
                inside += near
                span = [abs(components[s][1] - dx) + abs(components[s][2] - dy) for s in sinks]
                distances.extend(span)
                lines.append(f"    {driver} ({master}, {pin}) at {dx:.1f} {dy:.1f}, {'inside' if near else 'outside'}: "
                             f"{len(sinks)} registers, {min(span):.1f} to {max(span):.1f} um away")
            if registers:
                lines.append(f"    {len(drivers)} clock drivers, {inside} inside the hot spot; registers "
                             f"{np.median(distances):.1f} um from theirs at the median (Manhattan, cell origins)")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)


if __name__ == "__main__":
    main()
