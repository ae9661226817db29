#!/usr/bin/env python3
"""Gaps at short edges on M1 to M3 of a level's GDS.

The ASAP7 design rule manual, M1-M3 design rules (Table 3.12.1, for M1 and
likewise M2 and M3), sets the spacing by the lengths of the two facing edges:
S.1 18 nm when both are over 36 nm, S.2 (tip to side) 25 nm when one is at
most 36 nm and the other over 36 nm, S.3 27 nm when both are 24 to 36 nm, S.4
31 nm when both are under 24 nm, S.5 31 nm when one is 24 to 36 nm and the
other under 24 nm. The flow's KLayout deck, which the sign-off command runs,
keeps a marker of S.1 only where it touches no edge of 36 nm or less, of S.2
only where it touches no edge over 36 nm, of S.3 where it touches no edge
under 24 nm or over 36 nm, and of S.4-5 where it touches no edge of 24 nm or
more. A gap between two wires ends at their tips, where the marker touches
edges of the other class, so the deck drops it. This script measures the five
rules itself; corner-to-corner gaps (S.6) are left to the deck.

Each layer is read from datatype 0, as the deck reads it, merged over the
whole hierarchy, and checked with KLayout's space check (projection metric,
whole edges, shielded, notches included): every pair of facing edges closer
than 31 nm is classed by the lengths of its two whole edges.

A pair of edges counts where a shape outside the kit's cells takes part:
the router's wires and vias, the level's pins and the partitions in the top.
The kit's standard cells and the platform's SRAM models are the kit's layout;
the pairs that their shapes make alone (M1 inside a cell and across abutting
cells) are found in the same way and left out. On M1, S.2, S.4 and S.5 are
counted and printed but not judged: the sign-off command does not judge
M1.S.2 and M1.S.4-5, which stock blocks break with the kit's cells, their
abutment and the vias onto their pins (a via's M1 end merged with a pin).

usage: short_edge_gaps.py [--markers FILE] LEVEL=GDS ...
Prints one line per level and layer, and exits 1 when any gap is found, 2
when an input cannot be read.
"""

import argparse
import re
import sys

import klayout.db as db

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}
SHORT_NM = 36.0  # an edge of at most this length is short (a tip)
NARROW_NM = 24.0  # an edge under this length is a narrow tip
# rule: (spacing nm, what the two edges are)
RULES = {
    "S.1": (18.0, "side to side, both edges over 36 nm"),
    "S.2": (25.0, "tip to side, one edge 36 nm or less, the other over"),
    "S.3": (27.0, "tip to tip, both edges 24 to 36 nm"),
    "S.4": (31.0, "tip to tip, both edges under 24 nm"),
    "S.5": (31.0, "tip to tip, one edge 24 to 36 nm, the other under 24 nm"),
}
# Rules counted but not judged, by layer.
NOT_JUDGED = {"M1": ("S.2", "S.4", "S.5")}
REACH_NM = max(spacing for spacing, _ in RULES.values())
# The kit's standard cells and the platform's SRAM models.
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$|^fakeram")


def rule_of(first_nm, second_nm, gap_nm):
    """The rule that a pair of whole edges and their gap break, or None."""
    short, long_ = sorted((first_nm, second_nm))
    if short > SHORT_NM:
        rule = "S.1"
    elif long_ > SHORT_NM:
        rule = "S.2"
    elif short >= NARROW_NM:
        rule = "S.3"
    elif long_ < NARROW_NM:
        rule = "S.4"
    else:
        rule = "S.5"
    return rule if gap_nm < RULES[rule][0] else None


def kit_cells(layout):
    """Indexes of the cells that are the kit's layout: standard cells and SRAMs."""
    return [cell.cell_index() for cell in layout.each_cell() if KIT_CELL.search(cell.name)]


def pair_keys(region, reach):
    """The space check's whole-edge pairs of one merged region, as hashable keys."""
    found = {}
    for pair in region.space_check(reach, True, db.Region.Projection).each():
        first, second = sorted(((pair.first.p1.x, pair.first.p1.y, pair.first.p2.x, pair.first.p2.y),
                                (pair.second.p1.x, pair.second.p1.y, pair.second.p2.x, pair.second.p2.y)))
        found[(first, second)] = pair
    return found


