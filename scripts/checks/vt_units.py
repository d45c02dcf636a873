#!/usr/bin/env python3
# =============================================================================
# vt_units.py : threshold flavours and cell leakage by unit
# =============================================================================
"""Count the standard cells of a final DEF by unit and threshold flavour,
sum their leakage at TT and SS from the kit's Liberty, and judge the SLVT
share of the block."""

import argparse
import glob
import gzip
import os
import pathlib
import re
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "power"))
from cell_units import MACRO_MASTERS, SKIPPED_MASTERS, UNITS, Def, DefError, assign_units, plain_name  # noqa: E402

FLAVOURS      = (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"))
CORNERS       = ("TT", "SS")
LIBRARY_FILES = [f"asap7sc7p5t_{group}_{{flavour}}_{{corner}}_nldm_*.lib.gz"
                 for group in ("SIMPLE", "AO", "OA", "INVBUF")] + \
                ["asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_*.lib"]
POWER_UNITS   = {"fW": 1e-9, "pW": 1e-6, "nW": 1e-3, "uW": 1.0, "mW": 1e3, "W": 1e6}
NAMES_SHOWN   = 5

FLAVOUR_OF_MASTER = re.compile(r"_ASAP7_75t_(L|R|SL)$")
LIBRARY_CELL      = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)
LEAKAGE_GROUP     = re.compile(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}")
NUMBER            = r"([-+]?\d*\.?\d+(?:[eE][-+]?\d+)?)"


class CheckError(Exception):
    pass


def masters_shown(names):
    names = sorted(names)
    more = f" and {len(names) - NAMES_SHOWN} more" if len(names) > NAMES_SHOWN else ""
    return f"{len(names)} master{'s' if len(names) > 1 else ''} ({', '.join(names[:NAMES_SHOWN])}{more})"


# -----------------------------------------------------------------------------
# Liberty leakage
# -----------------------------------------------------------------------------
def read_library(path):
    """Leakage of every cell of one Liberty file in uW, and its conditions"""
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as library:
            text = library.read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")

    unit = re.search(r'^\s*leakage_power_unit\s*:\s*"?(\d+)\s*(fW|pW|nW|uW|mW|W)"?', text, re.M)
    if not unit:
        raise CheckError(f"{path} gives no leakage_power_unit")
    scale = int(unit.group(1)) * POWER_UNITS[unit.group(2)]
    voltage = re.search(rf"^\s*nom_voltage\s*:\s*{NUMBER}", text, re.M)
    temperature = re.search(rf"^\s*nom_temperature\s*:\s*{NUMBER}", text, re.M)
    condition = (float(voltage.group(1)) if voltage else None,
                 float(temperature.group(1)) if temperature else None)

    # The kit gives no cell_leakage_power. Each cell has leakage_power groups
    # by input state and one group per supply pin without a when, which holds
    # the mean over the states, so those are summed over the supply pins.
    leakage = {}
    cells = list(LIBRARY_CELL.finditer(text))
    for index, cell in enumerate(cells):
        end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
        body = text[cell.end():end]
        total = re.search(rf"^\s*cell_leakage_power\s*:\s*{NUMBER}", body, re.M)
        if total:
            leakage[cell.group(1)] = float(total.group(1)) * scale
            continue
        values = [re.search(rf"^\s*value\s*:\s*{NUMBER}", group, re.M)
                  for group in LEAKAGE_GROUP.findall(body)
                  if not re.search(r"^\s*when\s*:", group, re.M)]
        values = [float(value.group(1)) for value in values if value]
        if values:
            leakage[cell.group(1)] = sum(values) * scale
    return leakage, condition


def read_leakage(library_dir):
    """Leakage by corner and master, and the conditions of each corner"""
    leakage, conditions = {}, {}
    for corner in CORNERS:
        leakage[corner] = {}
        found = set()
        for pattern in LIBRARY_FILES:
            for _, flavour in FLAVOURS:
                wanted = os.path.join(library_dir, pattern.format(flavour=flavour, corner=corner))
                paths = glob.glob(wanted)
                if len(paths) != 1:
                    raise CheckError(f"{len(paths)} Liberty files match {wanted}, one is needed")
                cells, condition = read_library(paths[0])
                leakage[corner].update(cells)
                found.add(condition)
        if len(found) != 1 or None in next(iter(found)):
            raise CheckError(f"the {corner} Liberty files disagree on or omit nom_voltage and nom_temperature")
        conditions[corner] = found.pop()
    return leakage, conditions


