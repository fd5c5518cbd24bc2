#!/usr/bin/env python3
# Functional patch of a routed layout

import argparse
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

# Random inputs in blocks with more and fewer ones, since a net that differs only where many
# inputs agree (a comparison at its limit, say) looks equal on even bits alone.
BLOCK = 1024
ANDS = [1, 2, -2, 3, -3, 5, -5, 7, -7]
WIDTH = BLOCK * len(ANDS)
MASK = (1 << WIDTH) - 1


def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "big")
    draw = random.Random(seed)
    value = 0
    for index, ands in enumerate(ANDS):
        block = (1 << BLOCK) - 1
        for _ in range(abs(ands)):
            block &= draw.getrandbits(BLOCK)
        if ands < 0:
            block ^= (1 << BLOCK) - 1
        value |= block << (index * BLOCK)
    return value

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?$")


def fail(message):
    print(f"NETLIST PATCH FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def base_pin(pin):
    return re.sub(r"\[.*", "", pin)


def read_liberty(paths):
    """Direction and function of every pin, and the cells that hold state"""
    pins = defaultdict(dict)
    functions = defaultdict(dict)
    sequential = set()
    for path in paths:
        cell = None
        group = None
        with open(path) as file:
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    group = None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match and cell:
                    group = re.sub(r"\[.*", "", match.group(2))
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and group:
                    pins[cell][group] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and group:
                    functions[cell][group] = match.group(1)
                    continue
                if cell and re.match(r"\s*(ff|ff_bank|latch|statetable|clock_gating_integrated_cell)\b", line):
                    sequential.add(cell)
    return pins, functions, sequential


def compile_function(text):
    """Turn a Liberty function into a Python expression over the input pins"""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!&|^()'*+]|\s+", text)
    if "".join(tokens) != text:
        fail(f"unreadable function {text}")
    out = []
    names = set()
    for token in tokens:
        if token.isspace():
            continue
        if token == "!":
            out.append("~")
        elif token in "&*":
            out.append("&")
        elif token in "|+":
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token in "()":
            out.append(token)
        elif token == "'":
            fail(f"postfix negation in {text} is not read")
        elif token == "0":
            out.append("0")
        elif token == "1":
            out.append("MASK")
        else:
            names.add(token)
            out.append(f"v[{token!r}]")
    return compile("(" + " ".join(out) + ") & MASK", text, "eval"), names


class Design:
    """Cells as {name: (master, {pin: net})}, with the drivers of the nets"""

    def __init__(self, cells, inputs, library):
        self.cells = cells
        self.inputs = inputs
        self.pins, self.functions, self.sequential = library
        self.driver = {}
        for net in inputs:
            self.driver[net] = ("port", inputs[net] if isinstance(inputs, dict) else net)
        for name, (master, connections) in cells.items():
            for pin, net in connections.items():
                if self.pins[master].get(base_pin(pin)) == "output":
                    if net in self.driver and self.driver[net][0] == "cell":
                        fail(f"net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
        self.values = {}

    def is_leaf(self, name):
        master = self.cells[name][0]
        return master in self.sequential or not master.startswith("sky130_fd_sc_hd__")

    def leaf_key(self, net):
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        if source[0] == "port":
            return ("port", plain(source[1]))
        _, name, pin = source
        if self.is_leaf(name):
            return ("leaf", plain(name), pin)
        return None

    def value(self, net):
        """Values of a net over the random inputs, as one integer"""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            key = self.leaf_key(top)
            if key is not None:
                if key[0] == "undriven":
                    self.values[top] = 0
                else:
                    self.values[top] = leaf_value(key)
                stack.pop()
                continue
            _, name, pin = self.driver[top]
            master, connections = self.cells[name]
            function = self.functions[master].get(base_pin(pin))
            if function is None:
                fail(f"{master}/{pin} has no function")
            code, names = compiled(function)
            missing = [connections[n] for n in names if n in connections and connections[n] not in self.values]
            unconnected = [n for n in names if n not in connections]
            if unconnected:
                fail(f"{name} ({master}) leaves input {unconnected[0]} open")
            if missing:
                if len(stack) > 500000:
                    fail(f"combinational loop near {name}")
                stack.extend(missing)
                continue
            inputs = {n: self.values[connections[n]] for n in names}
            self.values[top] = eval(code, {"MASK": MASK}, {"v": inputs})
            stack.pop()
        return self.values[net]


COMPILED = {}


def compiled(function):
    if function not in COMPILED:
        COMPILED[function] = compile_function(function)
    return COMPILED[function]


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            fail(f"unreadable concatenation {text[:60]}")
        text = text[1:-1]
    return [part.strip() for part in re.findall(r"\\\S+|[^\s,]+", text)]


def read_netlist(path, library):
    pins = library[0]
    cells = {}
    inputs = set()
    current = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith(("/*", "//")):
                continue
            if current is None:
                match = re.match(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", line)
                if match:
                    name = match.group(5)
                    bits = [name]
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    if match.group(1) == "input":
                        inputs.update(bits)
                    continue
                match = INSTANCE.match(line)
                if match:
                    master, name = match.group(1), match.group(2)
                    if master not in pins:
                        fail(f"{path}:{number}: cell {master} has no Liberty view")
                    current = (name, master, {})
                    continue
                if re.match(r"^\s*(module|wire|endmodule)\b", line) or not stripped.endswith("("):
                    continue
                fail(f"{path}:{number}: unparsed line: {stripped[:80]}")
            if stripped == ");":
                name, master, connections = current
                cells[name] = (master, connections)
                current = None
                continue
            match = CONNECTION.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed connection: {stripped[:80]}")
            pin, text = match.group(1), match.group(2)
            nets = split_nets(text)
            if len(nets) == 1 and not text.strip().startswith("{"):
                current[2][pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    current[2][f"{pin}[{len(nets) - 1 - index}]"] = net
    if current is not None:
        fail(f"{path}: ends inside cell {current[0]}")
    return cells, inputs


def read_layout(path, library):
    """The layout's cells and input ports as the layout stage writes them"""
    cells = {}
    inputs = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "port" and len(fields) == 4:
                if fields[3] == "INPUT":
                    inputs[fields[2]] = fields[1]
            elif fields[0] == "cell" and len(fields) >= 3:
                if fields[2] not in library[0]:
                    fail(f"{path}:{number}: cell {fields[2]} has no Liberty view")
                connections = {}
                for pair in fields[3:]:
                    pin, _, net = pair.partition("=")
                    if not net:
                        fail(f"{path}:{number}: unparsed connection {pair}")
                    connections[pin] = net
                cells[fields[1]] = (fields[2], connections)
            else:
                fail(f"{path}:{number}: unparsed line")
    return cells, inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changed", required=True, help="synthesized netlist of the change")
    parser.add_argument("--differing", required=True, help="report of the equivalence check of the two netlists")
    parser.add_argument("--layout", required=True, help="cells and ports of the base layout")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    print(f"Reading {args.changed}")
    changed = Design(*read_netlist(args.changed, library), library)
    print(f"Reading {args.layout}")
    layout = Design(*read_layout(args.layout, library), library)
    layout_names = {plain(name): name for name in layout.cells}
    print(f"Cells: {len(changed.cells)} in the change, {len(layout.cells)} in the layout")

    # Take the register inputs that the equivalence check found to differ
    # Only a complete diagnosis will do: every differing point named and none undecided.
    with open(args.differing) as file:
        report = json.load(file)
    diagnosis = report.get("diagnosis") or {}
    if report.get("exit_code") != 1 or diagnosis.get("undecided") != 0:
        fail(f"{args.differing}: no complete list of differences (exit {report.get('exit_code')})")
    failing = diagnosis.get("failing") or []
    if not failing or len(failing) != diagnosis.get("failing_found"):
        fail(f"{args.differing}: {diagnosis.get('failing_found')} differences found, {len(failing)} listed")
    registers = []
    for point in failing:
        cell, _, kind = point["candidate"].rpartition(":")
        name = "\\" + cell if "\\" + cell in changed.cells else cell
        if name not in changed.cells or kind != "data":
            fail(f"difference at {point['candidate']} is not the data input of a register")
        master = changed.cells[name][0]
        if not re.match(r"sky130_fd_sc_hd__dfx?[rs]?t?p_\d+$", master):
            fail(f"register {cell} ({master}) has a data input that this script does not patch")
        if plain(name) not in layout_names:
            fail(f"register {cell} is not in the layout")
        registers.append(name)
    print(f"Registers whose logic changed: {len(registers)}")

    # Index the layout's nets by their values
    # A match rests on simulation alone, so the patched layout must be proved equal to the
    # changed netlist afterwards. A net behind buffers has its driver's values; the first
    # driver found that is no buffer wins.
    by_value = {}
    for net in layout.driver:
        source = layout.driver[net]
        value = layout.value(net)
        if value in (0, MASK):
            continue
        buffered = source[0] == "cell" and re.search(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)", layout.cells[source[1]][0])
        if value not in by_value or (not buffered and by_value[value][1]):
            by_value[value] = (net, bool(buffered))
    print(f"Layout nets with distinct values: {len(by_value)}")

    # Take the changed netlist's logic back to nets that the layout holds
    new_cells = {}
    new_nets = {}
    reused = set()
    pending = []

    inverters = {}

    def layout_net(net):
        value = changed.value(net)
        if value in by_value:
            reused.add(by_value[value][0])
            return by_value[value][0]
        if value ^ MASK in by_value:
            # Read the complement of a layout net through a new inverter
            source = by_value[value ^ MASK][0]
            reused.add(source)
            if source not in inverters:
                output = f"{args.prefix}_net_{len(new_nets)}"
                new_nets[f"inverse of {source}"] = output
                name = f"{args.prefix}_inverter_{len(inverters)}"
                new_cells[name] = (f"{args.prefix}_cell_{len(new_cells)}", "sky130_fd_sc_hd__inv_1", {"A": source, "Y": output})
                inverters[source] = output
            return inverters[source]
        if changed.leaf_key(net) is not None:
            fail(f"{net} of the change has no counterpart in the layout")
        if net not in new_nets:
            new_nets[net] = f"{args.prefix}_net_{len(new_nets)}"
            pending.append(changed.driver[net][1])
        return new_nets[net]

    reconnect = []
    for name in registers:
        data = changed.cells[name][1]["D"]
        old = layout.cells[layout_names[plain(name)]][1].get("D")
        if old is not None and layout.value(old) == changed.value(data):
            fail(f"register {name} already has the changed logic in the layout")
        value = changed.value(data)
        if value in by_value:
            reconnect.append((layout_names[plain(name)], "D", by_value[value][0]))
            reused.add(by_value[value][0])
            continue
        new_nets[data] = f"{args.prefix}_net_{len(new_nets)}"
        pending.append(changed.driver[data][1])
        reconnect.append((layout_names[plain(name)], "D", new_nets[data]))
    while pending:
        name = pending.pop()
        if name in new_cells:
            continue
        master, connections = changed.cells[name]
        wiring = {}
        for pin, net in connections.items():
            if library[0][master].get(base_pin(pin)) == "output":
                if net not in new_nets:
                    new_nets[net] = f"{args.prefix}_net_{len(new_nets)}"
                wiring[pin] = new_nets[net]
            else:
                wiring[pin] = layout_net(net)
        new_cells[name] = (f"{args.prefix}_cell_{len(new_cells)}", master, wiring)

    # Write the patch as Tcl lists
    with open(args.out, "w") as file:
        file.write(f"# Generated by scripts/netlist_patch.py from {args.changed} and {args.layout}\n")
        file.write("set patch_reconnect {\n")
        for cell, pin, net in reconnect:
            file.write(f"  {{{{{cell}}} {pin} {{{net}}}}}\n")
        file.write("}\nset patch_cells {\n")
        for name, (new_name, master, wiring) in new_cells.items():
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(wiring.items()))
            file.write(f"  {{{new_name} {master} {{{name}}} {{{pairs}}}}}\n")
        file.write("}\n")
    masters = defaultdict(int)
    for _, master, _ in new_cells.values():
        masters[master] += 1
    print(f"New cells: {len(new_cells)}, new nets: {len(new_nets)}, layout nets read: {len(reused)}")
    for master, count in sorted(masters.items()):
        print(f"  {count:5d} {master}")
    print(f"NETLIST PATCH DONE: {args.out}")


if __name__ == "__main__":
    main()
