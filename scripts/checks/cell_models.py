#!/usr/bin/env python3
# =============================================================================
# cell_models.py : kit cell models for every threshold flavour
# =============================================================================
"""Write one Verilog file with the kit's cell models in all three flavours.

The kit ships behavioural models for the RVT cells only. LVT and SLVT cells
have the same function, so their models are copies under the other suffix.
The user-defined primitives appear once, and cells without function (fill,
decap, taps) become empty modules.
"""

import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
EMPTY_CELLS = (
    "TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5",
    "DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10",
)
GROUPS = ("SIMPLE", "AO", "OA", "INVBUF", "SEQ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT models")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    kit = pathlib.Path(arguments.kit)
    sources = []
    for group in GROUPS:
        found = sorted(kit.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            sys.exit(f"cell_models: expected one {group} model file in {kit}, found {len(found)}")
        sources.append(found[0].read_text())

    text = "\n".join(sources)
    primitive = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)
    primitives = {}
    for body in primitive.findall(text):
        primitives.setdefault(body.split("(")[0].split()[1], body)
    cells = primitive.sub("", text)
    modules = re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b", cells, re.M)
    if len(modules) < 150 or not primitives:
        sys.exit(f"cell_models: only {len(modules)} cells and {len(primitives)} primitives read")

    # Copies for the other flavours
    output = ["`timescale 1ns/10ps", *primitives.values(), cells]
    for flavour in FLAVOURS[1:]:
        output.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", cells))

    # Cells without function
    for flavour in FLAVOURS:
        for name in EMPTY_CELLS:
            if name not in modules:
                output.append(f"module {name}_ASAP7_75t_{flavour};\nendmodule")

    pathlib.Path(arguments.output).write_text("\n\n".join(output) + "\n")
    print(f"cell_models: {len(modules)} cells in {len(FLAVOURS)} flavours, "
          f"{len(primitives)} primitives, {arguments.output}")


if __name__ == "__main__":
    main()
