#!/usr/bin/env python3
"""Complete list of the registers whose logic differs between two synthesized netlists.

eqcheck, run on two netlists that differ, stops its proof at the first difference and then
sorts the remaining compare points in a diagnosis whose time share is fixed inside the tool:
no job key (budget_wall_s, budget_steps, search, threads) and no environment setting lengthens
it, so on a loaded machine part of the points stay undecided (diagnosis.undecided), and the
count changes from run to run. This driver makes the list complete and the same on every run:

  round 0   the job as make writes it: the points found to differ;
  round k   both netlists with the data inputs of every register found so far tied to 0,
            the same job again: exit 0 proves that no other point differs; exit 1 adds the
            points it finds and starts another round; anything else fails.

Only after a proof (exit 0) is differences.json written, in the report's own form
(exit_code 1, diagnosis.failing, failing_found, undecided 0), with the rounds beside it.
A failed run leaves no differences.json, so make never takes it for a result.
"""
import argparse
import json
import os
import shutil
import subprocess
import sys


def run_round(folder, job, base, changed, equiv):
    os.makedirs(os.path.join(folder, "in"), exist_ok=True)
    shutil.copy(base, os.path.join(folder, "in", "base.v"))
    shutil.copy(changed, os.path.join(folder, "in", "changed.v"))
    shutil.copy(job, os.path.join(folder, "job.yaml"))
    with open(os.path.join(folder, "run.log"), "w") as log:
        status = subprocess.call([equiv, "--config", "job.yaml"], cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    report_file = os.path.join(folder, "report.json")
    if not os.path.exists(report_file):
        sys.exit(f"DIFFERENCES FAIL: {folder}: no report (exit {status})")
    with open(report_file) as file:
        report = json.load(file)
    if report.get("exit_code") != status:
        sys.exit(f"DIFFERENCES FAIL: {folder}: report says exit {report.get('exit_code')}, the run {status}")
    return status, report


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--dir", required=True, help="folder with job.yaml and in/base.v, in/changed.v")
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--python", default=sys.executable)
    parser.add_argument("--cut", required=True, help="the script that ties register data inputs")
    parser.add_argument("--equiv", default="eqcheck")
    args = parser.parse_args()

    top = os.path.realpath(args.dir)
    job = os.path.join(top, "job.yaml")
    base = os.path.join(top, "in", "base.v")
    changed = os.path.join(top, "in", "changed.v")
    result = os.path.join(top, "differences.json")
    if os.path.exists(result):
        os.remove(result)

    failing = []
    seen = set()
    rounds = []
    cut_base, cut_changed = base, changed
    for number in range(args.rounds + 1):
        folder = os.path.join(top, f"round_{number}")
        shutil.rmtree(folder, ignore_errors=True)
        status, report = run_round(folder, job, cut_base, cut_changed, args.equiv)
        diagnosis = report.get("diagnosis") or {}
        new = [point for point in diagnosis.get("failing") or [] if point["candidate"] not in seen]
        rounds.append({"round": number, "exit": status, "failing_found": diagnosis.get("failing_found"),
                       "undecided": diagnosis.get("undecided"), "new": len(new),
                       "wall_s": (report.get("resources") or {}).get("wall_s")})
        print(f"round {number}: exit {status}, {diagnosis.get('failing_found')} differ, "
              f"{diagnosis.get('undecided')} undecided, {len(new)} new")
        if status == 0:
            if number == 0:
                sys.exit("DIFFERENCES FAIL: the netlists are equal, there is no change to list")
            break
        if status != 1:
            sys.exit(f"DIFFERENCES FAIL: round {number} ended with exit {status}, no answer")
        if not new:
            sys.exit(f"DIFFERENCES FAIL: round {number} differs at points already cut")
        for point in new:
            seen.add(point["candidate"])
            failing.append(point)
        # Tie every register found so far, in copies of both netlists
        registers = os.path.join(top, f"cut_{number + 1}.txt")
        with open(registers, "w") as file:
            for point in failing:
                cell, _, kind = point["candidate"].rpartition(":")
                golden_cell, _, golden_kind = point["golden"].rpartition(":")
                if kind != "data" or golden_kind != "data" or cell != golden_cell:
                    sys.exit(f"DIFFERENCES FAIL: {point['candidate']} is not a register data input in both netlists")
                file.write(cell + "\n")
        cut_base = os.path.join(top, f"cut_{number + 1}_base.v")
        cut_changed = os.path.join(top, f"cut_{number + 1}_changed.v")
        for source, target in ((base, cut_base), (changed, cut_changed)):
            subprocess.check_call([args.python, args.cut, source, "--registers", registers, "--out", target])
    else:
        sys.exit(f"DIFFERENCES FAIL: still differing after {args.rounds} rounds")

    output = {"exit_code": 1,
              "verdict": "NOT-EQUIVALENT",
              "diagnosis": {"failing": failing, "failing_found": len(failing), "undecided": 0},
              "proof": f"round {len(rounds) - 1}: the netlists with these {len(failing)} register inputs tied are equal (exit 0)",
              "rounds": rounds}
    with open(result + ".new", "w") as file:
        json.dump(output, file, indent=1)
    os.replace(result + ".new", result)
    print(f"DIFFERENCES PASS: {len(failing)} points differ, every other point proved equal")


if __name__ == "__main__":
    main()
