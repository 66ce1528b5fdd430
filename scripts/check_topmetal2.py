#!/usr/bin/env python3
# TopMetal2 check of a GDS
"""Fail when a GDS draws anything on TopMetal2 (layer 134, any datatype).

The chip's straps own TopMetal2, so the block draws nothing there, and the
kit's TM2.bR spacing between wide lines then has nothing to measure inside the
block. Shapes inside the kit's own SRAM cells are counted as well.

Usage: check_topmetal2.py GDS TOPCELL
"""
import pathlib
import sys

import klayout.db as db

TOPMETAL2 = 134

gds, top = pathlib.Path(sys.argv[1]), sys.argv[2]
if not gds.exists():
    sys.exit(f"check_topmetal2: FAIL: {gds} does not exist")

layout = db.Layout()
layout.read(str(gds))
cell = layout.cell(top)
if cell is None:
    sys.exit(f"check_topmetal2: FAIL: no cell {top} in {gds}")

# Count shapes on every TopMetal2 datatype, through the hierarchy
total = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != TOPMETAL2:
        continue
    count = sum(1 for _ in cell.begin_shapes_rec(index))
    print(f"check_topmetal2: {info.layer}/{info.datatype}: {count} shapes", flush=True)
    total += count

if total:
    sys.exit(f"check_topmetal2: FAIL: {total} shapes on TopMetal2 in {top}")
print(f"check_topmetal2: PASS: nothing on TopMetal2 in {top}")
