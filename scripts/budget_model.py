#!/usr/bin/env python3
# Budgeted timing model of the partition

import argparse
import csv
import fnmatch
import re
import sys

NUMBER = re.compile(r"-?\d+(\.\d*)?([eE][-+]?\d+)?")


def progress(message):
    print(f"Budget model: {message}", file=sys.stderr)


def read_budgets(path, mode):
    groups = []
    with open(path) as file:
        for row in csv.DictReader(file):
            if None in row or None in row.values():
                raise SystemExit(f"Budget model: row of {path} cannot be read: {row}")
            if row["mode"] != mode:
                continue
            groups.append({
                "group": row["group"],
                "direction": row["direction"],
                "patterns": row["ports"].split(),
                "max": float(row["max_ns"]),
                "min": float(row["min_ns"]),
                "timed": row["paths"] == "timed",
            })
    if not groups:
        raise SystemExit(f"Budget model: no {mode} row in {path}")
    return groups


def group_of(pin, groups):
    base = pin.split("[")[0]
    for group in groups:
        for pattern in group["patterns"]:
            if fnmatch.fnmatchcase(pin, pattern) or fnmatch.fnmatchcase(base, pattern):
                return group
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", help="the partition's timing view at one corner")
    parser.add_argument("--budgets", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--insertion", type=float, required=True,
                        help="mean clock arrival at the partition's registers from its clock pin, in ns")
    parser.add_argument("--setup-uncertainty", type=float, default=0.4)
    parser.add_argument("--hold-uncertainty", type=float, default=0.05)
    parser.add_argument("--pin-latency", type=float, required=True,
                        help="planned clock latency at the instance's clock pin, in ns")
    parser.add_argument("--port-groups", nargs="*", default=[],
                        help="groups whose paths start or end at the top's ports")
    parser.add_argument("--late-derate", type=float, default=1.05)
    parser.add_argument("--early-derate", type=float, default=0.95)
    parser.add_argument("--name", required=True, help="library name of the model")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    groups = read_budgets(args.budgets, args.mode)
    insertion = args.insertion

    # Derive each arc of a group from its budget
    # An input's checks bound its arrival to the budget from the instance's clock pin plus the
    # insertion. An output's late arc gives its data at the latest time that the budget leaves
    # the top, its early arc at the earliest. The clock uncertainty of the top's constraints
    # applies on top of these, so it is taken out here. The top's derates scale the output arcs
    # as cell delays but leave the checks alone, so the arcs are divided by them. They also count
    # the clock pin early for setup and late for hold, where the budgets count from the mean of
    # the two, so that much of the pin's planned latency is given back.
    late_derate = args.late_derate
    early_derate = args.early_derate
    latency = args.pin_latency

    # Take back the timer's credit on a shared clock path
    # Between the top's registers and a partition the two clock paths share the trunk, and the
    # timer gives back the derates' difference on it, where the budgets count the late launch
    # against the mean capture. Such groups are held to that much more, taken on the whole pin
    # latency. A group that the top's ports drive shares no clock path.
    def allowance(group):
        if group["group"] in args.port_groups:
            return 0.0
        return (late_derate - early_derate) * latency

    def values(group):
        if group["direction"] == "input":
            return {
                "setup_rising": args.period - args.setup_uncertainty - group["max"] - insertion
                - (1 - early_derate) * latency + allowance(group),
                "hold_rising": insertion + group["min"] - args.hold_uncertainty - (late_derate - 1) * latency
                + allowance(group),
            }
        return {
            "late": (args.period - args.setup_uncertainty - group["max"] + insertion
                     - (late_derate - 1) * latency + allowance(group)) / late_derate,
            "early": (insertion + args.hold_uncertainty - group["min"] + (1 - early_derate) * latency
                      - allowance(group)) / early_derate,
        }

    with open(args.liberty) as file:
        lines = file.read().split("\n")

    # Rewrite the constraint and delay tables of every pin
    # The pins, their capacitance and transitions and the clock pin's arcs stay as in the view.
    output = []
    pin = None
    group = None
    timing_type = None
    early = False
    table = None
    in_values = False
    constant = None
    changed = {}
    for line in lines:
        stripped = line.strip()
        match = re.match(r'library\s*\(\s*(\S+?)\s*\)', stripped)
        if match and not output:
            line = line.replace(match.group(1), args.name)
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', stripped)
        if match:
            pin = match.group(1)
            group = group_of(pin, groups)
        if stripped.startswith("timing()") or stripped.startswith("timing ()"):
            timing_type = None
            early = False
        match = re.match(r"timing_type\s*:\s*(\w+)", stripped)
        if match:
            timing_type = match.group(1)
        if stripped.startswith("sdf_cond"):
            early = True
        match = re.match(r"(\w+)\s*\(.*\)\s*\{", stripped)
        if match:
            table = match.group(1)
            constant = None
        if match and table in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            if group is not None and timing_type in ("setup_rising", "hold_rising") and table.endswith("constraint"):
                constant = values(group)[timing_type]
            elif group is not None and timing_type == "rising_edge" and table.startswith("cell"):
                constant = values(group)["early" if early else "late"]
            if constant is not None:
                changed[pin] = group["group"]
        if stripped.startswith("values("):
            in_values = constant is not None
        if in_values:
            head, quoted = line.split("values(", 1) if "values(" in line else ("", line)
            quoted = re.sub(r'"[^"]*"', lambda text: '"' + NUMBER.sub(f"{constant:.5f}", text.group(0)[1:-1]) + '"', quoted)
            line = (head + "values(" if "values(" in line else head) + quoted
            if stripped.endswith(");"):
                in_values = False
        output.append(line)

    # Every pin of a group must have been rewritten
    missing = []
    for line in lines:
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        found = group_of(match.group(1), groups) if match else None
        if found is not None and found["timed"] and match.group(1) not in changed:
            missing.append(match.group(1))
    if missing:
        raise SystemExit(f"Budget model: no arc rewritten on {len(missing)} pins, first {missing[:5]}")

    with open(args.output, "w") as file:
        file.write("\n".join(output))
    counts = {}
    for name in changed.values():
        counts[name] = counts.get(name, 0) + 1
    for group in groups:
        progress(f"{args.mode} {group['group']} {group['direction']} {counts.get(group['group'], 0)} pins: "
                 + ", ".join(f"{key} {value:.3f} ns" for key, value in values(group).items()))
    progress(f"wrote {args.output} with insertion {insertion:.3f} ns")


if __name__ == "__main__":
    main()
