#!/usr/bin/env python3
# =============================================================================
# layout_picture.py : PNG of a placed DEF, cells coloured by unit
# =============================================================================
"""Usage: layout_picture.py IN.def OUT.png [WIDTH]"""
import os
import re
import sys
import time

import numpy as np

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "power"))
from cell_units import MACRO_MASTERS, SKIPPED_MASTERS, UNITS, Def, DefError, assign_units, plain_name  # noqa: E402

MACRO_COLOUR      = "#404040"
UNASSIGNED_COLOUR = "#a0a0a0"
UNASSIGNED_LIMIT  = 0.05


def fail(message):
    sys.exit(f"layout_picture: {message}")


if len(sys.argv) not in (3, 4):
    fail(__doc__)
def_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
start = time.monotonic()

# -----------------------------------------------------------------------------
# Master sizes
# -----------------------------------------------------------------------------
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set, so the ASAP7 LEF files cannot be found")
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
sizes = {}
for file_name in sorted(os.listdir(lef_dir)):
    if not file_name.endswith(".lef"):
        continue
    with open(os.path.join(lef_dir, file_name)) as lef:
        lef_text = lef.read()
    for master, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", lef_text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        if size:
            sizes[master] = (float(size.group(1)), float(size.group(2)))

# -----------------------------------------------------------------------------
# Read the DEF
# -----------------------------------------------------------------------------
try:
    layout_def = Def(def_path)
except DefError as error:
    fail(str(error))
die = db.DBox(*(value / layout_def.dbu for value in layout_def.die))
dbu = layout_def.dbu

# components
names, masters, boxes, macros = [], [], [], []
index_of = {}
unknown = set()
placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
try:
    components = layout_def.components()
except DefError as error:
    fail(str(error))
for instance, master, rest in components:
    if master.startswith(SKIPPED_MASTERS):
        continue
    if master not in sizes:
        unknown.add(master)
        continue
    where = placement.search(rest)
    if not where:
        fail(f"{instance} is not placed")
    cell_width, cell_height = sizes[master]
    if where.group(3) in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    left, bottom = int(where.group(1)) / dbu, int(where.group(2)) / dbu
    box = db.DBox(left, bottom, left + cell_width, bottom + cell_height)
    index_of[instance] = len(names)
    names.append(plain_name(instance))
    masters.append(master)
    boxes.append(box)
    macros.append(master.startswith(MACRO_MASTERS))
if unknown:
    fail(f"no LEF size for {', '.join(sorted(unknown))}")
if not names:
    fail(f"{def_path} places no standard cells")

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------
try:
    nets = layout_def.nets()
except DefError as error:
    fail(str(error))
try:
    label, fixed, rounds = assign_units(names, nets, index_of)
except DefError as error:
    fail(f"{def_path} {error}")
group_count = len(UNITS)
area = np.array([box.area() for box in boxes])
is_macro = np.array(macros)

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------
standard = ~is_macro
standard_area = area[standard].sum()
print(f"layout_picture: {standard.sum()} cells, {rounds} rounds over the nets")
print(f"  {'unit':28s} {'named':>7s} {'by nets':>8s} {'area':>7s}")
missing = []
for index, (legend, _, _) in enumerate(UNITS + [("no unit", None, None)]):
    number = index if index < group_count else -1
    members = standard & (label == number)
    named = (members & fixed).sum()
    share = area[members].sum() / standard_area
    print(f"  {legend:28s} {named:7d} {(members & ~fixed).sum():8d} {100 * share:6.1f}%")
    if index < group_count and named == 0:
        missing.append(legend)
unassigned = area[standard & (label < 0)].sum() / standard_area
if unassigned > UNASSIGNED_LIMIT:
    fail(f"{100 * unassigned:.1f}% of the standard-cell area has no unit, "
         f"over the {100 * UNASSIGNED_LIMIT:.0f}% limit")

# A unit without a single named cell means its prefixes no longer match the
# netlist, and its area would silently go to the neighbouring units.
if missing:
    fail(f"no cell is named for {', '.join(missing)}")

