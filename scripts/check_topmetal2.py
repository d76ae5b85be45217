#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

TOPMETAL2 = 134
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


# Two 6 um lines, 60 um long and 4 um apart, which break TM2.bR.
def write_bad(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('bad')
    layer = layout.layer(TOPMETAL2, 0)
    top.shapes(layer).insert(db.Box(0, 0, 60000, 6000))
    top.shapes(layer).insert(db.Box(0, 10000, 60000, 16000))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description='TopMetal2 in a GDS: count and the kit rule TM2.bR.')
    parser.add_argument('gds')
    parser.add_argument('--write-bad', action='store_true', help='write a layout that breaks TM2.bR to GDS and stop')
    parser.add_argument('--top', default=None)
    parser.add_argument('--allow-shapes', action='store_true',
                        help='judge only TM2.bR; without it any TopMetal2 shape fails, since the layer is the chip\'s')
    args = parser.parse_args()
    if args.write_bad:
        write_bad(args.gds)
        return 0

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        print(f'MISS  read: no top cell in {args.gds}')
        return 1
    to_dbu = 1.0 / layout.dbu

    # ALL DATATYPES OF THE LAYER
    shapes = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == TOPMETAL2:
            shapes += db.Region(top.begin_shapes_rec(index))
    shapes.merge()
    count = shapes.count()

    # TM2.bR: wide lines side by side over a long run keep 5 um apart
    half = int(round(WIDE_UM / 2 * to_dbu))
    wide = shapes.sized(-half).sized(half) & shapes
    pairs = wide.space_check(int(round(SPACE_UM * to_dbu)), False, db.Metrics.Projection, None,
                             int(round(RUN_UM * to_dbu)))
    markers = pairs.count()

    misses = 0
    if markers:
        misses += 1
        print(f'MISS  TM2.bR: {markers} places where lines over {WIDE_UM} um run side by side over {RUN_UM} um '
              f'closer than {SPACE_UM} um')
    else:
        print(f'PASS  TM2.bR: no wide TopMetal2 lines closer than {SPACE_UM} um')
    if count and not args.allow_shapes:
        misses += 1
        print(f'MISS  empty: {count} TopMetal2 shapes in {top.name}; the layer belongs to the chip')
    else:
        print(f'PASS  empty: {count} TopMetal2 shapes in {top.name}')
    return 1 if misses else 0


if __name__ == '__main__':
    sys.exit(main())
