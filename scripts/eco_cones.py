#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists"""

import argparse
import fnmatch
import gzip
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

GENERATED = re.compile(r"(^|\.)_\d+_$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
CLOCK_PINS = {"CLK"}


def family(cell):
    """Give a kit cell's function without its drive strength and threshold voltage."""
    return re.sub(r"x[p\d]+f?_ASAP7_75t_[A-Z]+$", "", cell)


def fail(message):
    print(f"ERROR {message}")
    print("ECO CONES FAIL")
    sys.exit(1)


def read_directions(paths):
    """Give the direction of each pin of each cell, buses by their base name."""
    directions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found[1]
                    pin = None
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if found and cell:
                    pin = found[2].split("[")[0]
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin:
                    directions[cell].setdefault(pin, found[1])
    if not directions:
        fail("no cell read from the Liberty files")
    return directions


def tokens(text):
    """Split a netlist into identifiers, escaped names, numbers and punctuation."""
    pattern = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bhd][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
    for found in pattern.finditer(text):
        if found[1] is not None:
            yield ("name", found[1])
        elif found[2] is not None:
            yield ("name", found[2])
        elif found[3] is not None:
            yield ("const", found[3])
        elif found[4] is not None:
            yield ("number", found[4])
        else:
            yield ("punct", found[5])


class Netlist:
    """A flat gate-level netlist: instances with their pin nets, ports, drivers and loads."""

    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.named = None
        self.stateful = set()
        self.read(Path(path).read_text())
        self.link()

    def read(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(");") + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            items = list(tokens(statement + " "))
            if not items:
                continue
            head = items[0][1]
            if head in ("input", "output", "wire", "inout"):
                self.declare(head, items[1:])
            elif head == "assign":
                fail(f"{self.path}: assign statements are not handled")
            elif items[0][0] == "name":
                self.instance(items, statement)

    def declare(self, kind, items):
        low = high = None
        position = 0
        if items and items[0][1] == "[":
            high, low = int(items[1][1]), int(items[3][1])
            position = 5
        for kind_name, value in items[position:]:
            if kind_name != "name":
                continue
            if low is not None:
                self.widths[value] = (high, low)
                bits = [f"{value}[{index}]" for index in range(min(low, high), max(low, high) + 1)]
            else:
                bits = [value]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)

    def expression(self, items):
        """Give the bit nets of a connection, most significant first."""
        bits = []
        position = 0
        while position < len(items):
            kind, value = items[position]
            if kind == "name":
                if position + 1 < len(items) and items[position + 1][1] == "[":
                    bits.append(f"{value}[{items[position + 2][1]}]")
                    position += 4
                    continue
                if value in self.widths:
                    high, low = self.widths[value]
                    step = -1 if high >= low else 1
                    bits.extend(f"{value}[{index}]" for index in range(high, low + step, step))
                else:
                    bits.append(value)
            elif kind == "const":
                width, digits = value.split("'")
                number = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0]])
                bits.extend(f"const{(number >> index) & 1}" for index in reversed(range(int(width))))
            position += 1
        return bits

    def instance(self, items, statement):
        cell, name = items[0][1], items[1][1]
        pins = {}
        position = 3
        while position < len(items):
            if items[position][1] == "." and items[position + 1][0] == "name":
                pin = items[position + 1][1]
                depth = 0
                start = position + 3
                end = start
                while end < len(items):
                    if items[end][1] == "(":
                        depth += 1
                    elif items[end][1] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                connection = [item for item in items[start:end] if item[1] not in ("{", "}", ",")]
                bits = self.expression(connection)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                position = end + 1
            else:
                position += 1
        if cell not in self.directions:
            # Fill, tap and decap cells have no pins
            if pins:
                fail(f"{self.path}: no Liberty for cell {cell} of {name}")
            return
        self.cells[name] = cell
        self.pins[name] = pins

    def direction(self, name, pin):
        return self.directions[self.cells[name]].get(pin.split("[")[0])

    def link(self):
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                direction = self.direction(name, pin)
                if direction is None:
                    fail(f"{self.path}: pin {pin} of {name} is not in the Liberty of {self.cells[name]}")
                if direction == "output":
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def anchor(self, name):
        if self.named is not None:
            return name in self.named or self.cells[name] in self.stateful
        return not GENERATED.search(name)


