#!/usr/bin/env python3
"""Long nets of the routed top and the top's cells by unit"""

import argparse
import bisect
import gzip
import math
import os
import re
import statistics
import sys

# Wire width and track pitch (um) of each signal layer (technology LEF of the kit); the clock's non-default rule
# keeps the widths
WIDTH = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
PITCH = {"M1": 0.036, "M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}

# Neighbours are searched up to this many tracks away, centre to centre
REACH_TRACKS = 2

# Rows of the tables of exposed nets and runs
TOP_COUNT = 12

# Buses: name, how their nets are found, and the instance pin or port they start from
BUSES = [
    ("record, slice to columns", "from", r"^u_broadcast\.slice_\S*/QN$"),
    ("record, columns to tiles", "from", r"^u_broadcast\.column_\S*/QN$"),
    ("results, tiles to collector", "from", r"^u_tile_\d/res_\S*$"),
    ("credits, tiles to broadcast", "from", r"^u_tile_\d/rec_credit$"),
    ("binner link, west edge", "port", r"^bin_"),
    ("dispatch link, east edge", "port", r"^disp_"),
]

REPEATER = re.compile(r"^(BUF|HB|INV)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")

# Driving cell of the input ports in the constraints
PORT_DRIVER = "BUFx4_ASAP7_75t_R"

# Units of the top, by instance prefix
UNITS = ["u_bin_ingress", "u_bin_ctrl", "u_prim_buffer", "u_broadcast", "u_result_collect", "u_mask_buffer",
         "u_dispatcher", "u_axi_regs", "u_clk_ctrl", "u_axi_clk_ctrl", "u_core_reset_sync", "u_axi_reset_sync"]
PORT_UNITS = [(r"^disp_", "u_dispatcher"), (r"^bin_ready", "u_bin_ingress"), (r"^s_axi_", "u_axi_regs"),
              (r"^scan_out", "top")]


def say(text):
    print(text, flush=True)


def need(path):
    if not os.path.isfile(path):
        raise SystemExit(f"missing file {path}")
    return path


def plain(name):
    return name.replace("\\", "")


# Pin directions of the cells, SRAMs and blocks
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        text = open(need(path)).read()
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            directions[macro] = {pin: kind.upper() for pin, kind in
                                 re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body)}
    if not directions:
        raise SystemExit("no macros in the LEF files")
    return directions


