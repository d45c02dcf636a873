#!/usr/bin/env python3
# =============================================================================
# base_digest.py : digest of the base layers, written or compared
# =============================================================================
"""Usage:
  base_digest.py write   --def DEF --gds GDS --layers LYP [--layers LYT] --versions FILE --out DIR
  base_digest.py compare --def DEF --gds GDS --layers LYP [--layers LYT] --versions FILE --digest DIR
                         [--allow-layers NAME,...] [--out DIR]"""
import argparse
import collections
import gzip
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LISTING = "cells.tsv.gz"
SUMMARY = "digest.txt"
SHOWN = 10


class DigestError(Exception):
    pass


def sha(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


# -----------------------------------------------------------------------------
# DEF reading
# -----------------------------------------------------------------------------
# Statements run from "-" to ";" and may span lines. A section whose count
# disagrees with its header is refused, because it means a line was lost.
def read_statements(lines, number, section, count):
    statements = []
    pending = []
    start = number
    while True:
        number += 1
        if number > len(lines):
            raise DigestError(f"{section} has no END line")
        line = lines[number - 1].strip()
        if not line:
            continue
        if line == "END " + section:
            break
        if not pending:
            if not line.startswith("- "):
                raise DigestError(f"line {number}: no statement start in {section}: {line[:80]}")
            start = number
        pending.append(line)
        if line.endswith(";"):
            statements.append((start, " ".join(pending)))
            pending = []
    if pending:
        raise DigestError(f"line {start}: {section} statement without ';'")
    if len(statements) != count:
        raise DigestError(f"{section} holds {len(statements)} statements, its header says {count}")
    return statements, number


def read_def(path, sections=("COMPONENTS", "PINS"), optional=()):
    if not os.path.isfile(path):
        raise DigestError(f"no DEF {path}")
    with open(path) as handle:
        lines = handle.read().split("\n")
    design = {"design": None, "units": None, "diearea": None, "rows": [], "sections": {}}
    number = 0
    while number < len(lines):
        number += 1
        line = lines[number - 1].strip()
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "DESIGN":
            design["design"] = words[1]
        elif keyword == "UNITS":
            design["units"] = int(words[3])
        elif keyword == "DIEAREA":
            design["diearea"] = " ".join(words[1:])
        elif keyword == "ROW":
            design["rows"].append(words)
        elif keyword in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "NONDEFAULTRULES"):
            if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                raise DigestError(f"line {number}: unreadable section header: {line[:80]}")
            if keyword in sections or keyword in optional:
                design["sections"][keyword], number = read_statements(lines, number, keyword, int(words[1]))
            else:
                end = "END " + keyword
                while number < len(lines) and lines[number].strip() != end:
                    number += 1
                number += 1
    for required in ("design", "units", "diearea"):
        if design[required] is None:
            raise DigestError(f"{path} has no {required.upper()} line")
    for section in sections:
        if section not in design["sections"]:
            raise DigestError(f"{path} has no {section} section")
    for section in optional:
        design["sections"].setdefault(section, [])
    return design


PLACEMENT = ("PLACED", "FIXED", "COVER")


def parse_components(statements):
    cells = {}
    for number, text in statements:
        words = text.split()
        if len(words) < 4 or words[-1] != ";":
            raise DigestError(f"line {number}: unreadable component: {text[:80]}")
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in PLACEMENT:
                try:
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise ValueError
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                except (IndexError, ValueError):
                    raise DigestError(f"line {number}: unreadable location of {name}: {text[:100]}")
                break
            if word == "UNPLACED":
                place = ("-", "-", "-")
                break
        if place is None:
            raise DigestError(f"line {number}: component {name} has no placement")
        if name in cells:
            raise DigestError(f"line {number}: component {name} appears twice")
        cells[name] = (master,) + place
    return cells


# -----------------------------------------------------------------------------
# Layer names of the platform
# -----------------------------------------------------------------------------
# The layer properties (.lyp) name every layer of the kit's cells, and the
# technology's layer map (.lyt) adds the few that only the DEF reader makes.
def layer_names(paths):
    names = {}
    for path in paths:
        if not os.path.isfile(path):
            raise DigestError(f"no layer file {path}")
        root = ElementTree.parse(path).getroot()
        for properties in root.iter("properties"):
            source = properties.findtext("source") or ""
            label = (properties.findtext("name") or "").split()
            match = re.match(r"(\d+)/(\d+)@", source)
            if not match or len(label) < 4:
                continue
            purpose = " ".join(label[4:]).lower()
            name = label[3] if purpose == "drawing" else f"{label[3]}.{purpose.replace(' ', '_')}"
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
        for layer_map in root.iter("layer-map"):
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", layer_map.text or ""):
                names.setdefault((int(layer), int(datatype)), name.replace(".PIN", ".pin").replace(".LABEL", ".label"))
    if not names:
        raise DigestError(f"no layers named in {', '.join(paths)}")
    return names


