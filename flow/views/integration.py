#!/usr/bin/env python3
# =============================================================================
# integration.py : clock and port figures for the integration notes
# =============================================================================
"""Write the clock latency, port register skew and port timing of the models."""

import argparse
import fnmatch
import json
import pathlib
import re
import sys
import tomllib

# port groups and the ports that belong to each
GROUPS = {
    "chan_": ["chan_*"],
    "dec_": ["dec_*"],
    "fb_": ["fb_*"],
    "ring_": ["ring_in_*", "ring_out_*"],
    "scan_": ["scan_in*", "scan_out*"],
}
MODE = "func"


def fail(message):
    sys.exit(f"integration.py: {message}")


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
TOKEN = re.compile(r'"[^"]*"|[A-Za-z_][\w.\[\]]*|[-+]?[0-9.]+(?:[eE][-+]?\d+)?|[(){}:;,]')


def parse_liberty(path):
    """Groups as (type, arguments, attributes, subgroups)."""
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes, groups = {}, []
        while tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                end = tokens.index(";", position)
                attributes[name] = " ".join(tokens[position + 2:end]).strip('"')
                position = end + 1
                continue
            end = tokens.index(")", position)
            values = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if tokens[position] == "{":
                position += 1
                groups.append(group(name, values))
            else:
                attributes[name] = values
                position += 1
        position += 1
        return kind, arguments, attributes, groups

    end = tokens.index(")")
    position = end + 2
    return group(tokens[0], tokens[2:end])


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(axis, value):
    """Index below and weight of value on axis, extrapolating at both ends."""
    if len(axis) == 1:
        return 0, 0.0
    index = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, templates, point):
    """Value of a table at the point, given by the template's variable names."""
    _, arguments, attributes, _ = table
    rows = [numbers(row) for row in attributes["values"]]
    if arguments[0] == "scalar":
        return rows[0][0]
    template = templates[arguments[0]]
    places = []
    for n in (1, 2):
        if f"variable_{n}" in template:
            axis = numbers((attributes.get(f"index_{n}") or template[f"index_{n}"])[0])
            places.append(interpolate(axis, point[template[f"variable_{n}"]]))
    if len(places) == 1:
        rows = [[value] for value in rows[0]]
        places.append((0, 0.0))
    (i, wi), (j, wj) = places

    def at(row, column):
        return rows[min(row, len(rows) - 1)][min(column, len(rows[0]) - 1)]

    low = at(i, j) + wj * (at(i, j + 1) - at(i, j))
    high = at(i + 1, j) + wj * (at(i + 1, j + 1) - at(i + 1, j))
    return low + wi * (high - low)


def read_model(path):
    """Table templates, the pin groups by name and the cell's attributes."""
    library = parse_liberty(path)
    units = library[2]
    if (units.get("time_unit") != "1ps" or units.get("capacitive_load_unit") != ["1", "fF"]
            or units.get("leakage_power_unit", "").replace(" ", "") != "1pW"):
        fail(f"{path} is not in ps, fF and pW")
    templates = {}
    for kind, arguments, attributes, _ in library[3]:
        if kind == "lu_table_template":
            templates[arguments[0]] = attributes
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells")

    pins = []

    def collect(groups):
        for group in groups:
            if group[0] == "pin":
                pins.append(group)
            elif group[0] == "bus":
                collect(group[3])

    collect(cells[0][3])
    return templates, {pin[1][0]: pin for pin in pins}, cells[0][2]


# -----------------------------------------------------------------------------
# Limits and clock figures
# -----------------------------------------------------------------------------
def budgets(limits, port):
    """Input and output budgets in ps, [min, max], from the first entries that name the port."""
    found = {}
    for entry in limits["timing"]["port"]:
        if MODE not in entry.get("modes", [MODE]):
            continue
        if not any(fnmatch.fnmatchcase(port, name) for name in entry["name"]):
            continue
        for key in ("input_ns", "output_ns"):
            if key in entry and key not in found:
                found[key] = [1000.0 * value for value in entry[key]]
    return found.get("input_ns"), found.get("output_ns")


# periods of design.json's clocks in ns, which the constraints take
PERIODS = {}


def clock_limits(limits, clock):
    """Period from design.json's clocks (the constraints' source), and the
    uncertainties from the limits."""
    if clock not in PERIODS:
        fail(f"design.json gives no period for {clock}")
    for entry in limits["timing"]["clock"]:
        if MODE in entry.get("modes", [MODE]) and fnmatch.fnmatchcase(clock, entry["name"]):
            hold, setup = entry["uncertainty_ns"]
            return 1000.0 * PERIODS[clock], 1000.0 * setup, 1000.0 * hold
    fail(f"no clock entry for {clock} in mode {MODE}")


