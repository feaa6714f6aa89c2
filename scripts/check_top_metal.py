#!/usr/bin/env python3
"""TopMetal2 stays empty in the block's GDS, so that the chip's own TopMetal2 can pass over it."""

import argparse
import sys

import klayout.db as db

TOP_METAL2 = 134


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="jerome_wfs")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL: {args.gds} has no cell {args.top}")
        return 1

    found = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.layer != TOP_METAL2:
            continue
        count = 0
        shapes = top.begin_shapes_rec(layer_index)
        while not shapes.at_end():
            count += 1
            if count <= 3:
                box = shapes.shape().bbox().transformed(shapes.trans())
                print(f"TopMetal2 {info.layer}/{info.datatype} shape at {box} in {layout.cell(shapes.cell_index()).name}")
            shapes.next()
        print(f"layer {info.layer}/{info.datatype}: {count} shapes")
        found += count
    if found:
        print(f"FAIL: {found} TopMetal2 shapes in {args.top}")
        return 1
    print(f"TopMetal2 empty in {args.top} ({layout.cells()} cells read)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
