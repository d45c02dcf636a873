#!/usr/bin/env python3
# =============================================================================
# pin_compare.py : pins and size of an abstract against a reference
# =============================================================================
"""Usage: pin_compare.py REFERENCE.lef BUILT.lef

Passes when the macro's SIZE and every pin (name, direction, use, and each
port shape as layer and rectangle) are equal in both abstracts, whatever
their order. The supply pins are the M8 and M9 straps. Obstructions are
not compared."""
import re
import sys


def fail(message):
    print(f"FAIL pins: {message}")
    sys.exit(1)


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    macros = re.findall(r"(?ms)^MACRO (\S+)\n(.*?)^END \1", text)
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, expected one")
    name, body = macros[0]
    size = re.search(r"(?m)^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
    if not size:
        fail(f"{path}: macro {name} has no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"(?ms)^  PIN (\S+)\n(.*?)^  END \1\s*$", body):
        if pin in pins:
            fail(f"{path}: pin {pin} is given twice")
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin_body)
        use = re.search(r"USE\s+(\S+)\s*;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 5:
                    fail(f"{path}: pin {pin}: unparsed shape '{line.strip()}'")
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                fail(f"{path}: pin {pin}: {words[0]} shapes are not compared")
        if not shapes:
            fail(f"{path}: pin {pin} has no shape")
        pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", sorted(shapes))
    if not pins:
        fail(f"{path}: macro {name} has no pin")
    return name, (float(size.group(1)), float(size.group(2))), pins


reference_path, built_path = sys.argv[1:3]
reference_name, reference_size, reference = read(reference_path)
built_name, built_size, built = read(built_path)
errors = []
if reference_name != built_name:
    errors.append(f"macro {built_name}, expected {reference_name}")
if reference_size != built_size:
    errors.append(f"size {built_size[0]} x {built_size[1]}, expected {reference_size[0]} x {reference_size[1]}")
for pin in sorted(set(reference) - set(built)):
    errors.append(f"pin {pin} is missing")
for pin in sorted(set(built) - set(reference)):
    errors.append(f"pin {pin} is new")
for pin in sorted(set(reference) & set(built)):
    if reference[pin] != built[pin]:
        errors.append(f"pin {pin} differs: {built[pin][2][:2]} against {reference[pin][2][:2]}")
if errors:
    for error in errors[:20]:
        print(f"FAIL pins: {error}")
    fail(f"{len(errors)} differences between {built_path} and {reference_path}")
shapes = sum(len(entry[2]) for entry in built.values())
supplies = sorted(pin for pin, entry in built.items() if entry[1] in ("POWER", "GROUND"))
layers = sorted({shape[0] for pin in supplies for shape in built[pin][2]})
print(f"PASS pins: {len(built)} pins and {shapes} shapes of {built_path} equal {reference_path} "
      f"(size {built_size[0]} x {built_size[1]}; supplies {' '.join(supplies)} on {' '.join(layers)})")
