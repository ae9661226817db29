#!/usr/bin/env python3
"""A copy of a level's GDS with one pair of M2 shapes for each rule that
scripts/short_edge_gaps.py judges, 2 um below the die's lower left corner,
each gap 2 nm under its spacing: S.1 16 nm between two sides, S.2 23 nm from
an 18 nm tip to a side, S.3 25 nm between 30 nm tips, S.4 29 nm between 18 nm
tips, S.5 29 nm between a 30 nm and an 18 nm tip. The check must fail on each.

usage: short_edge_gaps_bad.py SOURCE.gds BAD.gds
"""

import sys

import klayout.db as db

# (left, bottom, right, top) in nm from the pair's origin
PAIRS = {
    "S.1": [(0, 0, 1000, 18), (300, 34, 1300, 52)],
    "S.2": [(0, 0, 1000, 18), (1023, -500, 1041, 500)],
    "S.3": [(0, 0, 1000, 30), (1025, 0, 2000, 30)],
    "S.4": [(0, 0, 1000, 18), (1029, 0, 2000, 18)],
    "S.5": [(0, 0, 1000, 18), (1029, -6, 2000, 24)],
}


def main(source, bad):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    box = top.dbbox()
    metal2 = layout.layer(20, 0)
    for step, pair in enumerate(PAIRS.values()):
        x = box.left + 3.0 * step
        y = box.bottom - 2.0
        for left, bottom, right, top_nm in pair:
            top.shapes(metal2).insert(db.DBox(x + left / 1000, y + bottom / 1000, x + right / 1000, y + top_nm / 1000))
    layout.write(bad)
    print(f"short edge gaps bad input: {bad}, {len(PAIRS)} M2 pairs added below ({box.left:.3f}, {box.bottom:.3f}) um")


if __name__ == "__main__":
    main(*sys.argv[1:])
