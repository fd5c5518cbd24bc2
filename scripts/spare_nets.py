#!/usr/bin/env python3
# Layout nets of named functions

import argparse
import re
import sys

from netlist_patch import MASK, Design, fail, read_layout, read_liberty

REFERENCE = re.compile(r"\{([^{}]+)\}")


def read_functions(path):
    """Lines of NAME = EXPRESSION, with layout nets in braces"""
    functions = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            name, equals, expression = text.partition("=")
            if not equals or not re.fullmatch(r"\w+", name.strip()):
                fail(f"{path}:{number}: unparsed function line")
            functions.append((name.strip(), expression.strip()))
    if not functions:
        fail(f"{path}: no functions")
    return functions


def evaluate(design, expression, known):
    """Value of an expression over the random inputs"""
    values = {}

    def net_value(match):
        net = match.group(1).strip()
        if net not in design.driver:
            net = re.sub(r"([\[\]])", r"\\\1", net)
        if net not in design.driver:
            fail(f"no layout net {match.group(1)}")
        values[f"n{len(values)}"] = design.value(net)
        return f"n{len(values) - 1}"

    code = REFERENCE.sub(net_value, expression)
    names = dict(known)
    names.update(values)
    try:
        return eval(code, {"__builtins__": {}}, names) & MASK
    except (NameError, SyntaxError) as error:
        fail(f"unreadable expression {expression}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--functions", required=True)
    parser.add_argument("--exclude", action="append", default=[], help="name pattern of cells whose nets never match")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Simulate every net of the layout
    library = read_liberty(args.lib)
    cells, inputs = read_layout(args.layout, library)
    design = Design(cells, inputs, library)
    excluded = [re.compile(pattern) for pattern in args.exclude]
    candidates = {}
    for net, source in design.driver.items():
        if source[0] == "cell" and any(pattern.match(source[1]) for pattern in excluded):
            continue
        if source[0] == "cell" and library[2] and cells[source[1]][0] in library[2]:
            if not re.match(r"Q", source[2]):
                continue
        candidates[net] = design.value(net)
    print(f"Spare nets: {len(cells)} cells, {len(candidates)} nets simulated")

    # Match each function, in both polarities
    known = {"MASK": MASK}
    with open(args.out, "w") as out:
        for name, expression in read_functions(args.functions):
            value = evaluate(design, expression, known)
            known[name] = value
            if value in (0, MASK):
                fail(f"function {name} is constant")
            same = sorted(net for net, other in candidates.items() if other == value)
            inverse = sorted(net for net, other in candidates.items() if other == value ^ MASK)
            print(f"Spare nets: {name}: {len(same)} nets, {len(inverse)} inverted")
            out.write(f"{name} + {' '.join(same)}\n")
            out.write(f"{name} - {' '.join(inverse)}\n")


if __name__ == "__main__":
    sys.exit(main())
