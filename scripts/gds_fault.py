#!/usr/bin/env python3
# ===========================================================================
# gds_fault.py - altered GDS copies for the layer comparison
# ===========================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=("move", "m1", "m2"))
parser.add_argument("gds_in")
parser.add_argument("gds_out")
args = parser.parse_args()

METALS = {"m1": (19, 0), "m2": (20, 0)}
ACTIVE = (1, 0)
SITE = 0.054

layout = db.Layout()
layout.read(args.gds_in)
top = layout.top_cell()

# Move: the lowest-left standard cell (one with active area) goes one site east
if args.fault == "move":
    active = layout.find_layer(*ACTIVE)
    if active is None:
        sys.exit("gds_fault: no active layer")
    cells = [instance for instance in top.each_inst()
             if not instance.cell.bbox_per_layer(active).empty()]
    if not cells:
        sys.exit("gds_fault: no standard cell in the top cell")
    victim = min(cells, key=lambda instance: (instance.bbox().bottom, instance.bbox().left))
    before = victim.dbbox()
    victim.transform(db.DTrans(db.DVector(SITE, 0)))
    print(f"gds_fault: moved {victim.cell.name} from ({before.left:.3f}, {before.bottom:.3f}) by {SITE} um")

# Metal: the lowest-left shape of the top cell on M1 (a bad copy) or on M2
# (a change that a metal-only respin may make) goes one site east
else:
    metal = layout.find_layer(*METALS[args.fault])
    shapes = [shape for shape in top.shapes(metal).each()] if metal is not None else []
    if not shapes:
        sys.exit(f"gds_fault: no {args.fault.upper()} shape in the top cell")
    victim = min(shapes, key=lambda shape: (shape.bbox().bottom, shape.bbox().left))
    box = victim.dbbox()
    victim.transform(db.DTrans(db.DVector(SITE, 0)))
    print(f"gds_fault: moved {args.fault.upper()} shape at ({box.left:.3f}, {box.bottom:.3f}) by {SITE} um")

layout.write(args.gds_out)
