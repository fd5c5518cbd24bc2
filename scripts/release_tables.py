#!/usr/bin/env python3
# Release tables of two runs

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import baseline_tables as base  # noqa: E402
import unit_cells  # noqa: E402
from baseline_tables import PARTITION, TOP, KINDS, PHYSICAL, count, milliwatts, section, table  # noqa: E402
from recovery_tables import change, kind_counts, percent, power_sums  # noqa: E402


MODES = {"func": "function mode", "shift": "scan shift mode"}
CORNERS = ("slow", "typ", "fast")
FLAT_KINDS = (("into", "into"), ("out_of", "out of"), ("inside", "inside"))
WORST = 5

# Sign-off's corner and report of each side, and flat timing's corner
SIGNOFF_CORNER = {"max": "ss_100C_1v60", "min": "ff_n40C_1v95"}
SIGNOFF_REPORT = {"max": "setup.rpt", "min": "hold.rpt"}
FLAT_CORNER = {"max": "slow", "min": "fast"}
SIDE_NAME = {"max": "setup", "min": "hold"}

BUDGET_COLUMNS = ["mode", "group", "direction", "side", "paths", "budget_ns", "seen_ns", "worst_instance",
                  "worst_port", "worst_corner", "margin_ns", "margin_slow_ns", "margin_typ_ns", "margin_fast_ns",
                  "timed_pins", "untimed_pins", "open_pins", "result"]
FLAT_COLUMNS = ["mode", "corner", "instance", "paths", "setup_ns", "hold_ns", "budget_max_ns", "budget_min_ns"]
PATH_COLUMNS = ["mode", "corner", "side", "rank", "group", "check", "startpoint", "start_cell", "endpoint",
                "end_cell", "slack_ns", "launch_edge", "launch_edge_ns", "launch_latency_ns", "input_delay_ns",
                "data_path_ns", "stages", "largest_stage_pin", "largest_stage_cell", "largest_stage_ns",
                "capture_edge", "capture_edge_ns", "capture_latency_ns", "output_delay_ns", "check_time_ns",
                "uncertainty_ns", "crpr_ns", "data_arrival_ns", "data_required_ns"]
PATH_NUMBERS = ["slack_ns", "launch_edge_ns", "launch_latency_ns", "input_delay_ns", "data_path_ns",
                "largest_stage_ns", "capture_edge_ns", "capture_latency_ns", "output_delay_ns", "check_time_ns",
                "uncertainty_ns", "crpr_ns", "data_arrival_ns", "data_required_ns"]
NUMBER = re.compile(r"-?\d+(\.\d+)?")


def progress(message):
    print(f"Release tables: {message}", file=sys.stderr)


def fail(message):
    raise SystemExit(f"Release tables: {message}")


def need(path):
    if not path.is_file():
        fail(f"no file {path}")
    return path


def number(text, where, blank=False):
    if blank and text in ("", "-"):
        return None
    if not NUMBER.fullmatch(text):
        fail(f"{where}: {text!r} is not a number")
    return float(text)


