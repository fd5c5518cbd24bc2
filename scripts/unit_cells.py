#!/usr/bin/env python3
# Synthesized cells by unit

import argparse
import re
import sys
from collections import defaultdict


class NetlistError(Exception):
    pass


def progress(message):
    print(f"Unit cells: {message}", file=sys.stderr)


# Liberty cells

def read_liberty(path, cells, macro):
    group_pattern = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    attribute_pattern = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S)
    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    for line in text.splitlines():
        group = group_pattern.match(line)
        attribute = attribute_pattern.match(line)

        # Open a cell, or a pin, bus or register group of the open cell
        if group:
            kind, name = group.group(1), group.group(2).strip().strip('"')
            if kind == "cell" and cell is None:
                cell = {"area": None, "flop": False, "macro": macro, "pins": {}}
                cells[name] = cell
                cell_depth = depth + 1
            elif cell is not None and depth == cell_depth:
                if kind in ("pin", "bus"):
                    pin = name
                    pin_depth = depth + 1
                elif kind in ("ff", "ff_bank"):
                    cell["flop"] = True

        # Keep the cell's area and its pin directions
        elif attribute and cell is not None:
            key, value = attribute.group(1), attribute.group(2).strip()
            if depth == cell_depth and key == "area":
                cell["area"] = float(value)
            elif pin is not None and depth == pin_depth and key == "direction":
                cell["pins"][pin] = value

        depth += line.count("{") - line.count("}")
        if pin is not None and depth < pin_depth:
            pin = None
        if cell is not None and depth < cell_depth:
            cell = None
    if depth != 0:
        raise NetlistError(f"{path}: braces do not balance")


# Flat netlist

TOKEN = re.compile(r"""
    \s+ | /\*.*?\*/ | //[^\n]* |
    (?P<escaped>\\\S+) |
    (?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+) |
    (?P<name>[A-Za-z_][\w$]*) |
    (?P<symbol>[()\[\]{}:;,.=#]) |
    (?P<other>.)
""", re.S | re.X)


class Parser:
    def __init__(self, text):
        self.text = text
        self.stream = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind is None:
                continue
            if kind == "other":
                raise NetlistError(f"{self.line(match.start())}: unexpected character {match.group()!r}")
            value = match.group(kind)
            if kind == "escaped":
                kind, value = "name", value[1:]
            self.stream.append((kind, value, match.start()))
        self.position = 0

    def line(self, offset):
        return f"line {self.text.count(chr(10), 0, offset) + 1}"

    def where(self):
        if not self.stream:
            return "line 1"
        return self.line(self.stream[min(self.position, len(self.stream) - 1)][2])

    def peek(self):
        if self.position >= len(self.stream):
            return None, None
        return self.stream[self.position][:2]

    def take(self, kind=None, value=None):
        if self.position >= len(self.stream):
            raise NetlistError("the netlist ends inside a statement")
        token_kind, token_value, _ = self.stream[self.position]
        if (kind and token_kind != kind) or (value and token_value != value):
            raise NetlistError(f"{self.where()}: expected {value or kind}, found {token_value!r}")
        self.position += 1
        return token_value

    def index(self):
        return int(self.take("number"))


def bus_bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def net_bits(name, widths):
    if name not in widths:
        raise NetlistError(f"net {name} is not declared")
    if widths[name] is None:
        return [name]
    return bus_bits(name, *widths[name])


def expression(parser, widths):
    kind, value = parser.peek()
    if value == "{":
        parser.take()
        bits = expression(parser, widths)
        while parser.peek()[1] == ",":
            parser.take()
            bits += expression(parser, widths)
        parser.take("symbol", "}")
        return bits
    if kind == "number":
        parser.take()
        return [None]
    if kind != "name":
        raise NetlistError(f"{parser.where()}: expected a net, found {value!r}")
    name = parser.take()
    if parser.peek()[1] != "[":
        return net_bits(name, widths)
    parser.take()
    high = parser.index()
    if parser.peek()[1] == ":":
        parser.take()
        low = parser.index()
        parser.take("symbol", "]")
        return bus_bits(name, high, low)
    parser.take("symbol", "]")
    return [f"{name}[{high}]"]


