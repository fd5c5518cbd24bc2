#!/usr/bin/env python3
# Recovery tables of release 2.0 against release 1.2

import argparse
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import baseline_tables as base  # noqa: E402
from baseline_tables import PARTITION, TOP, KINDS, PHYSICAL, count, milliwatts, section, table  # noqa: E402


def load(root, top_synth, top_def, top_signoff, partition_signoff):
    partition = base.Level(root, PARTITION, "build/seg_finder/synth",
                           "build/seg_finder/results/sky130hd/seg_finder/base/6_final.def",
                           partition_signoff, [], [], True)
    top = base.Level(root, TOP, top_synth, top_def, top_signoff, ["u_zone_path"], ["clock_gate"], False)
    for level in (partition, top):
        base.read_synthesis(level)
        base.read_def(level)
        base.placed_units(level)
        base.read_power(level)
    return partition, top


def kind_counts(level):
    counts = defaultdict(int)
    for name, master in level.components.items():
        counts[base.kind_of(name, master, level.library)] += 1
    return counts


def change(before, after, digits=None):
    delta = after - before
    if digits is None:
        return f"{delta:+,}"
    return f"{delta:+.{digits}f}"


def percent(before, after):
    return f"{100.0 * (after - before) / before:+.1f}%" if before else ""


def cells_by_kind(levels):
    rows = []
    counts = {key: kind_counts(level) for key, level in levels.items()}
    for kind, label in KINDS:
        if kind in PHYSICAL or kind == "macro":
            continue
        row = [label]
        for name in (PARTITION, TOP):
            before, after = counts[("1.2", name)][kind], counts[("2.0", name)][kind]
            row += [count(before), count(after), change(before, after)]
        rows.append(row)
    row = ["placed cells (sign-off's count)"]
    for name in (PARTITION, TOP):
        before = levels[("1.2", name)].figures["placed_cells"]
        after = levels[("2.0", name)].figures["placed_cells"]
        row += [count(before), count(after), change(before, after)]
    rows.append(row)
    row = ["placed cells, spares taken out"]
    for name in (PARTITION, TOP):
        before = levels[("1.2", name)].figures["placed_cells"] - counts[("1.2", name)]["spare"]
        after = levels[("2.0", name)].figures["placed_cells"] - counts[("2.0", name)]["spare"]
        row += [count(before), count(after), f"{change(before, after)} ({percent(before, after)})"]
    rows.append(row)
    header = ["kind", "seg_finder 1.2", "2.0", "change", "oshakati_tf 1.2", "2.0", "change"]
    return table(header, rows)


def power_sums(level):
    sums = defaultdict(float)
    for instance, (cell, value) in level.power.items():
        sums[base.power_kind(level, instance, cell)] += value
    return sums


def power_by_kind(levels):
    rows = []
    for kind in ("clock", "sequential", "combinational"):
        row = [kind]
        for name in (PARTITION, TOP):
            before = power_sums(levels[("1.2", name)])[kind]
            after = power_sums(levels[("2.0", name)])[kind]
            row += [milliwatts(before), milliwatts(after), change(before, after, 3)]
        rows.append(row)
    row = ["standard cells"]
    for name in (PARTITION, TOP):
        before = sum(power_sums(levels[("1.2", name)]).values()) if name == PARTITION else \
            levels[("1.2", name)].figures["power_mw"] - levels[("1.2", name)].figures["macro_power_mw"]
        after = sum(power_sums(levels[("2.0", name)]).values()) if name == PARTITION else \
            levels[("2.0", name)].figures["power_mw"] - levels[("2.0", name)].figures["macro_power_mw"]
        row += [milliwatts(before), milliwatts(after), change(before, after, 3)]
    rows.append(row)
    header = ["kind, mW", "seg_finder 1.2", "2.0", "change", "oshakati_tf 1.2", "2.0", "change"]
    return table(header, rows)


def unit_rows(level):
    cells = defaultdict(int)
    for name, master in level.components.items():
        kind = base.kind_of(name, master, level.library)
        if kind in PHYSICAL or kind == "macro":
            continue
        cells[base.unit_label(level, level.placed_units[name])] += 1
    power = defaultdict(float)
    for instance, (cell, value) in level.power.items():
        if cell.startswith("sky130_sram") or cell == PARTITION:
            continue
        row = level.placed_units.get(instance, "between")
        label = base.unit_label(level, row) if row not in (("physical",),) else "antenna, fill, tap"
        power[label] += value
    return cells, power


