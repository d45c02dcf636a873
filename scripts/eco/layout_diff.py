#!/usr/bin/env python3
# =============================================================================
# layout_diff.py : nets, cells and GDS layers of two layouts
# =============================================================================
"""Usage: layout_diff.py --base-def DEF --base-gds GDS --eco-def DEF --eco-gds GDS
                      --layers LYP [--layers LYT] --tech-lef LEF --report FILE
                      [--metal-only --allow-layers NAME,...] [--limit N]"""
import argparse
import collections
import os
import re
import sys

from base_digest import DigestError, GdsLayers, layer_label, layer_names, parse_components, read_def

ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
NET_OPTIONS = ("USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
               "FREQUENCY", "VOLTAGE", "NONDEFAULTRULE", "XTALK", "SHIELDNET", "VPIN", "SUBNET")


# -----------------------------------------------------------------------------
# Vias and their layers
# -----------------------------------------------------------------------------
def read_lef_layers(path):
    if not os.path.isfile(path):
        raise DigestError(f"no technology LEF {path}")
    kinds = {}
    vias = {}
    layer = via = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "TYPE" and layer:
            kinds[layer] = words[1]
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
            layer = None
        elif words[0] == "LAYER" and via is not None:
            vias[via].append(words[1])
        elif words[0] == "END" and len(words) == 2 and words[1] in (via, layer):
            via = layer = None
    return kinds, vias


def def_via_layers(statements, vias):
    for number, text in statements:
        words = text.split()
        name = words[1]
        if "LAYERS" in words:
            at = words.index("LAYERS")
            vias[name] = words[at + 1:at + 4]
        else:
            vias[name] = [words[index + 1] for index, word in enumerate(words) if word == "RECT"]
        if not vias[name]:
            raise DigestError(f"line {number}: via {name} has no layers")


def via_roles(vias, kinds):
    roles = {}
    for name, layers in vias.items():
        cuts = [layer for layer in layers if kinds.get(layer) == "CUT"]
        metals = sorted({layer for layer in layers if kinds.get(layer) == "ROUTING"})
        roles[name] = (cuts[0] if cuts else name, metals)
    return roles


# -----------------------------------------------------------------------------
# Regular nets
# -----------------------------------------------------------------------------
# Each net becomes its pins and a multiset of wiring elements in absolute
# coordinates: segments with their end points in a fixed order, vias and
# patches. The written order of the elements and of a segment's ends then
# does not matter.
class Net:
    def __init__(self, pins, options, elements, length):
        self.pins = pins
        self.options = options
        self.elements = elements
        self.length = length


def point(words, at, last):
    if words[at] != "(":
        raise DigestError(f"point expected at '{' '.join(words[at:at + 4])}'")
    end = words.index(")", at)
    values = words[at + 1:end]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = values[2] if len(values) > 2 else ""
    return (x, y, extension), end + 1