# -----------------------------------------------------------------------------
# GDS layers, hashed cell by cell
# -----------------------------------------------------------------------------
# A cell's hash on a layer covers its own shapes, sorted, and for each kind of
# child content the sorted placements of the children that carry it. Two
# masters that draw the same shapes on a layer then count as one, so a swap of
# fill flavours leaves the metal layers alone. Shapes are compared as
# normalized polygons, so a box and a path of the same outline agree.
def shape_text(shape):
    if shape.is_text():
        return "T" + str(shape.text)
    if shape.is_box() or shape.is_polygon() or shape.is_path() or shape.is_simple_polygon():
        return "P" + str(shape.polygon)
    return "O" + str(shape)


def placements(instance):
    array = instance.cell_inst
    if not instance.is_regular_array():
        return [str(instance.cplx_trans if instance.is_complex() else instance.trans)]
    if instance.is_complex():
        return [str(trans) for trans in array.each_cplx_trans()]
    return [str(trans) for trans in array.each_trans()]


class GdsLayers:
    def __init__(self, path, keep_top=False):
        if not os.path.isfile(path):
            raise DigestError(f"no GDS {path}")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise DigestError(f"unreadable GDS {path}: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise DigestError(f"{path} has {len(tops)} top cells")
        self.top = tops[0]
        self.keys = {index: (info.layer, info.datatype)
                     for index, info in ((index, self.layout.get_info(index)) for index in self.layout.layer_indexes())}
        self.hashes = {}
        self.counts = {}
        self.children = {}
        self.top_shapes = {}
        self.group_cache = {}
        for cell_index in self.layout.each_cell_bottom_up():
            self.digest_cell(self.layout.cell(cell_index), keep_top and cell_index == self.top.cell_index())

    def digest_cell(self, cell, keep):
        own = {}
        for layer_index, key in self.keys.items():
            shapes = cell.shapes(layer_index)
            if shapes.is_empty():
                continue
            own[key] = sorted(shape_text(shape) for shape in shapes.each())
        if keep:
            self.top_shapes = own

        children = collections.defaultdict(list)
        for instance in cell.each_inst():
            children[instance.cell_index].extend(placements(instance))
        for child in children:
            children[child].sort()
        self.children[cell.cell_index()] = children

        keys = set(own)
        for child in children:
            keys.update(self.hashes[child])
        hashes = {}
        counts = {}
        for key in keys:
            groups = collections.defaultdict(list)
            count = len(own.get(key, ()))
            for child, where in children.items():
                child_hash = self.hashes[child].get(key)
                if child_hash:
                    groups[child_hash].append(child)
                    count += len(where) * self.counts[child][key]
            lines = ["S " + sha(own.get(key, ()))]
            for child_hash in sorted(groups):
                lines.append(f"I {child_hash} {self.group_placements(children, tuple(sorted(groups[child_hash])))}")
            hashes[key] = sha(lines)
            counts[key] = count
        self.hashes[cell.cell_index()] = hashes
        self.counts[cell.cell_index()] = counts

    def group_placements(self, children, group):
        cached = self.group_cache.get(group)
        if cached is None:
            if len(group) == 1:
                cached = sha(children[group[0]])
            else:
                cached = sha(sorted(where for child in group for where in children[child]))
            self.group_cache[group] = cached
        return cached

    def layer_table(self):
        top = self.top.cell_index()
        return {key: (self.counts[top][key], self.hashes[top][key]) for key in self.hashes[top]}


def layer_label(key, names):
    return names.get(key, f"L{key[0]}.{key[1]}")


# -----------------------------------------------------------------------------
# Digest groups
# -----------------------------------------------------------------------------
def is_fill(master):
    return master.startswith("FILLER")


def unit_of(name):
    if "." in name:
        return name.split(".")[0]
    unit = re.match(r"[A-Za-z_$]*", name).group(0).rstrip("_")
    return unit or "_"


def listing_line(name, cell):
    master, x, y, orient = cell
    return f"{name}\t{master}\t{x}\t{y}\t{orient}"


def build(def_path, gds_path, layer_files, versions_path):
    if not os.path.isfile(versions_path):
        raise DigestError(f"no version file {versions_path}")
    versions = [line.strip() for line in open(versions_path) if line.strip()]
    if not versions:
        raise DigestError(f"{versions_path} is empty")
    names = layer_names(layer_files)
    design = read_def(def_path)
    cells = parse_components(design["sections"]["COMPONENTS"])
    pins = sorted(" ".join(text.split()) for _, text in design["sections"]["PINS"])

    groups = []
    groups.append(("design", design["design"], len(cells), sha(listing_line(name, cells[name]) for name in sorted(cells))))
    groups.append(("floorplan", "diearea", 1, sha([design["diearea"]])))
    groups.append(("floorplan", "rows", len(design["rows"]), sha(" ".join(words) for words in design["rows"])))
    groups.append(("pins", "all", len(pins), sha(pins)))

    listing = []
    units = collections.defaultdict(list)
    masters = collections.defaultdict(list)
    fill = collections.defaultdict(list)
    for name in sorted(cells):
        line = listing_line(name, cells[name])
        master, x, y, _ = cells[name]
        masters[master].append(line)
        if is_fill(master):
            fill[y].append(line)
        else:
            units[unit_of(name)].append(line)
            listing.append(line)
    for unit in sorted(units):
        groups.append(("unit", unit, len(units[unit]), sha(units[unit])))
    for master in sorted(masters):
        groups.append(("master", master, len(masters[master]), sha(masters[master])))
    for y in sorted(fill):
        groups.append(("fill", f"y{y}", len(fill[y]), sha(fill[y])))
    groups.append(("listing", LISTING, len(listing), sha(listing)))

    gds = GdsLayers(gds_path)
    layers = gds.layer_table()
    for key in sorted(layers):
        count, digest = layers[key]
        groups.append(("layer", f"{key[0]}/{key[1]}", count, digest, layer_label(key, names)))
    return {"groups": groups, "versions": versions, "listing": listing}


# -----------------------------------------------------------------------------
# Digest files
# -----------------------------------------------------------------------------
def write_digest(digest, folder):
    os.makedirs(folder, exist_ok=True)
    rows = [("# group", "key", "count", "sha256", "name")]
    rows += [(group[0], group[1], str(group[2]), group[3], group[4] if len(group) > 4 else "") for group in digest["groups"]]
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    with open(os.path.join(folder, SUMMARY), "w") as handle:
        for row in rows:
            line = "  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[4]
            handle.write(line.rstrip() + "\n")
        for line in digest["versions"]:
            handle.write(f"version  {line}\n")
    text = "".join(line + "\n" for line in digest["listing"]).encode()
    with open(os.path.join(folder, LISTING), "wb") as raw:
        with gzip.GzipFile(filename="", mode="wb", fileobj=raw, compresslevel=9, mtime=0) as packed:
            packed.write(text)


def read_digest(folder):
    path = os.path.join(folder, SUMMARY)
    if not os.path.isfile(path):
        raise DigestError(f"no digest {path}")
    groups = {}
    versions = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "version":
            versions.append(line.split(None, 1)[1].strip())
            continue
        if len(words) < 4 or not words[2].isdigit() or not re.fullmatch(r"[0-9a-f]{64}", words[3]):
            raise DigestError(f"{path} line {number}: unreadable: {line.strip()[:80]}")
        groups[(words[0], words[1])] = (int(words[2]), words[3], words[4] if len(words) > 4 else "")
    path = os.path.join(folder, LISTING)
    if not os.path.isfile(path):
        raise DigestError(f"no listing {path}")
    try:
        with gzip.open(path, "rt") as handle:
            listing = handle.read().splitlines()
    except (OSError, EOFError) as error:
        raise DigestError(f"unreadable listing {path}: {error}")
    for number, line in enumerate(listing, 1):
        if len(line.split("\t")) != 5:
            raise DigestError(f"{path} line {number}: unreadable: {line[:80]}")
    recorded = groups.get(("listing", LISTING))
    if recorded is None or recorded[1] != sha(listing):
        raise DigestError(f"{path} does not match the listing hash in {SUMMARY}")
    return {"groups": groups, "versions": versions, "listing": listing}


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------
def natural(key):
    return [(0, int(part), "") if part.isdigit() else (1, 0, part) for part in re.split(r"(\d+)", key)]


def cell_differences(old_listing, new_listing):
    old = {line.split("\t", 1)[0]: line for line in old_listing}
    new = {line.split("\t", 1)[0]: line for line in new_listing}
    cells = [name for name in sorted(set(old) | set(new)) if old.get(name) != new.get(name)]
    lines = []
    for name in cells[:SHOWN * 2]:
        if name not in new:
            lines.append(f"  removed  {old[name]}")
        elif name not in old:
            lines.append(f"  added    {new[name]}")
        else:
            lines.append(f"  was      {old[name]}")
            lines.append(f"  now      {new[name]}")
    return len(cells), lines


def compare(committed, fresh, allowed, out):
    new_groups = {(group[0], group[1]): (group[2], group[3], group[4] if len(group) > 4 else "")
                  for group in fresh["groups"]}
    failures = collections.defaultdict(list)
    allowed_layers = []
    for key in sorted(set(committed["groups"]) | set(new_groups), key=lambda key: (key[0], natural(key[1]))):
        old = committed["groups"].get(key)
        new = new_groups.get(key)
        if old and new and old[1] == new[1]:
            continue
        kind, name = key
        old_count = old[0] if old else "none"
        new_count = new[0] if new else "none"
        line = f"{kind:9s} {name:24s} {old_count} -> {new_count}"
        if kind == "layer":
            label = (old or new)[2]
            line = f"{kind:9s} {name + ' (' + label + ')':24s} {old_count} -> {new_count} shapes"
            if label in allowed:
                allowed_layers.append(line)
                continue
        failures[kind].append(line)

    for kind in ("design", "floorplan", "pins", "unit", "master", "fill", "listing", "layer"):
        if failures[kind]:
            out.write(f"differs: {len(failures[kind])} {kind} group(s)\n")
            for line in failures[kind][:SHOWN * 3]:
                out.write(f"  {line}\n")
            if len(failures[kind]) > SHOWN * 3:
                out.write(f"  ... {len(failures[kind]) - SHOWN * 3} more\n")
    if failures["unit"] or failures["master"] or failures["listing"]:
        count, lines = cell_differences(committed["listing"], fresh["listing"])
        out.write(f"{count} listed cells differ, the first in name order:\n")
        for line in lines:
            out.write(line + "\n")
    for line in allowed_layers:
        out.write(f"allowed change: {line}\n")
    if committed["versions"] != fresh["versions"]:
        out.write("note: the tool versions differ from the digest's\n")
        for line in committed["versions"]:
            out.write(f"  digest   {line}\n")
        for line in fresh["versions"]:
            out.write(f"  now      {line}\n")
    return sum(len(lines) for lines in failures.values())


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Digest of the base layers of a layout")
    parser.add_argument("mode", choices=("write", "compare"))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, action="append", help="layer properties (.lyp) or technology (.lyt)")
    parser.add_argument("--versions", required=True, help="file of tool version lines")
    parser.add_argument("--out", help="folder for the digest (write) or the fresh digest (compare)")
    parser.add_argument("--digest", help="committed digest folder (compare)")
    parser.add_argument("--allow-layers", default="", help="layer names that may differ (compare)")
    options = parser.parse_args()

    try:
        if options.mode == "write" and not options.out:
            raise DigestError("write needs --out")
        if options.mode == "compare" and not options.digest:
            raise DigestError("compare needs --digest")
        committed = read_digest(options.digest) if options.mode == "compare" else None
        fresh = build(options.def_path, options.gds, options.layers, options.versions)
    except DigestError as error:
        print(f"FAIL base digest: {error}")
        return 2

    if options.out:
        write_digest(fresh, options.out)
    cells = next(group[2] for group in fresh["groups"] if group[0] == "design")
    layers = sum(1 for group in fresh["groups"] if group[0] == "layer")
    if options.mode == "write":
        sizes = {name: os.path.getsize(os.path.join(options.out, name)) for name in (SUMMARY, LISTING)}
        print(f"base digest: {cells} cells, {len(fresh['listing'])} listed, {layers} layers; "
              f"{SUMMARY} {sizes[SUMMARY]} bytes, {LISTING} {sizes[LISTING]} bytes")
        return 0

    allowed = {name for name in options.allow_layers.replace(",", " ").split()}
    differences = compare(committed, fresh, allowed, sys.stdout)
    if differences:
        print(f"FAIL base digest: {differences} group(s) differ from {options.digest}")
        return 1
    print(f"PASS base digest: {cells} cells and {layers} layers match {options.digest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
