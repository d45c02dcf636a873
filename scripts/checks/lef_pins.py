#!/usr/bin/env python3
# =============================================================================
# lef_pins.py : signal pins of a LEF abstract reachable from outside
# =============================================================================
"""Check that a parent router can reach every signal pin of an abstract.

Each signal pin shape must keep clear of the obstructions of its layer, and
a straight channel must lead from the shape to its die edge. The channel is
as wide as the pin plus the spacing on both sides, and it runs from the edge
to the spacing past the inner end of the shape. The spacing is the one that
the technology LEF asks next to each obstruction. A SPACING given with the
obstruction's LAYER is taken as it stands. Otherwise the spacing table is
read at the obstruction's DESIGNRULEWIDTH, or at the narrower side of its
rectangle, with the largest entry over the run lengths. Supply pins are not
judged.
"""

import argparse
import pathlib
import re
import sys
from decimal import Decimal, InvalidOperation

SUPPLY_USES = {"POWER", "GROUND"}
NAMES_SHOWN = 5


class LefError(Exception):
    pass


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------
def tokens(text):
    """Words of a LEF file, with quoted strings kept whole and comments left out."""
    words = re.findall(r'"[^"]*"|#[^\n]*|[^\s"]+', text)
    return [word for word in words if not word.startswith("#")]


class Reader:
    def __init__(self, words):
        self.words = words
        self.position = 0

    def next(self):
        if self.position >= len(self.words):
            raise LefError("file ends inside a statement or block")
        word = self.words[self.position]
        self.position += 1
        return word

    def done(self):
        return self.position >= len(self.words)

    def statement(self):
        """Words up to the next ';', which is dropped."""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            if word.endswith(";") and not word.startswith('"'):
                words.append(word[:-1])
                return words
            words.append(word)

    def skip_block(self, name):
        while True:
            word = self.next()
            if word == "END":
                if self.next() == name:
                    return
            elif word != ";":
                self.position -= 1
                self.statement()


def number(word):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise LefError(f"'{word}' is not a number") from None


def rectangle(words, where):
    """A RECT statement's box, with an optional MASK given first."""
    if words and words[0] == "MASK":
        words = words[2:]
    if len(words) != 4:
        raise LefError(f"RECT in {where} has {len(words)} coordinates")
    x0, y0, x1, y1 = (number(word) for word in words)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def polygon_bounds(words, where):
    if words and words[0] == "MASK":
        words = words[2:]
    if len(words) < 6 or len(words) % 2:
        raise LefError(f"POLYGON in {where} has {len(words)} coordinates")
    xs = [number(word) for word in words[0::2]]
    ys = [number(word) for word in words[1::2]]
    return (min(xs), min(ys), max(xs), max(ys))


def read_geometry(reader, where, shapes, polygons):
    """LAYER, RECT and POLYGON statements up to END, each shape with its
    layer and the rule given with the layer."""
    layer = None
    rule = None
    while True:
        word = reader.next()
        if word == "END":
            return
        reader.position -= 1
        words = reader.statement()
        keyword = words[0] if words else ""
        if keyword == "LAYER":
            if len(words) < 2:
                raise LefError(f"LAYER without a name in {where}")
            layer = words[1]
            rule = None
            if len(words) == 4 and words[2] in ("DESIGNRULEWIDTH", "SPACING"):
                rule = (words[2], number(words[3]))
        elif keyword == "PATH":
            raise LefError(f"PATH in {where} is not judged")
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"{keyword} before any LAYER in {where}")
            if keyword == "RECT":
                shapes.append((layer, rectangle(words[1:], where), rule))
            else:
                polygons.append((layer, polygon_bounds(words[1:], where), rule))


def read_macro(reader, name):
    macro = {"name": name, "size": None, "pins": {}, "obstructions": []}
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                raise LefError(f"MACRO {name} closed by another name")
            return macro
        if word == "PIN":
            pin_name = reader.next()
            macro["pins"][pin_name] = read_pin(reader, pin_name)
        elif word == "OBS":
            polygons = []
            read_geometry(reader, f"OBS of {name}", macro["obstructions"], polygons)
            # A polygon obstruction is taken as its bounding box, which blocks
            # at least as much as the polygon.
            macro["obstructions"].extend(polygons)
        else:
            reader.position -= 1
            words = reader.statement()
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"SIZE of {name} is malformed")
                macro["size"] = (number(words[1]), number(words[3]))


def read_pin(reader, name):
    pin = {"use": "SIGNAL", "shapes": [], "polygons": []}
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                raise LefError(f"PIN {name} closed by another name")
            return pin
        if word == "PORT":
            read_geometry(reader, f"pin {name}", pin["shapes"], pin["polygons"])
        else:
            reader.position -= 1
            words = reader.statement()
            if words[0] == "USE" and len(words) > 1:
                pin["use"] = words[1]


def read_library(path):
    """Macros and the spacing rules of the layers of a LEF file."""
    reader = Reader(tokens(pathlib.Path(path).read_text()))
    macros = []
    spacings = {}
    while not reader.done():
        word = reader.next()
        if word == "END":
            if reader.next() != "LIBRARY":
                raise LefError("END outside a block")
            break
        if word == "MACRO":
            name = reader.next()
            macros.append(read_macro(reader, name))
        elif word == "LAYER":
            name = reader.next()
            spacing = read_layer(reader, name)
            if spacing is not None:
                spacings[name] = spacing
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SITE", "VIA", "VIARULE",
                      "NONDEFAULTRULE", "SPACING", "BEGINEXT"):
            name = word if word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING") else reader.next()
            reader.skip_block(name)
        else:
            reader.position -= 1
            reader.statement()
    return macros, spacings