# -----------------------------------------------------------------------------
# Layout of the picture
# -----------------------------------------------------------------------------
# Texts are drawn in the bitmap font of the viewer, about 9 x 13 pixels a
# character at any zoom, so their room is reckoned in pixels. The viewer
# also marks each text origin in the frame colour of its layer, which is
# white here, so origins are kept on white ground.
margin = 2.0
scale = (die.width() + 2 * margin) / width
character = 9 * scale
line_height = 13 * scale

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("buhl_la")
styles = [(legend, colour) for legend, colour, _ in UNITS]
styles += [("no unit", UNASSIGNED_COLOUR), ("SRAM macro", MACRO_COLOUR)]
style_layers = [layout.layer(number + 1, 0) for number in range(len(styles))]
outline_layer = layout.layer(100, 0)
plate_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)
top.shapes(outline_layer).insert(die)


def put_text(line, x, y, centred=True):
    shape = db.DText(line, db.DTrans(db.DVector(x, y)))
    shape.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
    shape.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(shape)


# cells
for number in np.nonzero(~is_macro)[0]:
    style = label[number] if label[number] >= 0 else group_count
    top.shapes(style_layers[style]).insert(boxes[number])

# macros, named on a plate inside or beside them
for number in np.nonzero(is_macro)[0]:
    box = boxes[number]
    top.shapes(style_layers[-1]).insert(box)
    parts = [part for part in names[number].split(".") if part not in ("u_macro", "u_ram")]
    index = re.search(r"\[(\d+)\]", parts[-1])
    if index and len(parts) > 1:
        caption = f"{re.sub(r'^[ug]_', '', parts[-2])} {index.group(1)}"
    else:
        caption = re.sub(r"^[ug]_", "", parts[-1])
    size = re.search(r"\d+x\d+", masters[number])
    lines = [caption, size.group(0) if size else masters[number]]
    text_width = max(len(line) for line in lines) * character + 10 * scale
    text_height = len(lines) * line_height + 4 * scale
    centre = box.center()
    if text_width + 4 * scale > box.width() or text_height + 4 * scale > box.height():
        if box.left - die.left > die.right - box.right:
            centre = db.DPoint(box.left - 2 * scale - text_width / 2, centre.y)
        else:
            centre = db.DPoint(box.right + 2 * scale + text_width / 2, centre.y)
    top.shapes(plate_layer).insert(db.DBox(centre.x - text_width / 2, centre.y - text_height / 2,
                                           centre.x + text_width / 2, centre.y + text_height / 2))
    for row, line in enumerate(lines):
        put_text(line, centre.x + scale, centre.y + (len(lines) / 2 - row - 0.5) * line_height)

# legend, three columns below the die
columns = 3
row_pitch = 18 * scale
column_pitch = (die.width() + 2 * margin) / columns
legend_top = die.bottom - margin
for number, (legend, _) in enumerate(styles):
    x = die.left - margin + 8 * scale + (number % columns) * column_pitch
    y = legend_top - (number // columns + 0.5) * row_pitch
    top.shapes(style_layers[number]).insert(db.DBox(x, y - 5 * scale, x + 14 * scale, y + 5 * scale))
    put_text(legend, x + 18 * scale, y, centred=False)
rows = -(-len(styles) // columns)
view_box = db.DBox(die.left - margin, legend_top - rows * row_pitch - 4 * scale,
                   die.right + margin, die.top + margin)

# -----------------------------------------------------------------------------
# Render
# -----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-font-size", "1")
view.set_config("text-color", "#000000")
cell_view = view.create_layout(True)
view.cellview(cell_view).layout().assign(layout)
view.select_cell(view.cellview(cell_view).layout().cell_by_name("buhl_la"), cell_view)


def add_layer(number, fill, frame, dither):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)


# layers listed last are drawn on top
for number, (_, colour) in enumerate(styles):
    add_layer(number + 1, colour, colour, 0)
add_layer(100, "#000000", "#000000", 1)
add_layer(101, "#ffffff", "#000000", 0)
add_layer(102, "#ffffff", "#ffffff", 1)
view.max_hier()
view.zoom_box(view_box)
height = round(width * view_box.height() / view_box.width())
view.save_image(png_path, width, height)
print(f"layout_picture: wrote {png_path} ({width} x {height}) in {time.monotonic() - start:.1f} s")