# Components, ports and routed nets of a DEF
def read_def(path):
    say(f"Reading {path}")
    comps = {}
    ports = {}
    nets = {}
    units = None
    section = None
    net = None
    routing = False
    for line in open(need(path)):
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "comp"
            elif line.startswith("PINS "):
                section = "pins"
            elif line.startswith("NETS "):
                section = "nets"
            continue
        if line.startswith("END "):
            section = None
            continue
        stripped = line.strip()
        if section == "comp":
            if stripped.startswith("- "):
                parts = stripped.split()
                comps[plain(parts[1])] = parts[2]
            continue
        if section == "pins":
            if stripped.startswith("- "):
                port = stripped.split()[1]
            match = re.search(r"\+ DIRECTION (\w+)", stripped)
            if match:
                ports[port] = match.group(1)
            continue
        if stripped.startswith("- "):
            parts = stripped.split(None, 2)
            net = {"conn": [], "wires": [], "use": "SIGNAL"}
            nets[plain(parts[1])] = net
            routing = False
            stripped = parts[2] if len(parts) > 2 else ""
        if net is None:
            continue
        if not routing:
            head = stripped.split("+")[0]
            net["conn"].extend((plain(comp), plain(pin)) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
            match = re.search(r"\+ USE (\w+)", stripped)
            if match:
                net["use"] = match.group(1)
            match = re.search(r"\+ ROUTED (.*)", stripped)
            if not match:
                continue
            routing = True
            stripped = "NEW " + match.group(1)
        if stripped.startswith("NEW "):
            read_wires(stripped[4:], net["wires"], units)
        if stripped.endswith(";"):
            routing = False
    if units is None or not comps or not nets:
        raise SystemExit(f"{path}: no units, components or nets")
    say(f"Read {len(comps):,} components, {len(ports)} ports and {len(nets):,} nets")
    return comps, ports, nets


# Wire segments of one routing statement: layer, x1, y1, x2, y2 in um
def read_wires(text, wires, units):
    tokens = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    layer = tokens[0]
    points = []
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "RECT":
            index = tokens.index(")", index) + 1
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = points[-1][0] if values[0] == "*" else float(values[0]) / units
            y = points[-1][1] if values[1] == "*" else float(values[1]) / units
            points.append((x, y))
            index = end + 1
            continue
        index += 1
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        if (x1, y1) != (x2, y2):
            wires.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


def wire_length(wires):
    return sum((x2 - x1) + (y2 - y1) for _, x1, y1, x2, y2 in wires)


# Nets of each bus, followed through the repeaters that repair inserted
def select_buses(comps, ports, nets, directions):
    pins = {}
    for name, net in nets.items():
        for comp, pin in net["conn"]:
            pins[(comp, pin)] = name

    def direction(comp, pin):
        if comp == "PIN":
            return "OUTPUT" if ports.get(pin) == "INPUT" else "INPUT"
        return directions.get(comps.get(comp), {}).get(pin, "")

    def driver(name):
        for comp, pin in nets[name]["conn"]:
            if direction(comp, pin) == "OUTPUT":
                return comp, pin
        return None

    # Scan inputs are left out: the chains branch off the bus nets through hold buffers of their own
    def forward(name, trail, paths, ends):
        trail = trail + [name]
        for comp, pin in nets[name]["conn"]:
            if direction(comp, pin) != "INPUT" or pin == "SI":
                continue
            master = comps.get(comp, "port")
            if comp != "PIN" and REPEATER.match(master):
                out = next((p for p, d in directions[master].items() if d == "OUTPUT"), None)
                if (comp, out) in pins:
                    forward(pins[(comp, out)], trail, paths, ends)
                    continue
            ends.append((comp, pin, master))
            if trail not in paths:
                paths.append(trail)

    def backward(name, chain):
        chain.insert(0, name)
        source = driver(name)
        while source and source[0] != "PIN" and REPEATER.match(comps[source[0]]):
            master = comps[source[0]]
            inp = next(p for p, d in directions[master].items() if d == "INPUT")
            name = pins.get((source[0], inp))
            if name is None:
                break
            chain.insert(0, name)
            source = driver(name)
        return source

    chains = []
    for bus, kind, pattern in BUSES:
        found = 0
        unloaded = 0
        regex = re.compile(pattern)
        if kind == "from":
            for (comp, pin), name in sorted(pins.items()):
                if comp != "PIN" and regex.match(f"{comp}/{pin}") and direction(comp, pin) == "OUTPUT":
                    paths, ends = [], []
                    forward(name, [], paths, ends)
                    chain = list(dict.fromkeys(net for path in paths for net in path))
                    chains.append({"bus": bus, "start": f"{comp}/{pin}", "source": comps[comp], "nets": chain,
                                   "paths": paths, "ends": ends})
                    found += 1
                    unloaded += not chain
        else:
            for port, port_direction in sorted(ports.items()):
                if not regex.match(port) or (port_direction not in ("INPUT", "OUTPUT")):
                    continue
                name = pins.get(("PIN", port))
                if name is None:
                    raise SystemExit(f"port {port} has no net")
                paths, ends = [], []
                if port_direction == "INPUT":
                    forward(name, [], paths, ends)
                    chain = list(dict.fromkeys(net for path in paths for net in path))
                    source = "port"
                else:
                    chain = []
                    source = backward(name, chain)
                    source = comps.get(source[0], "port") if source else "none"
                    paths, ends = [chain], [("PIN", port, "port")]
                chains.append({"bus": bus, "start": port, "source": source, "nets": chain, "paths": paths,
                               "ends": ends})
                found += 1
                unloaded += not chain
        if not found:
            raise SystemExit(f"bus '{bus}': nothing matches {pattern}")
        say(f"{bus}: {found} bits, {unloaded} of them without a load")
    return chains


# Parallel runs beside each wire of the given nets
def neighbours(nets, names):
    say("Indexing the routed wires of every net")
    index = {}
    for name, net in nets.items():
        for layer, x1, y1, x2, y2 in net["wires"]:
            if layer not in WIDTH:
                continue
            if y1 == y2:
                index.setdefault((layer, "h"), {}).setdefault(y1, []).append((x1, x2, name))
            else:
                index.setdefault((layer, "v"), {}).setdefault(x1, []).append((y1, y2, name))
    keys = {}
    for key, tracks in index.items():
        for items in tracks.values():
            items.sort()
        keys[key] = sorted(tracks)
    say("Searching the neighbours of the long nets")
    runs = {}
    for name in names:
        totals = {}
        for layer, x1, y1, x2, y2 in nets[name]["wires"]:
            if layer not in WIDTH:
                continue
            horizontal = y1 == y2
            key = (layer, "h" if horizontal else "v")
            if key not in index:
                continue
            centre, low, high = (y1, x1, x2) if horizontal else (x1, y1, y2)
            reach = REACH_TRACKS * PITCH[layer] + 1e-6
            coords = keys[key]
            for coord in coords[bisect.bisect_left(coords, centre - reach):bisect.bisect_right(coords, centre + reach)]:
                if abs(coord - centre) < 1e-6:
                    continue
                spacing = round(abs(coord - centre) - WIDTH[layer], 3)
                for other_low, other_high, other in index[key][coord]:
                    if other_low >= high:
                        break
                    overlap = min(high, other_high) - max(low, other_low)
                    if other != name and overlap > 0:
                        run = (other, layer, spacing)
                        totals[run] = totals.get(run, 0.0) + overlap
        runs[name] = totals
    return runs


# Coupling, ground capacitance and the resistance from the driver to the farthest load of the given nets, from a SPEF
def read_spef(path, names):
    say(f"Reading {path}")
    wanted = set(names)
    mapping = {}
    result = {}
    net = None
    part = None
    for line in open(need(path)):
        if line.startswith("*NAME_MAP"):
            part = "map"
            continue
        if part == "map":
            if line.startswith("*") and " " in line.strip():
                key, value = line.split(None, 1)
                mapping[key] = plain(value.strip())
                continue
            if line.strip():
                part = None
        if line.startswith("*D_NET"):
            _, key, total = line.split()[:3]
            name = mapping.get(key, plain(key))
            net = {"total": float(total) * 1000, "ground": 0.0, "coupling": {}, "edges": {}, "driver": None,
                   "loads": []} if name in wanted else None
            if net is not None:
                result[name] = net
            part = None
            continue
        if net is None:
            continue
        fields = line.split()
        if line.startswith("*CONN"):
            part = "conn"
        elif line.startswith("*CAP"):
            part = "cap"
        elif line.startswith("*RES"):
            part = "res"
        elif line.startswith("*END"):
            net["resistance"] = farthest(net)
            net = None
        elif part == "conn" and len(fields) >= 3:
            kind = fields[2]
            # A port that drives into the block is listed as an input of the net
            if (fields[0] == "*I" and kind == "O") or (fields[0] == "*P" and kind == "I"):
                net["driver"] = fields[1]
            else:
                net["loads"].append(fields[1])
        elif part == "cap":
            if len(fields) == 3:
                net["ground"] += float(fields[2]) * 1000
            elif len(fields) == 4:
                other = fields[2].split(":")[0] if fields[2].startswith("*") else fields[2]
                other = mapping.get(other, plain(other))
                net["coupling"][other] = net["coupling"].get(other, 0.0) + float(fields[3]) * 1000
        elif part == "res" and len(fields) == 4:
            net["edges"].setdefault(fields[1], []).append((fields[2], float(fields[3])))
            net["edges"].setdefault(fields[2], []).append((fields[1], float(fields[3])))
    missing = wanted - set(result)
    if missing:
        raise SystemExit(f"{path}: {len(missing)} nets without parasitics, such as {sorted(missing)[:3]}")
    return result


def farthest(net):
    if net["driver"] is None or not net["loads"]:
        return 0.0
    distance = {net["driver"]: 0.0}
    queue = [(0.0, net["driver"])]
    while queue:
        value, node = queue.pop(0)
        for other, ohms in net["edges"].get(node, []):
            if other not in distance or value + ohms < distance[other]:
                distance[other] = value + ohms
                queue.append((value + ohms, other))
    return max(distance.get(load, 0.0) for load in net["loads"])


# Coupling capacitance per um of two parallel wires from the kit's extraction rules, at the largest of its tables
def read_coupling_rules(path):
    rules = {}
    text = open(need(path)).read()
    for metal, body in re.findall(r"^Metal (\d+) (?:OVER|UNDER|OVER \d+ UNDER)[^\n]*\nDIST count \d+ width \S+\n(.*?)^END DIST",
                                  text, re.M | re.S):
        for row in body.strip().splitlines():
            fields = row.split()
            if len(fields) >= 2:
                key = (f"M{metal}", round(float(fields[0]), 3))
                rules[key] = max(rules.get(key, 0.0), float(fields[1]) * 1000)
    if not rules:
        raise SystemExit(f"{path}: no coupling tables")
    return rules


def rule_coupling(rules, layer, spacing):
    distances = sorted(d for m, d in rules if m == layer)
    if not distances:
        return 0.0
    below = [d for d in distances if d <= spacing + 1e-6]
    return rules[(layer, below[-1] if below else distances[0])]


# Delay slope (ps/fF) of each driver's output from Liberty tables, at 20 ps input slew, around a load
class Liberty:
    def __init__(self, paths):
        self.texts = []
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(need(path), "rt") as handle:
                text = handle.read()
            templates = {}
            for name, body in re.findall(r"lu_table_template\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
                templates[name] = body
            self.texts.append((text, templates))
        self.cells = {}
        for number, (text, _) in enumerate(self.texts):
            for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text):
                self.cells.setdefault(match.group(1), (number, match.start()))
        self.cache = {}

    def block(self, text, start):
        depth = 0
        for match in re.compile(r"[{}]").finditer(text, text.index("{", start)):
            depth += 1 if match.group() == "{" else -1
            if depth == 0:
                return text[start:match.start()]
        return text[start:]

    def slope(self, cell, pin, load):
        key = (cell, pin)
        if key not in self.cache:
            self.cache[key] = self.tables(cell, pin)
        best = None
        for slews, loads, values in self.cache[key]:
            row = values[min(range(len(slews)), key=lambda i: abs(slews[i] - 20.0))]
            upper = next((i for i, value in enumerate(loads) if value >= load), len(loads) - 1)
            upper = max(upper, 1)
            value = (row[upper] - row[upper - 1]) / (loads[upper] - loads[upper - 1])
            best = value if best is None else max(best, value)
        if best is None:
            raise SystemExit(f"no delay table for {cell}/{pin}")
        return best

    def tables(self, cell, pin):
        if cell not in self.cells:
            raise SystemExit(f"no Liberty cell {cell}")
        number, start = self.cells[cell]
        text, templates = self.texts[number]
        body = self.block(text, start)
        pin_match = re.search(rf"\bpin\s*\(\s*\"?{re.escape(pin)}\"?\s*\)", body)
        if not pin_match:
            raise SystemExit(f"no pin {pin} in Liberty cell {cell}")
        pin_body = self.block(body, pin_match.start())
        tables = []
        for kind in ("cell_rise", "cell_fall"):
            for found in re.finditer(rf"\b{kind}\s*\(\s*\"?(\w+)\"?\s*\)", pin_body):
                table = self.block(pin_body, found.start())
                template = templates.get(found.group(1), "")
                index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table) or \
                    re.search(r"index_1\s*\(\s*\"([^\"]*)\"", template)
                index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", table) or \
                    re.search(r"index_2\s*\(\s*\"([^\"]*)\"", template)
                if not index_1 or not index_2:
                    raise SystemExit(f"no table index for {cell}/{pin}")
                variable_1 = re.search(r"variable_1\s*:\s*(\w+)", template)
                rows = [[float(v) for v in row.split(",")]
                        for row in re.findall(r"\"([^\"]*)\"", table[table.index("values"):])]
                first = [float(v) for v in index_1.group(1).split(",")]
                second = [float(v) for v in index_2.group(1).split(",")]
                # Tables indexed by load first are turned round
                if variable_1 and "capacitance" in variable_1.group(1):
                    first, second = second, first
                    rows = [list(column) for column in zip(*rows)]
                tables.append((first, second, rows))
        return tables