def read_layer(reader, name):
    """The first plain SPACING of a layer block and its spacing table rows
    (width, largest spacing), or None without a SPACING."""
    spacing = None
    table = []
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() == name:
                return None if spacing is None else (spacing, table)
            continue
        reader.position -= 1
        words = reader.statement()
        if spacing is None and words[0] == "SPACING" and len(words) >= 2:
            spacing = number(words[1])
        elif words[0] == "SPACINGTABLE" and len(words) > 1 and words[1] == "PARALLELRUNLENGTH":
            rows = " ".join(words[2:]).split("WIDTH")[1:]
            for row in rows:
                values = [number(value) for value in row.split()]
                if len(values) < 2:
                    raise LefError(f"spacing table of {name} has a row without spacing")
                table.append((values[0], max(values[1:])))


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------
def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def enters(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_edge(box, width, height):
    if box[0] <= 0:
        return "west"
    if box[2] >= width:
        return "east"
    if box[1] <= 0:
        return "south"
    if box[3] >= height:
        return "north"
    return None


def nearest_edge(box, width, height):
    distances = {"west": box[0], "east": width - box[2], "south": box[1], "north": height - box[3]}
    return min(distances, key=lambda edge: (distances[edge], edge))


def obstruction_spacing(rule, box, layer_rules):
    """Spacing that the layer asks between a pin and one obstruction."""
    minimum, table = layer_rules
    if rule and rule[0] == "SPACING":
        return rule[1]
    width = rule[1] if rule else min(box[2] - box[0], box[3] - box[1])
    spacing = minimum
    for row, (row_width, row_spacing) in enumerate(table):
        if row == 0 or row_width < width:
            spacing = row_spacing
    return max(minimum, spacing)


def channel(box, edge, spacing, width, height):
    x0, y0, x1, y1 = box
    if edge == "west":
        return (Decimal(0), y0 - spacing, x1 + spacing, y1 + spacing)
    if edge == "east":
        return (x0 - spacing, y0 - spacing, width, y1 + spacing)
    if edge == "south":
        return (x0 - spacing, Decimal(0), x1 + spacing, y1 + spacing)
    return (x0 - spacing, y0 - spacing, x1 + spacing, height)


# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
def listed(names):
    shown = ", ".join(names[:NAMES_SHOWN])
    return shown + (", ..." if len(names) > NAMES_SHOWN else "")


def judge(macro, spacings):
    faults = []
    if macro["size"] is None:
        return [f"macro {macro['name']} has no SIZE"], {}
    width, height = macro["size"]
    obstructions = {}
    for layer, box, rule in macro["obstructions"]:
        obstructions.setdefault(layer, []).append((box, rule))

    shapeless, polygons, unknown, overlapping, blocked = [], [], [], [], []
    layers = {}
    signal_pins = 0
    for name in sorted(macro["pins"]):
        pin = macro["pins"][name]
        if pin["use"] in SUPPLY_USES:
            continue
        signal_pins += 1
        if pin["polygons"]:
            polygons.append(name)
            continue
        if not pin["shapes"]:
            shapeless.append(name)
            continue
        for layer, box, _ in pin["shapes"]:
            if layer not in spacings:
                unknown.append(f"{name} on {layer}")
                continue
            layers[layer] = layers.get(layer, 0) + 1
            nearby = obstructions.get(layer, [])
            if any(touches(box, other) for other, _ in nearby):
                overlapping.append(name)
                break
            edge = pin_edge(box, width, height) or nearest_edge(box, width, height)
            if any(enters(channel(box, edge, obstruction_spacing(rule, other, spacings[layer]), width, height), other)
                   for other, rule in nearby):
                blocked.append(name)
                break

    if signal_pins == 0:
        faults.append(f"macro {macro['name']} has no signal pins")
    if shapeless:
        faults.append(f"{len(shapeless)} signal pins have no shapes: {listed(shapeless)}")
    if polygons:
        faults.append(f"{len(polygons)} signal pins have polygon shapes, which are not judged: {listed(polygons)}")
    if unknown:
        faults.append(f"{len(unknown)} pin shapes lie on layers without a spacing in the technology LEF: {listed(unknown)}")
    if overlapping:
        faults.append(f"{len(overlapping)} of {signal_pins} signal pins touch or overlap an obstruction "
                      f"of their layer: {listed(overlapping)}")
    if blocked:
        faults.append(f"{len(blocked)} of {signal_pins} signal pins have no free channel to their die edge: "
                      f"{listed(blocked)}")
    return faults, layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="technology LEF with the layer spacings")
    parser.add_argument("lef", help="abstract to judge")
    arguments = parser.parse_args()

    libraries = []
    for path in (arguments.tech, arguments.lef):
        try:
            libraries.append(read_library(path))
        except (OSError, UnicodeDecodeError, LefError, IndexError) as error:
            print(f"FAIL lef_pins: cannot read {path}: {error}")
            return 1
    (_, spacings), (macros, _) = libraries
    if not spacings:
        print(f"FAIL lef_pins: no layer spacings in {arguments.tech}")
        return 1
    if not macros:
        print(f"FAIL lef_pins: no macro in {arguments.lef}")
        return 1

    failed = False
    for macro in macros:
        faults, layers = judge(macro, spacings)
        for fault in faults:
            print(f"FAIL lef_pins: {macro['name']}: {fault}")
        if faults:
            failed = True
            continue
        counts = ", ".join(f"{layers[layer]} on {layer}" for layer in sorted(layers))
        print(f"PASS lef_pins: {sum(layers.values())} pins on {'/'.join(sorted(layers))} reachable from "
              f"their die edge in {macro['name']} ({counts})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
