#!/usr/bin/env python3
# =============================================================================
# worst_paths.py : worst setup and hold paths from sign-off reports
# =============================================================================
"""Usage: worst_paths.py SIGNOFF_DIR COMMIT OUT.rst [--title T] [--nets NETS --def DEF]

Reads timing/MODE/SS/setup.rpt and timing/MODE/FF/hold.rpt of a sign-off run
and writes the five worst paths of each, with what limits each path. With
--nets and --def, it also lists the slack of every endpoint on those nets."""
import argparse
import json
import os
import re
import sys
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("signoff_dir")
parser.add_argument("commit")
parser.add_argument("out_path")
parser.add_argument("--title", default="Run record: worst paths at sign-off")
parser.add_argument("--run", default="the whole sign-off run", help="the run, as the text names it")
parser.add_argument("--target", default="worst_paths", help="the make target, as the text names it")
parser.add_argument("--nets", help="nets whose endpoints are listed")
parser.add_argument("--def", dest="def_path", help="layout that connects the nets")
arguments = parser.parse_args()
if bool(arguments.nets) != bool(arguments.def_path):
    sys.exit("worst_paths: --nets and --def go together")
signoff_dir, commit, out_path = arguments.signoff_dir, arguments.commit, arguments.out_path
COUNT = 5
# the periods of design.json's clocks, in ns
with open("design.json") as design_file:
    PERIODS = {clock["port"]: float(clock["period_ns"]) for clock in json.load(design_file)["clocks"]}


def parse(path):
    if not os.path.isfile(path):
        sys.exit(f"worst_paths: no report {path}")
    blocks = re.split(r"\n(?=Startpoint: )", open(path).read())
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        group = re.search(r"^Path Group: (.+)$", block, re.M).group(1)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            sys.exit(f"worst_paths: a path in {path} has no slack line")
        lines = block.split("\n")
        arrival = re.search(r"^\s+(-?[\d.]+)\s+data arrival time", block, re.M)
        # pins with a time column: launch clock, data, capture clock
        rows = []
        for line in lines:
            row = re.match(r"^\s*(?:\d+\s+[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)", line)
            if row:
                rows.append((float(row.group(1)), float(row.group(2)), row.group(4), row.group(5)))
        pessimism = re.search(r"^\s+(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism", block, re.M)
        paths.append({
            "pessimism": float(pessimism.group(1)) if pessimism else 0.0,
            "start": start, "end": end, "group": group,
            "slack": float(slack.group(1)), "arrival": float(arrival.group(1)) if arrival else None,
            "rows": rows, "text": block,
        })
    if not paths:
        sys.exit(f"worst_paths: no path in {path}")
    return sorted(paths, key=lambda item: item["slack"])


def limit(path, check):
    rows = path["rows"]
    start_name = path["start"]
    end_name = path["end"]
    launch = next((time for _, time, pin, _ in rows if pin.startswith(start_name + "/")), None)
    capture = None
    for _, time, pin, _ in rows:
        if pin.startswith(end_name + "/") and pin.endswith(("/CLK", "/clk")):
            capture = time
    data = [row for row in rows if launch is not None and row[1] >= launch]
    data_end = next((index for index, row in enumerate(data) if row[2].startswith(end_name + "/")), len(data) - 1)
    data = data[:data_end + 1]
    cells = len({pin.rsplit("/", 1)[0] for _, _, pin, master in data
                 if "/" in pin}) - 2
    end_master = data[-1][3] if data else ""
    parts = []
    if end_master.startswith(("fakeram", "fakeregfile")):
        parts.append(f"ends at macro pin {data[-1][2].rsplit('/', 1)[1]} ({end_master})")
    elif path["start"] in ("rst_n", "ring_rst_n") or path["group"] == "path delay":
        parts.append("asynchronous bound (set_max_delay)")
    elif "clock gating-check" in path["text"].split("Path Group:")[0]:
        parts.append("gating check at a clock gate's enable")
    else:
        parts.append("ends at a flop")
    if data:
        between = "no cell" if cells <= 0 else f"{cells} cell{'s' if cells > 1 else ''}"
        parts.append(f"{between} between, data {1000 * (data[-1][1] - data[0][1]):.1f} ps")
    if launch is not None and capture is not None and path["group"] in ("clk", "ring_clk"):
        period = {"setup": PERIODS[path["group"]], "hold": 0.0}[check]
        parts.append(f"clock skew {1000 * (capture - period - launch + path['pessimism']):+.1f} ps")
    return ", ".join(parts)


def table(title, paths, check):
    text = [title, "", ".. list-table::", "   :header-rows: 1", "",
            "   * - Slack (ps)", "     - Start point", "     - End point", "     - Group", "     - What limits it"]
    for path in paths[:COUNT]:
        text += [f"   * - {1000 * path['slack']:+.1f}", f"     - ``{path['start']}``", f"     - ``{path['end']}``",
                 f"     - {path['group']}", f"     - {limit(path, check)}"]
    return text + [""]