class Values:
    """Values of each net over many random patterns, with the anchors' outputs and the ports as free inputs."""

    WIDTH = 1 << 15

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << self.WIDTH) - 1
        self.memo = {"const0": 0, "const1": self.mask}

    def free(self, key):
        data = b""
        counter = 0
        while len(data) * 8 < self.WIDTH:
            data += hashlib.sha256(f"{key}/{counter}".encode()).digest()
            counter += 1
        return int.from_bytes(data[:self.WIDTH // 8], "little")

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            netlist = self.netlist
            driver = netlist.driver.get(current)
            if driver is None:
                if current in netlist.inputs:
                    self.memo[current] = self.free(f"port:{current}")
                else:
                    fail(f"{netlist.path}: net {current} has no driver")
                stack.pop()
                continue
            name, pin = driver
            if netlist.anchor(name):
                self.memo[current] = self.free(f"anchor:{name}/{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in netlist.pins[name].items() if netlist.direction(name, p) != "output"}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get((netlist.cells[name], pin))
            if function is None:
                fail(f"{netlist.path}: no function for {netlist.cells[name]}/{pin} of {name}")
            self.memo[current] = function({p: self.memo[n] for p, n in inputs.items()}, self.mask)
            stack.pop()
        return self.memo[net]


def compile_function(text):
    """Turn a Liberty function into a Python function of pin values."""
    items = re.findall(r"[A-Za-z_]\w*|[()!*&+|^']|[01]", text)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def either():
        left = exclusive()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {exclusive()})"
        return left

    def exclusive():
        left = both()
        while peek() == "^":
            take()
            left = f"({left} ^ {both()})"
        return left

    def both():
        left = single()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {single()})"
        return left

    def single():
        item = take()
        if item == "!":
            result = f"(mask ^ {single()})"
        elif item == "(":
            result = either()
            if take() != ")":
                fail(f"unbalanced Liberty function {text}")
        elif item == "0":
            result = "0"
        elif item == "1":
            result = "mask"
        else:
            result = f"pins[{item!r}]"
        while peek() == "'":
            take()
            result = f"(mask ^ {result})"
        return result

    body = either()
    if position[0] != len(items):
        fail(f"unread part of Liberty function {text}")
    return eval(f"lambda pins, mask: {body}")


def read_functions(paths):
    """Give the function of each combinational output of each cell."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found[1]
                    pin = None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found and cell:
                    pin = found[1]
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin and not re.search(r"\bI?QN?\b", found[1]):
                    functions[(cell, pin)] = compile_function(found[1])
    return functions


def odb_name(name):
    """Give the layout database's form of a netlist name."""
    return name.replace("[", "\\[").replace("]", "\\]") if "[" in name and not re.fullmatch(r"[\w$]+\[\d+\]", name) else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the released layout")
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL, for the anchors")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--skip-port", nargs="*", default=[], help="output ports that only the layout drives, such as scan outputs")
    parser.add_argument("--skip-pin", nargs="*", default=[], help="INSTANCE/PIN inputs that the layout ties or stitches, such as scan inputs")
    parser.add_argument("--prefix", default="eco1", help="name prefix of new gates and nets")
    parser.add_argument("--out", required=True, help="Tcl patch for the layout database")
    parser.add_argument("--report", required=True, help="list of the changes")
    args = parser.parse_args()

    print("Reading Liberty")
    directions = read_directions(args.lib)
    functions = read_functions(args.lib)
    print(f"Reading {args.old}")
    old = Netlist(args.old, directions)
    print(f"Reading {args.new}")
    new = Netlist(args.new, directions)
    print(f"Reading {args.layout}")
    layout = Netlist(args.layout, directions)

    # Cut the layout's cones at the registers, macros and kit cells that synthesis named, since the layout
    # tool adds buffers of its own names
    layout.named = {name for name in old.cells if old.anchor(name)} | {name for name in new.cells if new.anchor(name)}
    layout.stateful = {cell for cell, pins in directions.items()
                       if any(direction == "output" and (cell, pin) not in functions for pin, direction in pins.items())}
    new_values = Values(new, functions)
    layout_values = Values(layout, functions)

    # Find the new registers and kit cells
    new_anchors = {name for name in new.cells if new.anchor(name)}
    old_anchors = {name for name in old.cells if old.anchor(name)}
    added = sorted(new_anchors - old_anchors)
    missing = sorted(name for name in new_anchors & old_anchors if name not in layout.cells)
    if missing:
        fail(f"anchors of the netlists missing from the layout: {' '.join(missing[:10])}")
    removed = sorted(old_anchors - new_anchors)
    if removed:
        fail(f"registers or kit cells removed by the patch: {' '.join(removed[:10])}")

    # Compare each anchor input of the patched netlist with the layout, by simulation
    print(f"Comparing cones over {Values.WIDTH} random patterns")
    changed = []
    for name in sorted(new_anchors - set(added)):
        if family(new.cells[name]) not in (family(layout.cells[name]), family(layout.cells[name]).replace("SDF", "DFF") + "N"):
            if not (family(new.cells[name]).startswith("DFF") and family(layout.cells[name]).startswith("SDF")):
                fail(f"{name} is {new.cells[name]} in the patched netlist and {layout.cells[name]} in the layout")
        for pin, net in sorted(new.pins[name].items()):
            if new.direction(name, pin) == "output" or pin.split("[")[0] in CLOCK_PINS | {"clk"}:
                continue
            if any(fnmatch.fnmatchcase(f"{name}/{pin}", pattern) for pattern in args.skip_pin):
                continue
            layout_net = layout.pins[name].get(pin)
            if layout_net is None:
                fail(f"{name}/{pin} has no net in the layout")
            if new_values.of(net) != layout_values.of(layout_net):
                changed.append((name, pin))
    changed_ports = [port for port in sorted(new.outputs) if port in new.driver and
                     not any(fnmatch.fnmatchcase(port, pattern) for pattern in args.skip_port) and
                     new_values.of(port) != layout_values.of(port)]
    if changed_ports:
        fail(f"output ports changed, which this patch does not handle: {' '.join(changed_ports[:10])}")
    if not (added or changed):
        fail("the patched netlist equals the layout")

    # Index the layout's nets by value, preferring gate outputs to buffered copies
    print("Indexing the layout")
    reuse = {}
    for net in sorted(layout.driver):
        name, pin = layout.driver[net]
        if layout.anchor(name) or layout.cells[name].startswith(("BUF", "HB", "TIE")):
            continue
        reuse.setdefault(layout_values.of(net), net)
    for net in sorted(layout.driver):
        reuse.setdefault(layout_values.of(net), net)

    # Realize each new cone in the layout, reusing nets of equal value
    lines = []
    gates = []
    nets = {}

    def realize(net):
        if net in nets:
            return nets[net]
        value = new_values.of(net)
        driver = new.driver.get(net)
        if driver is None:
            nets[net] = net
            return net
        name, pin = driver
        if name in added:
            result = f"{args.prefix}_out_{len(nets)}"
            lines.append(f"new_net {{{result}}}")
            nets[net] = result
            return result
        if value in reuse:
            nets[net] = reuse[value]
            return nets[net]
        if new.anchor(name):
            fail(f"{name}/{pin} has no equal in the layout")
        gate = f"{args.prefix}_{len(gates) + 1}"
        output = f"{args.prefix}_net_{len(gates) + 1}"
        gates.append((gate, new.cells[name], name))
        lines.append(f"new_net {{{output}}}")
        nets[net] = output
        connections = []
        for input_pin, input_net in sorted(new.pins[name].items()):
            if new.direction(name, input_pin) != "output":
                connections.append(f"{input_pin} {{{realize(input_net)}}}")
        lines.append(f"new_gate {{{gate}}} {new.cells[name]} {{{' '.join(connections)}}} {pin} {{{output}}}")
        return output

    # Create the new registers and kit cells
    for name in added:
        lines.append(f"new_anchor {{{odb_name(name)}}} {new.cells[name]}")
    for name in added:
        for pin, net in sorted(new.pins[name].items()):
            if new.direction(name, pin) == "output":
                if new.loads.get(net) or net in new.outputs:
                    lines.append(f"connect {{{odb_name(name)}}} {pin} {{{realize(net)}}}")
            elif pin in CLOCK_PINS:
                # Take the clock net of the layout register nearest in name with the same clock
                best = None
                for other, other_pin in new.loads[net]:
                    if other == name or other_pin != pin or other not in layout.cells:
                        continue
                    common = next((k for k in range(min(len(name), len(other)), 0, -1) if name[:k] == other[:k]), 0)
                    if best is None or common > best[0]:
                        best = (common, other)
                if best is None:
                    fail(f"no register of the layout shares the clock of {name}")
                lines.append(f"connect {{{odb_name(name)}}} {pin} {{{layout.pins[best[1]][pin]}}}")
            else:
                lines.append(f"connect {{{odb_name(name)}}} {pin} {{{realize(net)}}}")

    # Rewire each changed input to its new cone
    loads = defaultdict(set)
    for net, pins in layout.loads.items():
        loads[net] = set(pins)
    for name, pin in changed:
        target = realize(new.pins[name][pin])
        lines.append(f"reconnect {{{odb_name(name)}}} {pin} {{{target}}}")
        loads[layout.pins[name][pin]].discard((name, pin))
        loads[target].add((name, pin))
    for line in lines:
        for net in re.findall(r"\{([^{}]+)\}", line):
            if net in layout.driver:
                loads[net].add(("eco", line))

    # Remove the gates and buffers that drive nothing now
    dead = []
    pending = sorted({layout.pins[name][pin] for name, pin in changed})
    while pending:
        net = pending.pop()
        if loads[net] or net in layout.outputs or net not in layout.driver:
            continue
        name, pin = layout.driver[net]
        if layout.anchor(name) or name in dead:
            continue
        outputs = [n for p, n in layout.pins[name].items() if layout.direction(name, p) == "output"]
        if any(loads[n] or n in layout.outputs for n in outputs):
            continue
        dead.append(name)
        for input_pin, input_net in layout.pins[name].items():
            if layout.direction(name, input_pin) != "output":
                loads[input_net].discard((name, input_pin))
                pending.append(input_net)
    for name in dead:
        lines.append(f"remove_gate {{{odb_name(name)}}}")

    Path(args.out).write_text("# ECO patch written by scripts/eco_cones.py; do not edit\n" + "\n".join(lines) + "\n")
    with open(args.report, "w") as report:
        report.write(f"# Changes from {args.layout} to {args.new}, written by scripts/eco_cones.py\n")
        for name in added:
            report.write(f"added {name} {new.cells[name]}\n")
        for name, pin in changed:
            report.write(f"changed {name}/{pin}\n")
        for gate, cell, source in gates:
            report.write(f"gate {gate} {cell} copies {source}\n")
        for name in dead:
            report.write(f"removed {name} {layout.cells[name]}\n")
    print(f"{len(added)} registers and kit cells added, {len(changed)} inputs changed, {len(gates)} gates copied, "
          f"{len(dead)} gates removed")
    print("ECO CONES PASS")


if __name__ == "__main__":
    main()