def parse_net(number, text, roles):
    words = text.split()
    if len(words) < 3 or words[0] != "-" or words[-1] != ";":
        raise DigestError(f"line {number}: unreadable net: {text[:80]}")
    name = words[1]
    pins = set()
    options = []
    elements = collections.Counter()
    length = 0
    at = 2
    try:
        while words[at] in ("(", "MUSTJOIN"):
            if words[at] == "MUSTJOIN":
                at += 1
            end = words.index(")", at)
            pins.add(" ".join(words[at + 1:at + 3]))
            at = end + 1

        while words[at] != ";":
            if words[at] != "+":
                raise DigestError(f"'+' expected, found '{words[at]}'")
            keyword = words[at + 1]
            at += 2
            if keyword not in ROUTING:
                start = at
                while words[at] not in ("+", ";"):
                    at += 1
                options.append(" ".join([keyword] + words[start:at]))
                continue

            # wiring paths, each from a layer name to NEW, '+' or ';'
            while words[at] not in ("+", ";"):
                if words[at] == "NEW":
                    at += 1
                layer = words[at]
                at += 1
                style = []
                while words[at] in ("TAPER", "TAPERRULE", "STYLE"):
                    step = 1 if words[at] == "TAPER" else 2
                    style += words[at:at + step]
                    at += step
                style = " ".join(style)
                last = None
                mask = ""
                while words[at] not in ("NEW", "+", ";"):
                    word = words[at]
                    if word == "(":
                        here, at = point(words, at, last)
                        if last is not None:
                            ends = sorted((last, here))
                            elements[("W", layer, ends[0], ends[1], style, mask)] += 1
                            length += abs(here[0] - last[0]) + abs(here[1] - last[1])
                        last = here
                        mask = ""
                    elif word == "MASK":
                        mask = words[at + 1]
                        at += 2
                    elif word == "RECT":
                        box = [int(value) for value in words[at + 2:at + 6]]
                        elements[("R", layer, last[0] + box[0], last[1] + box[1],
                                  last[0] + box[2], last[1] + box[3], mask)] += 1
                        at += 7
                        mask = ""
                    elif word == "VIRTUAL":
                        last, at = point(words, at + 1, last)
                    else:
                        orient = ""
                        if words[at + 1] in ORIENTS:
                            orient = words[at + 1]
                            at += 1
                        at += 1
                        if word not in roles:
                            raise DigestError(f"unknown via {word}")
                        elements[("V", word, last[0], last[1], orient, mask)] += 1
                        metals = roles[word][1]
                        if layer in metals and len(metals) == 2:
                            layer = metals[1] if metals[0] == layer else metals[0]
                        mask = ""
    except (IndexError, ValueError, TypeError, DigestError) as error:
        raise DigestError(f"line {number}: unreadable wiring of net {name}: {error}")
    return name, Net(pins, tuple(sorted(options)), elements, length)


def element_layer(element, roles):
    return roles[element[1]][0] if element[0] == "V" else element[1]


def special_paths(text):
    words = text.split()
    paths = collections.Counter()
    current = []
    at = 0
    while at < len(words):
        word = words[at]
        if word == "NEW" or (word == "+" and at + 1 < len(words) and words[at + 1] in ROUTING + NET_OPTIONS):
            if current:
                paths[" ".join(current)] += 1
            current = []
        if word not in ("NEW", ";"):
            current.append(word)
        at += 1
    if current:
        paths[" ".join(current)] += 1
    return paths


# -----------------------------------------------------------------------------
# Comparison of the DEF parts
# -----------------------------------------------------------------------------
def statements_by_name(design, section):
    table = {}
    for number, text in design["sections"][section]:
        name = text.split(None, 2)[1]
        if name in table:
            raise DigestError(f"line {number}: {section} holds {name} twice")
        table[name] = (number, text)
    return table


def compare_nets(base, eco, roles, units):
    base_nets = statements_by_name(base, "NETS")
    eco_nets = statements_by_name(eco, "NETS")
    rewired = []
    reconnected = []
    for name in sorted(set(base_nets) | set(eco_nets)):
        old = base_nets.get(name)
        new = eco_nets.get(name)
        if old and new and old[1] == new[1]:
            continue
        old_net = parse_net(*old, roles)[1] if old else Net(set(), (), collections.Counter(), 0)
        new_net = parse_net(*new, roles)[1] if new else Net(set(), (), collections.Counter(), 0)
        state = "" if old and new else (" (new net)" if new else " (removed net)")
        if old_net.elements != new_net.elements or old_net.options != new_net.options:
            changed = (old_net.elements - new_net.elements) + (new_net.elements - old_net.elements)
            layers = sorted({element_layer(element, roles) for element in changed}, key=layer_order)
            if old and new and old_net.options != new_net.options:
                layers.append("options")
            rewired.append((name + state, old_net.length / units, new_net.length / units, " ".join(layers)))
        if old_net.pins != new_net.pins:
            reconnected.append((name + state, " ".join(f"({pin})" for pin in sorted(old_net.pins - new_net.pins)) or "-",
                                " ".join(f"({pin})" for pin in sorted(new_net.pins - old_net.pins)) or "-"))
    return rewired, reconnected