def read_netlist(path, top):
    with open(path) as file:
        parser = Parser(file.read())
    widths = {}
    ports = {"input": [], "output": []}
    instances = []

    # Read the one module header
    if parser.peek()[1] != "module":
        raise NetlistError(f"{parser.where()}: expected module")
    parser.take()
    module = parser.take("name")
    if module != top:
        raise NetlistError(f"the netlist holds module {module}, not {top}")
    if parser.peek()[1] == "(":
        parser.take()
        while parser.peek()[1] != ")":
            parser.take("name")
            if parser.peek()[1] == ",":
                parser.take()
        parser.take("symbol", ")")
    parser.take("symbol", ";")

    # Read declarations and cells up to endmodule
    while True:
        keyword = parser.take("name")
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "wire"):
            declared = None
            if parser.peek()[1] == "[":
                parser.take()
                high = parser.index()
                parser.take("symbol", ":")
                declared = (high, parser.index())
                parser.take("symbol", "]")
            while True:
                name = parser.take("name")
                widths[name] = declared
                if keyword in ports:
                    ports[keyword].append(name)
                if parser.peek()[1] != ",":
                    break
                parser.take()
            parser.take("symbol", ";")
            continue
        if keyword in ("inout", "assign", "module"):
            raise NetlistError(f"{parser.where()}: {keyword} is not expected in a flat netlist")
        instance = parser.take("name")
        parser.take("symbol", "(")
        connections = {}
        while parser.peek()[1] != ")":
            parser.take("symbol", ".")
            pin = parser.take("name")
            parser.take("symbol", "(")
            connections[pin] = [] if parser.peek()[1] == ")" else expression(parser, widths)
            parser.take("symbol", ")")
            if parser.peek()[1] == ",":
                parser.take()
        parser.take("symbol", ")")
        parser.take("symbol", ";")
        instances.append((keyword, instance, connections))
    if parser.peek()[0] is not None:
        raise NetlistError(f"{parser.where()}: text after endmodule")

    inputs = [bit for name in ports["input"] for bit in net_bits(name, widths)]
    outputs = [bit for name in ports["output"] for bit in net_bits(name, widths)]
    return instances, inputs, outputs


# RTL hierarchy

def read_hierarchy(paths):
    children = defaultdict(dict)
    blocks = defaultdict(set)
    block_pattern = re.compile(r"\bbegin\s*:\s*(\w+)")
    module_pattern = re.compile(r"\bmodule\s+(\w+)")
    instance_pattern = re.compile(
        r"\b(\w+)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(\s*\.\w+\s*\(")
    for path in paths:
        with open(path) as file:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", file.read(), flags=re.S)
        for body in re.split(r"\bendmodule\b", text):
            module = module_pattern.search(body)
            if module:
                for match in instance_pattern.finditer(body, module.end()):
                    children[module.group(1)][match.group(2)] = match.group(1)
                for match in block_pattern.finditer(body, module.end()):
                    blocks[module.group(1)].add(match.group(1))
    return children, blocks


def instance_path(parts, top, hierarchy):
    module = top
    path = []
    for part in parts:
        child = hierarchy.get(module, {}).get(part)
        if child is not None:
            path.append(part)
            module = child
    return tuple(path)


def module_of(path, top, hierarchy):
    module = top
    for part in path:
        module = hierarchy[module][part]
    return module


# Reach of unnamed cells

def reach(names, edges, fixed):
    found = {}
    for start in range(len(names)):
        if start in found or fixed[start] is not None:
            continue
        open_nodes = {start: set()}
        stack = [(start, iter(edges[start]))]
        while stack:
            node, neighbours = stack[-1]
            for neighbour in neighbours:
                if neighbour is None:
                    open_nodes[node].add(())
                elif fixed[neighbour] is not None:
                    if fixed[neighbour] != "macro":
                        open_nodes[node].add(fixed[neighbour])
                elif neighbour in found:
                    open_nodes[node] |= found[neighbour]
                elif neighbour in open_nodes:
                    raise NetlistError(f"combinational loop through {names[neighbour]}")
                else:
                    open_nodes[neighbour] = set()
                    stack.append((neighbour, iter(edges[neighbour])))
                    break
            else:
                stack.pop()
                found[node] = open_nodes.pop(node)
                if stack:
                    open_nodes[stack[-1][0]] |= found[node]
    return found


