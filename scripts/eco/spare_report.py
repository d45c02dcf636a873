#!/usr/bin/env python3
# =============================================================================
# spare_report.py : spare cells of a base layout and of an ECO
# =============================================================================
import argparse
import gzip
import hashlib
import math
import os
import re
import sys
import textwrap

LEF_FILES = ["asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
LIB_GROUPS = [("SIMPLE", "211120", ".lib.gz"),
              ("AO", "211120", ".lib.gz"),
              ("OA", "211120", ".lib.gz"),
              ("INVBUF", "220122", ".lib.gz"),
              ("SEQ", "220123", ".lib")]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
POWER_UNITS_NW = {"W": 1e9, "mW": 1e6, "uW": 1e3, "nW": 1.0, "pW": 1e-3, "fW": 1e-6}

UNIT_ORDER = ["offsets", "search", "rating", "ring", "table",
              "front", "sinr", "crossbar", "lanes", "tree"]
KIND_ORDER = ["inv", "buf", "nand2", "nor2", "nand3", "nor3", "ao21", "ao22",
              "aoi21", "oai21", "aoi22", "oai22", "xor2", "xnor2", "flop"]
AO21_CLASS = ("AO21", "AO22", "AOI21", "OAI21", "AOI22", "OAI22")

SPARE_NAMES = [
    ("logic", re.compile(r"^spare_([a-z]+)_(\d+)_([a-z0-9]+)_(\d+)$")),
    ("tie", re.compile(r"^spare_([a-z]+)_(\d+)_tie$")),
    ("flop", re.compile(r"^spare_([a-z]+)_(\d+)_flop$")),
    ("gate", re.compile(r"^spare_([a-z]+)_clock_gate$")),
    ("enable", re.compile(r"^spare_([a-z]+)_enable$")),
]


class ReportError(Exception):
    pass


def base_name(master):
    return re.sub(r"x[0-9p]+(DC)?_ASAP7_75t_[A-Z]+$", "", master)


def unit_key(unit):
    return (UNIT_ORDER.index(unit), "") if unit in UNIT_ORDER else (len(UNIT_ORDER), unit)


def kind_key(kind):
    return (KIND_ORDER.index(kind), "") if kind in KIND_ORDER else (len(KIND_ORDER), kind)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# -----------------------------------------------------------------------------
# DEF reading
# -----------------------------------------------------------------------------
class Spare:
    def __init__(self, name, master, role, match, place, orient):
        self.name = name
        self.master = master
        self.role = role
        self.unit = match.group(1)
        self.cluster = int(match.group(2)) if role in ("logic", "tie", "flop") else None
        self.kind = match.group(3) if role == "logic" else role
        self.place = place
        self.orient = orient

    def tie_net(self):
        return f"spare_{self.unit}_{self.cluster}_tie_lo"


class Layout:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        self.masters = {}
        self.spares = {}
        self.pins = {}
        self.sha = None


def read_def(path):
    if not os.path.isfile(path):
        raise ReportError(f"no DEF {path}")
    layout = Layout(path)
    digest = hashlib.sha256()
    section = None
    statement = ""
    net = None
    with open(path, "rb") as raw:
        for line_bytes in raw:
            digest.update(line_bytes)
            line = line_bytes.decode("utf-8", "replace").strip()

            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout.dbu = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    layout.die = (min(xs), min(ys), max(xs), max(ys))
                elif line.startswith("ROW "):
                    row = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+"
                                   r"(?: DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?)?", line)
                    if not row:
                        raise ReportError(f"{path}: a ROW that the report cannot read: {line[:60]}")
                    layout.rows.append(tuple(int(value or default) for value, default
                                             in zip(row.groups(), (0, 0, 1, 1, 0, 0))))
                elif line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif line.startswith("NETS "):
                    section = "NETS"
                continue

            if line == "END " + section:
                section = None
                continue

            if section == "COMPONENTS":
                statement = line if line.startswith("- ") else statement + " " + line
                if statement.endswith(";"):
                    read_component(layout, statement)
                    statement = ""
                continue

            # Only the connection list of a net is read, up to its first
            # "+" keyword. Routing lines are skipped.
            if line.startswith("- "):
                fields = line.split(None, 2)
                net = fields[1]
                statement = fields[2] if len(fields) > 2 else ""
            elif net is not None:
                statement += " " + line
            else:
                continue
            cut = re.search(r"(^|\s)(\+|;)", statement)
            if cut:
                connections = statement[:cut.start()]
                if "spare_" in connections:
                    for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                        if component.startswith("spare_"):
                            layout.pins[(component, pin)] = net
                net = None
                statement = ""

    if layout.dbu is None or layout.die is None or not layout.rows:
        raise ReportError(f"{path}: no UNITS, DIEAREA or ROW")
    if not layout.spares:
        raise ReportError(f"{path}: no spare cell")
    layout.sha = digest.hexdigest()
    return layout