def compare_special(base, eco):
    base_nets = statements_by_name(base, "SPECIALNETS")
    eco_nets = statements_by_name(eco, "SPECIALNETS")
    changed = []
    for name in sorted(set(base_nets) | set(eco_nets)):
        old = base_nets.get(name, (0, ""))[1]
        new = eco_nets.get(name, (0, ""))[1]
        if old == new:
            continue
        old_paths = special_paths(old)
        new_paths = special_paths(new)
        if old_paths != new_paths:
            changed.append((name, sum((new_paths - old_paths).values()), sum((old_paths - new_paths).values())))
    return changed


def describe_cell(cell):
    return " ".join(str(value) for value in cell) if cell else "-"


def compare_cells(base, eco):
    old = parse_components(base["sections"]["COMPONENTS"])
    new = parse_components(eco["sections"]["COMPONENTS"])
    return [(name, describe_cell(old.get(name)), describe_cell(new.get(name)))
            for name in sorted(set(old) | set(new)) if old.get(name) != new.get(name)]


def pin_place(text):
    if text is None:
        return "-"
    places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    return ", ".join(" ".join(place) for place in places) or "unplaced"


def compare_pins(base, eco):
    old = {name: " ".join(text.split()) for name, (_, text) in statements_by_name(base, "PINS").items()}
    new = {name: " ".join(text.split()) for name, (_, text) in statements_by_name(eco, "PINS").items()}
    rows = []
    for name in sorted(set(old) | set(new)):
        if old.get(name) == new.get(name):
            continue
        before, after = pin_place(old.get(name)), pin_place(new.get(name))
        rows.append((name, before, after if after != before else after + " (shapes differ)"))
    return rows


def layer_order(name):
    match = re.match(r"([A-Za-z]+)(\d+)$", name)
    if not match:
        return (2, name, 0)
    return (0 if match.group(1) in ("M", "V") else 1, match.group(1), int(match.group(2)))


# -----------------------------------------------------------------------------
# Comparison of the GDS layers
# -----------------------------------------------------------------------------
# Shapes of the top cell are compared one by one. Instances are compared by
# their content on the layer and their placement, and an instance that came
# or went counts with every shape that it draws on the layer.
def top_groups(gds, key):
    top = gds.top.cell_index()
    groups = collections.defaultdict(list)
    counts = {}
    for child, where in gds.children[top].items():
        child_hash = gds.hashes[child].get(key)
        if child_hash:
            groups[child_hash].extend(where)
            counts[child_hash] = gds.counts[child][key]
    return groups, counts


def compare_layers(base, eco, names):
    base_table = base.layer_table()
    eco_table = eco.layer_table()
    changed = []
    for key in sorted(set(base_table) | set(eco_table)):
        old = base_table.get(key, (0, None))
        new = eco_table.get(key, (0, None))
        if old[1] == new[1]:
            continue
        old_shapes = collections.Counter(base.top_shapes.get(key, ()))
        new_shapes = collections.Counter(eco.top_shapes.get(key, ()))
        added = sum((new_shapes - old_shapes).values())
        removed = sum((old_shapes - new_shapes).values())
        old_groups, old_counts = top_groups(base, key)
        new_groups, new_counts = top_groups(eco, key)
        for child_hash in set(old_groups) | set(new_groups):
            old_where = collections.Counter(old_groups.get(child_hash, ()))
            new_where = collections.Counter(new_groups.get(child_hash, ()))
            if old_where == new_where:
                continue
            shapes = old_counts.get(child_hash) or new_counts.get(child_hash)
            added += shapes * sum((new_where - old_where).values())
            removed += shapes * sum((old_where - new_where).values())
        changed.append((layer_label(key, names), f"{key[0]}/{key[1]}", old[0], new[0], added, removed))
    return changed


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
RULE = "-" * 79


