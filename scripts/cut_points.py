#!/usr/bin/env python3
"""Tie the data input of named registers to 0 in a flat gate-level netlist.

Used to prove a list of differing compare points complete: with the data inputs of the
listed registers tied in both netlists, those points agree, and every other point keeps
its logic, so an equivalence proof of the cut netlists shows that no other point differs.
Stops with an error if a named register is missing or has no single data pin.
"""
import argparse
import re
import sys

DATA_PIN = re.compile(r"\.D\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--registers", required=True, help="file with one register instance name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = {line.strip() for line in open(args.registers) if line.strip()}
    text = open(args.netlist).read()
    # Each cell instance runs from its master name to ');'
    out = []
    done = set()
    position = 0
    for match in re.finditer(r"(?m)^\s*(sky130_fd_sc_hd__\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        name = match.group(2)
        plain = name[1:] if name.startswith("\\") else name
        if plain not in wanted:
            continue
        body = match.group(3)
        pins = DATA_PIN.findall(body)
        if len(pins) != 1:
            sys.exit(f"CUT POINTS FAIL: {plain} ({match.group(1)}) has {len(pins)} data pins")
        out.append(text[position:match.start(3)])
        out.append(DATA_PIN.sub(".D(1'b0)", body))
        position = match.end(3)
        done.add(plain)
    out.append(text[position:])
    missing = sorted(wanted - done)
    if missing:
        sys.exit(f"CUT POINTS FAIL: {len(missing)} registers not found, first {missing[0]}")
    with open(args.out, "w") as file:
        file.write("".join(out))
    print(f"cut {len(done)} register data inputs in {args.netlist}")


if __name__ == "__main__":
    main()
