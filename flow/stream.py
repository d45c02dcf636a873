# =============================================================================
# stream.py : final DEF and the kit's cell layouts merged into GDS
# =============================================================================
# Run as: klayout -zz -r flow/stream.py -rd def_file=IN -rd gds_file=OUT
import glob
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram7_128x64", "fakeregfile_64x64", "fakeram7_64x21")]
cell_layouts = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavour) for flavour in ("L", "R", "SL")]

# The kit's memories have no layout and stay black boxes with their LEF pins.
black_boxes = ("fakeram7_", "fakeregfile_")

# -----------------------------------------------------------------------------
# DEF with the platform's layer map
# -----------------------------------------------------------------------------
# The technology file names its LEF relative to the DEF's folder, so the LEF
# list is given here in full. A DEF read without it loses its vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top.name != "buhl_la":
    sys.exit("stream: the DEF's top cell is %s, not buhl_la" % top.name)

# -----------------------------------------------------------------------------
# Cell layouts from the kit
# -----------------------------------------------------------------------------
# The cells that the DEF made from LEF are emptied and filled from the kit's
# GDS. Vias and the top stay.
masters = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
           and not cell.name.startswith("VIA") and not cell.name.startswith(black_boxes)]
for cell in masters:
    cell.clear()
for path in cell_layouts:
    layout.read(path)

empty = [cell.name for cell in masters if cell.is_empty() and not cell.is_proxy()]
if empty:
    sys.exit("stream: no layout for %d cells, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))

# -----------------------------------------------------------------------------
# Top cell only
# -----------------------------------------------------------------------------
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell("buhl_la").copy_tree(top)
result.write(gds_file)
print("stream: %s written, %d cells filled from the kit" % (gds_file, len(masters)))