def section(out, title, header, rows, limit):
    out.append(RULE)
    out.append(f"{title} ({len(rows)})")
    out.append(RULE)
    if not rows:
        out.append("none")
        out.append("")
        return
    shown = [tuple(str(value) for value in header)]
    shown += [tuple(f"{value:.3f}" if isinstance(value, float) else str(value) for value in row) for row in rows[:limit]]
    # a long list of pins overflows its column instead of widening it
    widths = [min(max(len(row[column]) for row in shown), 40) for column in range(len(header) - 1)]
    for row in shown:
        out.append(("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[-1]).rstrip())
    if len(rows) > limit:
        out.append(f"... {len(rows) - limit} more")
    out.append("")


def main():
    parser = argparse.ArgumentParser(description="Nets, cells and GDS layers of an ECO against its base")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--layers", required=True, action="append", help="layer properties (.lyp) or technology (.lyt)")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--metal-only", action="store_true", help="fail on any change outside --allow-layers")
    parser.add_argument("--allow-layers", default="", help="layer names that a metal-only change may touch")
    parser.add_argument("--limit", type=int, default=1000, help="rows shown in each section")
    options = parser.parse_args()

    try:
        names = layer_names(options.layers)
        kinds, vias = read_lef_layers(options.tech_lef)
        sections = ("COMPONENTS", "PINS", "NETS")
        optional = ("SPECIALNETS", "VIAS")
        base = read_def(options.base_def, sections, optional)
        eco = read_def(options.eco_def, sections, optional)
        if base["units"] != eco["units"]:
            raise DigestError(f"DEF units differ: {base['units']} and {eco['units']}")
        def_via_layers(base["sections"]["VIAS"], vias)
        def_via_layers(eco["sections"]["VIAS"], vias)
        roles = via_roles(vias, kinds)
        rewired, reconnected = compare_nets(base, eco, roles, base["units"])
        special = compare_special(base, eco)
        cells = compare_cells(base, eco)
        pins = compare_pins(base, eco)
        layers = compare_layers(GdsLayers(options.base_gds, keep_top=True),
                                GdsLayers(options.eco_gds, keep_top=True), names)
    except DigestError as error:
        print(f"FAIL layout diff: {error}")
        return 2

    nets = {row[0] for row in rewired} | {row[0] for row in reconnected}
    layer_list = ",".join(row[0] for row in sorted(layers, key=lambda row: layer_order(row[0]))) or "none"
    summary = (f"SUMMARY nets_changed={len(nets)} nets_rewired={len(rewired)} nets_reconnected={len(reconnected)} "
               f"cells_changed={len(cells)} pins_changed={len(pins)} special_nets_changed={len(special)} "
               f"layers_changed={layer_list}")

    out = [f"Layout comparison of {options.eco_def} against {options.base_def}",
           f"GDS {options.eco_gds} against {options.base_gds}", ""]
    section(out, "Nets with changed wiring", ("net", "base_um", "eco_um", "layers"), rewired, options.limit)
    section(out, "Nets with changed connections", ("net", "removed", "added"), reconnected, options.limit)
    section(out, "Cells with changed master, location or orientation", ("cell", "base", "eco"), cells, options.limit)
    section(out, "Pins changed", ("pin", "base", "eco"), pins, options.limit)
    section(out, "Special nets changed", ("net", "paths_added", "paths_removed"), special, options.limit)
    section(out, "GDS layers changed", ("layer", "gds", "base_shapes", "eco_shapes", "added", "removed"),
            sorted(layers, key=lambda row: layer_order(row[0])), options.limit)

    failures = []
    if options.metal_only:
        allowed = set(options.allow_layers.replace(",", " ").split())
        outside = [row[0] for row in layers if row[0] not in allowed]
        for count, what in ((len(cells), "cells changed"), (len(pins), "pins changed"),
                            (len(special), "special nets changed"), (len(outside), "layers changed outside the metal change")):
            if count:
                failures.append(f"{count} {what}")
        if outside:
            failures[-1] += ": " + ",".join(outside)
    out.append(summary)
    os.makedirs(os.path.dirname(os.path.abspath(options.report)), exist_ok=True)
    with open(options.report, "w") as handle:
        handle.write("\n".join(out) + "\n")

    print(summary)
    if failures:
        print(f"FAIL layout diff: {'; '.join(failures)} (report {options.report})")
        return 1
    if options.metal_only:
        print(f"PASS layout diff: metal-only change (report {options.report})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