def read_component(layout, statement):
    fields = statement.split()
    name, master = fields[1], fields[2]
    placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
    if placed:
        layout.masters[master] = layout.masters.get(master, 0) + 1
    if not name.startswith("spare_"):
        return
    for role, pattern in SPARE_NAMES:
        match = pattern.match(name)
        if match:
            break
    else:
        raise ReportError(f"{layout.path}: {name} is not a spare name that the report knows")
    if not placed:
        raise ReportError(f"{layout.path}: spare {name} is not placed")
    place = (int(placed.group(2)), int(placed.group(3)))
    layout.spares[name] = Spare(name, master, role, match, place, placed.group(4))


# -----------------------------------------------------------------------------
# LEF sizes and Liberty data
# -----------------------------------------------------------------------------
def read_lef_sizes(lef_dir):
    sizes = {}
    site = None
    for file_name in LEF_FILES:
        path = os.path.join(lef_dir, file_name)
        if not os.path.isfile(path):
            raise ReportError(f"no LEF {path}")
        macro = None
        in_site = False
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("MACRO", "SITE") and len(fields) == 2:
                macro = fields[1] if fields[0] == "MACRO" else None
                in_site = fields[0] == "SITE"
            elif fields[0] == "SIZE" and len(fields) >= 4:
                width, height = float(fields[1]), float(fields[3])
                if macro:
                    sizes[macro] = (width, height)
                elif in_site:
                    site = (width, height)
    if site is None:
        raise ReportError("no SITE in the cell LEFs")
    return sizes, site


def open_text(path):
    if not os.path.isfile(path):
        raise ReportError(f"no Liberty file {path}")
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as stream:
            return stream.read()
    with open(path) as stream:
        return stream.read()