def liberty_files(corner, tile_views):
    root = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    tag = {"slow": "SS", "fast": "FF"}[corner]
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        files.append(f"{root}/asap7sc7p5t_INVBUF_{vt}_{tag}_nldm_220122.lib.gz")
        files.append(f"{root}/asap7sc7p5t_SEQ_{vt}_{tag}_nldm_220123.lib")
        for family in ("AO", "OA", "SIMPLE"):
            files.append(f"{root}/asap7sc7p5t_{family}_{vt}_{tag}_nldm_211120.lib.gz")
    files.append(os.path.join(tile_views, f"hiz_tile_{corner}.lib"))
    return files


def read_slack(path):
    slack = {}
    header = None
    for line in open(need(path)):
        if line.startswith("#"):
            header = header or line.strip("# \n")
            continue
        fields = line.split()
        if len(fields) != 3:
            raise SystemExit(f"{path}: unparsed line: {line.strip()}")
        setup, hold = (math.inf if value == "none" else float(value) for value in fields[1:])
        slack[fields[0]] = (setup, hold)
    if not slack or not header:
        raise SystemExit(f"{path}: no slack")
    return header, slack


def units_command(args):
    say(f"Counting the cells of {args.netlist} by unit")
    text = open(need(args.netlist)).read()
    cells = re.findall(r"^\s+(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S)
    declared = len(re.findall(r"^\s+\w+\s+\S+\s*\($", text, re.M))
    if not cells or len(cells) != declared:
        raise SystemExit(f"{args.netlist}: {len(cells)} cells read of {declared}")
    loads = {}
    outputs = {}
    masters = {}
    for master, name, body in cells:
        name = plain(name)
        masters[name] = master
        outputs[name] = []
        for pin, value in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            for net in value.strip("{} ").split(","):
                net = net.strip()
                if pin in OUTPUT_PINS:
                    outputs[name].append(net)
                else:
                    loads.setdefault(net, []).append(name)

    def named_unit(name):
        for unit in UNITS:
            if name.startswith(unit + "."):
                return unit
        if name.startswith("u_tile_"):
            return "tiles"
        if REGISTER.match(masters[name]):
            return "top"
        return None

    # Give each unnamed cell to the units of the registers, macros, tiles and ports that it feeds
    reach = {}

    def feeds(name, trail):
        if name in reach:
            return reach[name]
        trail.add(name)
        found = set()
        for net in outputs[name]:
            for port, unit in PORT_UNITS:
                if re.match(port, net):
                    found.add(unit)
            for target in loads.get(net, []):
                if named_unit(target):
                    found.add(named_unit(target))
                elif target in reach:
                    found |= reach[target]
                elif target not in trail:
                    found |= feeds(target, trail)
        reach[name] = found
        return found

    # Cells that feed only the tiles go to the units that drive them
    drivers = {net: name for name, nets in outputs.items() for net in nets}
    inputs = {}
    for net, names in loads.items():
        for name in names:
            inputs.setdefault(name, []).append(net)
    origin = {}

    def comes_from(name, trail):
        if name in origin:
            return origin[name]
        trail.add(name)
        found = set()
        for net in inputs.get(name, []):
            source = drivers.get(net)
            if source is None:
                continue
            if named_unit(source):
                found.add(named_unit(source))
            elif source not in trail:
                found |= comes_from(source, trail)
        origin[name] = found
        return found

    sys.setrecursionlimit(100000)
    counts = {}
    shared = {}
    for name, master in masters.items():
        unit = named_unit(name)
        if unit is None:
            targets = feeds(name, set())
            if targets == {"tiles"}:
                sources = comes_from(name, set()) - {"tiles"}
                targets = sources if len(sources) == 1 else targets
            unit = next(iter(targets)) if len(targets) == 1 else "shared" if targets else "unconnected"
            if unit == "shared":
                group = ", ".join(sorted(targets))
                shared[group] = shared.get(group, 0) + 1
        kind = "macro" if master.startswith(("fakeram", "hiz_tile")) else "register" if REGISTER.match(master) \
            else "tie" if master.startswith("TIE") else "buffer" if master.startswith("BUF") else "logic"
        counts.setdefault(unit, {}).setdefault(kind, 0)
        counts[unit][kind] += 1

    lines = [f"Cells of the top's synthesized netlist by unit ({args.netlist})", "",
             f"{'unit':20s} {'registers':>9s} {'logic':>7s} {'buffers':>7s} {'ties':>5s} {'macros':>6s} {'total':>7s}"]
    grand = {}
    for unit in UNITS + ["top", "tiles", "shared", "unconnected"]:
        row = counts.pop(unit, {})
        if not row:
            continue
        for kind, value in row.items():
            grand[kind] = grand.get(kind, 0) + value
        lines.append(f"{unit:20s} {row.get('register', 0):9d} {row.get('logic', 0):7d} {row.get('buffer', 0):7d} "
                     f"{row.get('tie', 0):5d} {row.get('macro', 0):6d} {sum(row.values()):7d}")
    if counts:
        raise SystemExit(f"cells of no listed unit: {sorted(counts)}")
    lines.append(f"{'all':20s} {grand.get('register', 0):9d} {grand.get('logic', 0):7d} {grand.get('buffer', 0):7d} "
                 f"{grand.get('tie', 0):5d} {grand.get('macro', 0):6d} {sum(grand.values()):7d}")
    if sum(grand.values()) != len(masters):
        raise SystemExit("the unit counts do not add up to the netlist's cells")
    lines += ["", "Registers and kept cells are counted by instance name. The other cells carry no unit in the flat",
              "netlist and are given to the unit whose registers, macros or ports they feed; 'shared' cells feed",
              "several units:"]
    for group, value in sorted(shared.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"  {value:5d}  {group}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    units = sub.add_parser("units")
    units.add_argument("netlist")
    units.add_argument("--out")
    select = sub.add_parser("select")
    select.add_argument("def_file")
    select.add_argument("--lef", nargs="+", required=True)
    select.add_argument("--out", required=True)
    report = sub.add_parser("report")
    report.add_argument("def_file")
    report.add_argument("--lef", nargs="+", required=True)
    report.add_argument("--spef", required=True)
    report.add_argument("--rules", required=True)
    report.add_argument("--tile-views", required=True)
    report.add_argument("--slow", required=True)
    report.add_argument("--fast", required=True)
    report.add_argument("--units")
    report.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "units":
        lines = units_command(args)
        text = "\n".join(lines) + "\n"
        if args.out:
            open(args.out, "w").write(text)
        print(text, end="")
        return 0

    directions = read_lef_directions(args.lef)
    comps, ports, nets = read_def(args.def_file)
    chains = select_buses(comps, ports, nets, directions)

    if args.command == "select":
        with open(args.out, "w") as out:
            out.write("# net bus start\n")
            seen = set()
            for chain in chains:
                for name in chain["nets"]:
                    if name not in seen:
                        seen.add(name)
                        out.write(f"{name} {chain['bus'].split(',')[0].replace(' ', '_')} {chain['start']}\n")
        say(f"Wrote {len(seen)} nets to {args.out}")
        return 0

    return write_report(args, comps, nets, chains, directions)


def write_report(args, comps, nets, chains, directions):
    names = sorted({name for chain in chains for name in chain["nets"]})
    parasitics = read_spef(args.spef, names)
    rules = read_coupling_rules(args.rules)
    header_slow, slow = read_slack(args.slow)
    header_fast, fast = read_slack(args.fast)
    for name in names:
        if name not in slow or name not in fast:
            raise SystemExit(f"no slack for net {name}")
    runs = neighbours(nets, names)
    libraries = {"slow": Liberty(liberty_files("slow", args.tile_views)),
                 "fast": Liberty(liberty_files("fast", args.tile_views))}

    def drive(name, corner):
        load = parasitics[name]["total"]
        for comp, pin in nets[name]["conn"]:
            if comp != "PIN" and directions.get(comps[comp], {}).get(pin) == "OUTPUT":
                return comps[comp], libraries[corner].slope(comps[comp], pin, load)
        # Input ports take the driving cell of the constraints
        if any(comp == "PIN" for comp, _ in nets[name]["conn"]):
            return "port", libraries[corner].slope(PORT_DRIVER, "Y", load)
        raise SystemExit(f"net {name} has no driver")

    # Estimate of each net's coupled delay change
    # Every neighbour is taken to switch at once against the net (setup, at SS) or with it (hold, at FF), which
    # changes the capacitance that the net sees by its whole coupling. The driver sees it through its Liberty
    # delay slope, and the wire through half its resistance to the farthest load, as for a coupling spread evenly.
    info = {}
    for name in names:
        layers = {}
        for layer, x1, y1, x2, y2 in nets[name]["wires"]:
            layers[layer] = layers.get(layer, 0.0) + (x2 - x1) + (y2 - y1)
        spef = parasitics[name]
        coupling = sum(spef["coupling"].values())
        estimate = {}
        slopes = {}
        for corner in ("slow", "fast"):
            master, slopes[corner] = drive(name, corner)
            estimate[corner] = (slopes[corner] + spef["resistance"] / 2000.0) * coupling
        info[name] = {"length": wire_length(nets[name]["wires"]), "layers": layers, "coupling": coupling,
                      "total": spef["total"], "resistance": spef["resistance"], "estimate": estimate,
                      "slope": slopes["slow"], "driver": master,
                      "run": max(runs[name].items(), key=lambda item: item[1], default=None)}

    lines = ["Generated by scripts/long_nets.py (make long-nets) from the routed top's DEF and SPEF, the timing of "
             "scripts/long_nets.tcl", "and the kit's extraction rules and Liberty tables; do not edit.", "",
             f"Setup slack at SS: {header_slow}", f"Hold slack at FF: {header_fast}", ""]
    if args.units:
        lines += [line.rstrip("\n") for line in open(need(args.units))] + [""]

    # Lengths and layers of each bus
    lines += ["Nets of each bus", "",
              f"{'bus':28s} {'bits':>5s} {'used':>5s} {'nets':>5s} {'min um':>7s} {'median':>7s} {'max':>7s} "
              f"{'bit max':>8s}  layers (share of wire)"]
    buses = []
    for bus, _, _ in BUSES:
        members = [chain for chain in chains if chain["bus"] == bus]
        used = [chain for chain in members if chain["nets"]]
        bus_nets = sorted({name for chain in used for name in chain["nets"]})
        lengths = [info[name]["length"] for name in bus_nets]
        per_bit = [sum(info[name]["length"] for name in chain["nets"]) for chain in used]
        layers = {}
        for name in bus_nets:
            for layer, value in info[name]["layers"].items():
                layers[layer] = layers.get(layer, 0.0) + value
        total = sum(layers.values()) or 1.0
        shares = " ".join(f"{layer} {100 * value / total:.0f}%" for layer, value in sorted(layers.items())
                          if value / total >= 0.005)
        lines.append(f"{bus:28s} {len(members):5d} {len(used):5d} {len(bus_nets):5d} {min(lengths):7.1f} "
                     f"{statistics.median(lengths):7.1f} {max(lengths):7.1f} {max(per_bit):8.1f}  {shares}")
        buses.append((bus, used, bus_nets))
    lines += ["", "A bit is used when some register, gate, tile pin or port other than a scan input loads it. A net is",
              "one driven piece of a bit between repeaters; 'bit max' is the most wire of one bit, every branch counted.",
              ""]

    # Ends, slack and estimate of each bus
    lines += ["Slack of each bus against the coupling estimate (ps)", "",
              f"{'bus':28s} {'launched by':24s} {'captured at':26s} {'setup':>6s} {'est.':>5s} {'left':>6s} "
              f"{'hold':>6s} {'est.':>5s} {'left':>6s}"]
    worst = []
    for bus, used, bus_nets in buses:
        sources = {}
        for chain in used:
            kind = "port" if chain["source"] == "port" else "tile pin" if chain["source"] == "hiz_tile" else \
                "register" if REGISTER.match(chain["source"]) else "gate"
            sources[kind] = sources.get(kind, 0) + 1
        captures = {}
        for chain in used:
            for comp, pin, master in chain["ends"]:
                kind = "port" if comp == "PIN" else "tile pin" if master == "hiz_tile" else \
                    "register" if REGISTER.match(master) else "gate"
                captures[kind] = captures.get(kind, 0) + 1
        rows = []
        for chain in used:
            for path in chain["paths"]:
                end = path[-1]
                setup_estimate = sum(info[name]["estimate"]["slow"] for name in path)
                hold_estimate = sum(info[name]["estimate"]["fast"] for name in path)
                rows.append({"setup": slow[end][0], "hold": fast[end][1], "setup_est": setup_estimate,
                             "hold_est": hold_estimate, "start": chain["start"], "path": path})
        timed_setup = [row for row in rows if math.isfinite(row["setup"])]
        timed_hold = [row for row in rows if math.isfinite(row["hold"])]
        setup = min(timed_setup, key=lambda row: row["setup"] - row["setup_est"])
        hold = min(timed_hold, key=lambda row: row["hold"] - row["hold_est"])
        launched = ", ".join(f"{value} {kind}" for kind, value in sorted(sources.items()))
        captured = ", ".join(f"{value} {kind}" for kind, value in sorted(captures.items()))
        lines.append(f"{bus:28s} {launched:24s} {captured:26s} {setup['setup']:6.1f} {setup['setup_est']:5.1f} "
                     f"{setup['setup'] - setup['setup_est']:6.1f} {hold['hold']:6.1f} {hold['hold_est']:5.1f} "
                     f"{hold['hold'] - hold['hold_est']:6.1f}")
        untimed = len(rows) - len(timed_setup)
        short = (len({row["start"] for row in timed_setup if row["setup"] < row["setup_est"]}),
                 len({row["start"] for row in timed_hold if row["hold"] < row["hold_est"]}))
        worst.append((bus, setup, hold, untimed, min(row["setup"] for row in timed_setup),
                      min(row["hold"] for row in timed_hold), short))
    lines += ["", "Each row is the path, from a launching pin to one load, where the slack less the estimate is least;",
              "the slack is the worst of any timed path through the path's last net. The estimate is the sum over",
              "the path's nets of (driver's delay slope in its Liberty table + half the wire's resistance to its",
              "farthest load) times the net's whole coupling capacitance in the SPEF, as if every neighbour switched",
              "at once against the net (setup) or with it (hold). It is an estimate, not a crosstalk analysis.", ""]
    kinds = {name: net["use"] for name, net in nets.items()}
    bus_of = {}
    for chain in chains:
        for name in chain["nets"]:
            bus_of.setdefault(name, chain["bus"])
    for bus, setup, hold, untimed, least_setup, least_hold, short in worst:
        shares = {}
        for name in (name for name in names if bus_of[name] == bus):
            for other, value in parasitics[name]["coupling"].items():
                kind = "same bus" if bus_of.get(other) == bus else "clock" if kinds.get(other) == "CLOCK" else \
                    "other bus" if other in bus_of else "other"
                shares[kind] = shares.get(kind, 0.0) + value
        total = sum(shares.values()) or 1.0
        share_text = ", ".join(f"{kind} {100 * value / total:.0f}%" for kind, value in
                               sorted(shares.items(), key=lambda item: -item[1]))
        lines.append(f"{bus}: least slack {least_setup:.1f} ps setup and {least_hold:.1f} ps hold; "
                     f"{untimed} paths without a timed setup check; bits whose estimate exceeds the slack: "
                     f"{short[0]} setup, {short[1]} hold; coupling to {share_text}")
        lines.append(f"  least setup left from {setup['start']}, through:")
        for name in setup["path"]:
            entry = info[name]
            lines.append(f"    {name:14s} {entry['driver'][:20]:20s} {entry['length']:6.1f} um  Cc {entry['coupling']:5.2f} fF"
                         f"  C {entry['total']:5.2f} fF  R {entry['resistance']:5.0f} ohm  slope {entry['slope']:4.2f} ps/fF"
                         f"  est. {entry['estimate']['slow']:4.1f} ps")
        lines.append(f"  least hold left from {hold['start']} to {hold['path'][-1]}")
    lines.append("")

    # The most exposed nets
    lines += ["Nets with the largest estimate at SS, with the longest parallel run beside each", "",
              f"{'net':14s} {'bus':28s} {'driver':20s} {'um':>6s} {'Cc fF':>6s} {'C fF':>6s} {'R ohm':>6s} "
              f"{'est.':>5s} {'setup':>6s} {'hold':>6s}  longest run beside it: neighbour, layer, spacing, length"]
    for name in sorted(names, key=lambda name: -info[name]["estimate"]["slow"])[:TOP_COUNT]:
        entry = info[name]
        run = "none"
        if entry["run"]:
            (other, layer, spacing), length = entry["run"]
            run = f"{other}{' (clock)' if kinds.get(other) == 'CLOCK' else ''}, {layer}, {spacing:.3f} um, {length:.1f} um"
        lines.append(f"{name:14s} {bus_of[name]:28s} {entry['driver'][:20]:20s} {entry['length']:6.1f} "
                     f"{entry['coupling']:6.2f} {entry['total']:6.2f} {entry['resistance']:6.0f} "
                     f"{entry['estimate']['slow']:5.1f} {slow[name][0]:6.1f} {fast[name][1]:6.1f}  {run}")
    lines.append("")

    # The longest parallel runs of all, each pair once
    lines += ["Longest parallel runs beside the bus nets", "",
              f"{'net':14s} {'neighbour':28s} {'layer':5s} {'spacing':>8s} {'run um':>7s} {'Cc rules':>8s} "
              f"{'Cc SPEF':>8s} {'setup':>6s} {'hold':>6s}"]
    pairs = {}
    for name in names:
        for (other, layer, spacing), length in runs[name].items():
            key = tuple(sorted((name, other))) + (layer, spacing)
            if key not in pairs:
                pairs[key] = (length, name, other, layer, spacing)
    for length, name, other, layer, spacing in sorted(pairs.values(), reverse=True)[:TOP_COUNT]:
        neighbour = other + (" (clock)" if kinds.get(other) == "CLOCK" else "")
        lines.append(f"{name:14s} {neighbour[:28]:28s} {layer:5s} {spacing:8.3f} {length:7.1f} "
                     f"{length * rule_coupling(rules, layer, spacing):8.2f} "
                     f"{parasitics[name]['coupling'].get(other, 0.0):8.2f} {slow[name][0]:6.1f} {fast[name][1]:6.1f}")
    lines += ["", "Longest runs at the minimum spacing (next track)", "",
              f"{'net':14s} {'neighbour':28s} {'layer':5s} {'spacing':>8s} {'run um':>7s} {'Cc rules':>8s} "
              f"{'Cc SPEF':>8s} {'setup':>6s} {'hold':>6s}"]
    nearest = [value for value in pairs.values() if abs(value[4] - (PITCH[value[3]] - WIDTH[value[3]])) < 1e-6]
    for length, name, other, layer, spacing in sorted(nearest, reverse=True)[:TOP_COUNT]:
        neighbour = other + (" (clock)" if kinds.get(other) == "CLOCK" else "")
        lines.append(f"{name:14s} {neighbour[:28]:28s} {layer:5s} {spacing:8.3f} {length:7.1f} "
                     f"{length * rule_coupling(rules, layer, spacing):8.2f} "
                     f"{parasitics[name]['coupling'].get(other, 0.0):8.2f} {slow[name][0]:6.1f} {fast[name][1]:6.1f}")
    lines += ["", "Neighbours are wires of other nets on the same layer, parallel and overlapping, up to "
              f"{REACH_TRACKS} tracks away", "centre to centre; spacing is edge to edge. 'Cc rules' is the run's length "
              "times the coupling per um of the", "kit's extraction rules at that spacing (the largest of its tables); "
              "'Cc SPEF' is the extracted coupling", "between the two nets over their whole length."]

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    say(f"Wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