def figure(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def literal(name):
    return f"``{name}``"


def short(cell):
    return cell.split("__")[-1]


class Release:
    def __init__(self, label, run, root, checks, partition_signoff):
        self.label = label
        self.run = run
        self.root = root.resolve()
        self.checks = checks.resolve()
        self.signoff = {TOP: self.root / "signoff" / TOP,
                        PARTITION: (partition_signoff or self.root / "signoff" / PARTITION).resolve()}


def read_csv(path, columns):
    with open(need(path), newline="") as file:
        lines = list(csv.reader(file))
    if not lines or lines[0] != columns:
        fail(f"{path}: the header is not {','.join(columns)}")
    rows = []
    for line_number, fields in enumerate(lines[1:], 2):
        if len(fields) != len(columns):
            fail(f"{path}, line {line_number}: {len(fields)} fields where {len(columns)} are expected")
        rows.append((f"{path}, line {line_number}", dict(zip(columns, fields))))
    return rows


# Port budgets

def read_budgets(release, mode):
    path = release.checks / f"port_budgets_summary_{mode}.csv"
    rows = {}
    for where, row in read_csv(path, BUDGET_COLUMNS):
        if row["mode"] != mode or row["side"] not in ("max", "min") or row["paths"] not in ("timed", "none") \
                or row["direction"] not in ("input", "output") or row["result"] not in ("pass", "fail"):
            fail(f"{where}: the row does not read: {','.join(row.values())}")
        number(row["budget_ns"], where)
        row["seen"] = number(row["seen_ns"], where, blank=True)
        row["margin"] = number(row["margin_ns"], where, blank=True)
        for corner in CORNERS:
            number(row[f"margin_{corner}_ns"], where, blank=True)
        for column in ("timed_pins", "untimed_pins", "open_pins"):
            if not row[column].isdigit():
                fail(f"{where}: {column} {row[column]!r} is not a count")
        if (row["seen"] is None) != (row["margin"] is None) or \
                (row["seen"] is not None and not (row["worst_instance"] and row["worst_port"]
                                                  and row["worst_corner"] in CORNERS)):
            fail(f"{where}: the worst pin is incomplete: {','.join(row.values())}")
        key = (row["group"], row["side"])
        if key in rows:
            fail(f"{where}: group {row['group']} {row['side']} appears twice")
        rows[key] = row
    progress(f"{release.label}: {len(rows)} port budget rows of mode {mode} from {path}")
    return rows


def budget_cells(row):
    if row is None:
        return ["no row", "-", "-", "-"]
    if row["paths"] == "none":
        return ["-", f"no timed path ({row['untimed_pins']} pins)", "-", "-"]
    if row["seen"] is None:
        return ["-", "no path seen", "-", row["result"]]
    margin = figure(row["margin"]) + (" (fail)" if row["result"] == "fail" else "")
    return [figure(row["seen"]), literal(f"{row['worst_instance']}/{row['worst_port']}"), row["worst_corner"], margin]


def budget_table(releases, mode):
    before, after = (read_budgets(release, mode) for release in releases)
    keys = list(before) + [key for key in after if key not in before]
    rows = []
    for key in keys:
        budgets = []
        for row in (before.get(key), after.get(key)):
            if row is not None and row["budget_ns"] not in budgets:
                budgets.append(row["budget_ns"])
        rows.append(list(key) + [" / ".join(budgets)] + budget_cells(before.get(key)) + budget_cells(after.get(key)))
    header = ["group", "side", "budget, ns"]
    for release in releases:
        header += [f"{release.label} seen, ns", f"{release.label} worst pin", "corner", "margin, ns"]
    return table(header, rows, left=2)


# Flat slack of each instance

def read_flat(release, mode):
    path = release.checks / f"flat_timing_{mode}.csv"
    slacks = {}
    for where, row in read_csv(path, FLAT_COLUMNS):
        if row["mode"] != mode or row["corner"] not in CORNERS or not row["instance"] or not row["paths"]:
            fail(f"{where}: the row does not read: {','.join(row.values())}")
        setup = number(row["setup_ns"], where, blank=True)
        hold = number(row["hold_ns"], where, blank=True)
        number(row["budget_max_ns"], where, blank=True)
        number(row["budget_min_ns"], where, blank=True)
        key = (row["corner"], row["instance"], row["paths"])
        if key in slacks:
            fail(f"{where}: {row['instance']} {row['paths']} at {row['corner']} appears twice")
        slacks[key] = {"max": setup, "min": hold}
    instances = sorted({instance for _, instance, _ in slacks if instance != "all"})
    progress(f"{release.label}: flat timing of mode {mode} for {', '.join(instances)} from {path}")
    return slacks, instances


def flat_slack(slacks, release, mode, corner, instance, paths, side):
    key = (corner, instance, paths)
    if key not in slacks:
        fail(f"{release.label}: flat_timing_{mode}.csv has no row for {instance} {paths} at {corner}")
    return figure(slacks[key][side])


def flat_tables(releases, mode):
    readings = [read_flat(release, mode) for release in releases]
    instances = readings[0][1]
    if readings[1][1] != instances:
        fail(f"the instances of flat timing in mode {mode} differ: {instances} and {readings[1][1]}")

    whole = []
    for corner in CORNERS:
        row = [corner]
        for side in ("max", "min"):
            row += [flat_slack(slacks, release, mode, corner, "all", "all", side)
                    for release, (slacks, _) in zip(releases, readings)]
        whole.append(row)
    header = ["corner"] + [f"{release.label} {name}, ns" for name in ("setup", "hold") for release in releases]
    tables = [table(header, whole)]

    for side in ("max", "min"):
        rows = []
        for corner in CORNERS:
            for instance in instances:
                row = [instance, corner]
                for paths, _ in FLAT_KINDS:
                    row += [flat_slack(slacks, release, mode, corner, instance, paths, side)
                            for release, (slacks, _) in zip(releases, readings)]
                rows.append(row)
        header = ["instance", "corner"] + [f"{name} {release.label}" for _, name in FLAT_KINDS for release in releases]
        tables.append(table(header, rows, left=2))
    return tables


# Placed cells and power of the top

def read_library(release, synth_dir):
    record = json.loads(need(synth_dir / "run.json").read_text())
    paths = []
    for item in record["inputs"]:
        if item["role"] != "liberty":
            continue
        # Synthesis names a file of the build tree from the checkout, so build/ is the root here.
        path = Path(item["path"])
        if not path.is_absolute():
            path = release.root.joinpath(*path.parts[1:]) if path.parts[0] == "build" else release.root / path
        paths.append(need(path))
    if not paths:
        fail(f"{synth_dir / 'run.json'} names no Liberty file")
    library = {}
    unit_cells.read_liberty(paths[0], library, False)
    for path in paths[1:]:
        unit_cells.read_liberty(path, library, True)
    return library


def read_top(release):
    level = base.Level(release.root, TOP, f"{TOP}/synth", f"{TOP}/results/sky130hd/{TOP}/base/6_final.def",
                       f"signoff/{TOP}", [], [], False)
    for path in (level.def_path, level.signoff_dir / "report.json", level.signoff_dir / "power" / "clocks.log",
                 level.signoff_dir / "power" / "instances.tsv"):
        need(path)
    level.library = read_library(release, level.synth_dir)
    base.read_def(level)
    base.read_power(level)
    counts = kind_counts(level)
    counted = sum(value for kind, value in counts.items() if kind not in PHYSICAL + ("macro",))
    reported = level.figures["placed_cells"]
    progress(f"{release.label}: {counted} placed cells counted, sign-off reports {reported} "
             f"({'agrees' if counted == reported else 'DIFFERS'})")
    return level


def cells_table(releases, levels):
    counts = [kind_counts(level) for level in levels]
    rows = []
    for kind, label in KINDS:
        if kind in PHYSICAL or kind == "macro":
            continue
        before, after = counts[0][kind], counts[1][kind]
        rows.append([label, count(before), count(after), change(before, after)])
    before, after = (level.figures["placed_cells"] for level in levels)
    rows.append(["placed cells (sign-off's count)", count(before), count(after), change(before, after)])
    before, after = (level.figures["placed_cells"] - tally["spare"] for level, tally in zip(levels, counts))
    rows.append(["placed cells, spares taken out", count(before), count(after),
                 f"{change(before, after)} ({percent(before, after)})"])
    return table(["kind"] + [release.label for release in releases] + ["change"], rows)


def cell_order(cell):
    match = re.fullmatch(r"(.*)_(\d+)", cell)
    return (match.group(1), int(match.group(2))) if match else (cell, 0)


def clock_cells_table(releases, levels):
    tallies = []
    for release, level in zip(releases, levels):
        cells = defaultdict(int)
        power = defaultdict(float)
        missing = 0
        for name, master in level.components.items():
            if base.kind_of(name, master, level.library) != "clock":
                continue
            cells[short(master)] += 1
            if name not in level.power:
                missing += 1
            power[short(master)] += level.power.get(name, ("", 0.0))[1]
        if missing:
            fail(f"{release.label}: {missing} clock tree cells have no row in sign-off's power table")
        tallies.append((cells, power))
    rows = []
    for cell in sorted(set(tallies[0][0]) | set(tallies[1][0]), key=cell_order):
        row = [cell]
        for cells, power in tallies:
            row += [count(cells[cell]), milliwatts(power[cell])]
        rows.append(row)
    row = ["all clock tree cells"]
    for cells, power in tallies:
        row += [count(sum(cells.values())), milliwatts(sum(power.values()))]
    rows.append(row)
    header = ["cell"] + [f"{release.label} {name}" for release in releases for name in ("cells", "mW")]
    return table(header, rows)


def power_table(releases, levels):
    sums = [power_sums(level) for level in levels]
    rows = []
    for kind in ("clock", "sequential", "combinational"):
        before, after = (tally[kind] for tally in sums)
        rows.append([kind, milliwatts(before), milliwatts(after), change(before, after, 3)])
    before, after = (level.figures["power_mw"] - level.figures["macro_power_mw"] for level in levels)
    rows.append(["standard cells", milliwatts(before), milliwatts(after),
                 f"{change(before, after, 3)} ({percent(before, after)})"])
    return table(["kind, mW"] + [release.label for release in releases] + ["change"], rows)


# Worst paths

def path_figures(lines, source):
    figures = {"group": "", "check": "", "launch_edge": "-", "launch_edge_ns": 0.0, "input_delay_ns": None,
               "capture_edge": "-", "capture_edge_ns": 0.0, "output_delay_ns": None, "check_time_ns": None,
               "uncertainty_ns": 0.0, "crpr_ns": 0.0}
    part = "header"
    start_name = ""
    pins = []
    clock_time = 0.0
    input_at = None
    launch_clock = None
    for line_number, line in lines:
        where = f"{source}, line {line_number}"
        words = line.split()
        if not words or re.fullmatch(r"-+", line.strip()) or words[-1] == "Description" or words[0] == "Corner:":
            continue

        # Read the header
        if part == "header":
            if words[0] == "Startpoint:":
                start_name = words[1]
            elif line.startswith("Path Group: "):
                figures["group"] = line[len("Path Group: "):].strip()
            elif line.strip() in ("Path Type: max", "Path Type: min"):
                figures["side"] = words[2]
                figures["check"] = SIDE_NAME[words[2]]
                part = "launch"
            elif words[0] != "Endpoint:" and not words[0].startswith("("):
                fail(f"{where}: unexpected line in a path's header: {line}")
            continue

        # Split the leading numbers from the description
        numbers = []
        while words and NUMBER.fullmatch(words[0]):
            numbers.append(float(words.pop(0)))
        edge = words.pop(0) if words and words[0] in ("^", "v") else ""
        cell = re.fullmatch(r"\((\S+)\)", words[1]) if len(words) == 2 else None

        # Keep a pin with its delay and time
        if edge and len(numbers) >= 2 and (len(words) == 1 or cell):
            if part == "launch":
                pins.append((numbers[-2], numbers[-1], words[0], cell.group(1) if cell else ""))
            elif part == "capture":
                clock_time = numbers[-1]
            continue
        if not numbers:
            fail(f"{where}: unexpected line in a path: {line}")
        delay = numbers[-2] if len(numbers) >= 2 else None
        time = numbers[-1]
        event = " ".join(words)

        # Read the clock edges, the external delays and the check
        clock_edge = re.fullmatch(r"clock \S+ \((rise|fall) edge\)", event)
        library = re.fullmatch(r"library (setup|hold|recovery|removal) time", event)
        if clock_edge and part in ("launch", "capture"):
            figures[f"{part}_edge"] = clock_edge.group(1)
            figures[f"{part}_edge_ns"] = time
            clock_time = time
        elif event in ("max_delay", "min_delay") and part == "capture":
            figures["check"] = event.replace("_", " ")
            figures["capture_edge_ns"] = time
            clock_time = time
        elif event in ("clock source latency", "clock network delay (propagated)", "clock network delay (ideal)"):
            clock_time = time
        elif event == "input external delay" and part == "launch" and delay is not None:
            figures["input_delay_ns"] = delay
            input_at = len(pins)
            launch_clock = time - delay
        elif event == "output external delay" and part == "capture" and delay is not None:
            figures["output_delay_ns"] = delay
        elif event == "clock uncertainty" and part == "capture" and delay is not None:
            figures["uncertainty_ns"] = delay
        elif event == "clock reconvergence pessimism" and part == "capture" and delay is not None:
            figures["crpr_ns"] = delay
        elif library and part == "capture" and delay is not None:
            if not figures["check"].endswith(" delay"):
                figures["check"] = library.group(1)
            figures["check_time_ns"] = delay
        elif event == "data arrival time" and part == "launch":
            figures["data_arrival_ns"] = time
            part = "capture"
            clock_time = 0.0
        elif event == "data required time" and part == "capture":
            figures["data_required_ns"] = time
            figures["capture_latency_ns"] = clock_time - figures["capture_edge_ns"]
            part = "summary"
        elif re.fullmatch(r"slack \((MET|VIOLATED)\)", event) and part == "summary":
            figures["slack_ns"] = time
            part = "done"
        elif part != "summary" or event not in ("data required time", "data arrival time"):
            fail(f"{where}: unexpected line in a path: {line}")
    if part != "done":
        fail(f"{source}, line {lines[0][0]}: the path ends before its slack")

    # Find where the data path starts
    # A register starts at the pin after its clock pin, an input port after its external delay.
    where = f"{source}, line {lines[0][0]}"
    if input_at is not None:
        first = input_at
    else:
        first = next((index for index, pin in enumerate(pins) if pin[2].rpartition("/")[0] == start_name), None)
        if first is None or first + 1 >= len(pins):
            fail(f"{where}: no pin of startpoint {start_name} in the path")
        launch_clock = pins[first][1]
        first += 1
    data = pins[first:]
    if not data:
        fail(f"{where}: the path has no data pin")

    # Sum the data path
    arrival = figures["data_arrival_ns"]
    if abs(arrival - data[-1][1]) > 0.0002:
        fail(f"{where}: data arrival {arrival} differs from the endpoint's time {data[-1][1]}")
    if figures["side"] == "max":
        slack = figures["data_required_ns"] - arrival
    else:
        slack = arrival - figures["data_required_ns"]
    if abs(slack - figures["slack_ns"]) > 0.0002:
        fail(f"{where}: slack {figures['slack_ns']} differs from required and arrival times ({slack:.4f})")
    largest = max(data, key=lambda pin: pin[0])
    figures.update({
        "startpoint": data[0][2], "start_cell": data[0][3], "endpoint": data[-1][2], "end_cell": data[-1][3],
        "launch_latency_ns": launch_clock - figures["launch_edge_ns"],
        "data_path_ns": arrival - launch_clock - (figures["input_delay_ns"] or 0.0),
        "stages": sum(1 for pin in data[:-1] if pin[3] != "in"),
        "largest_stage_ns": largest[0], "largest_stage_pin": largest[2], "largest_stage_cell": largest[3],
    })
    return figures


def read_report(path):
    paths = []
    lines = None
    for line_number, line in enumerate(need(path).read_text().splitlines(), 1):
        if line.startswith("Startpoint:"):
            if lines is not None:
                fail(f"{path}, line {lines[0][0]}: the path ends before its slack")
            lines = []
        if lines is None:
            if re.match(r"\[WARNING \S+\] ", line):
                progress(f"{path.name}, line {line_number}: {line}")
            elif line.strip():
                fail(f"{path}, line {line_number}: a line outside every path: {line}")
            continue
        lines.append((line_number, line))
        if re.search(r"\bslack \((MET|VIOLATED)\)$", line):
            paths.append(path_figures(lines, path))
            lines = None
    if lines is not None:
        fail(f"{path}: the report ends inside a path")
    return sorted(paths, key=lambda path: path["slack_ns"])


def signoff_paths(release, level, side):
    path = release.signoff[level] / "timing" / "func" / SIGNOFF_CORNER[side] / SIGNOFF_REPORT[side]
    paths = read_report(path)
    groups = sorted({path["group"] for path in paths})
    progress(f"{release.label}: {len(paths)} {SIDE_NAME[side]} paths of {level} in {', '.join(groups) or 'no group'} "
             f"from {path}")
    return paths[:WORST], len(paths)


def flat_paths(release, mode):
    path = release.checks / f"flat_paths_{mode}.csv"
    paths = {"max": [], "min": []}
    for where, row in read_csv(path, PATH_COLUMNS):
        if row["mode"] != mode or row["side"] not in FLAT_CORNER or row["corner"] != FLAT_CORNER[row["side"]] \
                or not row["rank"].isdigit() or not row["stages"].isdigit() \
                or row["launch_edge"] not in ("rise", "fall", "-") or row["capture_edge"] not in ("rise", "fall", "-") \
                or not (row["startpoint"] and row["endpoint"] and row["check"]):
            fail(f"{where}: the row does not read: {','.join(row.values())}")
        for column in PATH_NUMBERS:
            row[column] = number(row[column], where, blank=column in ("input_delay_ns", "output_delay_ns",
                                                                       "check_time_ns"))
        row["stages"] = int(row["stages"])
        if int(row["rank"]) != len(paths[row["side"]]) + 1:
            fail(f"{where}: rank {row['rank']} out of order")
        paths[row["side"]].append(row)
    progress(f"{release.label}: {len(paths['max'])} setup and {len(paths['min'])} hold paths of mode {mode} "
             f"from {path}")
    return paths


def stage_name(path):
    cell = short(path["largest_stage_cell"])
    if path["largest_stage_pin"] == path["endpoint"]:
        return "the wire into the endpoint"
    if path["largest_stage_pin"] == path["startpoint"]:
        return "the input port" if cell == "in" else f"{cell} clock to output"
    return cell


def limit(path):
    data = path["data_path_ns"]
    largest = path["largest_stage_ns"]
    stages = f"{path['stages']} stage{'' if path['stages'] == 1 else 's'}"
    launch_edge, capture_edge = path["launch_edge"], path["capture_edge"]
    if path["side"] == "max":
        if launch_edge != "-" and capture_edge != "-" and launch_edge != capture_edge:
            what = "SRAM read" if path["start_cell"].startswith("sky130_sram") else "path"
            available = path["capture_edge_ns"] - path["launch_edge_ns"]
            return f"half-cycle {what} launched on the {launch_edge}ing edge, {available:.4f} ns to capture"
        if path["input_delay_ns"] is not None and path["input_delay_ns"] >= data:
            return f"input delay {path['input_delay_ns']:.3f} ns against {data:.3f} ns of data path"
        if path["output_delay_ns"] is not None and -path["output_delay_ns"] >= data:
            return f"output delay {-path['output_delay_ns']:.3f} ns against {data:.3f} ns of data path"
        skew = path["launch_latency_ns"] - path["capture_latency_ns"] - path["crpr_ns"]
        if skew > 0 and skew >= largest:
            return f"clock skew, capture clock {skew:.3f} ns ahead of launch"
        if largest >= 0.25 * data:
            return f"largest stage, {stage_name(path)} {largest:.3f} ns of {data:.3f} ns"
        return f"data path length, {stages} in {data:.3f} ns"
    skew = path["capture_latency_ns"] - path["launch_latency_ns"] + path["crpr_ns"]
    if skew > 0 and skew >= 0.5 * data:
        return f"clock skew, capture clock {skew:.3f} ns after launch"
    if path["input_delay_ns"] is not None:
        return (f"short data path from the port, input delay {path['input_delay_ns']:.3f} ns "
                f"and {stages} in {data:.3f} ns")
    return f"short data path, {stages} in {data:.3f} ns"


def paths_table(releases, chosen, side, source):
    rows = []
    for release, (paths, found) in zip(releases, chosen):
        for rank, path in enumerate(paths, 1):
            rows.append([release.label, str(rank), literal(path["startpoint"]), literal(path["endpoint"]),
                         path["check"], limit(path), figure(path["slack_ns"]), figure(path["launch_latency_ns"]),
                         figure(path["capture_latency_ns"]), figure(path["data_path_ns"])])
        if len(paths) < WORST:
            rows.append([release.label, "-", f"{source} gives {found} {SIDE_NAME[side]} paths, fewer than {WORST}",
                         "", "", "", "", "", "", ""])
    header = ["release", "rank", "startpoint", "endpoint", "check", "limited by", "slack, ns", "launch clock, ns",
              "capture clock, ns", "data path, ns"]
    return table(header, rows, left=6)


LIMIT_RULE = """\
Each path is limited by the first of these that holds. A setup path launched on the other edge of
the clock than the one that captures it has half a cycle. An input or output delay longer than the
data path limits it next. Clock skew, the launch clock's latency beyond the capture clock's less the
common path pessimism, limits it when it is at least the largest stage, and a stage that takes a
quarter of the data path or more limits it after that. Otherwise the length of the data path does.
A hold path is limited by clock skew when the capture clock is later than the launch clock, after
the common path pessimism, by at least half its data path, and otherwise by its short data path.
The launch and capture columns give each clock's latency from its edge, and the data path runs from
the launching clock pin (or the input port) to the endpoint."""


def main():
    arguments = argparse.ArgumentParser(description="Tables of one release against the one before it.")
    arguments.add_argument("before", type=Path, help="build folder of the earlier release")
    arguments.add_argument("after", type=Path, help="build folder of the later release")
    arguments.add_argument("--before-checks", type=Path, required=True, help="check outputs of the earlier release")
    arguments.add_argument("--after-checks", type=Path, required=True, help="check outputs of the later release")
    arguments.add_argument("--before-run", required=True)
    arguments.add_argument("--after-run", required=True)
    arguments.add_argument("--before-label", default="2.0")
    arguments.add_argument("--after-label", default="2.1")
    arguments.add_argument("--before-partition-signoff", type=Path,
                           help="sign-off folder of the earlier release's partition, if not under its build folder")
    arguments.add_argument("--after-partition-signoff", type=Path,
                           help="sign-off folder of the later release's partition, if not under its build folder")
    arguments.add_argument("-o", "--output", type=Path)
    options = arguments.parse_args()

    # Report the shared readers' progress under this script's name
    base.progress = progress
    releases = [
        Release(options.before_label, options.before_run, options.before, options.before_checks,
                options.before_partition_signoff),
        Release(options.after_label, options.after_run, options.after, options.after_checks,
                options.after_partition_signoff),
    ]
    labels = " and ".join(f"{release.run} ({release.label})" for release in releases)
    out = [f"Generated by scripts/release_tables.py from runs {labels}.\n"]

    # Port budgets and flat slack
    for mode, name in MODES.items():
        out.append(section(f"Port budgets, {name}", budget_table(releases, mode)))
    for mode, name in MODES.items():
        whole, setup, hold = flat_tables(releases, mode)
        out.append(section(f"Flat slack of the whole design, {name}", whole))
        out.append(section(f"Flat setup slack by instance, {name}", setup))
        out.append(section(f"Flat hold slack by instance, {name}", hold))

    # Placed cells and power of the top
    levels = [read_top(release) for release in releases]
    out.append(section(f"Placed cells by kind, {TOP}", cells_table(releases, levels)))
    out.append(section(f"Clock tree cells by type, {TOP}", clock_cells_table(releases, levels)))
    out.append(section(f"Standard-cell power on the workload, {TOP}", power_table(releases, levels)))

    # Worst paths at sign-off and in flat timing
    out.append(section("Worst paths", LIMIT_RULE))
    for level in (PARTITION, TOP):
        for side in ("max", "min"):
            chosen = [signoff_paths(release, level, side) for release in releases]
            title = f"Worst {SIDE_NAME[side]} paths at sign-off, {level}, function mode at {SIGNOFF_CORNER[side]}"
            out.append(section(title, paths_table(releases, chosen, side, "the sign-off report")))
    for mode, name in MODES.items():
        readings = [flat_paths(release, mode) for release in releases]
        for side in ("max", "min"):
            chosen = [(paths[side], len(paths[side])) for paths in readings]
            title = f"Worst flat {SIDE_NAME[side]} paths, {name} at {FLAT_CORNER[side]}"
            out.append(section(title, paths_table(releases, chosen, side, "flat timing")))

    text = "\n".join(out)
    if options.output:
        options.output.write_text(text + "\n")
        progress(f"tables written to {options.output}")
    else:
        print(text)
    progress("done")


if __name__ == "__main__":
    main()
