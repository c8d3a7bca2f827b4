"""TopMetal2 check."""

import argparse
import sys

import klayout.db as db

TOP_METAL2 = 134
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell; default the layout's only top cell")
    args = parser.parse_args()

    print("check_tm2: reading %s" % args.gds, flush=True)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        print("check_tm2: FAIL, no top cell %s" % (args.top or ""))
        return 1
    dbu = layout.dbu

    # Collect every datatype of TopMetal2
    metal = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == TOP_METAL2:
            region = db.Region(top.begin_shapes_rec(index))
            print("check_tm2: layer %d/%d holds %d shapes" % (info.layer, info.datatype, region.count()), flush=True)
            metal += region
    metal.merge()
    shapes = metal.count()
    print("check_tm2: %s %d TopMetal2 polygons in %s" % ("pass" if shapes == 0 else "FAIL", shapes, top.name))

    # Measure TM2.bR on the wide lines
    # A line counts as wide where an opening by half the width keeps it.
    half = int(round(WIDE_UM / 2 / dbu)) + 1
    wide = metal.sized(-half).sized(half) & metal
    pairs = wide.separation_check(metal - wide, int(round(SPACE_UM / dbu)), metrics=db.Metrics.Projection,
                                  min_projection=int(round(RUN_UM / dbu)))
    pairs += wide.space_check(int(round(SPACE_UM / dbu)), metrics=db.Metrics.Projection,
                              min_projection=int(round(RUN_UM / dbu)))
    spacing = pairs.count()
    print("check_tm2: %s %d TM2.bR spacing errors (%d wide polygons)"
          % ("pass" if spacing == 0 else "FAIL", spacing, wide.count()))

    passed = shapes == 0 and spacing == 0
    print("check_tm2: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
