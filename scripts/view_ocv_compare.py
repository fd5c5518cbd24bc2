#!/usr/bin/env python3
# View against flat timing of the clock insertion case

import argparse
import re
import sys

LINE = re.compile(r"^(hold|setup|insertion) (input|output|clock) (-?\d+\.\d+)$")
CHECKS = [(check, side) for check in ("hold", "setup") for side in ("input", "output")]


def fail(message):
    print(f"VIEW OCV FAIL: {message}")
    sys.exit(1)


def read_report(path, needed):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"no report {path} ({error.strerror})")
    values = {}
    for line in lines:
        match = LINE.match(line)
        if not match:
            fail(f"line of {path} cannot be read: {line!r}")
        values[(match.group(1), match.group(2))] = float(match.group(3))
    missing = [f"{check} {side}" for check, side in needed if (check, side) not in values]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of the flat_CORNER.txt and view_CORNER.txt reports")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--optimism", type=float, default=0.001,
                        help="largest slack in ns by which the view may exceed flat timing")
    parser.add_argument("--pessimism", type=float, default=0.020,
                        help="largest slack in ns by which the view may fall short of flat timing")
    args = parser.parse_args()

    failures = []
    print(f"{'corner':8} {'insertion':>9} {'check':6} {'side':7} {'flat':>9} {'view':>9} {'optimism':>9}")
    for corner in args.corners:
        flat = read_report(f"{args.folder}/flat_{corner}.txt", CHECKS + [("insertion", "clock")])
        view = read_report(f"{args.folder}/view_{corner}.txt", CHECKS)
        for check, side in CHECKS:
            optimism = view[(check, side)] - flat[(check, side)]
            print(f"{corner:8} {flat[('insertion', 'clock')]:9.3f} {check:6} {side:7} "
                  f"{flat[(check, side)]:+9.3f} {view[(check, side)]:+9.3f} {optimism:+9.3f}")
            if optimism > args.optimism:
                failures.append(f"{corner} {check} {side}: the view is optimistic by {optimism:.3f} ns")
            # An arc that the view derated itself is derated again by the parent.
            elif optimism < -args.pessimism:
                failures.append(f"{corner} {check} {side}: the view is pessimistic by {-optimism:.3f} ns")

    for failure in failures:
        print(f"View OCV: FAIL {failure}")
    if failures:
        fail(f"{len(failures)} of {len(CHECKS) * len(args.corners)} checks differ from flat timing")
    print(f"VIEW OCV PASS: {len(CHECKS) * len(args.corners)} checks at {' and '.join(args.corners)} "
          f"within {args.optimism:.3f} ns optimism and {args.pessimism:.3f} ns pessimism of flat timing")


if __name__ == "__main__":
    main()