rule = "=" * len(arguments.title)
introduction = (f"Generated by ``scripts/worst_paths.py`` (``make {arguments.target}``) from the timing "
                f"reports of {arguments.run} on commit {commit}. Slacks are sign-off's, at SS for setup "
                "and at FF for hold, with the extracted parasitics of the final layout. Each table lists "
                "the five worst paths of the mode over every path group that the report holds. Cell counts "
                "are the cells on the data path. Clock skew is the capture clock's arrival less the launch "
                "clock's, with the common path's pessimism given back.")
lines = [rule, arguments.title, rule, ""] + textwrap.wrap(introduction, 76) + [""]
section = 1
for mode in ("func", "shift"):
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        report = os.path.join(signoff_dir, "timing", mode, corner, f"{check}.rpt")
        paths = parse(report)
        title = f"{section}. {check.capitalize()}, {mode} mode, {corner}"
        lines += [title, "=" * len(title), ""]
        lines += table(f"The five worst {check} paths of ``{mode}`` at {corner} are listed below.", paths, check)
        worst = [line for line in paths[0]["text"].rstrip().split("\n") if line.strip()]
        head = [line for line in worst if re.match(r"^(Startpoint|Endpoint|Path Group|Path Type)|^\s+\(", line)]
        tail = [line for line in worst if re.search(r"(data arrival time|clock uncertainty|reconvergence pessimism|"
                                                    r"library (setup|hold) time|data required time|slack \()", line)]
        lines += ["The worst one, from sign-off's report (path lines left out):", "", ".. code-block:: text", ""]
        lines += ["   " + line for line in head + tail] + [""]
        section += 1


# -----------------------------------------------------------------------------
# Endpoints on the listed nets
# -----------------------------------------------------------------------------
def net_sinks(def_path, names):
    """Instance pins and ports that each listed net connects, from the DEF."""
    wanted = set(names)
    sinks = {}
    in_nets = False
    statement = None
    with open(def_path) as stream:
        for line in stream:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                statement = [name, stripped] if name in wanted else None
            elif statement is not None:
                statement[1] += " " + stripped
            if statement is not None and stripped.endswith(";"):
                body = statement[1].split(" + ")[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
                sinks[statement[0]] = [(pin if inst == "PIN" else f"{inst}/{pin}").replace("\\", "") for inst, pin in pins]
                statement = None
    missing = wanted - set(sinks)
    if missing:
        sys.exit(f"worst_paths: {len(missing)} listed nets are not in {def_path}: {' '.join(sorted(missing)[:6])}")
    return sinks


def endpoint_slacks(path, kind):
    """Worst slack and start point of each endpoint, from the tab-separated figures of a run."""
    if not os.path.isfile(path):
        sys.exit(f"worst_paths: no figures {path}")
    slacks = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != kind:
                continue
            if len(fields) < 7:
                sys.exit(f"worst_paths: unread slack line in {path}: {line.strip()}")
            slack, end, start = float(fields[4]), fields[5], fields[6]
            if end not in slacks or slack < slacks[end][0]:
                slacks[end] = (slack, start)
    if not slacks:
        sys.exit(f"worst_paths: no {kind} slack in {path}")
    return slacks


if arguments.nets:
    with open(arguments.nets) as stream:
        names = [line.split()[0] for line in stream if line.strip() and not line.startswith("#")]
    sinks = net_sinks(arguments.def_path, names)
    pins = sorted({pin for net in names for pin in sinks[net]})
    figures = {(mode, check): endpoint_slacks(os.path.join(signoff_dir, "timing", mode, corner, "sta.tsv"), kind)
               for mode in ("func", "shift")
               for corner, check, kind in (("SS", "setup", "max"), ("FF", "hold", "min"))}
    ends = [pin for pin in pins if any(pin in slacks for slacks in figures.values())]
    if not ends:
        sys.exit("worst_paths: no endpoint lies on the listed nets")
    title = f"{section}. Endpoints of the changed nets"
    text = (f"Every timing endpoint that one of the {len(names)} nets of ``{arguments.nets}`` drives "
            "is listed below with its worst slack in each mode, setup at SS and hold at FF, and the "
            "start point of its worst setup path in ``func``.")
    lines += [title, "=" * len(title), ""] + textwrap.wrap(text, 76) + ["",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - End point", "     - Setup, func (ps)", "     - Hold, func (ps)",
              "     - Setup, shift (ps)", "     - Hold, shift (ps)", "     - Worst setup start point, func"]
    for pin in ends:
        cells = []
        for key in (("func", "setup"), ("func", "hold"), ("shift", "setup"), ("shift", "hold")):
            found = figures[key].get(pin)
            cells.append(f"{1000 * found[0]:+.1f}" if found else "untimed")
        start = figures[("func", "setup")].get(pin, (None, "none"))[1]
        lines += [f"   * - ``{pin}``"] + [f"     - {cell}" for cell in cells] + [f"     - ``{start}``"]
    lines.append("")

open(out_path, "w").write("\n".join(lines))
print(f"wrote {out_path}")