def place_unnamed(instances, library, inputs, outputs, fixed):
    driver = {}
    loads = defaultdict(list)
    for index, (cell_type, instance, connections) in enumerate(instances):
        pins = library[cell_type]["pins"]
        for pin, bits in connections.items():
            if pin not in pins:
                raise NetlistError(f"{instance}: {cell_type} has no pin {pin}")
            for bit in bits:
                if bit is None:
                    continue
                if pins[pin] != "output":
                    loads[bit].append(index)
                elif bit in driver:
                    raise NetlistError(f"net {bit} has more than one driver")
                else:
                    driver[bit] = index

    # Join cells by their nets, a port standing as None
    fanout = [[] for _ in instances]
    fanin = [[] for _ in instances]
    for bit, sinks in loads.items():
        source = driver.get(bit)
        for sink in sinks:
            if source is not None:
                fanout[source].append(sink)
                fanin[sink].append(source)
    for bit in outputs:
        if bit in driver:
            fanout[driver[bit]].append(None)
    for bit in inputs:
        for sink in loads.get(bit, []):
            fanin[sink].append(None)

    # Take the unit whose registers a cell feeds, else the one that feeds it
    names = [instance for _, instance, _ in instances]
    forward = reach(names, fanout, fixed)
    backward = reach(names, fanin, fixed)
    placed = list(fixed)
    rule = defaultdict(int)
    for index, row in enumerate(fixed):
        if row is not None:
            continue
        if len(forward[index]) == 1:
            placed[index] = next(iter(forward[index]))
            rule["forward"] += 1
        elif len(backward[index]) == 1:
            placed[index] = next(iter(backward[index]))
            rule["backward"] += 1
        else:
            placed[index] = "between"
            rule["between"] += 1
    return placed, rule


# Table

def table(lines):
    widths = [max(len(line[column]) for line in lines) for column in range(len(lines[0]))]
    rule = " ".join("=" * width for width in widths)
    text = [rule]
    for position, line in enumerate(lines):
        cells = [line[column].ljust(widths[column]) if column < 2 else line[column].rjust(widths[column])
                 for column in range(len(line))]
        text.append(" ".join(cells).rstrip())
        if position == 0:
            text.append(rule)
    text.append(rule)
    return "\n".join(text)


