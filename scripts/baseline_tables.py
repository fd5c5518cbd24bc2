#!/usr/bin/env python3
# Recovery baseline tables

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import unit_cells  # noqa: E402


PARTITION = "seg_finder"
TOP = "oshakati_tf"

# Placed classes that sign-off leaves out of placed_cells, besides macros
PHYSICAL = ("fill", "tap", "decap")

# Names the layout flow gives to the buffers that repair inserts
REPAIR_NAMES = re.compile(r"^(rebuffer|input|output|load_slew|max_cap|max_length|wire|split|antbuf|antload|sram_driver)\d+$")
CLOCK_NAMES = re.compile(r"^(clkbuf_|clock_delay\d|clock_trunk\d|clock_root\d)")
DELAY_MASTERS = re.compile(r"__(dlygate|dlymetal|clkdlybuf|dlybuf)")
BUFFER_MASTERS = re.compile(r"__(buf|inv|clkbuf|clkinv|bufinv|bufbuf)_\d+$")

KINDS = [
    ("logic", "logic from synthesis"),
    ("remap", "logic rebuilt by repair (remap)"),
    ("eco", "logic of the 1.1 ECO (eco_1_1_cell)"),
    ("scan", "scan enable buffers"),
    ("register", "registers (scan flops)"),
    ("repair", "repair buffers and inverters"),
    ("hold", "hold and delay cells"),
    ("clock", "clock tree buffers and inverters"),
    ("gate", "clock gates"),
    ("spare", "spares"),
    ("antenna", "antenna diodes"),
    ("fill", "fill"),
    ("tap", "well taps"),
    ("decap", "decap"),
    ("macro", "macros"),
]


def progress(message):
    print(f"Baseline: {message}", file=sys.stderr)


def plain(name):
    return name.replace("\\", "")


