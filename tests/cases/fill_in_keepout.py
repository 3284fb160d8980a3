#!/usr/bin/env python3
# Bad fill for scripts/check_fill: a Metal3 fill square in the middle of the
# keep-out and a TopMetal2 fill tile on the centre line of a strap band
# Usage: fill_in_keepout.py FILLED_GDS FAULTY_GDS [--def DEF | --die x0,y0,x1,y1] [--keepout UM]

import argparse
import os
import sys

import klayout.db as db

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import fill

parser = argparse.ArgumentParser()
parser.add_argument("filled")
parser.add_argument("faulty")
parser.add_argument("--def", dest="def_path")
parser.add_argument("--die")
parser.add_argument("--keepout", type=float, default=fill.KEEPOUT)
parser.add_argument("--band-origin", type=float)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.filled)
top = layout.top_cell()
die = fill.die_box(layout, top, args.die, args.def_path)
x0, y0, x1, y1 = fill.keepout_box(die, args.keepout)
bands = fill.reserved_bands(die, origin=args.band_origin)

# Metal3 square at the centre of the keep-out
centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
top.shapes(layout.layer(fill.METAL3, fill.FILLER)).insert(
    db.DBox(centre_x - 1, centre_y - 1, centre_x + 1, centre_y + 1))

# TopMetal2 tile across the first band above the south feed row, in the middle of the die
band_y0, band_y1 = bands[1]
middle_x = (die[0] + die[2]) / 2
top.shapes(layout.layer(fill.TOPMETAL2, fill.FILLER)).insert(
    db.DBox(middle_x - 2.5, (band_y0 + band_y1) / 2 - 2.5, middle_x + 2.5, (band_y0 + band_y1) / 2 + 2.5))

layout.write(args.faulty)
print(f"wrote {args.faulty}: Metal3 fill at ({centre_x:.2f}, {centre_y:.2f}) in the keep-out, "
      f"TopMetal2 fill at ({middle_x:.2f}, {(band_y0 + band_y1) / 2:.2f}) in the band {band_y0:.2f}-{band_y1:.2f}")