class Cell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.leakage = None
        self.inputs = []
        self.clocks = []
        self.outputs = []


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}();:,]|[^\s{}();:,"\\]+|\\', re.S)


def liberty_tokens(text, start):
    for match in LIBERTY_TOKEN.finditer(text, start):
        token = match.group(0)
        if token == "\\" or token.startswith("/*"):
            continue
        yield token.strip('"') if token.startswith('"') else token


# The TT libraries give no cell_leakage_power. Each cell has instead one
# leakage_power group without a "when" per supply pin, which in these
# libraries is the mean of its state-dependent values. Their sum is taken.
def parse_cell(name, text, start, scale, library):
    cell = Cell(name, library)
    stack = []
    group = {}
    pin = None
    unconditional = []
    words = []
    for token in liberty_tokens(text, start):
        if token == "{":
            stack.append(words[0] if words else "")
            if stack == ["leakage_power"]:
                group = {}
            elif stack == ["pin"]:
                pin = {"name": words[2] if len(words) > 2 else "", "direction": None, "clock": False}
            words = []
        elif token == "}":
            if not stack:
                break
            closed = stack.pop()
            if not stack and closed == "leakage_power" and "when" not in group:
                if "value" not in group:
                    raise ReportError(f"{library}: {name} has a leakage_power without a value")
                unconditional.append(group["value"])
            elif not stack and closed == "pin":
                if pin["direction"] == "output":
                    cell.outputs.append(pin["name"])
                elif pin["direction"] == "input":
                    (cell.clocks if pin["clock"] else cell.inputs).append(pin["name"])
            words = []
        elif token == ";":
            if len(words) >= 3 and words[1] == ":":
                key, value = words[0], " ".join(words[2:])
                if stack == ["leakage_power"]:
                    group[key] = float(value) if key == "value" else value
                elif stack == ["pin"] and key == "direction":
                    pin["direction"] = value
                elif stack == ["pin"] and key == "clock":
                    pin["clock"] = value == "true"
                elif not stack and key == "cell_leakage_power":
                    cell.leakage = float(value) * scale
            words = []
        else:
            words.append(token)
    else:
        raise ReportError(f"{library}: {name} has no end")

    if cell.leakage is None:
        if not unconditional:
            raise ReportError(f"{library}: {name} has no leakage without a condition")
        cell.leakage = sum(unconditional) * scale
    if not cell.outputs:
        raise ReportError(f"{library}: {name} has no output pin")
    return cell


def read_liberty(lib_dir, masters):
    wanted = {}
    for master in masters:
        flavour = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if not flavour:
            raise ReportError(f"{master} is not an ASAP7 standard cell")
        wanted.setdefault(FLAVOURS[flavour.group(1)], set()).add(master)

    cells = {}
    for flavour, names in sorted(wanted.items()):
        for group, stamp, suffix in LIB_GROUPS:
            library = f"asap7sc7p5t_{group}_{flavour}_TT_nldm_{stamp}{suffix}"
            text = open_text(os.path.join(lib_dir, library))
            unit = re.search(r"leakage_power_unit\s*:\s*\"?(\d+(?:\.\d+)?)\s*([munpf]?W)\"?\s*;", text)
            if not unit:
                raise ReportError(f"{library} gives no leakage_power_unit")
            scale = float(unit.group(1)) * POWER_UNITS_NW[unit.group(2)]
            for start in re.finditer(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text, re.M):
                name = start.group(1)
                if name not in names:
                    continue
                if name in cells:
                    raise ReportError(f"{name} is in {cells[name].library} and {library}")
                cells[name] = parse_cell(name, text, start.end(), scale, library)

    missing = sorted(set(masters) - set(cells))
    if missing:
        raise ReportError("not in the TT libraries: " + ", ".join(missing))
    return cells


class Library:
    def __init__(self, platform, masters):
        lef_dir = os.path.join(platform, "lef")
        self.sizes, self.site = read_lef_sizes(lef_dir)
        missing = sorted(master for master in masters if master not in self.sizes)
        if missing:
            raise ReportError("not in the cell LEFs: " + ", ".join(missing))
        self.cells = read_liberty(os.path.join(platform, "lib", "NLDM"), masters)

    def area(self, master):
        width, height = self.sizes[master]
        return width * height

    def centre(self, spare, dbu):
        width, height = self.sizes[spare.master]
        if spare.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (spare.place[0] / dbu + width / 2, spare.place[1] / dbu + height / 2)


# -----------------------------------------------------------------------------
# Spare state
# -----------------------------------------------------------------------------
# A logic spare or spare flop is free while every input (the clock aside)
# is on a tie net and its output is open. The base also needs the tie net
# to be its own cluster's.
def not_free(spare, layout, library, own_tie):
    cell = library.cells[spare.master]
    faults = []
    for pin in cell.inputs:
        net = layout.pins.get((spare.name, pin))
        if own_tie:
            tied = net == spare.tie_net()
        else:
            tied = net is not None and net.startswith("spare_") and net.endswith("_tie_lo")
        if not tied:
            expected = spare.tie_net() if own_tie else "a spare tie net"
            faults.append(f"{spare.name}/{pin} is on {net or 'no net'}, not {expected}")
    for pin in cell.outputs:
        net = layout.pins.get((spare.name, pin))
        if net is not None:
            faults.append(f"{spare.name}/{pin} drives {net}")
    return faults


def check_base(layout, library):
    faults = []
    clusters = {(spare.unit, spare.cluster) for spare in layout.spares.values() if spare.cluster is not None}
    for unit, cluster in sorted(clusters):
        tie = layout.spares.get(f"spare_{unit}_{cluster}_tie")
        if tie is None:
            faults.append(f"cluster spare_{unit}_{cluster} has no tie cell")
            continue
        net = layout.pins.get((tie.name, library.cells[tie.master].outputs[0]))
        if net != tie.tie_net():
            faults.append(f"{tie.name} drives {net or 'no net'}, not {tie.tie_net()}")
    for spare in sorted(layout.spares.values(), key=lambda item: natural_key(item.name)):
        if spare.role in ("logic", "flop"):
            faults.extend(not_free(spare, layout, library, True))
    return faults


# -----------------------------------------------------------------------------
# reStructuredText
# -----------------------------------------------------------------------------
def table(header, rows, numeric=None):
    numeric = numeric or set()
    text = [[str(item) for item in header]] + [[str(item) for item in row] for row in rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [item.rjust(width) if column in numeric else item.ljust(width)
                 for column, (item, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return [rule, line(text[0]), rule] + [line(row) for row in text[1:]] + [rule]


def paragraph(text):
    return textwrap.wrap(text, 76) + [""]


def heading(title, mark):
    return [title, mark * len(title), ""]


def title_block(title):
    rule = "=" * (len(title) + 2)
    return [rule, " " + title, rule, ""]


def percent(part, whole):
    return f"{100.0 * part / whole:.2f}%"


def place_text(point):
    return f"({point[0]:.1f}, {point[1]:.1f})"


def units_of(spares):
    return sorted({spare.unit for spare in spares}, key=unit_key)


def source_text(layout):
    return f"``{layout.path}`` (SHA-256 prefix {layout.sha[:16]})"


# -----------------------------------------------------------------------------
# Base report
# -----------------------------------------------------------------------------
def base_report(layout, library):
    dbu = layout.dbu
    spares = list(layout.spares.values())
    units = units_of(spares)
    area = {spare.name: library.area(spare.master) for spare in spares}
    leakage = {spare.name: library.cells[spare.master].leakage for spare in spares}

    lines = title_block("Run record: spare cells of the base layout")
    lines += paragraph(
        f"Generated by ``scripts/eco/spare_report.py`` (``make spare_report``) from "
        f"{source_text(layout)}. Cell areas are the LEF sizes of the ASAP7 cells. "
        "Leakage is that of the TT libraries (0.7 V, 25 C). They give no "
        "cell_leakage_power, so the leakage_power group without a condition is taken, "
        "which is the mean over the cell's states.")
    lines += paragraph(
        "Every logic spare and spare flop of the layout is free. Each input other "
        "than the clock is on its own cluster's tie net, and its output is open.")

    # by unit
    lines += heading("1. Spares by unit", "=")
    lines += paragraph(
        "The spares of each unit are counted below. The AO21 class holds the AO21, "
        "AO22, AOI21, OAI21, AOI22 and OAI22 spares. Enables are the inverters that "
        "form the clock gates' enables from the reset.")
    rows = []
    sums = [0] * 8
    for unit in units:
        members = [spare for spare in spares if spare.unit == unit]
        counts = [
            len({spare.cluster for spare in members if spare.cluster is not None}),
            sum(spare.role == "logic" for spare in members),
            sum(spare.role == "logic" and base_name(spare.master) in AO21_CLASS for spare in members),
            sum(spare.role == "flop" for spare in members),
            sum(spare.role == "gate" for spare in members),
            sum(spare.role == "enable" for spare in members),
            sum(spare.role == "tie" for spare in members),
            len(members),
        ]
        sums = [total + count for total, count in zip(sums, counts)]
        unit_area = sum(area[spare.name] for spare in members)
        unit_leakage = sum(leakage[spare.name] for spare in members)
        rows.append([unit] + counts + [f"{unit_area:.2f}", f"{unit_leakage:.1f}"])
    total_area = sum(area.values())
    total_leakage = sum(leakage.values())
    rows.append(["total"] + sums + [f"{total_area:.2f}", f"{total_leakage:.1f}"])
    lines += table(["Unit", "Clusters", "Logic", "AO21 class", "Flops", "Gates", "Enables", "Ties",
                    "Cells", "Area (um2)", "Leakage (nW)"], rows, set(range(1, 11)))
    lines.append("")

    # gates whose enable is not the unit's own net
    moved = []
    for spare in sorted(spares, key=lambda item: unit_key(item.unit)):
        if spare.role != "gate":
            continue
        net = layout.pins.get((spare.name, "ENA"))
        if net != f"spare_{spare.unit}_gate_enable":
            moved.append(f"{spare.unit} ({net or 'no net'})")
    if moved:
        gates = sum(spare.role == "gate" for spare in spares)
        lines += paragraph(
            f"The ENA pins of {len(moved)} of the {gates} clock gates are not on their "
            "unit's own enable net (spare_<unit>_gate_enable). They are on these nets: "
            + ", ".join(moved) + ".")

    # by type
    lines += heading("2. Spares by type", "=")
    lines += paragraph(
        "The spares of each cell type are listed below, with the area and leakage "
        "of one cell and of all of them.")
    masters = sorted({spare.master for spare in spares},
                     key=lambda master: (base_name(master), master))
    rows = []
    for master in masters:
        count = sum(spare.master == master for spare in spares)
        cell_area = library.area(master)
        cell_leakage = library.cells[master].leakage
        rows.append([master, count, f"{cell_area:.4f}", f"{count * cell_area:.3f}",
                     f"{cell_leakage:.3f}", f"{count * cell_leakage:.2f}"])
    rows.append(["total", len(spares), "", f"{total_area:.3f}", "", f"{total_leakage:.2f}"])
    lines += table(["Cell", "Count", "Area (um2)", "Total (um2)", "Leakage (nW)", "Total (nW)"],
                   rows, set(range(1, 6)))
    lines.append("")

    # totals
    placed = sum(count for master, count in layout.masters.items()
                 if not master.startswith(("FILLER", "TAPCELL")))
    standard = {master: count for master, count in layout.masters.items()
                if master in library.sizes and not master.startswith(("FILLER", "TAPCELL"))}
    others = sorted(master for master in layout.masters
                    if master not in library.sizes and not master.startswith(("FILLER", "TAPCELL")))
    standard_area = sum(library.area(master) * count for master, count in standard.items())
    die = [value / dbu for value in layout.die]
    site_width, site_height = library.site
    row_ends = [(x + (count_x - 1) * step_x, y + (count_y - 1) * step_y)
                for x, y, count_x, count_y, step_x, step_y in layout.rows]
    core = (min(row[0] for row in layout.rows) / dbu,
            min(row[1] for row in layout.rows) / dbu,
            max(end[0] for end in row_ends) / dbu + site_width,
            max(end[1] for end in row_ends) / dbu + site_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    lines += heading("3. Totals", "=")
    lines += paragraph(
        f"The core is the extent of the placement rows, {core[2] - core[0]:.2f} um by "
        f"{core[3] - core[1]:.2f} um inside a die of {die[2] - die[0]:.2f} um by "
        f"{die[3] - die[1]:.2f} um. Placed cells are all cells but fill and tap cells, "
        f"with the {sum(layout.masters[master] for master in others)} macros included "
        f"({', '.join(others) if others else 'none'}). The standard-cell area leaves "
        "the macros out. The spares' totals and shares are given below.")
    rows = [
        ["spare cells", f"{len(spares):,}", ""],
        ["spare area (um2)", f"{total_area:.2f}", ""],
        ["spare leakage (nW)", f"{total_leakage:.1f}", ""],
        ["placed cells", f"{placed:,}", percent(len(spares), placed)],
        ["standard-cell area (um2)", f"{standard_area:,.1f}", percent(total_area, standard_area)],
        ["core area (um2)", f"{core_area:,.1f}", percent(total_area, core_area)],
    ]
    lines += table(["Item", "Value", "Spares' share"], rows, {1, 2})
    lines.append("")

    # cluster places
    lines += heading("4. Cluster places", "=")
    lines += paragraph(
        "The clusters of each unit are listed below. The centre is the mean of the "
        "centres of the cluster's cells, and the radius is the largest distance from "
        "it to one of them.")
    rows = []
    clusters = sorted({(spare.unit, spare.cluster) for spare in spares if spare.cluster is not None},
                      key=lambda item: (unit_key(item[0]), item[1]))
    for unit, cluster in clusters:
        members = [spare for spare in spares if spare.unit == unit and spare.cluster == cluster]
        points = [library.centre(spare, dbu) for spare in members]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        radius = max(math.hypot(point[0] - x, point[1] - y) for point in points)
        rows.append([unit, cluster, len(members), f"{x:.1f}", f"{y:.1f}", f"{radius:.1f}"])
    lines += table(["Unit", "Cluster", "Cells", "x (um)", "y (um)", "Radius (um)"], rows, set(range(1, 6)))
    lines.append("")
    return lines


# -----------------------------------------------------------------------------
# ECO report
# -----------------------------------------------------------------------------
def compare_spares(eco, base):
    def placed(spare, dbu):
        return f"{spare.master} at ({spare.place[0] / dbu:.3f}, {spare.place[1] / dbu:.3f}) {spare.orient}"

    faults = []
    for name in sorted(eco.spares, key=natural_key):
        spare = eco.spares[name]
        was = base.spares.get(name)
        if was is None:
            faults.append(f"{name} is not in the base")
        elif placed(spare, eco.dbu) != placed(was, base.dbu):
            faults.append(f"{name} is {placed(spare, eco.dbu)}, in the base {placed(was, base.dbu)}")
    for name in sorted(set(base.spares) - set(eco.spares), key=natural_key):
        faults.append(f"{name} of the base is missing")
    return faults


def eco_report(eco, base, library):
    dbu = eco.dbu
    usable = [spare for spare in eco.spares.values() if spare.role in ("logic", "flop")]
    usable.sort(key=lambda item: (unit_key(item.unit), item.cluster, kind_key(item.kind),
                                  natural_key(item.name)))
    used = [spare for spare in usable if not_free(spare, eco, library, False)]
    free = [spare for spare in usable if spare not in used]
    units = units_of(usable)

    lines = title_block("Run record: spare cells used by a metal-only change")
    lines += paragraph(
        f"Generated by ``scripts/eco/spare_report.py`` (``make eco_spare_report``) "
        f"from {source_text(eco)}, against the base {source_text(base)}.")
    lines += paragraph(
        f"Each of the {len(base.spares)} spare cells of the base is in the change with "
        "the same cell, place and orientation, and every logic spare and spare flop "
        "of the base is free. One of them counts as used when an input other than "
        "the clock has left the tie nets or its output drives a net. The change uses "
        f"{len(used)} of the {len(usable)} and leaves {len(free)} free.")

    lines += heading("1. Spares used", "=")
    rows = []
    for spare in used:
        cell = library.cells[spare.master]
        output = eco.pins.get((spare.name, cell.outputs[0]))
        rows.append([spare.name, spare.master, spare.unit,
                     place_text(library.centre(spare, dbu)), output or "open"])
    if rows:
        lines += paragraph(
            "The spares that the change uses are listed below, with the centre of each "
            "cell and the net that its output drives.")
        lines += table(["Instance", "Cell", "Unit", "Place (um)", "Output net"], rows) + [""]
    else:
        lines += paragraph("The change uses no spare.")

    lines += heading("2. Use by type", "=")
    lines += paragraph("The spares of each cell type in the base, used and left are counted below.")
    masters = sorted({spare.master for spare in usable}, key=lambda master: kind_key(
        next(spare.kind for spare in usable if spare.master == master)))
    rows = []
    for master in masters:
        total = sum(spare.master == master for spare in usable)
        taken = sum(spare.master == master for spare in used)
        rows.append([master, total, taken, total - taken])
    rows.append(["total", len(usable), len(used), len(free)])
    lines += table(["Cell", "Base", "Used", "Left"], rows, {1, 2, 3})
    lines.append("")

    lines += heading("3. Spares left", "=")
    lines += paragraph("The free spares of each unit are counted by kind below.")
    kinds = sorted({spare.kind for spare in usable}, key=kind_key)
    rows = []
    for kind in kinds:
        counts = [sum(spare.kind == kind and spare.unit == unit for spare in free) for unit in units]
        rows.append([kind] + counts + [sum(counts)])
    totals = [sum(spare.unit == unit for spare in free) for unit in units]
    rows.append(["total"] + totals + [sum(totals)])
    lines += table(["Kind"] + units + ["total"], rows, set(range(1, len(units) + 2)))
    lines.append("")
    return lines, used, free


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def write(path, lines):
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    with open(path + ".new", "w") as stream:
        stream.write("\n".join(lines).rstrip("\n") + "\n")
    os.replace(path + ".new", path)


def fail(title, faults):
    print(f"FAIL {title}: {len(faults)} found")
    for fault in faults:
        print("  " + fault)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(prog="spare_report.py")
    parser.add_argument("--platform")
    modes = parser.add_subparsers(dest="mode", required=True)
    base_mode = modes.add_parser("base")
    base_mode.add_argument("--def", dest="def_path", required=True)
    base_mode.add_argument("--out", required=True)
    eco_mode = modes.add_parser("eco")
    eco_mode.add_argument("--def", dest="def_path", required=True)
    eco_mode.add_argument("--base-def", required=True)
    eco_mode.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if not args.platform:
            if not os.environ.get("FLOW_HOME"):
                raise ReportError("FLOW_HOME is not set and no --platform was given")
            args.platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

        if args.mode == "base":
            layout = read_def(args.def_path)
            library = Library(args.platform, {spare.master for spare in layout.spares.values()})
            faults = check_base(layout, library)
            if faults:
                fail("spare cells not free in the base", faults)
            write(args.out, base_report(layout, library))
            clusters = {(spare.unit, spare.cluster) for spare in layout.spares.values()
                        if spare.cluster is not None}
            print(f"spare_report: {len(layout.spares)} spares in {len(clusters)} clusters, "
                  f"all free, written to {args.out}")
            return

        eco = read_def(args.def_path)
        base = read_def(args.base_def)
        masters = {spare.master for spare in list(eco.spares.values()) + list(base.spares.values())}
        library = Library(args.platform, masters)
        faults = check_base(base, library)
        if faults:
            fail("spare cells not free in the base", faults)
        faults = compare_spares(eco, base)
        if faults:
            fail("spare cells changed from the base", faults)
        lines, used, free = eco_report(eco, base, library)
        write(args.out, lines)
        print(f"spare_report: {len(used)} spares used, {len(free)} free, written to {args.out}")
    except ReportError as error:
        print(f"FAIL spare report: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
