#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# the kit's TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um
# and they run side by side for over 50 um
TOP_METAL2 = 134
DRAWN_DATATYPES = (0, 22)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="GDS, OASIS or GDS text file")
    parser.add_argument("--top", help="top cell, if the file has several")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.layout)
    top = layout.cell(arguments.top) if arguments.top else layout.top_cell()
    if top is None:
        sys.exit(f"no top cell {arguments.top or ''} in {arguments.layout}")
    dbu = layout.dbu

    any_shapes = 0
    metal = db.Region()
    for info in layout.layer_infos():
        if info.layer != TOP_METAL2:
            continue
        index = layout.layer(info)
        shapes = db.Region(top.begin_shapes_rec(index))
        any_shapes += shapes.count()
        if info.datatype in DRAWN_DATATYPES:
            metal += shapes
    metal.merge()

    # wide parts survive shrinking by half the width limit and growing back
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half - 1).sized(half + 1)

    pairs = metal.space_check(round(SPACE_UM / dbu), False, db.Metrics.Projection, None,
                              round(RUN_UM / dbu) + 1)
    violations = []
    for pair in pairs.each():
        sides = db.Region()
        for edge in (pair.first, pair.second):
            sides += db.Region(db.Box(edge.bbox()).enlarged(1, 1))
        if not sides.interacting(wide).is_empty():
            violations.append(pair)

    print(f"TopMetal2 shapes {any_shapes}, wide parts {wide.count()}")
    print(f"TM2.bR violations {len(violations)}")
    for pair in violations:
        print(f"  {pair.first.bbox().to_dtype(dbu)} to {pair.second.bbox().to_dtype(dbu)}, "
              f"{pair.distance() * dbu:.3f} um")

    failed = False
    if violations:
        print("FAIL TM2.bR")
        failed = True
    if any_shapes:
        print("FAIL TopMetal2 is drawn, though the layer belongs to the chip grid")
        failed = True
    if not failed:
        print("PASS TM2.bR, no TopMetal2")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
