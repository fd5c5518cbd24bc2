#!/usr/bin/env python3
# Shift one cell of a merged GDS

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Move one instance of a cell in the top cell of a GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--distance", type=float, required=True, help="shift in x, um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()

    # Take the lowest, then leftmost, instance of the cell in the top
    instances = [instance for instance in top.each_inst() if instance.cell.name == arguments.cell]
    if not instances:
        print(f"SHIFT CELL FAIL: no instance of {arguments.cell} in {top.name}")
        return 1
    instance = min(instances, key=lambda item: (item.trans.disp.y, item.trans.disp.x))

    # Move it and write the copy
    before = instance.dcplx_trans.disp
    step = int(round(arguments.distance / layout.dbu))
    instance.transform(db.Trans(db.Vector(step, 0)))
    after = instance.dcplx_trans.disp
    layout.write(arguments.out)
    print(f"Shift cell: moved the {arguments.cell} at ({before.x:.3f}, {before.y:.3f}) um, one of "
          f"{len(instances)} in {top.name}, to ({after.x:.3f}, {after.y:.3f}) um and wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