def gap_box(pair):
    """The gap itself: the span of the shorter edge across to the other one
    (the pair's box where the edges are not parallel to an axis)."""
    short, other = sorted((pair.first, pair.second), key=lambda edge: edge.length())
    if short.dx() == 0 and other.dx() == 0:
        low = max(min(short.p1.y, short.p2.y), min(other.p1.y, other.p2.y))
        high = min(max(short.p1.y, short.p2.y), max(other.p1.y, other.p2.y))
        return db.Box(min(short.p1.x, other.p1.x), low, max(short.p1.x, other.p1.x), high)
    if short.dy() == 0 and other.dy() == 0:
        low = max(min(short.p1.x, short.p2.x), min(other.p1.x, other.p2.x))
        high = min(max(short.p1.x, short.p2.x), max(other.p1.x, other.p2.x))
        return db.Box(low, min(short.p1.y, other.p1.y), high, max(short.p1.y, other.p1.y))
    return pair.bbox()


def measure(layout, layer_name):
    """Every gap under its rule on one layer that a shape outside the kit's cells
    takes part in: (rule, gap nm, edge lengths nm, box um). None if the layer
    is missing."""
    top = layout.top_cell()
    index = layout.find_layer(*LAYERS[layer_name])
    if index is None:
        return None
    dbu_nm = layout.dbu * 1000.0
    reach = int(REACH_NM / dbu_nm + 0.5)
    everything = db.Region(top.begin_shapes_rec(index))
    everything.merge()
    kit_only = top.begin_shapes_rec(index)
    kit_only.unselect_all_cells()
    kit_only.select_cells(kit_cells(layout))
    kit = db.Region(kit_only)
    kit.merge()
    theirs = pair_keys(kit, reach)
    found = []
    for key, pair in pair_keys(everything, reach).items():
        if key in theirs:
            continue
        first = pair.first.length() * dbu_nm
        second = pair.second.length() * dbu_nm
        gap = pair.distance() * dbu_nm
        rule = rule_of(first, second, gap)
        if rule:
            found.append((rule, gap, first, second, gap_box(pair).to_dtype(layout.dbu)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("levels", nargs="+", metavar="LEVEL=GDS")
    parser.add_argument("--markers", help="write every gap found to this file")
    args = parser.parse_args()
    failed = False
    lines = []
    for spec in args.levels:
        level, _, path = spec.partition("=")
        if not path:
            print(f"SHORT EDGE GAPS ERROR: '{spec}' is not LEVEL=GDS")
            return 2
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"SHORT EDGE GAPS ERROR: {level}: cannot read {path}: {error}")
            return 2
        if layout.top_cells() is None or len(layout.top_cells()) != 1:
            print(f"SHORT EDGE GAPS ERROR: {level}: {path} has {len(layout.top_cells())} top cells, 1 expected")
            return 2
        for name in LAYERS:
            found = measure(layout, name)
            if found is None:
                print(f"SHORT EDGE GAPS ERROR: {level}: {path} has no {name} ({LAYERS[name][0]}/{LAYERS[name][1]})")
                return 2
            judged = [each for each in found if each[0] not in NOT_JUDGED.get(name, ())]
            for rule in RULES:
                ours = sorted((each for each in found if each[0] == rule), key=lambda each: each[1])
                if ours:
                    _, gap, first, second, box = ours[0]
                    note = " (not judged)" if rule in NOT_JUDGED.get(name, ()) else ""
                    print(f"short edge gaps: {level} {name}.{rule}{note}: {len(ours)} gaps, smallest {gap:.1f} nm "
                          f"between edges of {first:.1f} and {second:.1f} nm at ({box.center().x:.3f}, {box.center().y:.3f}) um")
            if not judged:
                print(f"short edge gaps: {level} {name}: no judged gap under its spacing")
            failed = failed or bool(judged)
            for rule, gap, first, second, box in found:
                lines.append(f"{level} {name}.{rule} {gap:.1f} {first:.1f} {second:.1f} "
                             f"{box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}\n")
    if args.markers:
        with open(args.markers, "w") as out:
            out.write("# level rule gap_nm edge_nm edge_nm left bottom right top (um)\n")
            out.writelines(lines)
    if failed:
        print("SHORT EDGE GAPS FAIL: gaps under the manual's M1-M3 spacing by edge length")
        return 1
    print("SHORT EDGE GAPS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
