#!/usr/bin/env python3
# ===========================================================================
# via_overhang.py - VIA12 enclosures that stand beyond the cells' M1
# ===========================================================================
# Usage: $PYTHON_EXE scripts/via_overhang.py LAYOUT.gds
#
# A measurement, not a check: it counts the VIA12 instances of the top cell
# (via cell VIA_VIA12, as the flow's GDS writer names it) whose M1 enclosure
# (19/0) is not wholly inside the merged M1 of the standard cells placed in
# the top cell. A rerouted net whose VIA12 stands so changes the M1 of the
# GDS, which a metal-only respin must keep. It stops with status 2 when the
# layout has no top cell, no VIA_VIA12 cell, no VIA12 instance or no
# standard cell.
import sys

import klayout.db as db


def main(argv):
    if len(argv) != 2:
        print("usage: via_overhang.py LAYOUT.gds", file=sys.stderr)
        return 2
    layout = db.Layout()
    layout.read(argv[1])
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL  read  {len(tops)} top cells in {argv[1]}")
        return 2
    top = tops[0]
    m1 = layout.layer(19, 0)
    vias = [c.cell_index() for c in layout.each_cell() if c.name == "VIA_VIA12"]
    if not vias:
        print(f"FAIL  read  no VIA_VIA12 cell in {argv[1]}")
        return 2
    suffixes = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")
    cells = {c.cell_index() for c in layout.each_cell() if c.name.endswith(suffixes)}
    enclosure = db.Region(layout.cell(vias[0]).begin_shapes_rec(m1))
    cell_m1 = db.Region()
    enclosures = db.Region()
    enclosures.merged_semantics = False
    placed = 0
    for inst in top.each_inst():
        if inst.cell_index in cells:
            placed += 1
            cell_m1.insert(db.Region(layout.cell(inst.cell_index).begin_shapes_rec(m1))
                           .transformed(inst.cplx_trans))
        elif inst.cell_index == vias[0]:
            enclosures.insert(enclosure.transformed(inst.cplx_trans))
    if placed == 0 or enclosures.count() == 0:
        print(f"FAIL  read  {placed} standard cells and {enclosures.count()} VIA12 in {top.name}")
        return 2
    cell_m1.merge()
    beyond = enclosures.interacting(enclosures - cell_m1).count()
    share = 100.0 * beyond / enclosures.count()
    print(f"VIA12 {enclosures.count()}  beyond the cells' M1 {beyond} ({share:.1f}%)  "
          f"standard cells {placed}  layout {argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
