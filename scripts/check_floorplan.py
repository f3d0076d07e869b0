#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import glob
import math
import os
import re
import sys

ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
TOP_LAYER = {"hiz_tile": "M6", "euphorbia_hiz": "M7"}
MAX_TILE_CHANNEL = 12.0
TILE_SPINE_EDGE = "bottom"
CHAIN_COUNT = {"hiz_tile": 8, "euphorbia_hiz": 16}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|[^\s\[]+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": []}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    design["die"] = die
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((site, float(x) / units, float(y) / units, int(count_x), float(step_x) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry)
        design["components"][match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "place": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
        }
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        design["pins"][match.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "place": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    return design


class Check:
    def __init__(self, level, skip=()):
        self.level = level
        self.failures = 0
        self.skip = set(skip)

    def judge(self, name, passed, detail):
        if name in self.skip:
            print(f"SKIP {self.level} {name}: {detail}")
            return
        print(f"{'PASS' if passed else 'FAIL'} {self.level} {name}: {detail}")
        if not passed:
            self.failures += 1


def pin_edge(place, die, tolerance=0.5):
    x, y = place
    edges = []
    if abs(y - die[1]) <= tolerance:
        edges.append("bottom")
    if abs(y - die[3]) <= tolerance:
        edges.append("top")
    if abs(x - die[0]) <= tolerance:
        edges.append("left")
    if abs(x - die[2]) <= tolerance:
        edges.append("right")
    return edges


def box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["place"]
    return (x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings")
    parser.add_argument("--nonscan")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--chains")
    parser.add_argument("--routed", action="store_true", help="the DEF is the routed layout: judge the routed utilization")
    parser.add_argument("--skip", action="append", default=[], help="an item that does not apply to this DEF, printed but not judged")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, name) for name in ("fakeram_256x128.lef", "fakeram7_256x32.lef")]
    if args.level == "euphorbia_hiz":
        lefs.append("build/hiz_tile/views/hiz_tile.lef")
    lefs += args.lef
    settings = read_settings(args.settings or f"flow/{args.level}/settings.tcl")
    macros = read_lef(lefs)
    design = read_def(args.def_file)
    nonscan_file = args.nonscan or f"build/{args.level}/synth/nonscan.txt"
    kept = [line.split()[0] for line in open(nonscan_file) if line.strip()]
    check = Check(args.level, args.skip)
    die = design["die"]
    print(f"Checking {args.def_file} against the {args.level} floorplan and scan targets")

    # Placement of every instance
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in macros})
    check.judge("views", not unknown, f"{len(macros)} masters read" + (f", unknown {unknown[:5]}" if unknown else ""))
    if unknown:
        return 1
    unplaced = [name for name, c in design["components"].items() if c["place"] is None]
    check.judge("placed", not unplaced, f"{len(unplaced)} unplaced instances")

    # Utilization of the rows
    row_area = sum(count * step * 0.27 for site, x, y, count, step in design["rows"])
    cell_area = 0.0
    for component in design["components"].values():
        master = macros[component["master"]]
        if master["class"].startswith("CORE"):
            cell_area += master["size"][0] * master["size"][1]
    utilization = cell_area / row_area if row_area else 1.0
    target = float(settings["target_utilization"][0]) if "target_utilization" in settings else 0.68
    if not args.routed:
        check.judge("utilization", 0.0 < utilization <= target,
                    f"{100 * utilization:.1f}% of {row_area:.0f} um2 of rows (at most {100 * target:.0f}% before routing)")
    else:
        # Routed: logic cells (no fill, no taps) over the rows that the taps leave free, within a point of the target
        taps = fill = 0.0
        for component in design["components"].values():
            master = macros[component["master"]]
            area = master["size"][0] * master["size"][1]
            if "WELLTAP" in master["class"]:
                taps += area
            elif "SPACER" in master["class"]:
                fill += area
        logic = cell_area - taps - fill
        routed = logic / (row_area - taps) if row_area > taps else 1.0
        check.judge("routed utilization", fill > 0 and abs(routed - target) <= 0.01,
                    f"{logic:.0f} um2 of cells on {row_area - taps:.0f} um2 of rows free of taps, {100 * routed:.1f}% "
                    f"(target {100 * target:.0f}% within a point)" + ("" if fill > 0 else ", but the layout has no fill: not routed"))

    # Routing layers
    top_layer = settings["signal_layers"][0].split("-")[1] if "signal_layers" in settings else "?"
    check.judge("routing layers", top_layer == TOP_LAYER[args.level],
                f"signals route up to {top_layer}, the specification allows {TOP_LAYER[args.level]}")
    layer_number = int(TOP_LAYER[args.level][1:])
    high = [name for name, pin in design["pins"].items()
            if pin["use"] == "SIGNAL" and pin["layer"] and int(pin["layer"][1:]) > layer_number]
    check.judge("pin layers", not high, f"{len(high)} signal pins above {TOP_LAYER[args.level]}" + (f": {high[:5]}" if high else ""))

    # Scan flop swap
    plain = [name for name, c in design["components"].items()
             if re.match(r"DFFHQN", c["master"]) and not any(name.startswith(prefix + ".") or name.startswith(prefix + "/") for prefix in kept)]
    barred = [name for name, c in design["components"].items() if re.match(r"DFFHQx|DFFLQ", c["master"])]
    scan = sum(1 for c in design["components"].values() if c["master"].startswith("SDFH"))
    check.judge("scan swap", not plain and not barred and scan > 0,
                f"{scan} scan flops, {len(plain)} plain flops outside {kept or 'no kept instances'}, {len(barred)} flops without a scan twin")

    # Scan chains
    if args.chains:
        chains = {}
        for line in open(args.chains):
            words = line.split()
            if len(words) < 4:
                raise SystemExit(f"{args.chains}: unparsed line '{line.rstrip()}'")
            chains.setdefault(int(words[0]), []).append((words[2], words[3].replace("\\", "")))
        wanted = CHAIN_COUNT[args.level]
        lengths = {number: sum(1 for kind, name in elements if kind == "flop") for number, elements in chains.items()}
        check.judge("chain count", sorted(chains) == list(range(wanted)), f"{len(chains)} chains, {wanted} wanted")
        spread = max(lengths.values()) - min(lengths.values()) if lengths else 0
        check.judge("chain balance", lengths and spread <= max(8, 0.01 * max(lengths.values())),
                    f"flops per chain {min(lengths.values(), default=0)} to {max(lengths.values(), default=0)}")
        on_chains = {name for elements in chains.values() for kind, name in elements if kind == "flop"}
        placed_scan = {name.replace("\\", "") for name, c in design["components"].items() if c["master"].startswith("SDFH")}
        missing = sorted(placed_scan - on_chains)
        check.judge("chain membership", not missing, f"{len(on_chains)} flops on chains, {len(missing)} scan flops on none" + (f": {missing[:3]}" if missing else ""))
        kept_on = sorted(name for name in on_chains if any(name.startswith(prefix + ".") for prefix in kept))
        check.judge("chain exclusions", not kept_on, f"{len(kept_on)} synchronizer or clock controller flops on chains" + (f": {kept_on[:3]}" if kept_on else ""))

    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    if args.level == "hiz_tile":
        # Outline
        width, height = die[2] - die[0], die[3] - die[1]
        aspect = max(width, height) / min(width, height)
        limit = float(settings["max_aspect_ratio"][0])
        check.judge("aspect ratio", aspect <= limit, f"{width:.2f} x {height:.2f} um, ratio {aspect:.3f} (at most {limit})")

        # Pins on the spine edge
        allowed = settings["pin_layers"]
        off_edge = [name for name, pin in signal_pins.items() if not pin["place"] or pin_edge(pin["place"], die) != [TILE_SPINE_EDGE]]
        bad_layer = [name for name, pin in signal_pins.items() if pin["layer"] not in allowed]
        check.judge("pin side", not off_edge, f"{len(signal_pins)} pins, {len(off_edge)} off the {TILE_SPINE_EDGE} edge" + (f": {off_edge[:5]}" if off_edge else ""))
        check.judge("pin layers on edge", not bad_layer, f"{len(bad_layer)} pins off {allowed}" + (f": {bad_layer[:5]}" if bad_layer else ""))
        clock = signal_pins.get("clk")
        middle = (die[0] + die[2]) / 2
        offset = abs(clock["place"][0] - middle) if clock and clock["place"] else math.inf
        check.judge("clock pin", offset <= 0.05 * width, f"clk {offset:.2f} um from the middle of the edge")
        return 1 if check.failures else 0

    # Tiles in two rows around the spine
    tiles = {name: c for name, c in design["components"].items() if c["master"] == "hiz_tile"}
    check.judge("tiles", len(tiles) == 8, f"{len(tiles)} tiles")
    numbered = {}
    for name, component in tiles.items():
        digits = re.findall(r"\d+", name)
        if digits:
            numbered[int(digits[-1])] = (name, component)
    boxes = {number: box(component, macros) for number, (name, component) in numbered.items()}
    north = [n for n in range(4) if n in numbered and numbered[n][1]["orient"] == "N"]
    south = [n for n in range(4, 8) if n in numbered and numbered[n][1]["orient"] == "FS"]
    check.judge("tile orientation", len(north) == 4 and len(south) == 4,
                f"tiles 0 to 3 at R0: {north}, tiles 4 to 7 at MX: {south}")
    if len(boxes) == 8:
        spine_low = max(boxes[n][3] for n in range(4, 8))
        spine_high = min(boxes[n][1] for n in range(4))
        check.judge("spine", spine_high > spine_low, f"spine from {spine_low:.1f} to {spine_high:.1f} um")
        channels = []
        for row in (range(4), range(4, 8)):
            ordered = sorted(row, key=lambda n: boxes[n][0])
            channels += [boxes[b][0] - boxes[a][2] for a, b in zip(ordered, ordered[1:])]
        check.judge("tile channels", all(0 <= c <= MAX_TILE_CHANNEL for c in channels),
                    f"channels {', '.join(f'{c:.1f}' for c in channels)} um (at most {MAX_TILE_CHANNEL})")

    # Record SRAM pairs facing a shared channel
    records = sorted((c["place"][0], name, c["orient"]) for name, c in design["components"].items() if c["master"] == "fakeram_256x128")
    faced = all(a[2] == "FN" and b[2] == "N" for a, b in zip(records[0::2], records[1::2]))
    check.judge("record SRAM pairs", len(records) == 6 and faced,
                f"{len(records)} record SRAMs, orientations west to east {[ORIENT_NAMES.get(r[2], r[2]) for r in records]}")
    masks = [c for c in design["components"].values() if c["master"] == "fakeram7_256x32"]
    check.judge("mask SRAMs", len(masks) == 2, f"{len(masks)} mask SRAMs")

    # Keep-outs around macros
    halo = float(settings.get("macro_halo", ["2"])[0])
    blocks = [box(c, macros) for c in design["components"].values() if macros[c["master"]]["class"].startswith("BLOCK")]
    intruders = 0
    for component in design["components"].values():
        master = macros[component["master"]]
        if not master["class"].startswith("CORE") or "WELLTAP" in master["class"]:
            continue
        x0, y0, x1, y1 = box(component, macros)
        for bx0, by0, bx1, by1 in blocks:
            if x0 < bx1 + halo and x1 > bx0 - halo and y0 < by1 + halo and y1 > by0 - halo:
                intruders += 1
                break
    check.judge("macro keep-outs", intruders == 0, f"{intruders} cells within {halo} um of a macro")

    # Pin sides
    def matches(name, patterns):
        return any(re.fullmatch(pattern.replace("*", ".*"), re.sub(r"\[\d+\]$", "", name)) or
                   re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)
    west = [name for name in signal_pins if matches(name, settings["west_pins"])]
    east = [name for name in signal_pins if matches(name, settings["east_pins"])]
    wrong_west = [name for name in west if not signal_pins[name]["place"] or pin_edge(signal_pins[name]["place"], die) != ["left"]]
    wrong_east = [name for name in east if not signal_pins[name]["place"] or pin_edge(signal_pins[name]["place"], die) != ["right"]]
    check.judge("west pins", west and not wrong_west, f"{len(west)} pins, {len(wrong_west)} off the west edge" + (f": {wrong_west[:5]}" if wrong_west else ""))
    check.judge("east pins", east and not wrong_east, f"{len(east)} pins, {len(wrong_east)} off the east edge" + (f": {wrong_east[:5]}" if wrong_east else ""))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
