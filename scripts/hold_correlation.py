#!/usr/bin/env python3
# =============================================================================
# hold_correlation.py : flow hold slack against sign-off, by endpoint class
# =============================================================================
"""Usage: hold_correlation.py WORK_DIR SIGNOFF_DIR OUT.txt

Reads WORK_DIR/MODE_STAGE.tsv from hold_correlation.tcl and the endpoint
slacks of SIGNOFF_DIR/timing/MODE/FF/sta.tsv, and writes the tables to
OUT.txt and to the terminal. Times are in ps."""
import math
import os
import re
import sys

work_dir, signoff_dir, out_path = sys.argv[1:4]

MODES = ("func", "shift")
STAGES = ("cts", "grt", "final")
MARGINS = {"cts": 16.0, "grt": 14.0, "final": 12.0}
LOWER_MARGINS = {"cts": 8.0, "grt": 6.0, "final": 4.0}
# An endpoint counts as near the margin up to this far above it, which spans
# the step from 16/14/12 down to 8/6/4.
NEAR = 10.0
BANDS = (0.0, 5.0, 10.0, 20.0, 40.0, math.inf)
MACRO_PREFIXES = ("fakeram", "fakeregfile")
FLOP_PATTERN = re.compile(r"^(S?DF|ASYNC_DFF|DH|DL)")
# Share of sign-off's endpoints that the final stage must match by name
LEAST_MATCHED = 0.99


def fail(message):
    sys.exit(f"hold_correlation: {message}")


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_stage(mode, stage):
    path = os.path.join(work_dir, f"{mode}_{stage}.tsv")
    if not os.path.isfile(path):
        fail(f"no {path}; run the timer first")
    ends, buffers = {}, {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "end":
            _, role, slack, arrival, capture, endpoint, master, start, between = fields
            cells = [cell for cell in between.split(",") if cell]
            delays = dict((name, float(delay)) for name, delay in
                          (cell.split(":") for cell in cells if ":" in cell))
            ends[endpoint] = {"slack": float(slack), "arrival": float(arrival), "capture": float(capture),
                              "master": master, "start": start,
                              "path": tuple(cell.split(":")[0] for cell in cells), "buffers": delays}
        elif fields[0] == "buffer":
            buffers[fields[1]] = fields[3:]
    if not ends:
        fail(f"no endpoint in {path}")
    return ends, buffers


def read_signoff(mode):
    path = os.path.join(signoff_dir, "timing", mode, "FF", "sta.tsv")
    if not os.path.isfile(path):
        fail(f"no sign-off slacks {path}")
    slacks = {}
    for line in open(path):
        if line.startswith("slack\tmin\t"):
            fields = line.rstrip("\n").split("\t")
            slacks[fields[5]] = 1000.0 * float(fields[4])
    if not slacks:
        fail(f"no hold slack in {path}")
    return slacks


# -----------------------------------------------------------------------------
# Endpoint classes
# -----------------------------------------------------------------------------
def endpoint_class(endpoint, master):
    if master == "port":
        return "output port"
    pin = re.sub(r"\[\d+\]$", "", endpoint.rsplit("/", 1)[-1])
    if master.startswith(MACRO_PREFIXES):
        return f"macro {pin}"
    if FLOP_PATTERN.match(master) and pin in ("D", "SI", "SE"):
        return f"flop {pin}"
    return "other"


def family(name):
    return name.split()[0] if name.startswith(("flop", "macro")) else name


FAMILIES = ["flop", "macro", "output port", "other"]


def class_key(name):
    head = family(name)
    order = FAMILIES.index(head) if head in FAMILIES else len(FAMILIES)
    return (order, name == head, name)


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
def percentile(values, share):
    ordered = sorted(values)
    return ordered[int(math.floor(share * (len(ordered) - 1)))]


def signed(value):
    return "-" if value is None else f"{value:+.1f}"


def low(values):
    return (min(values), percentile(values, 0.01)) if values else (None, None)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "-" * max(len(line) for line in lines))
    return lines


report = []
section = 0


def heading(title, *paragraph):
    global section
    section += 1
    title = f"{section}. {title}"
    report.extend(["", title, "=" * len(title), ""] + list(paragraph) + [""])


# -----------------------------------------------------------------------------
# Slack of each endpoint, flow and sign-off
# -----------------------------------------------------------------------------
flow = {mode: {stage: read_stage(mode, stage) for stage in STAGES} for mode in MODES}
signoff = {mode: read_signoff(mode) for mode in MODES}

for mode in MODES:
    final_ends = flow[mode]["final"][0]
    matched = sum(1 for endpoint in signoff[mode] if endpoint in final_ends)
    if matched < LEAST_MATCHED * len(signoff[mode]):
        fail(f"{mode}: only {matched} of {len(signoff[mode])} sign-off endpoints found in the final stage")
    report.append(f"{mode}: {len(signoff[mode])} endpoints at sign-off, {matched} of them in the final stage")

