#!/usr/bin/env python3
# =============================================================================
# clock_structure.py : cell classes, clock tree and gated groups
# =============================================================================
"""Classify the cells of a DEF, trace the clock trees from their ports, and
write the structure, the clock-net list and the per-cycle load monitor."""

import argparse
import json
import os
import pathlib
import re
import sys

from cell_units import MACRO_MASTERS, SKIPPED_MASTERS, UNITS, Def, DefError, assign_units, plain_name

BRANCH_GATE   = re.compile(r"^u_gate_\w+\.u_icg$")
INFERRED_GATE = re.compile(r"^clockgate\$_\d+$")
HOLD_BUFFER   = re.compile(r"^hold\d+$")
PORT_BUFFER   = re.compile(r"^(input|output)\d+$")
CELL_CLASSES  = ("flop", "inferred gate", "branch or macro gate", "tree buffer", "hold buffer",
                 "port buffer", "other combinational")


def fail(message):
    sys.exit(f"FAIL power_breakdown: {message}")


def register_of(flop):
    """RTL register of a flop name, without the cell suffix and bit indices"""
    return re.sub(r"(\[\d+\])+$", "", flop.split("$", 1)[0])


def verilog_name(net):
    plain = net.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else f"\\{plain} "


# -----------------------------------------------------------------------------
# Pin directions of the kit's cells and macros
# -----------------------------------------------------------------------------
def read_outputs(lef_dir):
    outputs = {}
    for file_name in sorted(os.listdir(lef_dir)):
        if not file_name.endswith(".lef"):
            continue
        text = pathlib.Path(lef_dir, file_name).read_text()
        for master, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S)
            outputs[master] = {pin for pin, pin_body in pins if re.search(r"DIRECTION\s+OUTPUT", pin_body)}
    return outputs


# -----------------------------------------------------------------------------
# Toggle counts of one window
# -----------------------------------------------------------------------------
def read_toggles(path, scope):
    """Toggle count of every net of the scope, and the window in seconds"""
    stack, toggles = [], {}
    duration, unit = 0, 0.0
    try:
        channel = open(path)
    except OSError as error:
        fail(f"cannot read the activity {path}: {error.strerror}")
    with channel:
        for line in channel:
            line = line.strip()
            plain = re.sub(r"\\.", "x", line)
            balance = plain.count("(") - plain.count(")")
            if balance > 0:
                found = re.match(r"^\((\S+)\s*(\S*)", line)
                stack.append((found.group(1), found.group(2).replace("\\", "")) if found else ("", ""))
                continue
            if balance < 0:
                if stack:
                    stack.pop()
                continue
            found = re.match(r"^\(DURATION\s+(\d+)\)", line)
            if found:
                duration = int(found.group(1))
                continue
            found = re.match(r"^\(TIMESCALE\s+(\d+)\s*(\w+)\)", line)
            if found:
                unit = int(found.group(1)) * {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12,
                                              "fs": 1e-15}[found.group(2)]
                continue
            if not stack or stack[-1][0] != "NET":
                continue
            if "/".join(name for keyword, name in stack if keyword == "INSTANCE") != scope:
                continue
            found = re.match(r"^\((\S+)\s.*\(TC\s+(\d+)\)", line)
            if found:
                toggles[found.group(1).replace("\\", "")] = int(found.group(2))
    if duration <= 0 or unit <= 0.0 or not toggles:
        fail(f"{path} holds no duration, time unit or net of {scope}")
    return toggles, duration * unit


