#!/usr/bin/env python3
# =============================================================================
# breakdown.py : full-load power breakdown report
# =============================================================================
"""Write the power breakdown from the timer's cell reports, the clock
structure and the per-cycle loads."""

import argparse
import json
import pathlib
import re
import sys
from collections import Counter, defaultdict

from cell_units import plain_name
from clock_structure import CELL_CLASSES

COMPONENTS   = ("internal", "switching", "leakage", "total")
GROUPS       = ("Sequential", "Combinational", "Clock")
LOW_LOAD     = 0.20
MATCH_MARGIN = 0.001
HOLD_CLASSES = ("scan in", "functional D", "functional through logic", "scan in and logic", "macro pin",
                "output port", "input port")


def fail(message):
    sys.exit(f"FAIL power_breakdown: {message}")


def read_json(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    # The timer writes escaped brackets of instance names as they stand, which
    # JSON does not allow.
    return json.loads(re.sub(r'\\(?![\\"/bfnrtu])', "", text))


def milliwatts(row):
    return {component: 1e3 * row[component] for component in COMPONENTS}


def add(total, row):
    for component in COMPONENTS:
        total[component] = total.get(component, 0.0) + row[component]
    return total


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


# -----------------------------------------------------------------------------
# Hold buffers by where their chain ends
# -----------------------------------------------------------------------------
def hold_class(hold):
    ends = set(hold["ends"])
    if hold["source"] == "input port":
        return "input port"
    if "output port" in ends:
        return "output port"
    if "macro pin" in ends:
        return "macro pin"
    if ends == {"scan in"}:
        return "scan in"
    if ends == {"functional D"}:
        return "functional D"
    if "scan in" in ends:
        return "scan in and logic"
    return "functional through logic"


def registers_text(counts, limit):
    items = [f"{name} ({count})" for name, count in sorted(counts.items(), key=lambda item: (-item[1], item[0]))]
    if limit is not None and len(items) > limit:
        items = items[:limit] + [f"{len(counts) - limit} more"]
    return ", ".join(items)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=pathlib.Path, required=True,
                        help="folder of structure.json, the timer's reports and loads.log")
    parser.add_argument("--windows", type=pathlib.Path, required=True)
    parser.add_argument("--period", type=float, required=True, help="core clock period in ns")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--text", type=pathlib.Path, required=True)
    parser.add_argument("--json", type=pathlib.Path, required=True)
    args = parser.parse_args()

    structure = read_json(args.work / "structure.json")
    groups = read_json(args.work / "full_groups.json")
    idle_groups = read_json(args.work / "idle_groups.json")
    full = {plain_name(row["name"]): milliwatts(row) for row in read_json(args.work / "full_cells.json")}
    clock_alone = {plain_name(row["name"]): milliwatts(row) for row in read_json(args.work / "clock_cells.json")}
    notes = [line[len("NOTE power_breakdown: "):] for line in (args.work / "power.log").read_text().splitlines()
             if line.startswith("NOTE power_breakdown: ")]
    times = dict(line.split() for line in args.windows.read_text().splitlines() if line.strip())

    cells = structure["cells"]
    absent = [name for name in cells if name not in full or name not in clock_alone]
    if absent:
        fail(f"{len(absent)} cells of the layout have no power in the timer's report, {absent[0]} first, "
             f"so {args.netlist} and {structure['def']} differ")

    window_ns = float(times["full_to_ns"]) - float(times["full_from_ns"])
    cycles = round(window_ns / args.period)
    if abs(structure["window_s"] * 1e9 - window_ns) > args.period:
        fail(f"the activity covers {structure['window_s'] * 1e9:.1f} ns, the full window {window_ns:.1f} ns")

    # -------------------------------------------------------------------------
    # Per-cycle loads
    # -------------------------------------------------------------------------
    text = (args.work / "loads.log").read_text()
    found = re.search(r"^LOADS cycles ((?:\d+ ?)+)$", text, re.M)
    loads = {int(number): (int(opens), int(changes))
             for number, opens, changes in re.findall(r"^LOADS group (\d+) (\d+) (\d+)$", text, re.M)}
    if not found or len(loads) != len(structure["groups"]):
        fail(f"the load run left {len(loads)} of {len(structure['groups'])} groups in {args.work / 'loads.log'}")
    clock_cycles = dict(zip(structure["clocks"], (int(value) for value in found.group(1).split())))
    if abs(clock_cycles[structure["clocks"][0]] - cycles) > 1:
        fail(f"the load run counts {clock_cycles[structure['clocks'][0]]} core cycles, the window {cycles}")

    # -------------------------------------------------------------------------
    # Groups of the timer and cell classes
    # -------------------------------------------------------------------------
    timer = {group: milliwatts(groups[group]) for group in GROUPS + ("Macro", "Pad", "Total")}
    standard = {component: timer["Total"][component] - timer["Macro"][component] - timer["Pad"][component]
                for component in COMPONENTS}
    idle_total = 1e3 * (idle_groups["Total"]["total"] - idle_groups["Macro"]["total"] - idle_groups["Pad"]["total"])

    by_class = {name: {"count": 0} for name in CELL_CLASSES}
    for name, entry in cells.items():
        row = by_class[entry["class"]]
        row["count"] += 1
        add(row, full[name])
    class_total = sum(row.get("total", 0.0) for row in by_class.values())
    if abs(class_total - standard["total"]) > MATCH_MARGIN * standard["total"]:
        fail(f"the cell classes add up to {class_total:.4f} mW, the timer's standard cells to {standard['total']:.4f} mW")

    # -------------------------------------------------------------------------
    # Units
    # -------------------------------------------------------------------------
    unit_parts = {"flop": "flops", "inferred gate": "clock", "branch or macro gate": "clock", "tree buffer": "clock",
                  "hold buffer": "hold buffers", "port buffer": "combinational", "other combinational": "combinational"}
    legends = structure["units"] + ["no unit"]
    by_unit = {legend: defaultdict(float) for legend in legends}
    for name, entry in cells.items():
        row = by_unit[legends[entry["unit"]]]
        row[unit_parts[entry["class"]]] += full[name]["total"]
        row["total"] += full[name]["total"]
        row["cells"] += 1

    # -------------------------------------------------------------------------
    # Clock tree by level
    # -------------------------------------------------------------------------
    levels = {}
    for clock in structure["clocks"]:
        level_rows = {key: {"count": 0} for key in ("root buffers", "branch and macro gates", "inferred gates",
                                              "leaf buffers", "flop clock pins")}
        for name, entry in cells.items():
            if entry.get("domain") != clock:
                continue
            if entry["class"] == "tree buffer":
                key = "root buffers" if entry["gate"] is None else "leaf buffers"
            elif entry["class"] == "branch or macro gate":
                key = "branch and macro gates"
            elif entry["class"] == "inferred gate":
                key = "inferred gates"
            else:
                level_rows["flop clock pins"]["count"] += 1
                add(level_rows["flop clock pins"], {"internal": clock_alone[name]["internal"], "switching": 0.0,
                                              "leakage": 0.0, "total": clock_alone[name]["internal"]})
                continue
            level_rows[key]["count"] += 1
            add(level_rows[key], full[name])
        levels[clock] = level_rows
    flop_internal = by_class["flop"].get("internal", 0.0)
    flop_pins = sum(levels[clock]["flop clock pins"].get("total", 0.0) for clock in structure["clocks"])

    # -------------------------------------------------------------------------
    # Gated register groups
    # -------------------------------------------------------------------------
    registers = structure["registers"]
    gates = structure["gates"]
    rows = []
    alone = []
    for number, group in enumerate(structure["groups"]):
        opens, changes = loads[number]
        if group["gate"] is None:
            opens = clock_cycles[group["root"]]
        else:
            saif_opens = gates[group["gate"]]["toggles"] / 2.0
            if abs(saif_opens - opens) > 1:
                fail(f"{group['gate']} opens {opens} times in the load run and {saif_opens:.0f} times in the activity")
        row = {
            "gate": group["gate"], "kind": gates[group["gate"]]["kind"] if group["gate"] else "none",
            "domain": group["root"], "register": group["register"], "flops": len(group["flops"]),
            "open_cycles": opens, "load_cycles": changes,
            "open_share": opens / cycles, "load_share": changes / opens if opens else 0.0,
            "registers": dict(Counter(registers[flop] for flop in group["flops"])),
        }
        row["clocked"] = row["flops"] * row["open_share"]
        if group["register"] is None:
            rows.append(row)
        else:
            alone.append(row)
    rows.sort(key=lambda row: (-row["clocked"], row["gate"]))
    alone.sort(key=lambda row: (-row["flops"] * row["open_share"], row["gate"] or "", row["register"]))
    clocked_gated = sum(row["clocked"] for row in rows)
    clocked_ungated = sum(row["clocked"] for row in alone if row["gate"] is None)
    flop_count = by_class["flop"]["count"]

    # -------------------------------------------------------------------------
    # Hold buffers
    # -------------------------------------------------------------------------
    holds = {name: {"count": 0} for name in HOLD_CLASSES}
    for name, hold in structure["holds"].items():
        row = holds[hold_class(hold)]
        row["count"] += 1
        add(row, full[name])
    hold_total = by_class["hold buffer"].get("total", 0.0)

    # -------------------------------------------------------------------------
    # Text report
    # -------------------------------------------------------------------------
    power_head = f"{'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}"

    def power_columns(row):
        return " ".join(f"{row.get(component, 0.0):9.4f}" for component in COMPONENTS)

    lines = [
        f"Buhl-LA power breakdown at full load, {args.stage} stage",
        "Generated by make power_breakdown; not to be edited",
        "",
        f"Netlist {args.netlist}, layout {structure['def']}.",
    ]
    lines += [f"{note}." for note in notes if not note.startswith("reports in")]
    lines += [
        f"Full-load window {float(times['full_from_ns']):.1f} to {float(times['full_to_ns']):.1f} ns "
        f"({cycles} cycles of {args.period} ns), idle window {float(times['idle_from_ns']):.1f} to "
        f"{float(times['idle_to_ns']):.1f} ns. Power in mW.",
        "",
        "1. Power by group and by cell class",
        "",
        f"{'timer group':<28} {'':>6} {power_head}",
    ]
    for group in GROUPS:
        lines.append(f"{group.lower():<28} {'':>6} {power_columns(timer[group])}")
    lines += [
        f"{'standard cells':<28} {'':>6} {power_columns(standard)}",
        f"{'standard cells, idle window':<28} {'':>6} {'':>9} {'':>9} {'':>9} {idle_total:9.4f}",
        f"{'macros (timing views)':<28} {'':>6} {power_columns(timer['Macro'])}",
        "",
        f"{'cell class':<28} {'cells':>6} {power_head} {'share':>6}",
    ]
    for name in CELL_CLASSES:
        row = by_class[name]
        lines.append(f"{name:<28} {row['count']:6d} {power_columns(row)} "
                     f"{percent(row.get('total', 0.0), standard['total']):5.1f}%")
    lines += [
        f"{'all classes':<28} {sum(row['count'] for row in by_class.values()):6d} {'':>29} {class_total:9.4f}",
        "",
        "2. Power by unit (units of the layout picture)",
        "",
        f"{'unit':<28} {'cells':>6} {'flops':>9} {'comb':>9} {'clock':>9} {'hold':>9} {'total':>9} {'share':>6}",
    ]
    for legend in legends:
        row = by_unit[legend]
        if legend == "no unit" and not row["cells"]:
            continue
        lines.append(f"{legend:<28} {int(row['cells']):6d} {row['flops']:9.4f} {row['combinational']:9.4f} "
                     f"{row['clock']:9.4f} {row['hold buffers']:9.4f} {row['total']:9.4f} "
                     f"{percent(row['total'], standard['total']):5.1f}%")
    lines += [
        "",
        "Clock is gates and tree cells, comb is port buffers and other combinational cells.",
        "",
        "3. Clock tree by level",
        "",
        "Root buffers are tree cells above the first clock gate, leaf buffers tree",
        "cells below one. The flop clock pins were taken from a second annotation",
        "in which only the clock nets keep their activity and every data net is",
        "held still (density 0, duty as in the window), so the flops' remaining",
        "internal power is what their clock pins take.",
        "",
    ]
    for clock in structure["clocks"]:
        clock_total = sum(row.get("total", 0.0) for row in levels[clock].values())
        lines.append(f"{clock + ' level':<28} {'cells':>6} {power_head} {'share':>6}")
        for key, row in levels[clock].items():
            lines.append(f"{key:<28} {row['count']:6d} {power_columns(row)} "
                         f"{percent(row.get('total', 0.0), clock_total):5.1f}%")
        lines += [f"{'whole tree with flop pins':<28} {'':>6} {'':>29} {clock_total:9.4f}", ""]
    lines += [
        f"Flop clock pins take {flop_pins:.4f} mW, {percent(flop_pins, flop_internal):.1f}% of the flops' internal",
        f"power ({flop_internal:.4f} mW) and {percent(flop_pins, standard['total']):.1f}% of the standard cells.",
        "",
        "4. Gated register groups",
        "",
        "Open is the share of the window's cycles in which the gate passes a",
        f"clock edge (toggles of its clock net / 2 over {cycles} cycles). Load is the",
        "share of its open cycles in which at least one of its flops takes a new",
        "value, from a run of the same window that compares the flop outputs at",
        "every falling edge of the root clock. Clocked is flops x open.",
        "",
        f"{'rank':>4} {'clock gate':<40} {'kind':<8} {'clock':<8} {'flops':>5} {'open':>6} {'load':>6} "
        f"{'clocked':>8}  registers",
    ]
    for rank, row in enumerate(rows, 1):
        lines.append(f"{rank:4d} {row['gate']:<40} {row['kind']:<8} {row['domain']:<8} {row['flops']:5d} "
                     f"{100 * row['open_share']:5.1f}% {100 * row['load_share']:5.1f}% {row['clocked']:8.1f}  "
                     f"{registers_text(row['registers'], 6)}")
    lines += [
        "",
        f"Clocked flops per cycle: {clocked_gated:.1f} behind gates and {clocked_ungated:.1f} ungated, "
        f"{clocked_gated + clocked_ungated:.1f} of {flop_count} flops.",
        "",
        "Flops behind a branch gate alone, and flops behind no gate, by register:",
        "",
        f"{'clock gate':<26} {'register':<46} {'flops':>5} {'open':>6} {'load':>6} {'clocked':>8}",
    ]
    for row in alone:
        lines.append(f"{row['gate'] or 'none (' + row['domain'] + ')':<26} {row['register']:<46} {row['flops']:5d} "
                     f"{100 * row['open_share']:5.1f}% {100 * row['load_share']:5.1f}% {row['clocked']:8.1f}")
    low = [row for row in rows + alone if row["open_cycles"] and row["load_share"] < LOW_LOAD]
    lines += [
        "",
        f"Groups that load in under {100 * LOW_LOAD:.0f}% of their open cycles:",
        "",
        f"{'group':<72} {'flops':>5} {'open':>6} {'load':>6}",
    ]
    for row in sorted(low, key=lambda row: -row["clocked"]):
        name = row["gate"] if row["register"] is None else f"{row['gate'] or 'none'} {row['register']}"
        lines.append(f"{name:<72} {row['flops']:5d} {100 * row['open_share']:5.1f}% {100 * row['load_share']:5.1f}%")
    lines += [
        "",
        "5. Hold buffers",
        "",
        "Each chain of hold buffers is followed to the pins that it feeds. Input",
        "port counts chains fed from a port, whatever they end at.",
        "",
        f"{'chain ends at':<28} {'cells':>6} {power_head} {'share':>6}",
    ]
    for name in HOLD_CLASSES:
        row = holds[name]
        lines.append(f"{name:<28} {row['count']:6d} {power_columns(row)} {percent(row.get('total', 0.0), hold_total):5.1f}%")
    lines.append(f"{'all hold buffers':<28} {by_class['hold buffer']['count']:6d} {power_columns(by_class['hold buffer'])}")
    args.text.write_text("\n".join(lines) + "\n")

    # -------------------------------------------------------------------------
    # Machine-readable report
    # -------------------------------------------------------------------------
    report = {
        "stage": args.stage, "netlist": args.netlist, "layout": structure["def"], "notes": notes,
        "window": {"from_ns": float(times["full_from_ns"]), "to_ns": float(times["full_to_ns"]), "cycles": cycles,
                   "period_ns": args.period},
        "units": "mW",
        "groups": {group.lower(): timer[group] for group in GROUPS},
        "standard_cells": standard, "idle_standard_cells": idle_total, "macros": timer["Macro"],
        "classes": by_class,
        "by_unit": {legend: dict(row) for legend, row in by_unit.items() if row["cells"]},
        "clock_levels": levels,
        "flop_clock_pins": {"total": flop_pins, "flop_internal": flop_internal,
                            "method": "second annotation, clock nets only, data nets at density 0"},
        "gated_groups": rows, "registers_alone": alone,
        "clocked_flops_per_cycle": {"gated": clocked_gated, "ungated": clocked_ungated, "flops": flop_count},
        "low_load_share": LOW_LOAD,
        "hold_buffers": holds,
    }
    args.json.write_text(json.dumps(report, indent=1) + "\n")
    print(f"power_breakdown: standard cells {standard['total']:.3f} mW at full load ({args.stage}); flops "
          f"{by_class['flop']['total']:.3f}, of which clock pins {flop_pins:.3f}; clock tree "
          f"{timer['Clock']['total']:.3f}; hold buffers {hold_total:.3f}; {clocked_gated + clocked_ungated:.0f} "
          f"of {flop_count} flops clocked per cycle")


if __name__ == "__main__":
    main()
