#!/usr/bin/env python3
# ============================================================================
# move_cell.py : base GDS with one standard cell moved
# ============================================================================

import argparse
import sys

import klayout.db as db

SITE_WIDTH = 0.48


def main(argv=None):
    parser = argparse.ArgumentParser(description="Copy of a GDS with one standard-cell instance moved.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cell", default="sg13g2_nand2_1")
    parser.add_argument("--sites", type=int, default=3)
    arguments = parser.parse_args(argv)

    layout = db.Layout()
    layout.read(arguments.base)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"move_cell: FAIL no cell {arguments.top} in {arguments.base}")
        return 1

    # The placed copy nearest the south-west corner, so that the case is the
    # same on every run
    placed = [instance for instance in top.each_inst() if instance.cell.name == arguments.cell]
    if not placed:
        print(f"move_cell: FAIL {arguments.top} places no {arguments.cell}")
        return 1
    instance = min(placed, key=lambda found: (found.dcplx_trans.disp.y, found.dcplx_trans.disp.x))
    before = instance.dcplx_trans.disp
    instance.transform(db.DCplxTrans(db.DVector(arguments.sites * SITE_WIDTH, 0.0)))

    layout.write(arguments.out)
    print(f"move_cell: {arguments.cell} at ({before.x:.3f}, {before.y:.3f}) um moved "
          f"{arguments.sites} sites east, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
