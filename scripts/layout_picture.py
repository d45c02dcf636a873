#!/usr/bin/env python3
# =============================================================================
# layout_picture.py : PNG of a placed DEF, cells coloured by unit
# =============================================================================
"""Usage: layout_picture.py IN.def OUT.png [WIDTH]"""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# master sizes
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
sizes = {}
for name in os.listdir(platform):
    if not name.endswith(".lef"):
        continue
    master = None
    for line in open(os.path.join(platform, name)):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))

# groups and colours
groups = [
    ("macro", None, "#303030"),
    ("front", "u_front.", "#4c72b0"),
    ("search", "u_search.", "#dd8452"),
    ("offsets", "u_offsets.", "#55a868"),
    ("ring", ("u_station.", "u_staged.", "u_commit_ring."), "#c44e52"),
    ("table", ("u_active.", "u_commit_core."), "#8172b3"),
    ("other", "", "#b0b0b0"),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("buhl_la")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(groups)}
die_layer = layout.layer(100, 0)

text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
x0, y0, x1, y1 = (int(value) / units for value in die.groups())
top.shapes(die_layer).insert(db.DBox(x0, y0, x1, y1))

section = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
for entry in section.split(";"):
    found = pattern.search(entry)
    if not found:
        continue
    instance, master, x, y, orient = found.groups()
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    name = instance.replace("\\", "")
    group = "other"
    if master.startswith(("fakeram", "fakeregfile")):
        group = "macro"
    else:
        for label, prefix, _ in groups[1:-1]:
            if name.startswith(prefix):
                group = label
                break
    left, bottom = int(x) / units, int(y) / units
    top.shapes(layers[group]).insert(db.DBox(left, bottom, left + w, bottom + h))

# view
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell_by_name("buhl_la"), index)
for number, (name, _, colour) in enumerate(groups):
    props = lay.LayerPropertiesNode()
    props.source = f"{number + 1}/0@1"
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
props = lay.LayerPropertiesNode()
props.source = "100/0@1"
props.frame_color = 0x000000
props.dither_pattern = 1
view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, width, int(width * (y1 - y0) / (x1 - x0)))
print(f"wrote {png_path}")
