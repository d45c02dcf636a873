#!/usr/bin/env python3
# =============================================================================
# read_endpoints.py : setup endpoints by unit and cause, for a run record
# =============================================================================
"""Usage: read_endpoints.py ENDPOINTS.tsv TITLE [--margin PS] [--worst N]

Reads the table of scripts/timing/setup_endpoints.tcl and prints, as
reStructuredText: the slack histogram, the endpoints below zero and below
the margin by unit and by cause, and the worst paths with their cells and
wire. A missing column or an unparsed line fails."""
import argparse
import collections
import csv
import sys

COLUMNS = ["slack_ps", "endpoint", "end_master", "startpoint", "start_master", "cells", "cell_ps",
           "wire_ps", "worst_wire_ps", "worst_fanout", "longest_um", "path"]

# instance prefixes of the units, the longest first
UNITS = [
    ("u_front.u_ingest", "ingest"),
    ("u_front.g_row", "channel MACs"),
    ("u_front.u_sinr", "SINR unit"),
    ("u_front.u_pack", "SINR banks"),
    ("u_front.u_banks", "SINR banks"),
    ("u_front", "front-end control"),
    ("u_search.g_lane", "lanes"),
    ("u_search.u_tree", "tree"),
    ("u_search.u_crossbar", "crossbar"),
    ("u_search.u_read", "plane read"),
    ("u_search.u_banks", "SINR banks"),
    ("u_search.u_search", "search"),
    ("u_search.u_rating", "rating"),
    ("u_search", "search control"),
    ("u_offsets", "offsets"),
    ("u_active", "tables"),
    ("u_staged", "ring"),
    ("u_station", "ring"),
    ("u_commit", "ring"),
]

# a net is a wire cause past these (placement estimate)
LONG_UM = 30.0
FANOUT = 16
WIRE_SHARE = 0.15


def fail(message):
    sys.exit(f"read_endpoints: {message}")


def unit(name):
    if name.startswith("clockgate") or "clock_gate" in name:
        return "clock gates"
    for prefix, label in UNITS:
        if name.startswith(prefix + ".") or name.startswith(prefix + "["):
            return label
    if "/" not in name:
        return "ports"
    return "top"


def cause(row):
    if row["start_master"] == "port" or row["end_master"] == "port":
        return "port"
    if row["end_master"].startswith("ICG"):
        return "clock-gate enable"
    if row["start_master"].startswith("fake") or row["end_master"].startswith("fake"):
        return "macro pin"
    total = row["cell_ps"] + row["wire_ps"]
    if row["longest_um"] > LONG_UM or row["worst_fanout"] > FANOUT or (total > 0 and row["wire_ps"] > WIRE_SHARE * total):
        return "wire or fan-out"
    return "logic depth"


def load(path):
    rows = []
    with open(path) as source:
        reader = csv.DictReader(source, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            fail(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
        for number, row in enumerate(reader, 2):
            try:
                for key in ("slack_ps", "cell_ps", "wire_ps", "worst_wire_ps", "longest_um"):
                    row[key] = float(row[key])
                for key in ("cells", "worst_fanout"):
                    row[key] = int(row[key])
            except (TypeError, ValueError) as error:
                fail(f"{path} line {number}: {error}")
            owner = row["endpoint"] if row["end_master"] != "port" else row["startpoint"]
            row["unit"] = unit(owner.split("/")[0] if row["end_master"] != "port" else owner)
            row["cause"] = cause(row)
            rows.append(row)
    if not rows:
        fail(f"{path}: no endpoint")
    return sorted(rows, key=lambda row: row["slack_ps"])


def list_table(header, body):
    text = [".. list-table::", "   :header-rows: 1", ""]
    for index, line in enumerate([header] + body):
        for column, cell in enumerate(line):
            text.append(("   * - " if column == 0 else "     - ") + str(cell))
    return text + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("title")
    parser.add_argument("--margin", type=float, default=20.0)
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--bin", type=float, default=20.0)
    args = parser.parse_args()
    rows = load(args.table)
    limit = max(row["slack_ps"] for row in rows)
    out = [args.title, "-" * len(args.title), ""]

    bins = collections.Counter(int((row["slack_ps"] // args.bin) * args.bin) for row in rows)
    out += [f"Slack histogram ({len(rows)} endpoints up to {limit:.0f} ps; bins of {args.bin:.0f} ps):", ""]
    out += list_table(["Slack (ps)", "Endpoints"],
                      [[f"{low:+d} to {low + args.bin:+.0f}", bins[low]] for low in sorted(bins)])

    units = sorted({row["unit"] for row in rows})
    causes = ["logic depth", "wire or fan-out", "macro pin", "clock-gate enable", "port"]
    for title, bound in (("below 0 ps", 0.0), (f"below {args.margin:.0f} ps", args.margin)):
        chosen = [row for row in rows if row["slack_ps"] < bound]
        out += [f"Endpoints {title}, by unit and cause ({len(chosen)}):", ""]
        body = []
        for name in units:
            mine = [row for row in chosen if row["unit"] == name]
            if not mine:
                continue
            counts = collections.Counter(row["cause"] for row in mine)
            body.append([name, len(mine), f"{min(row['slack_ps'] for row in mine):+.1f}"] + [counts[c] for c in causes])
        if body:
            out += list_table(["Unit", "Endpoints", "Worst (ps)"] + [c.capitalize() for c in causes], body)
        else:
            out += ["None.", ""]

    out += [f"The {args.worst} worst endpoints:", ""]
    body = []
    for row in rows[:args.worst]:
        kinds = collections.Counter(cell.split("_ASAP7")[0] for cell in row["path"].split(",") if cell)
        summary = ", ".join(f"{count} {kind}" for kind, count in kinds.most_common(4))
        body.append([f"{row['slack_ps']:+.1f}", f"``{row['startpoint'].split('/')[0]}``", f"``{row['endpoint']}``",
                     row["unit"], row["cause"],
                     f"{row['cells']} cells ({summary}), {row['cell_ps']:.0f} ps",
                     f"{row['wire_ps']:.0f} ps, longest net {row['longest_um']:.0f} um, fanout {row['worst_fanout']}"])
    out += list_table(["Slack (ps)", "Start point", "End point", "Unit", "Cause", "Cells", "Wire"], body)
    print("\n".join(out))


main()
