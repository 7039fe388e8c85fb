#!/usr/bin/env python3
# ============================================================================
# mask_diff.py    Layers that differ between two GDS files
# ============================================================================

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties")
parser.add_argument("--allow", nargs="+", required=True, help="names of the layers that may differ")
parser.add_argument("--report", required=True)
parser.add_argument("--add", metavar="LAYER/DATATYPE", help="add one box on this layer to the new layout first")
parser.add_argument("old")
parser.add_argument("new")
args = parser.parse_args()
start = time.time()

# ----------------------------------------------------------------------------
# Layer names of the kit
# ----------------------------------------------------------------------------

# A name reads "19 / 0 M1 drawing": numbers, then layer and purpose.
names = {}
for entry in ElementTree.parse(args.layer_properties).getroot().iter("properties"):
    source = entry.findtext("source") or ""
    found = re.match(r"\s*(\d+)/(\d+)", source)
    words = (entry.findtext("name") or "").replace("/", " ").split()
    if found and len(words) >= 3:
        names[(int(found.group(1)), int(found.group(2)))] = (words[2], " ".join(words[3:]))
allowed = set(args.allow)
unknown = allowed - {layer for layer, _ in names.values()}
if unknown:
    sys.exit(f"mask_diff: no layer named {', '.join(sorted(unknown))} in {args.layer_properties}")

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

layouts = []
for path in (args.old, args.new):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit(f"mask_diff: {path} has {len(layout.top_cells())} top cells")
    layouts.append(layout)
old, new = layouts
# The box goes just outside the die, where it can merge with no shape.
if args.add:
    layer, datatype = (int(value) for value in args.add.split("/"))
    corner = new.top_cell().bbox().p1
    side = round(0.1 / new.dbu)
    new.top_cell().shapes(new.layer(layer, datatype)).insert(
        db.Box(corner.x - 2 * side, corner.y - 2 * side, corner.x - side, corner.y - side))
    print(f"mask_diff: one box added on {layer}/{datatype} beside the lower left corner of the new layout")
read_time = time.time() - start


def key(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


def flat_counts(layout):
    """Shapes of each layer with every cell flattened into the top."""
    placed = {layout.top_cell().cell_index(): 1}
    for index in layout.each_cell_top_down():
        copies = placed.get(index, 0)
        if not copies:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placed[child] = placed.get(child, 0) + copies * instance.size()
    counts = {}
    for index in layout.layer_indexes():
        counts[key(layout, index)] = sum(copies * layout.cell(cell).shapes(index).size()
                                         for cell, copies in placed.items())
    return counts


def cell_layers(layout):
    """Layers on which each cell, with its own children, has shapes."""
    indexes = list(layout.layer_indexes())
    return {cell.cell_index(): {key(layout, index) for index in indexes if not cell.bbox(index).empty()}
            for cell in layout.each_cell()}


counts = [flat_counts(layout) for layout in layouts]
layers_of = [cell_layers(layout) for layout in layouts]

# ----------------------------------------------------------------------------
# Shapes compared cell by cell
# ----------------------------------------------------------------------------

# Cells are matched by name and their shapes compared per layer. An instance
# found in one layout only marks every layer of its cell. A difference in
# the top cell leaves a window, in which the merged shapes are compared next.
causes = {}
windows = {}
unbounded = set()
top_name = old.top_cell().name
state = {"layer": None, "cell": ""}


def mark(layer, cause, box):
    causes.setdefault(layer, {}).setdefault(cause, 0)
    causes[layer][cause] += 1
    if box is None or state["cell"] != top_name:
        unbounded.add(layer)
    else:
        windows.setdefault(layer, []).append(box)


def begin_cell(cell_old, cell_new):
    state["cell"] = (cell_old or cell_new).name


def begin_layer(info, index_old, index_new):
    state["layer"] = (info.layer, info.datatype)


def shape_event(side):
    def event(shape, *_):
        # A label has no area to compare.
        box = None if isinstance(shape, db.Text) else shape.bbox()
        mark(state["layer"], f"shapes in {side} only ({state['cell']})", box)
    return event


def instance_event(side, which):
    def event(instance, *_):
        box = instance.bbox(layouts[which])
        for layer in layers_of[which][instance.cell_index]:
            mark(layer, f"instances in {side} only ({state['cell']})", box)
    return event


diff = db.LayoutDiff()
diff.on_begin_cell = begin_cell
diff.on_begin_layer = begin_layer
for kind in ("box", "polygon", "path", "text", "edge"):
    setattr(diff, f"on_{kind}_in_a_only", shape_event("old"))
    setattr(diff, f"on_{kind}_in_b_only", shape_event("new"))
diff.on_instance_in_a_only = instance_event("old", 0)
diff.on_instance_in_b_only = instance_event("new", 1)
diff.compare(old, new, db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons)

for layer in set(counts[0]) | set(counts[1]):
    if counts[0].get(layer, 0) != counts[1].get(layer, 0):
        causes.setdefault(layer, {}).setdefault("shape counts", 1)

# ----------------------------------------------------------------------------
# Merged shapes in the windows
# ----------------------------------------------------------------------------

# A via added on a cell pin brings a pad on the pin's own layer, which can
# lie within the pin. The layer's mask changes only where the merged shapes
# of both layouts differ.
def merged(layout, layer, area):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    shapes = db.Region(db.RecursiveShapeIterator(layout, layout.top_cell(), index, area, False))
    return shapes.merged() & area


changed_area = {}
for layer, boxes in windows.items():
    area = db.Region()
    for box in boxes:
        area.insert(box)
    area.merge()
    changed_area[layer] = (merged(old, layer, area) ^ merged(new, layer, area)).area()

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

UNIT = old.dbu * old.dbu
rows = []
refused = []
differ = 0
for layer in sorted(set(counts[0]) | set(counts[1])):
    name, purpose = names.get(layer, ("unnamed", ""))
    if layer not in causes:
        shapes, mask = "same", "same"
    elif layer in unbounded:
        shapes, mask = "differ", "differs"
    elif changed_area.get(layer, 0) > 0:
        shapes, mask = "differ", f"differs, {changed_area[layer] * UNIT:.4f} um2"
    else:
        shapes, mask = "differ", "same"
    if mask != "same":
        differ += 1
        if name not in allowed:
            refused.append(f"{layer[0]}/{layer[1]} {name}")
            mask += ", not allowed"
    cause = "; ".join(f"{text} x{count}" for text, count in sorted(causes.get(layer, {}).items())[:3])
    rows.append(f"{layer[0]:>3}/{layer[1]:<3}  {name:8s} {purpose:9s} {counts[0].get(layer, 0):>10} "
                f"{counts[1].get(layer, 0):>10}  {shapes:7s} {mask:34s} {cause}")

with open(args.report, "w") as report:
    report.write(f"old  {args.old}\nnew  {args.new}\n")
    report.write(f"layers that may differ: {' '.join(sorted(allowed))}\n\n")
    report.write(f"{'layer':8s} {'name':8s} {'purpose':9s} {'old shapes':>10} {'new shapes':>10}  "
                 f"{'shapes':7s} {'mask':34s} cause\n")
    report.write("\n".join(rows) + "\n")
print("\n".join(rows))
print(f"mask_diff: read in {read_time:.0f} s, compared in {time.time() - start - read_time:.0f} s; "
      f"report in {args.report}")
if refused:
    print(f"mask_diff: FAIL, layers that must keep their shapes differ: {', '.join(refused)}")
    sys.exit(1)
print(f"mask_diff: PASS, {differ} layers differ, every one of them allowed")