# -----------------------------------------------------------------------------
# Per-cycle load monitor
# -----------------------------------------------------------------------------
# The monitor counts, in the window, the rising edges of each gated clock and
# the falling edges of its root clock after which a flop of the group holds a
# new value. The netlist has zero delay, so every flop output has settled by
# the falling edge.
def write_monitor(path, clocks, groups):
    scope = "window.bench.dut"
    lines = [
        "// " + "=" * 77,
        f"// {path.name} : per-cycle loads of the gated register groups",
        "// " + "=" * 77,
        "`timescale 1ns/1ps",
        "",
        "module power_loads;",
        "",
        "  power_window window ();",
        "",
        "  real from_ns;",
        "  real to_ns;",
        "",
        "  initial begin",
        "    void'($value$plusargs(\"window_from_ns=%f\", from_ns));",
        "    void'($value$plusargs(\"window_to_ns=%f\", to_ns));",
        "  end",
        "",
        "  function automatic bit in_window();",
        "    return $realtime >= from_ns && $realtime < to_ns;",
        "  endfunction",
        "",
    ]
    for number, clock in enumerate(clocks):
        lines += [f"  longint cycles_{number} = 0;",
                  f"  always @(negedge {scope}.{clock}) if (in_window()) cycles_{number}++;", ""]
    for number, group in enumerate(groups):
        width = len(group["nets"])
        root = f"{scope}.{group['root']}"
        lines += [
            f"  // {group['name']}",
            f"  wire [{width - 1}:0] group_{number} = {{" + ", ".join(f"{scope}.{verilog_name(net)}" for net in group["nets"]) + "};",
            f"  logic [{width - 1}:0] last_{number};",
            f"  longint opens_{number} = 0;",
            f"  longint loads_{number} = 0;",
        ]
        if group["clock_net"] is not None:
            lines.append(f"  always @(posedge {scope}.{verilog_name(group['clock_net'])}) if (in_window()) opens_{number}++;")
        lines += [
            f"  always @(negedge {root}) begin",
            f"    if (in_window() && group_{number} !== last_{number}) loads_{number}++;",
            f"    last_{number} = group_{number};",
            "  end",
            "",
        ]
    lines.append("  final begin")
    lines.append('    $display("LOADS cycles' + "".join(f" %0d" for _ in clocks) + '", '
                 + ", ".join(f"cycles_{number}" for number in range(len(clocks))) + ");")
    for number in range(len(groups)):
        lines.append(f'    $display("LOADS group {number} %0d %0d", opens_{number}, loads_{number});')
    lines += ["  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports, the core clock first")
    parser.add_argument("--activity", required=True, help="full-load SAIF")
    parser.add_argument("--scope", required=True, help="instance path of the block in the SAIF")
    parser.add_argument("--output", type=pathlib.Path, required=True, help="folder of the results")
    args = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the ASAP7 LEF files cannot be found")
    outputs = read_outputs(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef"))

    # -------------------------------------------------------------------------
    # Cells and nets
    # -------------------------------------------------------------------------
    try:
        layout_def = Def(args.def_path)
        components = layout_def.components()
        nets = layout_def.nets()
        ports = dict(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(\w+)",
                                layout_def.section("PINS"), re.M))
    except DefError as error:
        fail(str(error))

    names, masters, index_of = [], [], {}
    for instance, master, _ in components:
        if master.startswith(SKIPPED_MASTERS):
            continue
        if master not in outputs:
            fail(f"no LEF view of {master}")
        index_of[instance] = len(names)
        names.append(plain_name(instance))
        masters.append(master)
    if not names:
        fail(f"{args.def_path} places no cells")
    try:
        label, _, _ = assign_units(names, nets, index_of)
    except DefError as error:
        fail(f"{args.def_path} {error}")

    def kind_of(index):
        master, name = masters[index], names[index]
        if master.startswith(MACRO_MASTERS):
            return "macro"
        if master.startswith("ICG"):
            return "gate"
        if master.startswith(("SDF", "DFF", "ASYNC_DFF", "DHL", "DLL")):
            return "flop"
        if re.match(r"(BUF|HB|INV|CKINV)", master) and not HOLD_BUFFER.match(name) \
                and not PORT_BUFFER.match(name):
            return "buffer"
        return "logic"

    kinds = [kind_of(index) for index in range(len(names))]

    # net by name: driver and sinks
    driver_of, sinks_of, net_of_pin = {}, {}, {}
    for net, pins in nets:
        net = net.replace("\\", "")
        sinks = []
        for instance, pin in pins:
            if instance == "PIN":
                if ports.get(pin) == "INPUT":
                    driver_of[net] = ("port", pin)
                else:
                    sinks.append(("port", pin))
                continue
            if instance not in index_of:
                continue
            cell = index_of[instance]
            net_of_pin[(cell, pin)] = net
            if pin in outputs[masters[cell]]:
                driver_of[net] = (cell, pin)
            else:
                sinks.append((cell, pin))
        sinks_of[net] = sinks

    # -------------------------------------------------------------------------
    # Clock trees from the ports
    # -------------------------------------------------------------------------
    # Each tree cell and flop keeps the nearest gate above it. A buffer or
    # inverter driven by a clock net is a tree cell, whatever its name, so
    # that the placed netlist (no tree yet) and the final one read alike.
    gate_above, domain_of = {}, {}
    clock_nets = []
    macro_clock_pins = 0
    stray = []
    for domain, port in enumerate(args.clocks):
        if port not in sinks_of:
            fail(f"no net of the clock port {port} in {args.def_path}")
        pending = [(port, None)]
        while pending:
            net, gate = pending.pop()
            if net is None:
                continue
            clock_nets.append(net)
            for cell, pin in sinks_of.get(net, []):
                if cell == "port":
                    stray.append(f"port {pin}")
                    continue
                kind = kinds[cell]
                if cell in domain_of:
                    fail(f"{names[cell]} is reached twice by the clock trees")
                if kind == "buffer":
                    domain_of[cell], gate_above[cell] = domain, gate
                    output = next(iter(outputs[masters[cell]]))
                    pending.append((net_of_pin.get((cell, output)), gate))
                elif kind == "gate" and pin == "CLK":
                    domain_of[cell], gate_above[cell] = domain, gate
                    pending.append((net_of_pin.get((cell, "GCLK")), cell))
                elif kind == "flop" and pin == "CLK":
                    domain_of[cell], gate_above[cell] = domain, gate
                elif kind == "macro":
                    macro_clock_pins += 1
                else:
                    stray.append(f"{names[cell]}/{pin}")
    if stray:
        print(f"NOTE power_breakdown: the clock trees also reach {len(stray)} other pins, {stray[0]} first")

    flops = [cell for cell in range(len(names)) if kinds[cell] == "flop"]
    unclocked = [names[cell] for cell in flops if cell not in domain_of]
    if unclocked:
        fail(f"{len(unclocked)} flops are reached by no clock port, {unclocked[0]} first")

    # -------------------------------------------------------------------------
    # Cell classes
    # -------------------------------------------------------------------------
    def class_of(cell):
        name, kind = names[cell], kinds[cell]
        if kind == "flop":
            return "flop"
        if kind == "gate":
            return "inferred gate" if INFERRED_GATE.match(name) else "branch or macro gate"
        if kind == "buffer" and cell in domain_of:
            return "tree buffer"
        if HOLD_BUFFER.match(name):
            return "hold buffer"
        if PORT_BUFFER.match(name):
            return "port buffer"
        if kind == "macro":
            return "macro"
        return "other combinational"

    def gate_kind(cell):
        if INFERRED_GATE.match(names[cell]):
            return "inferred"
        return "branch" if BRANCH_GATE.match(names[cell]) else "macro"

    # -------------------------------------------------------------------------
    # Gated register groups
    # -------------------------------------------------------------------------
    gates = {}
    for cell in range(len(names)):
        if kinds[cell] != "gate":
            continue
        if cell not in domain_of:
            fail(f"clock gate {names[cell]} is reached by no clock port")
        chain = []
        above = gate_above[cell]
        while above is not None:
            chain.append(names[above])
            above = gate_above[above]
        gates[names[cell]] = {
            "kind": gate_kind(cell), "domain": args.clocks[domain_of[cell]],
            "clock_net": net_of_pin.get((cell, "GCLK")), "gates_above": chain, "flops": [],
        }
    for cell in domain_of:
        if kinds[cell] == "flop" and gate_above[cell] is not None:
            gates[names[gate_above[cell]]]["flops"].append(names[cell])

    # -------------------------------------------------------------------------
    # Hold buffers by where their chain ends
    # -------------------------------------------------------------------------
    # A chain of hold buffers is followed to the pins that it feeds. Sinks of
    # another kind of cell count as functional paths through logic.
    def hold_ends(cell):
        ends = set()
        pending = [cell]
        while pending:
            current = pending.pop()
            output = next(iter(outputs[masters[current]]))
            for sink, pin in sinks_of.get(net_of_pin.get((current, output)), []):
                if sink == "port":
                    ends.add("output port")
                elif class_of(sink) == "hold buffer":
                    pending.append(sink)
                elif kinds[sink] == "flop":
                    ends.add("scan in" if pin == "SI" else "functional D" if pin == "D" else "flop control")
                elif kinds[sink] == "macro":
                    ends.add("macro pin")
                else:
                    ends.add("logic")
        return ends

    def hold_source(cell):
        current = cell
        while True:
            source = driver_of.get(net_of_pin.get((current, "A")))
            if source is None:
                return "none"
            if source[0] == "port":
                return "input port"
            if class_of(source[0]) != "hold buffer":
                return kinds[source[0]]
            current = source[0]

    holds = {}
    for cell in range(len(names)):
        if class_of(cell) == "hold buffer":
            holds[names[cell]] = {"ends": sorted(hold_ends(cell)), "source": hold_source(cell)}

    # -------------------------------------------------------------------------
    # Activity against the netlist
    # -------------------------------------------------------------------------
    # The simulator names nets as the netlist does, so activity of another
    # layout of the same synthesis still finds most of its nets. Every buffer
    # and inverter must toggle as often as its input in a zero-delay run, which
    # another netlist's activity breaks for a large share of them.
    toggles, seconds = read_toggles(args.activity, args.scope)
    pairs = mismatched = 0
    for cell in range(len(names)):
        if re.match(r"(BUF|HB|INV|CKINV)", masters[cell]):
            source, target = net_of_pin.get((cell, "A")), net_of_pin.get((cell, "Y"))
            if source in toggles and target in toggles:
                pairs += 1
                mismatched += toggles[source] != toggles[target]
    missing = sum(1 for net, _ in nets if net.replace("\\", "") not in toggles and net not in ("VDD", "VSS"))
    print(f"NOTE power_breakdown: {args.activity}: {len(toggles)} nets, {missing} nets of the layout without "
          f"activity, {mismatched} of {pairs} buffers and inverters toggle unlike their input")
    if pairs == 0 or mismatched > 0.01 * pairs:
        fail(f"the activity {args.activity} does not fit {args.def_path}: {mismatched} of {pairs} buffers and "
             "inverters toggle unlike their input, so it comes from another netlist")
    for gate in gates.values():
        gate["toggles"] = toggles.get(gate["clock_net"])

    # -------------------------------------------------------------------------
    # Results
    # -------------------------------------------------------------------------
    cells = {}
    flop_nets = {}
    for cell in range(len(names)):
        cell_class = class_of(cell)
        if cell_class == "macro":
            continue
        entry = {"class": cell_class, "unit": int(label[cell])}
        if cell in domain_of:
            entry["domain"] = args.clocks[domain_of[cell]]
            entry["gate"] = names[gate_above[cell]] if gate_above[cell] is not None else None
        if cell_class == "flop":
            # A spare flop keeps its output open and is not watched.
            output = "QN" if (cell, "QN") in net_of_pin else "Q"
            if (cell, output) in net_of_pin:
                flop_nets[names[cell]] = net_of_pin[(cell, output)]
            elif not names[cell].startswith("spare_"):
                fail(f"flop {names[cell]} drives no net")
        cells[names[cell]] = entry

    structure = {
        "def": args.def_path, "clocks": args.clocks, "units": [legend for legend, _, _ in UNITS],
        "cells": cells, "gates": gates, "holds": holds, "flop_nets": flop_nets,
        "clock_nets": sorted(set(clock_nets)), "macro_clock_pins": macro_clock_pins,
        "registers": {name: register_of(name) for name in flop_nets},
        "window_s": seconds, "root_toggles": {port: toggles.get(port) for port in args.clocks},
    }

    # monitored groups: every gate with flops, then each register behind a
    # branch gate alone or behind no gate
    monitored = []
    for name, gate in sorted(gates.items()):
        if gate["flops"]:
            monitored.append({"name": name, "gate": name, "register": None, "clock_net": gate["clock_net"],
                              "root": gate["domain"], "flops": sorted(gate["flops"])})
    alone = {}
    for name, entry in cells.items():
        if entry["class"] != "flop":
            continue
        gate = entry["gate"]
        if gate is None or (gates[gate]["kind"] == "branch" and not gates[gate]["gates_above"]):
            alone.setdefault((gate or "", entry["domain"], register_of(name)), []).append(name)
    for (gate, domain, register), members in sorted(alone.items()):
        monitored.append({"name": f"{gate or 'ungated'} {register}", "gate": gate or None, "register": register,
                          "clock_net": gates[gate]["clock_net"] if gate else None, "root": domain,
                          "flops": sorted(members)})
    for group in monitored:
        group["flops"] = [flop for flop in group["flops"] if flop in flop_nets]
    monitored = [group for group in monitored if group["flops"]]
    for group in monitored:
        group["nets"] = [flop_nets[flop] for flop in group["flops"]]
    structure["groups"] = [{key: group[key] for key in ("name", "gate", "register", "root", "flops")}
                           for group in monitored]
    args.output.mkdir(parents=True, exist_ok=True)
    (args.output / "structure.json").write_text(json.dumps(structure, indent=1) + "\n")
    write_monitor(args.output / "load_monitor.sv", args.clocks, monitored)
    (args.output / "clock_nets.txt").write_text("".join(f"{net.replace(chr(92), '')}\n" for net in structure["clock_nets"]))
    print(f"clock_structure: {len(cells)} cells, {len(flop_nets)} flops, {len(gates)} clock gates, "
          f"{len(holds)} hold buffers, {len(structure['clock_nets'])} clock nets, "
          f"{sum(1 for entry in cells.values() if entry['class'] == 'tree buffer')} tree cells")


if __name__ == "__main__":
    main()