def read_figures(path):
    figures = {"latency": {}, "ports": {}, "slew": {}}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "latency":
            figures["latency"][words[1]] = [int(words[2])] + [float(value) for value in words[3:]]
        elif words[0] == "ports":
            figures["ports"][(words[1], words[2])] = [int(words[3])] + [float(value) for value in words[4:]]
        elif words[0] == "slew":
            figures["slew"][words[1]] = float(words[2])
    for clock in ("clk", "ring_clk"):
        if clock not in figures["latency"]:
            fail(f"{path} has no latency of {clock}")
    return figures


# -----------------------------------------------------------------------------
# Port timing of one model
# -----------------------------------------------------------------------------
def port_timing(model, figures, limits, load):
    templates, pins, _ = model
    inputs, outputs = [], []
    for group, patterns in GROUPS.items():
        ports = sorted(name for name in pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
        rows = {}
        for name in ports:
            _, _, attributes, groups = pins[name]
            direction = attributes.get("direction")
            budget_in, budget_out = budgets(limits, name)
            for kind, _, timing, tables in groups:
                if kind != "timing":
                    continue
                clock = timing.get("related_pin")
                if clock not in figures["latency"]:
                    continue
                point = {
                    "related_pin_transition": figures["slew"][clock],
                    "input_net_transition": figures["slew"][clock],
                    "constrained_pin_transition": figures["slew"].get(group, 0.0),
                    "total_output_net_capacitance": load,
                }
                values = [lookup(table, templates, point) for table in tables
                          if table[0] in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
                if not values:
                    continue
                period, setup_uncertainty, hold_uncertainty = clock_limits(limits, clock)
                latency = figures["latency"][clock][3]
                row = rows.setdefault((direction, clock), {"ports": set()})
                row["ports"].add(name)
                kind_of = timing.get("timing_type")
                if direction == "input" and budget_in:
                    row["budget"] = max(row.get("budget", 0.0), budget_in[1])
                    if kind_of == "setup_rising":
                        margin = period - setup_uncertainty - budget_in[1] - latency - max(values)
                        keep(row, "setup", max(values), max, "setup_margin", margin)
                    elif kind_of == "hold_rising":
                        margin = latency + budget_in[0] - max(values) - hold_uncertainty
                        keep(row, "hold", max(values), max, "hold_margin", margin)
                elif direction == "output" and budget_out and kind_of == "rising_edge":
                    row["budget"] = max(row.get("budget", 0.0), budget_out[1])
                    if "sdf_cond" in timing:
                        margin = min(values) - latency + budget_out[0] - hold_uncertainty
                        keep(row, "early", min(values), min, "hold_margin", margin)
                    else:
                        margin = period + latency - setup_uncertainty - budget_out[1] - max(values)
                        keep(row, "late", max(values), max, "setup_margin", margin)
        for (direction, clock), row in sorted(rows.items()):
            entry = (group, clock, len(row["ports"]), row)
            (inputs if direction == "input" else outputs).append(entry)
    return inputs, outputs


def keep(row, name, value, worst, margin_name, margin):
    row[name] = worst(row[name], value) if name in row else value
    row[margin_name] = min(row[margin_name], margin) if margin_name in row else margin


def figure(row, name):
    return f"{row[name]:9.1f}" if name in row else f"{'-':>9}"


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corners", nargs="+", required=True, help="corner names, such as ss ff")
    parser.add_argument("--models", type=pathlib.Path, required=True, help="folder of buhl_la_CORNER.lib")
    parser.add_argument("--figures", type=pathlib.Path, required=True, help="folder of clocks_CORNER.txt")
    parser.add_argument("--limits", type=pathlib.Path, required=True)
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("design.json"))
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    PERIODS.update({clock["port"]: float(clock["period_ns"]) for clock in json.loads(args.design.read_text())["clocks"]})

    limits = tomllib.loads(args.limits.read_text())
    load = next(entry["load_ff"] for entry in limits["timing"]["port"] if "load_ff" in entry)
    figures = {corner: read_figures(args.figures / f"clocks_{corner}.txt") for corner in args.corners}
    models = {corner: read_model(args.models / f"buhl_la_{corner}.lib") for corner in args.corners}

    lines = [
        "Buhl-LA integration figures",
        "Generated by make views",
        "",
        "1. Clock insertion latency",
        "",
        "Latency runs from the clock port to each register clock pin and lies",
        "midway between the early and late arrival, 5% OCV included. Macros and",
        "clock gates are left out. Times are in ps.",
        "",
        f"{'corner':<7} {'clock':<9} {'registers':>9} {'min':>9} {'max':>9} {'mean':>9} {'spread':>9}",
    ]
    for corner in args.corners:
        for clock, (count, low, high, mean) in figures[corner]["latency"].items():
            lines.append(f"{corner:<7} {clock:<9} {count:>9} {low:>9.1f} {high:>9.1f} {mean:>9.1f} {high - low:>9.1f}")

    lines += [
        "",
        "2. Registers at the ports",
        "",
        "These are the first register behind each input and the last register",
        "ahead of each output, by port group. The skew is the spread of their",
        "latencies, and the offset is their largest distance from the clock's mean.",
        "",
        f"{'corner':<7} {'group':<7} {'clock':<9} {'registers':>9} {'min':>9} {'max':>9} {'skew':>9} {'offset':>9}",
    ]
    for corner in args.corners:
        for (group, clock), (count, low, high, offset) in figures[corner]["ports"].items():
            lines.append(f"{corner:<7} {group:<7} {clock:<9} {count:>9} {low:>9.1f} {high:>9.1f} "
                         f"{high - low:>9.1f} {offset:>9.1f}")

    clock_slew = max(figures[corner]["slew"][clock] for corner in args.corners for clock in ("clk", "ring_clk"))
    lines += [
        "",
        "3. Port timing of the models",
        "",
        "Each model is read at the worst input transition of the group (from the",
        f"sign-off drivers), a clock transition of {clock_slew:g} ps and an output load of {load:g} fF.",
        "Each figure is the worst over the group. The budgets count from the",
        "clock's mean latency of section 1, as in sign-off, so the margins are",
        "",
        "  input setup   period - setup uncertainty - budget - mean latency - setup",
        "  input hold    mean latency + minimum input delay - hold - hold uncertainty",
        "  output setup  period + mean latency - setup uncertainty - budget - late clock to output",
        "  output hold   early clock to output - mean latency + minimum output delay - hold uncertainty",
        "",
        "The inputs are listed first.",
        "",
        f"{'corner':<7} {'group':<7} {'clock':<9} {'ports':>5} {'budget':>9} {'setup':>9} {'hold':>9} "
        f"{'setup mgn':>9} {'hold mgn':>9}",
    ]
    results = {corner: port_timing(models[corner], figures[corner], limits, load) for corner in args.corners}
    for corner in args.corners:
        for group, clock, count, row in results[corner][0]:
            lines.append(f"{corner:<7} {group:<7} {clock:<9} {count:>5} {row['budget']:>9.1f} "
                         f"{figure(row, 'setup')} {figure(row, 'hold')} "
                         f"{figure(row, 'setup_margin')} {figure(row, 'hold_margin')}")
    lines += [
        "",
        "The outputs follow.",
        "",
        f"{'corner':<7} {'group':<7} {'clock':<9} {'ports':>5} {'budget':>9} {'late':>9} {'early':>9} "
        f"{'setup mgn':>9} {'hold mgn':>9}",
    ]
    for corner in args.corners:
        for group, clock, count, row in results[corner][1]:
            lines.append(f"{corner:<7} {group:<7} {clock:<9} {count:>5} {row['budget']:>9.1f} "
                         f"{figure(row, 'late')} {figure(row, 'early')} "
                         f"{figure(row, 'setup_margin')} {figure(row, 'hold_margin')}")

    lines += [
        "",
        "4. Area and leakage of the models",
        "",
        "The area is that of the die, and the leakage is that of the whole block.",
        "The macros' leakage comes from their typical-only views at every corner,",
        "so it and the total are estimates.",
        "",
        f"{'corner':<7} {'area um2':>12} {'leakage mW':>12} {'macros mW':>12}",
    ]
    for corner in args.corners:
        attributes = models[corner][2]
        macros = json.loads((args.figures / f"leakage_{corner}.json").read_text())["Macro"]["leakage"]
        lines.append(f"{corner:<7} {float(attributes['area']):>12.3f} "
                     f"{float(attributes['cell_leakage_power']) * 1e-9:>12.4f} {macros * 1e3:>12.4f}")

    args.output.write_text("\n".join(lines) + "\n")
    negative = [line for line in lines[lines.index("3. Port timing of the models"):]
                if re.match(r"^\w+\s", line) and any(value.startswith("-") and value != "-"
                                                    for value in line.split()[-2:])]
    print(f"{args.output}: {len(negative)} port rows with a negative margin")
    for line in negative:
        print(f"  {line}")


if __name__ == "__main__":
    main()