# -----------------------------------------------------------------------------
# Cells of the DEF
# -----------------------------------------------------------------------------
def read_cells(def_path):
    """Master and unit index (-1 for none) of every standard cell"""
    try:
        layout_def = Def(def_path)
        components = layout_def.components()
        nets = layout_def.nets()
    except DefError as error:
        raise CheckError(str(error))

    # Macros stay in the net graph, because their pins tie the cells around
    # them to a unit, and are left out of the counts.
    names, masters, index_of = [], [], {}
    for instance, master, _ in components:
        if master.startswith(SKIPPED_MASTERS):
            continue
        index_of[instance] = len(names)
        names.append(plain_name(instance))
        masters.append(master)
    try:
        label, _, _ = assign_units(names, nets, index_of)
    except DefError as error:
        raise CheckError(f"{def_path} {error}")

    standard = [index for index, master in enumerate(masters) if not master.startswith(MACRO_MASTERS)]
    if not standard:
        raise CheckError(f"{def_path} places no standard cells")
    return [masters[index] for index in standard], label[standard]


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
def simple_table(header, rows, total):
    widths = [max(len(row[column]) for row in [header] + rows + [total]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, line(total), rule]


def write_report(path, def_path, conditions, unit_rows, flavour_rows, verdict):
    tt_voltage, tt_temperature = conditions["TT"]
    ss_voltage, ss_temperature = conditions["SS"]
    title = "SLVT share and leakage by unit"
    lines = [
        "=" * len(title), title, "=" * len(title), "",
        f"The counts cover the standard cells of ``{def_path}``, without fill, taps, decaps and macros. "
        "Each cell is counted in the unit of its instance name, or else in the unit that its nets reach. "
        f"Leakage is read at TT ({tt_voltage:g} V, {tt_temperature:g} C) and SS ({ss_voltage:g} V, "
        f"{ss_temperature:g} C) from the ASAP7 NLDM Liberty. "
        "It is cell leakage only, which is the state-independent value of each master, "
        "without state dependence and without macro leakage.", "",
        "1. Cells by unit", "----------------", "",
        "The table gives the cells of each unit by flavour and their leakage in uW.", "",
    ]
    header = ["Unit", "Cells", "LVT", "RVT", "SLVT", "SLVT %", "TT (uW)", "SS (uW)"]
    lines += simple_table(header, unit_rows[:-1], unit_rows[-1])
    lines += ["", "2. Leakage by flavour", "---------------------", "",
              "The table gives the leakage of the whole block by flavour in uW.", ""]
    lines += simple_table(["Flavour", "Cells", "TT (uW)", "SS (uW)"], flavour_rows[:-1], flavour_rows[-1])
    lines += ["", verdict, ""]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF with components and nets")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="reStructuredText report")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share of the block in %%")
    parser.add_argument("--liberty", help="folder of the NLDM Liberty files "
                        "(default $FLOW_HOME/platforms/asap7/lib/NLDM)")
    arguments = parser.parse_args()

    # A stale report must not outlive a failed run.
    arguments.out.unlink(missing_ok=True)

    library_dir = arguments.liberty
    if library_dir is None:
        if not os.environ.get("FLOW_HOME"):
            raise CheckError("FLOW_HOME is not set, so the ASAP7 Liberty files cannot be found")
        library_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    leakage, conditions = read_leakage(library_dir)
    masters, label = read_cells(arguments.def_path)

    # flavours and leakage of each master
    faults = []
    flavour_index = {suffix: index for index, (suffix, _) in enumerate(FLAVOURS)}
    unknown = sorted({master for master in masters if not FLAVOUR_OF_MASTER.search(master)})
    if unknown:
        faults.append(f"{masters_shown(unknown)} of no known flavour")
    for corner in CORNERS:
        missing = sorted({master for master in masters if master not in leakage[corner]} - set(unknown))
        if missing:
            faults.append(f"{masters_shown(missing)} with no leakage at {corner}")
    if faults:
        raise CheckError(", ".join(faults))

    flavour = np.array([flavour_index[FLAVOUR_OF_MASTER.search(master).group(1)] for master in masters])
    power = {corner: np.array([leakage[corner][master] for master in masters]) for corner in CORNERS}

    # counts and leakage by unit
    unit_names = [legend for legend, _, _ in UNITS] + ["no unit"]
    unit_rows = []

    def row(name, members):
        counts = [int((members & (flavour == index)).sum()) for index in range(len(FLAVOURS))]
        cells = int(members.sum())
        share = f"{100.0 * counts[-1] / cells:.2f}" if cells else "-"
        return [name, str(cells)] + [str(count) for count in counts] + [share] + \
               [f"{power[corner][members].sum():.2f}" for corner in CORNERS]

    for index, name in enumerate(unit_names):
        members = label == (index if index < len(UNITS) else -1)
        if name == "no unit" and not members.any():
            continue
        unit_rows.append(row(name, members))
    unit_rows.append(row("total", np.ones(len(masters), dtype=bool)))

    flavour_rows = []
    for index, (_, name) in enumerate(FLAVOURS):
        members = flavour == index
        flavour_rows.append([name, str(int(members.sum()))] +
                            [f"{power[corner][members].sum():.2f}" for corner in CORNERS])
    flavour_rows.append(["total", str(len(masters))] + [f"{power[corner].sum():.2f}" for corner in CORNERS])

    # verdict
    slvt = int((flavour == flavour_index["SL"]).sum())
    share = 100.0 * slvt / len(masters)
    figure = (f"{share:.2f}% SLVT, {slvt} of {len(masters)} cells, cell leakage without state dependence "
              f"{power['TT'].sum():.1f} uW at TT and {power['SS'].sum():.1f} uW at SS ({arguments.def_path})")
    verdict = (f"The SLVT share of the block is {share:.2f}% ({slvt} of {len(masters)} cells), "
               f"and the specification allows at most {arguments.limit:g}%.")
    write_report(arguments.out, arguments.def_path, conditions, unit_rows, flavour_rows, verdict)
    if share > arguments.limit:
        raise CheckError(f"{figure}, above {arguments.limit:g}%")
    print(f"PASS vt_units: {figure}, at most {arguments.limit:g}%")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL vt_units: {error}")
        sys.exit(1)
