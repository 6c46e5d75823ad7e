#!/usr/bin/env python3
# ===========================================================================
# gds_compare.py - base and respin GDS, layer by layer
# ===========================================================================

import argparse
import collections
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("respin")
parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                   "platforms", "asap7", "KLayout", "asap7.lyt"))
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()


def fail_to_run(message):
    print(f"FAIL  {'read':<10} {message}")
    print("gds_compare: FAIL")
    sys.exit(2)


# ---------------------------------------------------------------------------
# Layer stack
# ---------------------------------------------------------------------------
# The technology's connectivity names each metal and cut layer. M2 to M9
# and V1 to V9 may change in a metal-only respin. Every other layer,
# including ones that the technology does not name, must stay as it is.
def read_stack(path):
    if not os.path.exists(path):
        fail_to_run(f"no technology file {path}")
    with open(path) as file:
        text = file.read()
    symbols = dict(re.findall(r"<symbols>(\w+)='(\d+)/\d+'</symbols>", text))
    if "M1" not in symbols or "V1" not in symbols:
        fail_to_run(f"{path} names no M1 or V1 layer")
    upper = {int(number) for name, number in symbols.items() if re.fullmatch(r"M[2-9]|V[1-9]", name)}
    cuts = {int(number) for name, number in symbols.items() if re.fullmatch(r"V[1-9]", name)}
    metals = {int(number) for name, number in symbols.items() if re.fullmatch(r"M[1-9]", name)}
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    return upper, cuts | metals, cuts, names


upper_layers, stack_layers, cut_layers, layer_names = read_stack(args.tech)


def read_layout(path):
    if not os.path.exists(path):
        fail_to_run(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail_to_run(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail_to_run(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


base, base_top = read_layout(args.base)
respin, respin_top = read_layout(args.respin)
if base_top.name != respin_top.name:
    fail_to_run(f"top cells differ: {base_top.name} and {respin_top.name}")
if base.dbu != respin.dbu:
    fail_to_run(f"database units differ: {base.dbu} and {respin.dbu} um")


# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# A via cell holds shapes only on metal and cut layers, at least one of them
# a cut. Every other instance of the top cell is a placed cell.
def is_via(layout, cell):
    used = [layout.get_info(index) for index in layout.layer_indexes()
            if not cell.bbox_per_layer(index).empty()]
    return (bool(used) and all(info.layer in stack_layers for info in used)
            and any(info.layer in cut_layers for info in used))


def placements(layout, top):
    found = collections.Counter()
    vias = {}
    for instance in top.each_inst():
        cell = instance.cell
        if cell.cell_index() not in vias:
            vias[cell.cell_index()] = is_via(layout, cell)
        if vias[cell.cell_index()]:
            continue
        for trans in instance.cell_inst.each_trans():
            found[(cell.name, str(trans.to_dtype(layout.dbu)))] += 1
    return found


base_cells = placements(base, base_top)
respin_cells = placements(respin, respin_top)
only_base = base_cells - respin_cells
only_respin = respin_cells - base_cells


# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------
# Shapes are compared flat and merged, so a via whose M1 landing lies inside
# an existing pin leaves M1 unchanged.
store = db.DeepShapeStore()
store.threads = args.threads
store.max_vertex_count = 0
store.max_area_ratio = 0


def region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


# Labels are no polygons, so they are compared by string and place
def labels(layout, top, layer, datatype):
    found = collections.Counter()
    index = layout.find_layer(layer, datatype)
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


layers = sorted({(info.layer, info.datatype)
                 for layout in (base, respin)
                 for info in (layout.get_info(index) for index in layout.layer_indexes())})
rows = []
for layer, datatype in layers:
    before = region(base, base_top, layer, datatype)
    after = region(respin, respin_top, layer, datatype)
    difference = before ^ after
    before_labels = labels(base, base_top, layer, datatype)
    after_labels = labels(respin, respin_top, layer, datatype)
    label_changes = (before_labels - after_labels) + (after_labels - before_labels)
    first = ""
    if not difference.is_empty():
        box = difference.bbox()
        first = f"({box.left * base.dbu:.3f}, {box.bottom * base.dbu:.3f})"
    elif label_changes:
        string, x, y = min(label_changes)
        first = f"({x * base.dbu:.3f}, {y * base.dbu:.3f}) label {string}"
    rows.append((f"{layer}/{datatype}", layer_names.get((layer, datatype), ""),
                 "V1 and up" if layer in upper_layers else "below V1",
                 before.count() + sum(before_labels.values()), after.count() + sum(after_labels.values()),
                 difference.count() + sum(label_changes.values()), first))

rows.append(("placement", "cells", "below V1", sum(base_cells.values()), sum(respin_cells.values()),
             sum(only_base.values()) + sum(only_respin.values()), ""))


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
print(f"gds_compare: {args.base} against {args.respin}, top cell {base_top.name}")
print()
header = ("Layer", "Name", "Stack", "Base", "Respin", "Differing", "Differences from (um)")
widths = [12, 10, 10, 10, 10, 10, 24]
print("  ".join(f"{title:<{width}}" for title, width in zip(header, widths)).rstrip())
print("  ".join("-" * width for width in widths))
for row in rows:
    cells = [f"{row[0]:<12}", f"{row[1]:<10}", f"{row[2]:<10}",
             f"{row[3]:>10}", f"{row[4]:>10}", f"{row[5]:>10}", row[6]]
    print("  ".join(cells).rstrip())
print()

failures = 0
for row in rows[:-1]:
    if row[2] == "below V1" and row[5]:
        failures += 1
        print(f"FAIL  {'below V1':<10} {row[1] or 'layer'} {row[0]}: {row[5]} differing shapes from {row[6]}")
if only_base or only_respin:
    failures += 1
    examples = [f"{name} {trans} only in base" for name, trans in sorted(only_base)[:3]]
    examples += [f"{name} {trans} only in respin" for name, trans in sorted(only_respin)[:3]]
    print(f"FAIL  {'placement':<10} {sum(only_base.values())} cells only in base, "
          f"{sum(only_respin.values())} only in respin: {'; '.join(examples)}")
changed = sum(1 for row in rows[:-1] if row[2] == "V1 and up" and row[5])
if not failures:
    print(f"PASS  {'below V1':<10} identical on {sum(1 for row in rows[:-1] if row[2] == 'below V1')} layers "
          f"and {sum(base_cells.values())} placed cells; {changed} layers from V1 up differ")
print(f"gds_compare: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
