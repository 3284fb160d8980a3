#!/usr/bin/env python3
# Metal fill rectangles of a filled GDS, one a line: LAYER x0 y0 x1 y1 in database units
# Usage: $PYTHON_EXE flow/fill_shapes.py --gds 6_filled.gds --output fill.txt [--layers Metal1,...]

import argparse
import sys

import klayout.db as db

GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILLER = 22


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--layers", default="Metal1,Metal2,Metal3,Metal4,Metal5")
    parser.add_argument("--dbu", type=float, default=0.001, help="database unit of the target, um")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()

    # The top cell's fill cell only, not the macros' own fill
    containers = [index for index in top.each_child_cell()
                  if layout.cell(index).name == f"{top.name}_FILL"]
    if len(containers) != 1:
        sys.exit(f"{arguments.gds}: no single {top.name}_FILL cell under {top.name}")
    container = containers[0]
    scale = layout.dbu / arguments.dbu

    counts = {}
    with open(arguments.output, "w") as output:
        for name in arguments.layers.split(","):
            layer = layout.find_layer(GDS_LAYERS[name], FILLER)
            counts[name] = 0
            if layer is None:
                continue
            shapes = db.RecursiveShapeIterator(layout, layout.cell(container), layer)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                if not shapes.shape().is_box():
                    sys.exit(f"{name}: fill shape that is not a rectangle at {box}")
                output.write(f"{name} {round(box.left * scale)} {round(box.bottom * scale)} "
                             f"{round(box.right * scale)} {round(box.top * scale)}\n")
                counts[name] += 1
                shapes.next()
    for name, count in counts.items():
        print(f"{name}: {count} fill rectangles")
    if not any(counts.values()):
        sys.exit(f"{arguments.gds}: no metal fill")


if __name__ == "__main__":
    main()
