#!/usr/bin/env python3
# =============================================================================
# scan_cells.py : kit cell models in every threshold flavour
# =============================================================================
"""Usage: scan_cells.py OUT.v"""
import os
import re
import sys

source = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
flavours = ("R", "L", "SL")

# The kit models its RVT cells alone, and the LVT and SLVT cells act alike.
# The flops get 100 ps from clock to output, so that a zero-delay clock tree
# never lets a flop take the value that its neighbour has just clocked out.
block = re.compile(r"^(primitive|module)\s+(\w+)\b.*?^end\1\b", re.S | re.M)
flop = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
output = re.compile(r"\bbuf \((QN?), (int_fwire_\w+)\);")

primitives = {}
modules = {}
for name in sorted(os.listdir(source)):
    if not (name.startswith("asap7sc7p5t_") and name.endswith(".v")):
        continue
    text = open(os.path.join(source, name)).read()
    for found in block.finditer(text):
        kind, cell, body = found.group(1), found.group(2), found.group(0)
        if kind == "primitive":
            primitives.setdefault(cell, body)
        elif cell.endswith("_ASAP7_75t_R"):
            if flop.match(cell):
                body = output.sub(r"buf #0.1 (\1, \2);", body)
            modules[cell[:-1]] = body

if not modules:
    sys.exit("scan_cells: no cell models under %s" % source)

with open(sys.argv[1], "w") as out:
    out.write("`timescale 1ns/10ps\n\n")
    for body in primitives.values():
        out.write(body + "\n\n")
    for stem, body in sorted(modules.items()):
        for flavour in flavours:
            out.write(re.sub(r"\b%sR\b" % re.escape(stem), stem + flavour, body, count=1) + "\n\n")
print("scan_cells: %d cells in %d flavours, %d primitives" % (len(modules), len(flavours), len(primitives)))
