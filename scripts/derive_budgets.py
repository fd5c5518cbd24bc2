#!/usr/bin/env python3
# Partition port budgets from flat timing

import argparse
import csv
import math
import sys
from pathlib import Path

# Groups without a function path take the other limit from a group that they follow
FOLLOWS = {"scan": "control", "chains": "segments"}


def progress(message):
    print(f"Budgets: {message}", file=sys.stderr)


def read_seen(paths):
    seen = {}
    for path in paths:
        with open(path) as file:
            for row in csv.DictReader(file):
                if row["seen_ns"] in ("", "-"):
                    continue
                key = (row["group"], row["side"])
                value = float(row["seen_ns"])
                worst = seen.get(key)
                later = row["side"] == "max"
                if worst is None or (value > worst[0] if later else value < worst[0]):
                    seen[key] = (value, row["instance"], row["mode"])
    if not seen:
        raise SystemExit("Budgets: no flat arrival in " + ", ".join(map(str, paths)))
    return seen


def outward(value, step, up):
    scaled = value / step
    scaled = math.ceil(scaled - 1e-9) if up else math.floor(scaled + 1e-9)
    return round(scaled * step, 3) + 0.0


def derive(rows, seen, setup_margin, hold_margin, step):
    budgets = {}
    for row in rows:
        group = row["group"]
        limits = {}
        for side, margin, up in (("max", setup_margin, True), ("min", -hold_margin, False)):
            if (group, side) in seen:
                value, instance, mode = seen[(group, side)]
                limits[side] = (outward(value + margin, step, up), value, instance, mode)
        budgets[group] = limits
    for group, leader in FOLLOWS.items():
        if group in budgets and "max" not in budgets[group] and "max" in budgets.get(leader, {}):
            budgets[group]["max"] = budgets[leader]["max"][:1] + (None, leader, None)
    for row in rows:
        missing = [side for side in ("max", "min") if side not in budgets[row["group"]]]
        if missing:
            raise SystemExit(f"Budgets: no flat arrival for {row['group']} {' and '.join(missing)}")
    return budgets


def number(value):
    return f"{value:g}"


def reason(row, limits, run, setup_margin, hold_margin):
    high, low = limits["max"], limits["min"]
    edge = "at the partition's edge" if row["direction"] == "input" else "after the edge"
    parts = []
    if high[1] is not None:
        parts.append(f"at most {high[1]:.3f} ns ({high[2]})")
    if low[1] is not None:
        parts.append(f"at least {low[1]:.3f} ns ({low[2]}{' in shift mode' if low[3] == 'shift' else ''})")
    text = f"Flat timing of run {run} showed the {row['group']} {edge} " + " and ".join(parts)
    text += " counted from the instance's mean clock arrival."
    if high[1] is None:
        text += f" The -max follows {high[2]} because no function path uses these ports."
    text += f" The setup margin is {number(setup_margin)} ns and the hold margin {number(hold_margin)} ns."
    return text


def main():
    arguments = argparse.ArgumentParser(description="Derive the partition's port budgets from flat timing.")
    arguments.add_argument("budgets", type=Path, help="budget table now in use")
    arguments.add_argument("func", type=Path, help="flat_budgets_func.csv of the flat check")
    arguments.add_argument("shift", type=Path, help="flat_budgets_shift.csv, read only where no function path exists")
    arguments.add_argument("--run", required=True, help="name of the run whose flat timing is read")
    arguments.add_argument("--setup-margin", type=float, default=0.3)
    arguments.add_argument("--hold-margin", type=float, default=0.05)
    arguments.add_argument("--step", type=float, default=0.05)
    arguments.add_argument("--table", action="store_true", help="print a table of old and new budgets")
    options = arguments.parse_args()

    with open(options.budgets) as file:
        rows = list(csv.DictReader(file))
    seen = read_seen([options.func])
    # Shift mode runs the chains on a slower clock, so only its hold side is read
    for key, value in read_seen([options.shift]).items():
        if key[1] == "min":
            seen.setdefault(key, value)
    progress(f"{len(seen)} worst arrivals")
    budgets = derive(rows, seen, options.setup_margin, options.hold_margin, options.step)

    if options.table:
        print("group,direction,before max,before min,seen max,seen min,after max,after min")
        for row in rows:
            limits = budgets[row["group"]]
            shown = [f"{limits[side][1]:.3f} ({limits[side][2]})" if limits[side][1] is not None
                     else f"follows {limits[side][2]}" for side in ("max", "min")]
            print(",".join([row["group"], row["direction"], row["max_ns"], row["min_ns"], *shown,
                            number(limits["max"][0]), number(limits["min"][0])]))
        return

    # The constraints split each line at its commas, so no field may hold one
    print("group,direction,ports,max_ns,min_ns,reason")
    for row in rows:
        limits = budgets[row["group"]]
        fields = [row["group"], row["direction"], row["ports"], number(limits["max"][0]), number(limits["min"][0]),
                  reason(row, limits, options.run, options.setup_margin, options.hold_margin)]
        if any("," in field for field in fields):
            raise SystemExit(f"Budgets: a field of {row['group']} holds a comma")
        print(",".join(fields))
    progress("done")


if __name__ == "__main__":
    main()