def main():
    arguments = argparse.ArgumentParser(description="Count a flat synthesized netlist's cells by unit.")
    arguments.add_argument("netlist")
    arguments.add_argument("--top", required=True)
    arguments.add_argument("--liberty", action="append", required=True, help="standard cells")
    arguments.add_argument("--macro-liberty", action="append", default=[], help="SRAMs and partitions")
    arguments.add_argument("--rtl", action="append", required=True)
    arguments.add_argument("--expand", action="append", default=[], help="instance to split by its units")
    arguments.add_argument("--fold", action="append", default=[], help="module kept in its parent's row")
    arguments.add_argument("--kept-units", action="store_true",
                           help="units were kept as modules, so a cell without a path is the top's own")
    arguments.add_argument("--expect-cells", type=int, required=True)
    arguments.add_argument("--expect-registers", type=int, required=True)
    arguments.add_argument("--expect-area", type=float, required=True)
    options = arguments.parse_args()

    try:
        # Read the libraries, the RTL hierarchy and the netlist
        library = {}
        for path in options.liberty:
            read_liberty(path, library, False)
        for path in options.macro_liberty:
            read_liberty(path, library, True)
        progress(f"{len(library)} cells in {len(options.liberty) + len(options.macro_liberty)} Liberty files")
        hierarchy, blocks = read_hierarchy(options.rtl)
        if options.top not in hierarchy:
            raise NetlistError(f"the RTL has no module {options.top} with instances")
        instances, inputs, outputs = read_netlist(options.netlist, options.top)
        progress(f"{len(instances)} cells in {options.netlist}")
        unknown = sorted({cell_type for cell_type, _, _ in instances if cell_type not in library})
        if unknown:
            raise NetlistError(f"no Liberty cell for {', '.join(unknown)}")

        # Place named cells by their hierarchy path
        def row_of(path):
            if len(path) > 1 and path[0] in options.expand:
                if module_of(path[:2], options.top, hierarchy) not in options.fold:
                    return path[:2]
            return path[:1]

        fixed = []
        for cell_type, instance, _ in instances:
            parts = instance.split(".")
            scope = re.sub(r"\[\d+\]$", "", parts[0])
            if len(parts) > 1 and parts[0] not in hierarchy[options.top] and scope not in blocks[options.top]:
                raise NetlistError(f"cell {instance} is in no instance of {options.top} in the RTL")
            if library[cell_type]["macro"]:
                fixed.append("macro")
            elif re.fullmatch(r"_\d+_", instance) and not options.kept_units:
                fixed.append(None)
            else:
                fixed.append(row_of(instance_path(parts[:-1], options.top, hierarchy)))
        progress(f"{sum(row is not None for row in fixed)} cells placed by their path, macros included")

        # Place unnamed cells by their connections
        placed, rule = place_unnamed(instances, library, inputs, outputs, fixed)
        progress(f"{rule['forward']} unnamed cells placed by the registers they feed, "
                 f"{rule['backward']} by those that feed them, {rule['between']} left between units")

        # Sum cells, registers and area by row
        counts = defaultdict(lambda: {"cells": 0, "registers": 0, "area": 0.0})
        standard = {"cells": 0, "registers": 0, "area": 0.0}
        for (cell_type, instance, _), row in zip(instances, placed):
            if row == "macro":
                row = row_of(instance_path(instance.split("."), options.top, hierarchy))
                if not row:
                    raise NetlistError(f"macro {instance} is in no instance of the RTL")
            cell = library[cell_type]
            if cell["area"] is None:
                raise NetlistError(f"{cell_type} has no area in its Liberty cell")
            counts[row]["cells"] += 1
            counts[row]["registers"] += cell["flop"]
            counts[row]["area"] += cell["area"]
            if not cell["macro"]:
                standard["cells"] += 1
                standard["registers"] += cell["flop"]
                standard["area"] += cell["area"]

        # Check the totals against synthesis
        cells = sum(count["cells"] for count in counts.values())
        registers = sum(count["registers"] for count in counts.values())
        area = sum(count["area"] for count in counts.values())
        progress(f"total {cells} cells, {registers} registers, area {area:.3f} um2")
        if cells != options.expect_cells:
            raise NetlistError(f"{cells} cells counted, synthesis reports {options.expect_cells}")
        if registers != options.expect_registers:
            raise NetlistError(f"{registers} registers counted, synthesis reports {options.expect_registers}")
        # Allow 1e-6 of the area, because synthesis sums areas in single precision.
        if abs(area - options.expect_area) > max(0.01, 1e-6 * options.expect_area):
            raise NetlistError(f"area {area:.3f} um2 counted, synthesis reports {options.expect_area:.3f}")
    except (NetlistError, OSError) as error:
        progress(str(error))
        print("UNIT CELLS FAIL", file=sys.stderr)
        sys.exit(1)

    # Write one line a unit in RTL order
    lines = [("instance", "module", "cells", "registers", "area, um2")]
    figures = lambda count: (f"{count['cells']:,}", f"{count['registers']:,}", f"{count['area']:,.0f}")
    written = set()
    for instance, module in hierarchy[options.top].items():
        expanded = [row for row in counts if len(row) == 2 and row[0] == instance]
        if (instance,) in counts:
            label = f"{instance}, own logic" if expanded else instance
            lines.append((label, module) + figures(counts[(instance,)]))
            written.add((instance,))
        for child, child_module in hierarchy[module].items():
            if (instance, child) in counts:
                lines.append((f"{instance}.{child}", child_module) + figures(counts[(instance, child)]))
                written.add((instance, child))
    if () in counts:
        lines.append((f"{options.top}, own logic", options.top) + figures(counts[()]))
        written.add(())
    if "between" in counts:
        lines.append(("between units", "") + figures(counts["between"]))
        written.add("between")
    if written != set(counts):
        progress(f"no line for {', '.join(map(str, set(counts) - written))}")
        print("UNIT CELLS FAIL", file=sys.stderr)
        sys.exit(1)
    if standard["cells"] != cells:
        lines.append(("standard cells, sum", "") + figures(standard))
    lines.append(("total", "") + figures({"cells": cells, "registers": registers, "area": area}))
    print(table(lines))
    print("UNIT CELLS PASS", file=sys.stderr)


if __name__ == "__main__":
    main()
