#!/usr/bin/env python3
# Bad views for scripts/check_views: the west link's valid pin moves to the
# north edge inside the keep-out, a Metal3 obstruction goes into the keep-out
# clear of it, and the typical SPEF is the fast one
# Usage: tests/cases/views_pin_and_keepout.py --views DIR --out DIR

import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
for name in os.listdir(args.views):
    if name.startswith("lmem_tile") and name not in ("lmem_tile.lef", "lmem_tile_typ.spef"):
        os.symlink(os.path.abspath(os.path.join(args.views, name)), os.path.join(args.out, name))
os.symlink(os.path.abspath(os.path.join(args.views, "lmem_tile_fast.spef")), os.path.join(args.out, "lmem_tile_typ.spef"))
os.symlink(os.path.abspath(os.path.join(args.views, "sources.tcl")), os.path.join(args.out, "sources.tcl"))

with open(os.path.join(args.views, "lmem_tile.lef")) as stream:
    text = stream.read()
width, height = (float(value) for value in re.search(r"\n  SIZE (\S+) BY (\S+) ;", text).groups())

pin = re.search(r"(  PIN mbx_w_in_valid\n.*?LAYER )(\S+)( ;\n\s+RECT )([^;]+)( ;)", text, re.S)
x = width - 120.0
moved = f"{x:.3f} {height - 0.2:.3f} {x + 1.0:.3f} {height:.3f}"
text = text[:pin.start()] + pin.group(1) + pin.group(2) + pin.group(3) + moved + pin.group(5) + text[pin.end():]

obstruction = f"      RECT {width - 60.0:.3f} {height - 100.0:.3f} {width - 20.0:.3f} {height - 60.0:.3f} ;\n"
head, tail = text.split("\n  OBS\n")
tail = tail.replace("    LAYER Metal3 ;\n", "    LAYER Metal3 ;\n" + obstruction, 1)
with open(os.path.join(args.out, "lmem_tile.lef"), "w") as stream:
    stream.write(head + "\n  OBS\n" + tail)