def table(header, rows, left=1):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(text):
        cells = [cell.ljust(width) if column < left else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append(" ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def section(title, *tables):
    return "\n\n".join([f"{title}\n{'~' * len(title)}"] + list(tables)) + "\n"


def milliwatts(value):
    return f"{value:.3f}"


def count(value):
    return f"{value:,}"


# Synthesis units

class Level:
    def __init__(self, root, name, synth_dir, def_path, signoff_dir, expand, fold, kept_units):
        self.root = root
        self.name = name
        self.synth_dir = root / synth_dir
        self.def_path = root / def_path
        self.signoff_dir = root / signoff_dir
        self.expand = expand
        self.fold = fold
        self.kept_units = kept_units


def read_synthesis(level):
    record = json.loads((level.synth_dir / "run.json").read_text())
    liberty = [level.root / item["path"] for item in record["inputs"] if item["role"] == "liberty"]
    rtl = [level.root / item["path"] for item in record["inputs"] if item["role"] == "rtl"]
    results = dict(line.split(" ", 1) for line in (level.synth_dir / "results.txt").read_text().splitlines()
                   if line and not line.startswith("#") and " " in line)

    # Read libraries, hierarchy and netlist
    library = {}
    unit_cells.read_liberty(liberty[0], library, False)
    for path in liberty[1:]:
        unit_cells.read_liberty(path, library, True)
    hierarchy, blocks = unit_cells.read_hierarchy(rtl)
    instances, inputs, outputs = unit_cells.read_netlist(level.synth_dir / f"{level.name}.v", level.name)
    progress(f"{level.name}: {len(instances)} synthesized cells")

    def row_of(path):
        if len(path) > 1 and path[0] in level.expand:
            if unit_cells.module_of(path[:2], level.name, hierarchy) not in level.fold:
                return path[:2]
        return path[:1]

    # Place named cells by path, unnamed ones by the registers they reach
    fixed = []
    for cell_type, instance, _ in instances:
        if library[cell_type]["macro"]:
            fixed.append("macro")
        elif re.fullmatch(r"_\d+_", instance) and not level.kept_units:
            fixed.append(None)
        else:
            fixed.append(row_of(unit_cells.instance_path(instance.split(".")[:-1], level.name, hierarchy)))
    placed, _ = unit_cells.place_unnamed(instances, library, inputs, outputs, fixed)

    units = {}
    for (cell_type, instance, _), row in zip(instances, placed):
        if row == "macro":
            row = row_of(unit_cells.instance_path(instance.split("."), level.name, hierarchy))
        units[instance] = row
    level.library = library
    level.hierarchy = hierarchy
    level.row_of = row_of
    level.synth_units = units
    level.synth_cells = instances
    level.synth_results = results


def unit_label(level, row):
    if row == "between":
        return "between units"
    if row == ():
        return f"{level.name}, own logic"
    return ".".join(row)


def unit_order(level):
    order = []
    for instance, module in level.hierarchy[level.name].items():
        order.append((instance,))
        for child, child_module in level.hierarchy[module].items():
            if instance in level.expand and child_module not in level.fold:
                order.append((instance, child))
    return order + [(), "between"]


def synthesis_table(level):
    cells = defaultdict(int)
    registers = defaultdict(int)
    for cell_type, instance, _ in level.synth_cells:
        row = level.synth_units[instance]
        cells[row] += 1
        registers[row] += level.library[cell_type]["flop"]
    rows = []
    for row in unit_order(level):
        if row in cells:
            kind = "macro" if len(row) == 1 and cells[row] == 1 and not registers[row] and \
                level.library[next(c for c, i, _ in level.synth_cells if level.synth_units[i] == row)]["macro"] else ""
            rows.append([unit_label(level, row) + (" (macro)" if kind else ""), count(cells[row]), count(registers[row])])
    total = sum(cells.values())
    standard = sum(1 for cell_type, _, _ in level.synth_cells if not level.library[cell_type]["macro"])
    rows.append(["standard cells", count(standard), count(sum(registers.values()))])
    rows.append(["all cells", count(total), count(sum(registers.values()))])
    expected = int(level.synth_results["cells"])
    if total != expected:
        raise SystemExit(f"{level.name}: {total} synthesized cells counted, synthesis reports {expected}")
    return table(["unit", "cells", "registers"], rows)


# Routed layout

def read_def(level):
    components = {}
    nets = []
    section = None
    connections = None
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(level.def_path) as file:
        for line in file:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                if connections is not None:
                    nets.append(connections)
                    connections = None
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                parts = stripped.split()
                components[plain(parts[1])] = parts[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    if connections is not None:
                        nets.append(connections)
                    connections = []
                    stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
                    reading = True
                if connections is None or not reading:
                    continue
                head, plus, _ = stripped.partition("+")
                head = head.partition(";")[0]
                connections += [(plain(a), plain(b)) for a, b in pair.findall(head)]
                if plus or ";" in stripped:
                    reading = False
    level.components = components
    level.nets = nets
    progress(f"{level.name}: {len(components)} components, {len(nets)} nets in {level.def_path.name}")


def kind_of(name, master, library):
    short = master.split("__")[-1]
    if master.startswith("sky130_sram") or master == PARTITION:
        return "macro"
    if short.startswith("fill"):
        return "fill"
    if short.startswith("tapvpwrvgnd"):
        return "tap"
    if short.startswith("decap"):
        return "decap"
    if short.startswith("diode"):
        return "antenna"
    if name.startswith("spare_"):
        return "spare"
    if re.search(r"__(sdlclkp|dlclkp)_", master):
        return "gate"
    if CLOCK_NAMES.match(name):
        return "clock"
    if library.get(master, {}).get("flop"):
        return "register"
    if name.startswith("scan_enable_"):
        return "scan"
    if name.startswith("hold") or DELAY_MASTERS.search(master):
        return "hold"
    if REPAIR_NAMES.match(name):
        return "repair"
    if re.match(r"^remap\d+$", name):
        return "remap"
    if name.startswith("eco_"):
        return "eco"
    return "logic"


def placed_units(level):
    library = level.library
    names = list(level.components)
    index = {name: number for number, name in enumerate(names)}

    # Fix every cell that synthesis named or that carries a path
    fixed = []
    for name in names:
        master = level.components[name]
        if name in level.synth_units:
            fixed.append(level.synth_units[name])
        elif name.startswith("spare_"):
            fixed.append(("spares",))
        elif "." in name and not name.startswith("clkbuf"):
            fixed.append(level.row_of(unit_cells.instance_path(name.split(".")[:-1], level.name, level.hierarchy)))
        elif kind_of(name, master, library) in ("fill", "tap", "decap", "antenna"):
            fixed.append(("physical",))
        else:
            fixed.append(None)

    # Join the inserted cells to their neighbours by the routed nets
    fanout = [[] for _ in names]
    fanin = [[] for _ in names]
    for connections in level.nets:
        drivers = []
        sinks = []
        port = False
        for component, pin in connections:
            if component == "PIN":
                port = True
                continue
            pins = library.get(level.components.get(component), {}).get("pins", {})
            direction = pins.get(pin, pins.get(re.sub(r"\[\d+\]$", "", pin)))
            if direction == "output":
                drivers.append(index[component])
            elif direction is not None:
                sinks.append(index[component])
        for driver in drivers:
            fanout[driver] += sinks
            if port:
                fanout[driver].append(None)
        for sink in sinks:
            fanin[sink] += drivers
            if port and not drivers:
                fanin[sink].append(None)
    forward = unit_cells.reach(names, fanout, fixed)
    backward = unit_cells.reach(names, fanin, fixed)
    units = {}
    for number, name in enumerate(names):
        row = fixed[number]
        if row is None:
            ahead = forward[number] - {("physical",)}
            behind = backward[number] - {("physical",)}
            if len(ahead) == 1:
                row = next(iter(ahead))
            elif len(behind) == 1:
                row = next(iter(behind))
            else:
                row = "between"
        units[name] = row
    level.placed_units = units
    level.fanin = fanin
    level.names = names
    level.index = index


def placement_table(levels, figures):
    counts = {}
    for level in levels:
        counts[level.name] = defaultdict(int)
        for name, master in level.components.items():
            counts[level.name][kind_of(name, master, level.library)] += 1
    rows = []
    for kind, label in KINDS:
        rows.append([label] + [count(counts[level.name][kind]) for level in levels])
    totals = []
    for level in levels:
        counted = sum(value for kind, value in counts[level.name].items() if kind not in PHYSICAL + ("macro",))
        totals.append(counted)
        reported = figures[level.name]["placed_cells"]
        note = "agrees" if counted == reported else "DIFFERS"
        progress(f"{level.name}: {counted} placed cells counted, sign-off reports {reported} ({note})")
    rows.append(["placed cells (sign-off's count)"] + [count(value) for value in totals])
    rows.append(["all components of the DEF"] + [count(len(level.components)) for level in levels])
    return table(["kind"] + [level.name for level in levels], rows), counts


def placement_by_unit(level):
    counts = defaultdict(lambda: defaultdict(int))
    for name, master in level.components.items():
        kind = kind_of(name, master, level.library)
        if kind in PHYSICAL or kind == "macro":
            continue
        counts[level.placed_units[name]][kind] += 1
    columns = ["logic", "remap", "eco", "scan", "register", "repair", "hold", "clock", "gate", "spare", "antenna"]
    columns = [kind for kind in columns if any(counts[row][kind] for row in counts)]
    rows = []
    for row in unit_order(level) + [("spares",)]:
        if row in counts:
            rows.append([unit_label(level, row)] + [count(counts[row][kind]) for kind in columns]
                        + [count(sum(counts[row].values()))])
    rows.append(["total"] + [count(sum(counts[row][kind] for row in counts)) for kind in columns]
                + [count(sum(sum(value.values()) for value in counts.values()))])
    return table(["unit"] + columns + ["placed"], rows)


# Power

def read_power(level):
    groups = defaultdict(set)
    for line in (level.signoff_dir / "power" / "clocks.log").read_text().splitlines():
        parts = line.split()
        if parts and parts[0] == "GROUP":
            groups[parts[2]].add(parts[1])
    power = {}
    with open(level.signoff_dir / "power" / "instances.tsv") as file:
        next(file)
        for line in file:
            instance, cell, _, _, _, total = line.rstrip("\n").split("\t")
            power[instance] = (cell, float(total) * 1e3)
    level.groups = groups
    level.power = power
    level.figures = json.loads((level.signoff_dir / "report.json").read_text())["figures"]


def power_kind(level, instance, cell):
    # Sign-off takes macros first, then cells that drive a clock, then registers.
    if cell.startswith("sky130_sram") or cell == PARTITION:
        return "macro"
    if "clock" in level.groups.get(instance, ()):
        return "clock"
    if "sequential" in level.groups.get(instance, ()):
        return "sequential"
    return "combinational"


def power_tables(level, macro_mw, partition_mw):
    columns = ["clock", "sequential", "combinational", "macro"]
    sums = defaultdict(lambda: defaultdict(float))
    missing = 0
    for instance, (cell, value) in level.power.items():
        row = level.placed_units.get(instance)
        if row is None:
            missing += 1
            row = "between"
        kind = power_kind(level, instance, cell)
        sums[row][kind] += value
        if cell in macro_mw:
            sums[row]["macro"] += macro_mw[cell]
        if cell == PARTITION:
            sums[row]["macro"] += partition_mw
    if missing:
        progress(f"{level.name}: {missing} instances of the power table are not in the DEF")
    rows = []
    for row in unit_order(level) + [("spares",), ("physical",)]:
        if row in sums:
            values = [sums[row][kind] for kind in columns]
            rows.append([unit_label(level, row) if row != ("physical",) else "antenna, fill, tap"]
                        + [milliwatts(value) for value in values] + [milliwatts(sum(values))])
    totals = [sum(sums[row][kind] for row in sums) for kind in columns]
    rows.append(["total"] + [milliwatts(value) for value in totals] + [milliwatts(sum(totals))])
    reported = [level.figures[f"{kind}_power_mw"] for kind in columns] + [level.figures["power_mw"]]
    rows.append(["report.json"] + [milliwatts(value) for value in reported])
    for kind, mine, theirs in zip(columns + ["total"], totals + [sum(totals)], reported):
        if abs(mine - theirs) > 1e-6:
            progress(f"{level.name}: {kind} power {mine:.6f} mW against {theirs:.6f} mW in report.json")
    level.power_sums = sums
    return table(["unit", "clock", "sequential", "combinational", "macro", "total, mW"], rows)


def power_by_placed_kind(level):
    sums = defaultdict(float)
    cells = defaultdict(int)
    for instance, (cell, value) in level.power.items():
        if cell.startswith("sky130_sram") or cell == PARTITION:
            continue
        kind = kind_of(instance, cell, level.library)
        sums[kind] += value
        cells[kind] += 1
    rows = [[label, count(cells[kind]), milliwatts(sums[kind])] for kind, label in KINDS if cells[kind]]
    rows.append(["all standard cells", count(sum(cells.values())), milliwatts(sum(sums.values()))])
    return table(["kind", "cells", "power, mW"], rows)


def macro_table(level, macro_mw):
    rows = []
    for instance, (cell, value) in sorted(level.power.items()):
        if cell.startswith("sky130_sram"):
            extra = macro_mw.get(cell, 0.0)
            rows.append([instance, cell.replace("sky130_sram_1kbyte_1rw1r_", ""), milliwatts(value),
                         milliwatts(extra), milliwatts(value + extra)])
    total = sum(float(row[4]) for row in rows)
    rows.append(["SRAMs", "", "", "", milliwatts(total)])
    return table(["instance", "macro", "Liberty, mW", "macro_mw", "total, mW"], rows)


# Groups of instances

def group_of(level, instance, cell):
    kind = kind_of(instance, cell, level.library)
    row = level.placed_units.get(instance, "between")
    unit = unit_label(level, row) if row not in (("spares",), ("physical",)) else row[0]
    if kind == "macro":
        return instance
    if kind == "register":
        return f"{register_group(instance)} registers"
    if kind == "gate":
        return f"{instance} (clock gate)"
    if kind == "clock":
        return f"clock tree of {unit}"
    if kind in ("logic", "remap", "eco"):
        return f"logic of {unit}"
    return f"{dict(KINDS)[kind]} of {unit}"


def register_group(instance):
    name = re.sub(r"\$_.*$", "", instance)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def top_groups(level, limit):
    sums = defaultdict(float)
    cells = defaultdict(int)
    for instance, (cell, value) in level.power.items():
        if cell == PARTITION:
            continue
        group = group_of(level, instance, cell)
        sums[group] += value
        cells[group] += 1
    ranked = sorted(sums, key=sums.get, reverse=True)[:limit]
    rows = [[group, count(cells[group]), milliwatts(sums[group])] for group in ranked]
    return table(["instance or group", "cells", "power, mW"], rows)


def register_clock_table(level, limit):
    # Walk each register's clock back through the tree to a gate or the root
    components = level.components
    clock_cells = {name for name in components
                   if kind_of(name, components[name], level.library) in ("clock", "gate")}
    chains = {}
    for name, master in components.items():
        if kind_of(name, master, level.library) != "register":
            continue
        chain = []
        node = level.index[name]
        seen = set()
        while True:
            drivers = [driver for driver in level.fanin[node]
                       if driver is not None and level.names[driver] in clock_cells and driver not in seen]
            if not drivers:
                break
            node = drivers[0]
            seen.add(node)
            chain.append(level.names[node])
        chains[name] = chain

    # Share each clock cell's power over the registers below it
    below = defaultdict(int)
    for chain in chains.values():
        for cell in chain:
            below[cell] += 1
    groups = defaultdict(lambda: {"registers": 0, "own": 0.0, "tree": 0.0, "gates": set()})
    for name, chain in chains.items():
        group = groups[register_group(name)]
        group["registers"] += 1
        group["own"] += level.power.get(name, ("", 0.0))[1]
        for cell in chain:
            group["tree"] += level.power.get(cell, ("", 0.0))[1] / below[cell]
        gates = [cell.rsplit(".u_cell", 1)[0] for cell in chain
                 if kind_of(cell, components[cell], level.library) == "gate"]
        group["gates"].add(gates[0] if gates else "none")
    ranked = sorted(groups, key=lambda key: groups[key]["own"] + groups[key]["tree"], reverse=True)
    rows = []
    for key in ranked[:limit]:
        group = groups[key]
        rows.append([key, count(group["registers"]), ", ".join(sorted(group["gates"])),
                     milliwatts(group["own"]), milliwatts(group["tree"]),
                     milliwatts(group["own"] + group["tree"])])
    gated = sum(group["registers"] for group in groups.values() if group["gates"] != {"none"})
    total = sum(group["registers"] for group in groups.values())
    progress(f"{level.name}: {gated} of {total} registers sit behind a clock gate")
    summary = table(["registers", "count", "own power, mW", "clock tree share, mW"], [
        ["behind a clock gate", count(gated),
         milliwatts(sum(g["own"] for g in groups.values() if g["gates"] != {"none"})),
         milliwatts(sum(g["tree"] for g in groups.values() if g["gates"] != {"none"}))],
        ["clocked every cycle", count(total - gated),
         milliwatts(sum(g["own"] for g in groups.values() if g["gates"] == {"none"})),
         milliwatts(sum(g["tree"] for g in groups.values() if g["gates"] == {"none"}))],
    ])
    return table(["register group", "registers", "clock gate", "own, mW", "tree share, mW", "total, mW"], rows), summary


def main():
    arguments = argparse.ArgumentParser(description="Tables of the recovery baseline from a release run.")
    arguments.add_argument("root", type=Path, help="checkout of the release build tree, with its build/")
    arguments.add_argument("--run", default="release_1_2_repeat")
    arguments.add_argument("--commit", default="7c993f2")
    arguments.add_argument("--top-signoff", default="build/signoff/oshakati_tf_1_2")
    arguments.add_argument("--top-synth", default="build/release_1_2/synth")
    arguments.add_argument("--top-def", default="build/oshakati_tf/results/sky130hd/oshakati_tf/release_1_2/6_final.def")
    arguments.add_argument("--limits", default="signoff/oshakati_tf.limits.toml")
    arguments.add_argument("--top-groups", type=int, default=15)
    options = arguments.parse_args()
    root = options.root.resolve()

    partition = Level(root, PARTITION, "build/seg_finder/synth",
                      "build/seg_finder/results/sky130hd/seg_finder/base/6_final.def",
                      "build/signoff/seg_finder", [], [], True)
    top = Level(root, TOP, options.top_synth, options.top_def, options.top_signoff,
                ["u_zone_path"], ["clock_gate"], False)
    levels = [partition, top]
    macro_mw = tomllib.loads((root / options.limits).read_text()).get("power", {}).get("macro_mw", {})

    # Read every source of both levels
    for level in levels:
        read_synthesis(level)
        read_def(level)
        placed_units(level)
        read_power(level)
    figures = {level.name: level.figures for level in levels}
    partition_mw = partition.figures["power_mw"]

    out = []
    out.append(f"Generated by scripts/baseline_tables.py from run {options.run} (commit {options.commit}).\n")
    for level in levels:
        out.append(section(f"Cells by unit at synthesis, {level.name}", synthesis_table(level)))
    placement, counts = placement_table(levels, figures)
    out.append(section("Placed cells by kind", placement))
    for level in levels:
        out.append(section(f"Placed cells by unit and kind, {level.name}", placement_by_unit(level)))
    for level in levels:
        out.append(section(f"Power by unit and kind, {level.name}", power_tables(level, macro_mw, partition_mw)))
        out.append(section(f"Power by placed kind, {level.name}", power_by_placed_kind(level)))
    out.append(section("SRAM power", macro_table(top, macro_mw)))
    for level in levels:
        out.append(section(f"Largest groups by power, {level.name}", top_groups(level, options.top_groups)))
        registers, summary = register_clock_table(level, options.top_groups)
        out.append(section(f"Register groups and clock power, {level.name}", registers, summary))

    # Derive the targets
    standard_mw = 4 * partition_mw + top.figures["power_mw"] - top.figures["macro_power_mw"]
    spares = counts[TOP]["spare"]
    top_cells = top.figures["placed_cells"] - spares
    partition_cells = partition.figures["placed_cells"] - counts[PARTITION]["spare"]
    rows = [
        ["placed standard cells, seg_finder, spares out", count(partition_cells), count(int(partition_cells * 0.9))],
        ["placed standard cells, oshakati_tf, spares out", count(top_cells), count(int(top_cells * 0.9))],
        ["standard-cell power of both levels, mW", f"{standard_mw:.2f}", f"{standard_mw * 0.9:.2f}"],
    ]
    out.append(section("Targets", table(['figure', options.run, 'release 2.0 at most'], rows)))
    print("\n".join(out))
    progress("done")


if __name__ == "__main__":
    main()