def by_unit(before, after):
    cells_before, power_before = unit_rows(before)
    cells_after, power_after = unit_rows(after)
    labels = [base.unit_label(after, row) for row in base.unit_order(after) + [("spares",)]]
    labels += [label for label in sorted(set(cells_before) | set(cells_after)) if label not in labels]
    rows = []
    for label in labels:
        if not any((cells_before.get(label), cells_after.get(label), power_before.get(label), power_after.get(label))):
            continue
        rows.append([label, count(cells_before.get(label, 0)), count(cells_after.get(label, 0)),
                     milliwatts(power_before.get(label, 0.0)), milliwatts(power_after.get(label, 0.0))])
    rows.append(["total", count(sum(cells_before.values())), count(sum(cells_after.values())),
                 milliwatts(sum(power_before.values())), milliwatts(sum(power_after.values()))])
    return table(["unit", "placed 1.2", "placed 2.0", "mW 1.2", "mW 2.0"], rows)


def synthesis_by_unit(before, after):
    def rows_of(level):
        cells = defaultdict(int)
        for cell_type, instance, _ in level.synth_cells:
            if not level.library[cell_type]["macro"]:
                cells[base.unit_label(level, level.synth_units[instance])] += 1
        return cells
    cells_before, cells_after = rows_of(before), rows_of(after)
    labels = [base.unit_label(after, row) for row in base.unit_order(after)]
    labels += [label for label in sorted(set(cells_before) | set(cells_after)) if label not in labels]
    rows = [[label, count(cells_before.get(label, 0)), count(cells_after.get(label, 0)),
             change(cells_before.get(label, 0), cells_after.get(label, 0))]
            for label in labels if cells_before.get(label) or cells_after.get(label)]
    rows.append(["standard cells", count(sum(cells_before.values())), count(sum(cells_after.values())),
                 change(sum(cells_before.values()), sum(cells_after.values()))])
    return table(["unit", "1.2", "2.0", "change"], rows)


def main():
    arguments = argparse.ArgumentParser(description="Tables of release 2.0 against release 1.2 from two sign-off runs.")
    arguments.add_argument("before", type=Path, help="1.2 build tree with its build/")
    arguments.add_argument("after", type=Path, help="2.0 build tree with its build/")
    arguments.add_argument("--before-run", default="release_1_2_repeat")
    arguments.add_argument("--after-run", required=True)
    options = arguments.parse_args()

    levels = {}
    partition, top = load(options.before.resolve(), "build/release_1_2/synth",
                          "build/oshakati_tf/results/sky130hd/oshakati_tf/release_1_2/6_final.def",
                          "build/signoff/oshakati_tf_1_2", "build/signoff/seg_finder")
    levels[("1.2", PARTITION)], levels[("1.2", TOP)] = partition, top
    partition, top = load(options.after.resolve(), "build/oshakati_tf/synth",
                          "build/oshakati_tf/results/sky130hd/oshakati_tf/base/6_final.def",
                          "build/signoff/oshakati_tf", "build/signoff/seg_finder")
    levels[("2.0", PARTITION)], levels[("2.0", TOP)] = partition, top

    out = [f"Generated by scripts/recovery_tables.py from runs {options.before_run} (1.2) and {options.after_run} (2.0).\n"]
    out.append(section("Placed cells by kind", cells_by_kind(levels)))
    out.append(section("Power by kind on the workload", power_by_kind(levels)))
    for name in (PARTITION, TOP):
        out.append(section(f"Cells by unit at synthesis, {name}", synthesis_by_unit(levels[("1.2", name)], levels[("2.0", name)])))
        out.append(section(f"Placed cells and power by unit, {name}", by_unit(levels[("1.2", name)], levels[("2.0", name)])))

    standard = {}
    for release in ("1.2", "2.0"):
        partition_mw = levels[(release, PARTITION)].figures["power_mw"]
        top_figures = levels[(release, TOP)].figures
        standard[release] = 4 * partition_mw + top_figures["power_mw"] - top_figures["macro_power_mw"]
    rows = [["standard-cell power of both levels, mW", f"{standard['1.2']:.3f}", f"{standard['2.0']:.3f}",
             percent(standard["1.2"], standard["2.0"])]]
    out.append(section("Standard-cell power", table(["figure", "1.2", "2.0", "change"], rows)))
    print("\n".join(out))
    base.progress("done")


if __name__ == "__main__":
    main()