classes = {}
for mode in MODES:
    for endpoint, data in flow[mode]["final"][0].items():
        classes[endpoint] = endpoint_class(endpoint, data["master"])

# The offset is sign-off's slack less the flow's. Where the data path holds
# the same cells at the stage as in the final netlist, it is the error of the
# stage's parasitics alone; elsewhere a later repair has added delay as well.
records = {}
for mode in MODES:
    final_ends = flow[mode]["final"][0]
    for stage in STAGES:
        for endpoint, data in flow[mode][stage][0].items():
            if endpoint not in signoff[mode]:
                continue
            final = final_ends.get(endpoint)
            same = final is not None and final["path"] == data["path"] and final["start"] == data["start"]
            name = classes.get(endpoint) or endpoint_class(endpoint, data["master"])
            record = {"offset": signoff[mode][endpoint] - data["slack"], "same": same,
                      "above": data["slack"] - MARGINS[stage], "signoff": signoff[mode][endpoint],
                      "arrival": final["arrival"] - data["arrival"] if final else None,
                      "capture": final["capture"] - data["capture"] if final else None}
            for key in {name, family(name)}:
                records.setdefault((mode, key, stage), []).append(record)

for mode in MODES:
    heading(f"Sign-off less flow hold slack at FF, {mode} mode",
            "Offsets are given over every endpoint of the class (all), over those whose",
            "data path is unchanged from the stage to the final netlist (same path), and",
            f"over those of the latter that the stage left within {NEAR:.0f} ps of its margin (near).",
            "Worst is the lowest sign-off slack of the class.")
    rows = []
    for name in sorted({key[1] for key in records if key[0] == mode}, key=class_key):
        for stage in STAGES:
            group = records.get((mode, name, stage), [])
            every = [record["offset"] for record in group]
            same = [record["offset"] for record in group if record["same"]]
            near = [record["offset"] for record in group if record["same"] and record["above"] < NEAR]
            rows.append([name if stage == "cts" else "", stage, len(every), signed(min(every)),
                         signed(percentile(every, 0.01)), signed(percentile(every, 0.5)), signed(max(every)),
                         len(same), *map(signed, low(same)), len(near), *map(signed, low(near)),
                         signed(min(record["signoff"] for record in group))])
    report.extend(table(["class", "stage", "all", "min", "p1", "median", "max",
                         "same path", "min", "p1", "near", "min", "p1", "worst"], rows))

# -----------------------------------------------------------------------------
# Offset against the stage's own slack
# -----------------------------------------------------------------------------
heading("Offset by the stage's slack above its margin, func mode",
        "Same-path endpoints only, lowest offset and 1st percentile in each band. The",
        "flow's error on flops grows with the length of the path, while the macro",
        "pins' error at the tree and global route does not depend on the slack.")
labels = [f"{lower:.0f}-{upper:.0f}" if upper < math.inf else f">{lower:.0f}" for lower, upper in zip(BANDS, BANDS[1:])]
rows = []
for name in ("flop", "macro"):
    for stage in STAGES:
        group = [record for record in records[("func", name, stage)] if record["same"]]
        cells = []
        for lower, upper in zip(BANDS, BANDS[1:]):
            values = [record["offset"] for record in group if lower <= record["above"] < upper]
            cells.append("-" if not values else f"{len(values)}: {min(values):+.1f} / {percentile(values, 0.01):+.1f}")
        rows.append([name if stage == "cts" else "", stage, *cells])
report.extend(table(["class", "stage", *labels], rows))

# -----------------------------------------------------------------------------
# Where the stage's estimate errs
# -----------------------------------------------------------------------------
heading("Final less stage arrival times on same-path endpoints, func mode",
        "A data arrival that falls, or a capture clock that rises, from the stage to",
        "the final layout costs hold slack. The final stage itself is within a few",
        "ps of sign-off (section 1).")
rows = []
for name in ("flop", "macro wd_in", "macro"):
    for stage in ("cts", "grt"):
        group = [record for record in records[("func", name, stage)] if record["same"]]
        arrivals = [record["arrival"] for record in group]
        captures = [record["capture"] for record in group]
        rows.append([name if stage == "cts" else "", stage, len(group), signed(min(arrivals)),
                     signed(percentile(arrivals, 0.5)), signed(percentile(captures, 0.5)),
                     signed(max(captures))])
report.extend(table(["class", "stage", "count", "data min", "data median", "clock median", "clock max"], rows))

