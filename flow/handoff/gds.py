"""Hand-off GDS with the L as its outline: python3 gds.py FLOW_GDS LEF HANDOFF_GDS"""

import re
import sys

import klayout.db as kdb


def fail(text):
    print(f"handoff-gds: FAIL: {text}")
    sys.exit(1)


flow_gds, lef_path, handoff_gds = sys.argv[1:4]

# Outline and notch from the abstract
with open(lef_path) as lef:
    text = lef.read()
size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
if not size:
    fail(f"{lef_path} has no SIZE")
width, height = float(size.group(1)), float(size.group(2))
obstruction = text[text.index("\n  OBS"):]
rects = [tuple(map(float, match)) for match in re.findall(r"RECT (\S+) (\S+) (\S+) (\S+) ;", obstruction)]
notch_x = min((x1 for x0, y0, x1, y1 in rects if abs(y1 - height) < 1e-6), default=width)
notch_y = min((y1 for x0, y0, x1, y1 in rects if abs(x1 - width) < 1e-6), default=height)
if notch_x >= width or notch_y >= height:
    fail(f"{lef_path} leaves no notch")

layout = kdb.Layout()
layout.read(flow_gds)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "lundy_btr":
    fail(f"top cells {[cell.name for cell in tops]}, expected lundy_btr alone")
top = tops[0]

# Outline
box = top.dbbox()
print(f"lundy_btr bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
      f"abstract 0 0 {width:.3f} {height:.3f} um")
if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - width) > 1e-3 or abs(box.top - height) > 1e-3:
    fail("the layout's bounding box is not the abstract's")

# Outline layer
# The flow writes the die's bounding box on the outline layer (DIEAREA, 235/0), notch included. The hand-off
# copy carries the L instead, so that a top sees the notch free.
outline = layout.find_layer(235, 0)
if outline is None:
    fail("no outline layer 235/0")
boxes = list(top.shapes(outline).each())
if len(boxes) != 1 or boxes[0].dbbox() != kdb.DBox(0, 0, width, height):
    fail(f"the outline layer holds {len(boxes)} shapes, expected the bounding box alone")
top.shapes(outline).clear()
top.shapes(outline).insert(kdb.DPolygon([
    kdb.DPoint(0, 0), kdb.DPoint(width, 0), kdb.DPoint(width, notch_y),
    kdb.DPoint(notch_x, notch_y), kdb.DPoint(notch_x, height), kdb.DPoint(0, height)]))
print(f"outline layer: the bounding box replaced by the L, notch from ({notch_x:.3f}, {notch_y:.3f})")

# Notch
# Shapes that only touch the notch's inner edges, such as the ingress pins, are allowed.
notch = kdb.DBox(notch_x, notch_y, width, height).enlarged(-0.001, -0.001)
notch_region = kdb.Region(notch.to_itype(layout.dbu))
in_notch = 0
for layer in layout.layer_indexes():
    found = kdb.Region(top.begin_shapes_rec_overlapping(layer, notch)) & notch_region
    if not found.is_empty():
        info = layout.get_info(layer)
        print(f"shapes on {info.layer}/{info.datatype} in the notch: {found.count()}, first {found[0]}")
        in_notch += found.count()
print(f"shapes in the notch ({notch_x:.3f}, {notch_y:.3f}) to ({width:.3f}, {height:.3f}): {in_notch}")
if in_notch:
    fail(f"{in_notch} shapes in the notch")

# Empty cells
# The SRAMs and the PLL are empty views that the integrator replaces; any other empty cell is a fault.
instances = {}
for cell_index in top.each_child_cell():
    instances[cell_index] = 0
for instance in top.each_inst():
    instances[instance.cell_index] += 1
empty = {}
fillers = 0
for cell_index, count in instances.items():
    cell = layout.cell(cell_index)
    if cell.name.startswith(("FILLER", "DECAP", "TAPCELL")):
        fillers += count
    if cell.is_empty() or cell.bbox().empty():
        empty[cell.name] = count
for name, count in sorted(empty.items()):
    print(f"empty cell {name}: {count} instances")
print(f"filler, decap and tap instances: {fillers}")
unexpected = [name for name in empty if not re.fullmatch(r"fake.*|lundy_pll", name)]
if unexpected:
    fail(f"empty cells that the integrator does not replace: {unexpected}")
if not empty:
    fail("no empty SRAM or PLL cell; the merge has changed, so check the notes")
layout.write(handoff_gds)
print(f"handoff-gds: PASS, written to {handoff_gds}")
