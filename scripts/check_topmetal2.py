#!/usr/bin/env python3
# TopMetal2 and keep-out check of a GDS
"""Fail when a GDS draws anything on TopMetal2 (layer 134, any datatype), or,
with --keep-out, anything on a drawn layer up to TopMetal1 inside the keep-out
that the top's outline file gives.

The chip's straps own TopMetal2, so the block draws nothing there, and the
kit's TM2.bR spacing between wide lines then has nothing to measure inside the
block. Shapes inside the kit's own SRAM cells are counted as well.

Usage: check_topmetal2.py GDS TOPCELL [--keep-out OUTLINE_JSON]
"""
import argparse
import json
import pathlib
import sys

import klayout.db as db

TOPMETAL2 = 134

# Drawn layers from the wells up to TopMetal1: Activ, GatPoly, Cont, Metal1 to
# Metal5 and their vias, TopVia1, TopMetal1
DRAWN = {1, 5, 6, 8, 10, 19, 29, 30, 49, 50, 66, 67, 125, 126}

parser = argparse.ArgumentParser()
parser.add_argument("gds", type=pathlib.Path)
parser.add_argument("top")
parser.add_argument("--keep-out", type=pathlib.Path)
args = parser.parse_args()
if not args.gds.exists():
    sys.exit(f"check_topmetal2: FAIL: {args.gds} does not exist")

layout = db.Layout()
layout.read(str(args.gds))
cell = layout.cell(args.top)
if cell is None:
    sys.exit(f"check_topmetal2: FAIL: no cell {args.top} in {args.gds}")

# Count shapes on every TopMetal2 datatype, through the hierarchy
failed = False
total = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != TOPMETAL2:
        continue
    count = sum(1 for _ in cell.begin_shapes_rec(index))
    print(f"check_topmetal2: {info.layer}/{info.datatype}: {count} shapes", flush=True)
    total += count
if total:
    print(f"check_topmetal2: FAIL: {total} shapes on TopMetal2 in {args.top}")
    failed = True
else:
    print(f"check_topmetal2: PASS: nothing on TopMetal2 in {args.top}")

# Count drawn shapes that touch the keep-out
if args.keep_out:
    if not args.keep_out.exists():
        sys.exit(f"check_topmetal2: FAIL: {args.keep_out} does not exist")
    x1, y1, x2, y2 = json.loads(args.keep_out.read_text())["outline"]["keep_out"]
    box = db.Box(round(x1 / layout.dbu), round(y1 / layout.dbu), round(x2 / layout.dbu), round(y2 / layout.dbu))
    inside = 0
    layers = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in DRAWN or info.datatype != 0:
            continue
        layers += 1
        shapes = cell.begin_shapes_rec_overlapping(index, box)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            print(f"check_topmetal2: {info.layer}/{info.datatype}: {count} shapes in the keep-out", flush=True)
        inside += count
    if not layers:
        sys.exit("check_topmetal2: FAIL: no drawn layer found in the GDS")
    if inside:
        print(f"check_topmetal2: FAIL: {inside} shapes in the keep-out ({x1}, {y1}) to ({x2}, {y2})")
        failed = True
    else:
        print(f"check_topmetal2: PASS: keep-out ({x1}, {y1}) to ({x2}, {y2}) empty on {layers} drawn layers")

sys.exit(1 if failed else 0)