# -----------------------------------------------------------------------------
# Margins that the flow needs
# -----------------------------------------------------------------------------
# An endpoint that a stage repairs to its margin M reaches sign-off at M plus
# its offset, so M must cover the lowest offset of the endpoints that a
# repair can bring down to M.
heading("Hold margin needed at each stage, both modes",
        "The needed margin is the negated lowest offset (and 1st percentile) of the",
        "same-path endpoints, over every one and over those near the margin. A stage",
        "that repairs to it leaves them at or above 0 ps at sign-off.")
rows = []
for name in ("flop", "macro"):
    for stage in STAGES:
        group = [record for mode in MODES for record in records[(mode, name, stage)] if record["same"]]
        same = [record["offset"] for record in group]
        near = [record["offset"] for record in group if record["above"] < NEAR]
        needed = [f"{max(0.0, -value):.1f}" if value is not None else "-" for value in low(same) + low(near)]
        rows.append([name if stage == "cts" else "", stage, len(same), *needed[:2], len(near), *needed[2:],
                     f"{MARGINS[stage]:.0f}"])
report.extend(table(["class", "stage", "same path", "min", "p1", "near", "min", "p1", "flow now"], rows))

# -----------------------------------------------------------------------------
# Hold buffers of the final netlist
# -----------------------------------------------------------------------------
final_buffers = flow["func"]["final"][1]
inserted = {}
for name in final_buffers:
    inserted[name] = next((stage for stage in ("cts", "grt") if name in flow["func"][stage][1]), "final")


def buffer_class(endpoints):
    kinds = {classes.get(endpoint) or endpoint_class(endpoint, "") for endpoint in endpoints}
    if not kinds:
        return "no endpoint"
    if len(kinds) == 1:
        return kinds.pop()
    families = {family(kind) for kind in kinds}
    return f"{families.pop()} (several pins)" if len(families) == 1 else "mixed"


buffer_classes = {name: buffer_class(endpoints) for name, endpoints in final_buffers.items()}
heading("Hold buffers of the final netlist by the endpoints that they feed",
        "Each buffer is counted once, under the class of the endpoints that it reaches",
        "forward and under the stage that inserted it (final is the ECO).")
rows = []
for name in sorted(set(buffer_classes.values()), key=class_key):
    counts = [sum(1 for buffer, kind in buffer_classes.items() if kind == name and inserted[buffer] == stage)
              for stage in STAGES]
    rows.append([name, *counts, sum(counts)])
rows.append(["total", *[sum(row[column] for row in rows) for column in range(1, 5)]])
report.extend(table(["class", "cts", "grt", "final", "all"], rows))

# -----------------------------------------------------------------------------
# Flop buffers under the lower margins
# -----------------------------------------------------------------------------
# A flop endpoint's sign-off slack less the delays of the hold buffers on its
# worst path is its slack without them. The fewest of those buffers, largest
# delay first, that bring it back to a target are what that target needs. The
# lower sign-off slack of the two modes is used, a buffer is needed if any
# endpoint needs it, and buffers on no worst path are kept.
final_ends = flow["func"]["final"][0]


def needed_buffers(target):
    kept = set()
    for endpoint, data in final_ends.items():
        if not classes[endpoint].startswith("flop") or not data["buffers"]:
            continue
        bare = min(signoff[mode][endpoint] for mode in MODES) - sum(data["buffers"].values())
        for name, delay in sorted(data["buffers"].items(), key=lambda item: -item[1]):
            if bare >= target:
                break
            kept.add(name)
            bare += delay
    return kept


on_paths = {name for data in final_ends.values() for name in data["buffers"]}
targets = (MARGINS["final"], LOWER_MARGINS["final"])
needed = {target: needed_buffers(target) | (set(final_buffers) - on_paths) for target in targets}
delays = sorted(delay for data in final_ends.values() for delay in data["buffers"].values())
heading("Flop hold buffers under margins of 16/14/12 and 8/6/4 ps",
        "Needed counts are the fewest buffers that keep every flop endpoint at the ECO",
        f"margin of each set ({targets[0]:.0f} or {targets[1]:.0f} ps) at sign-off. A buffer on a worst path",
        f"gives {percentile(delays, 0.5):.1f} ps at the median ({delays[0]:.1f} to {delays[-1]:.1f} ps).")
rows = []
for name in sorted({kind for kind in buffer_classes.values() if kind.startswith("flop")}, key=class_key):
    members = [buffer for buffer, kind in buffer_classes.items() if kind == name]
    rows.append([name, len(members), sum(1 for buffer in members if buffer not in on_paths),
                 *[sum(1 for buffer in members if buffer in needed[target]) for target in targets]])
rows.append(["total", *[sum(row[column] for row in rows) for column in range(1, 5)]])
report.extend(table(["class", "present", "on no path", *[f"needed at {target:.0f}" for target in targets]], rows))

text = "\n".join(report) + "\n"
open(out_path, "w").write(text)
print(text, end="")
