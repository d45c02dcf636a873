#!/usr/bin/env python3
# =============================================================================
# drc_windows.py : sign-off DRC windows against the tiles they must cover
# =============================================================================
import argparse
import glob
import hashlib
import json
import math
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

import klayout.db as db

WINDOW_UM = 10.0
WINDOWS_AT_LEAST = 36
WIRE_WIDTH_MAX_UM = 0.3
BOUNDARY_UM = 0.0005
OUTLINE_LAYER = (235, 0)
VERTICAL_LAYERS = {(30, 0): "M3", (50, 0): "M5", (70, 0): "M7"}
HORIZONTAL_LAYERS = {(20, 0): "M2", (40, 0): "M4", (60, 0): "M6"}
ROUTE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
WINDOW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


class WindowError(Exception):
    pass


# -----------------------------------------------------------------------------
# Tile grid
# -----------------------------------------------------------------------------
# Sign-off splits the die into as many equal tiles as windows of 10 um need,
# so a tile is a little under 10 um on each side.
class Grid:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.columns = math.ceil(round(width / WINDOW_UM, 6))
        self.rows = math.ceil(round(height / WINDOW_UM, 6))
        self.tile_width = width / self.columns
        self.tile_height = height / self.rows

    def header(self):
        return (f"# grid die {self.width:.3f} {self.height:.3f} tiles {self.columns} {self.rows}"
                f" of {self.tile_width:.4f} x {self.tile_height:.4f} um")

    def same(self, other):
        return (self.columns, self.rows) == (other.columns, other.rows) and \
            abs(self.width - other.width) < 1e-3 and abs(self.height - other.height) < 1e-3

    def tile_count(self):
        return self.columns * self.rows

    def sampled_count(self):
        total = self.tile_count()
        return total if total <= WINDOWS_AT_LEAST else max(WINDOWS_AT_LEAST, math.ceil(total / 5))

    def box(self, tile):
        column, row = tile
        return (column * self.tile_width, row * self.tile_height,
                (column + 1) * self.tile_width, (row + 1) * self.tile_height)

    def columns_under(self, x0, x1):
        first = int(math.floor((min(x0, x1) - BOUNDARY_UM) / self.tile_width))
        last = int(math.floor((max(x0, x1) + BOUNDARY_UM) / self.tile_width))
        return range(max(first, 0), min(last, self.columns - 1) + 1)

    def rows_under(self, y0, y1):
        first = int(math.floor((min(y0, y1) - BOUNDARY_UM) / self.tile_height))
        last = int(math.floor((max(y0, y1) + BOUNDARY_UM) / self.tile_height))
        return range(max(first, 0), min(last, self.rows - 1) + 1)

    def tiles_under(self, x0, y0, x1, y1):
        return {(column, row) for column in self.columns_under(x0, x1) for row in self.rows_under(y0, y1)}


def tile_name(tile):
    return f"{tile[0]},{tile[1]}"


def box_text(box):
    return f"{box[0]:8.3f} {box[1]:8.3f} {box[2]:8.3f} {box[3]:8.3f}"


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# -----------------------------------------------------------------------------
# Tile lists
# -----------------------------------------------------------------------------
def write_tiles(path, grid, tiles, comments, extra=None):
    lines = [grid.header()] + [f"# {text}" for text in comments]
    lines.append("# column row  x0       y0       x1       y1")
    for tile in sorted(tiles):
        line = f"{tile[0]:6d} {tile[1]:3d}  {box_text(grid.box(tile))}"
        if extra:
            line += f"  {extra[tile]}"
        lines.append(line)
    text = "\n".join(lines) + "\n"
    if path:
        with open(path, "w") as stream:
            stream.write(text)
    return text


def read_tiles(path):
    if not os.path.isfile(path):
        raise WindowError(f"no tile list {path}")
    grid, tiles, tags, notes = None, [], {}, {}
    with open(path) as stream:
        for line in stream:
            header = re.match(r"# grid die (\S+) (\S+) tiles (\d+) (\d+)", line)
            if header:
                grid = Grid(float(header.group(1)), float(header.group(2)))
                continue
            tag = re.match(r"# (\w+) (.*)$", line)
            if tag:
                tags[tag.group(1)] = tag.group(2).strip()
                continue
            if line.startswith("#"):
                continue
            fields = line.split()
            if fields:
                tiles.append((int(fields[0]), int(fields[1])))
                notes[tiles[-1]] = " ".join(fields[6:])
    if grid is None:
        raise WindowError(f"{path}: no grid line")
    if not tiles:
        raise WindowError(f"{path}: no tile listed")
    for tile in tiles:
        if not (0 <= tile[0] < grid.columns and 0 <= tile[1] < grid.rows):
            raise WindowError(f"{path}: tile {tile_name(tile)} is off the {grid.columns} x {grid.rows} grid")
    return grid, tiles, tags, notes


# -----------------------------------------------------------------------------
# Needed tiles: wiring of the listed nets in a DEF
# -----------------------------------------------------------------------------
def read_net_names(path):
    if not os.path.isfile(path):
        raise WindowError(f"no net list {path}")
    with open(path) as stream:
        names = [line.split()[0] for line in stream if line.strip() and not line.startswith("#")]
    if not names:
        raise WindowError(f"{path}: no net listed")
    return names


def route_shapes(tokens):
    """Segments, via points and RECT patches of one net's routing, in DEF units."""
    shapes = []
    routing = False
    previous = None
    at = 0
    while at < len(tokens):
        token = tokens[at]

        if token == "+":
            routing = at + 1 < len(tokens) and tokens[at + 1] in ROUTE_KEYWORDS
            previous = None
            at += 3 if routing else 2
            continue
        if not routing:
            at += 1
            continue

        if token == "NEW":
            previous = None
            at += 2
        elif token == "(":
            close = tokens.index(")", at)
            values = tokens[at + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None:
                shapes.append(("wire", previous[0], previous[1], x, y))
            else:
                shapes.append(("point", x, y, x, y))
            previous = (x, y)
            at = close + 1
        elif token == "RECT":
            close = tokens.index(")", at)
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[at + 2:close])
            shapes.append(("rect", previous[0] + dx0, previous[1] + dy0, previous[0] + dx1, previous[1] + dy1))
            at = close + 1
        elif token == "VIRTUAL":
            close = tokens.index(")", at)
            values = tokens[at + 2:close]
            previous = (previous[0] if values[0] == "*" else int(values[0]),
                        previous[1] if values[1] == "*" else int(values[1]))
            at = close + 1
        elif token in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
            at += 2
        elif token == "TAPER":
            at += 1
        else:
            # A via name. Its point is the one before it, already kept.
            shapes.append(("via", previous[0], previous[1], previous[0], previous[1]))
            at += 1
    return shapes


def read_def_nets(path, wanted):
    if not os.path.isfile(path):
        raise WindowError(f"no DEF {path}")
    units, die = None, None
    found = {}
    pins = {}
    in_nets = False
    statement = None
    with open(path) as stream:
        for line in stream:
            if not in_nets:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break

            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                plain = name.replace("\\", "")
                if wanted is None:
                    key = plain
                else:
                    key = name if name in wanted else plain if plain in wanted else None
                statement = [key, [stripped]] if key else None
            elif statement is not None:
                statement[1].append(stripped)
            if statement is not None and stripped.endswith(";"):
                tokens = " ".join(statement[1]).rstrip(";").split()
                found[statement[0]] = route_shapes(tokens[2:])
                ends = tokens.index("+") if "+" in tokens else len(tokens)
                pins[statement[0]] = tokens[2:ends].count("(")
                statement = None

    if units is None or die is None:
        raise WindowError(f"{path}: no UNITS or DIEAREA")
    if not in_nets:
        raise WindowError(f"{path}: no NETS section")
    return units, die, found, pins


def needed_tiles(def_path, nets_path):
    names = read_net_names(nets_path)
    units, die, found, pins = read_def_nets(def_path, set(names))
    missing = [name for name in names if name not in found]
    if missing:
        raise WindowError(f"{len(missing)} listed nets are not in {def_path}: {' '.join(missing[:8])}")
    # A net that the change left with one pin has nothing to route.
    single = [name for name in names if not found[name] and pins[name] == 1]
    if single:
        print(f"note: {len(single)} listed nets keep one pin and no wiring: {' '.join(single)}")
    unrouted = [name for name in names if not found[name] and pins[name] != 1]
    if unrouted:
        raise WindowError(f"{len(unrouted)} listed nets have no routing: {' '.join(unrouted[:8])}")
    if die[0] != 0 or die[1] != 0:
        raise WindowError(f"{def_path}: die does not start at the origin: {die}")

    grid = Grid(die[2] / units, die[3] / units)
    nets_in = {}
    extent = [math.inf, math.inf, -math.inf, -math.inf]
    for name in names:
        for _, x0, y0, x1, y1 in found[name]:
            box = (x0 / units, y0 / units, x1 / units, y1 / units)
            extent = [min(extent[0], box[0], box[2]), min(extent[1], box[1], box[3]),
                      max(extent[2], box[0], box[2]), max(extent[3], box[1], box[3])]
            for tile in grid.tiles_under(*box):
                nets_in.setdefault(tile, set()).add(name)
    shape_count = sum(len(found[name]) for name in names)
    return grid, nets_in, extent, len(names), shape_count


# -----------------------------------------------------------------------------
# Drawn tiles: window GDS files of one run
# -----------------------------------------------------------------------------
def window_files(drc_dir):
    files = glob.glob(os.path.join(drc_dir, "window*.gds"))
    numbered = [(int(match.group(1)), path) for path in files
                for match in [re.search(r"window(\d+)\.gds$", path)] if match]
    return [path for _, path in sorted(numbered)]


def wire_extent(path):
    """Outline, and the span of thin vertical wires in x and of thin horizontal ones in y, in um."""
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    wanted = [OUTLINE_LAYER] + list(VERTICAL_LAYERS) + list(HORIZONTAL_LAYERS)
    for index, (layer, datatype) in enumerate(wanted):
        layer_map.map(db.LayerInfo(layer, datatype), index)
    options.set_layer_map(layer_map, False)
    layout = db.Layout()
    layout.read(path, options)
    top = layout.top_cell()
    if top is None:
        raise WindowError(f"{path}: no top cell")

    outline = None
    spans = {"x": [math.inf, -math.inf], "y": [math.inf, -math.inf]}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pair = (info.layer, info.datatype)
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            shapes.next()
            if pair == OUTLINE_LAYER:
                outline = box if outline is None else outline + box
            elif pair in VERTICAL_LAYERS and box.height() >= 2 * box.width() and box.width() <= WIRE_WIDTH_MAX_UM:
                spans["x"] = [min(spans["x"][0], box.left), max(spans["x"][1], box.right)]
            elif pair in HORIZONTAL_LAYERS and box.width() >= 2 * box.height() and box.height() <= WIRE_WIDTH_MAX_UM:
                spans["y"] = [min(spans["y"][0], box.bottom), max(spans["y"][1], box.top)]
    if outline is None:
        raise WindowError(f"{path}: no outline shape on layer {OUTLINE_LAYER[0]}/{OUTLINE_LAYER[1]}")
    for axis, span in spans.items():
        if span[0] > span[1]:
            raise WindowError(f"{path}: no thin wire gives the window's {axis} range")
    return outline, (spans["x"][0], spans["y"][0], spans["x"][1], spans["y"][1])


# A window holds the wires that touch its tile widened by about 0.6 um, and
# keeps them whole, so a wire of 0.3 um can reach 0.9 um past the tile.
EDGE_TOLERANCE_UM = 1.0


def match_tile(grid, span):
    """Tiles whose box, widened by the tolerance, holds the wire span."""
    columns = [column for column in range(grid.columns)
               if span[0] >= column * grid.tile_width - EDGE_TOLERANCE_UM
               and span[2] <= (column + 1) * grid.tile_width + EDGE_TOLERANCE_UM]
    rows = [row for row in range(grid.rows)
            if span[1] >= row * grid.tile_height - EDGE_TOLERANCE_UM
            and span[3] <= (row + 1) * grid.tile_height + EDGE_TOLERANCE_UM]
    return [(column, row) for column in columns for row in rows]


def run_windows(run_dir, grid=None):
    """Window file, tile and wire overhang past the tile for each window of a run."""
    drc_dir = os.path.join(run_dir, "drc")
    files = window_files(drc_dir)
    if not files:
        raise WindowError(f"{run_dir}: no window GDS in {drc_dir}")

    windows = []
    for path in files:
        outline, span = wire_extent(path)
        window_grid = Grid(outline.width(), outline.height())
        if outline.left != 0 or outline.bottom != 0:
            raise WindowError(f"{path}: outline does not start at the origin")
        if grid is None:
            grid = window_grid
        elif not grid.same(window_grid):
            raise WindowError(f"{path}: outline {outline.width():.3f} x {outline.height():.3f} um "
                              f"differs from the grid's die {grid.width:.3f} x {grid.height:.3f} um")
        tiles = match_tile(grid, span)
        name = os.path.basename(path)
        if len(tiles) != 1:
            raise WindowError(f"{path}: wires span {box_text(span)} um and fit "
                              f"{len(tiles)} tiles ({' '.join(tile_name(tile) for tile in tiles) or 'none'})")
        box = grid.box(tiles[0])
        overhang = (box[0] - span[0], box[1] - span[1], span[2] - box[2], span[3] - box[3])
        windows.append((name, tiles[0], overhang))

    seen = {}
    for name, tile, _ in windows:
        if tile in seen:
            raise WindowError(f"{run_dir}: {seen[tile]} and {name} both map to tile {tile_name(tile)}")
        seen[tile] = name
    return grid, windows


def overhang_summary(grid, windows):
    """Wire overhang past the tile on edges inside the die."""
    inner = []
    for _, tile, overhang in windows:
        inside = (tile[0] > 0, tile[1] > 0, tile[0] < grid.columns - 1, tile[1] < grid.rows - 1)
        inner += [value for value, keep in zip(overhang, inside) if keep]
    inner.sort()
    if not inner:
        return "no window edge inside the die"
    median = inner[len(inner) // 2]
    short = sum(1 for value in inner if value < 0)
    return (f"{len(inner)} window edges inside the die: wires reach {inner[0]:.3f} to {inner[-1]:.3f} um "
            f"past the tile (median {median:.3f}), {short} stop short of it")


def report_status(run_dir):
    """drc status and the sampled window count of a finished run."""
    path = os.path.join(run_dir, "report.json")
    if not os.path.isfile(path):
        raise WindowError(f"{run_dir}: no report.json")
    with open(path) as stream:
        report = json.load(stream)
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        raise WindowError(f"{run_dir}: report.json has no drc check")
    counts = [WINDOW_NOTE.search(note) for note in drc.get("notes", [])]
    counts = [(int(match.group(1)), int(match.group(2))) for match in counts if match]
    return drc.get("status"), counts[0] if counts else None, report.get("inputs", {})


# -----------------------------------------------------------------------------
# Probe: windows of a seed without the deck
# -----------------------------------------------------------------------------
# The windows are written one after another before the first KLayout job
# starts, so the first window<k>.log.cmd marks a complete set. Sign-off
# starts each tool in a process group of its own, so the run is stopped
# through its whole tree of processes, and then through every process that
# still names the probe's folder.
def process_table():
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stream:
                fields = stream.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/cmdline", "rb") as stream:
                command = stream.read().replace(b"\0", b" ").decode("utf-8", "replace")
        except OSError:
            continue
        table[int(entry)] = (int(fields[1]), command)
    return table


def run_processes(root, folder):
    table = process_table()
    members = {root} if root in table else set()
    grown = True
    while grown:
        grown = False
        for pid, (parent, _) in table.items():
            if parent in members and pid not in members:
                members.add(pid)
                grown = True
    members |= {pid for pid, (_, command) in table.items() if folder + "/" in command and pid != os.getpid()}
    return members


def stop_run(process, folder):
    for signal_number, wait_seconds in ((signal.SIGTERM, 15), (signal.SIGKILL, 10)):
        for pid in run_processes(process.pid, folder):
            try:
                os.kill(pid, signal_number)
            except ProcessLookupError:
                pass
        deadline = time.time() + wait_seconds
        while time.time() < deadline:
            process.poll()
            if not run_processes(process.pid, folder):
                return
            time.sleep(0.5)
    left = run_processes(process.pid, folder)
    if left:
        raise WindowError(f"probe: processes {sorted(left)} of {folder} outlived SIGKILL")


def probe_seed(config, seed, out_dir, cores, grid, timeout, lock):
    expected = grid.sampled_count()
    drc_dir = os.path.join(out_dir, "drc")
    shutil.rmtree(out_dir, ignore_errors=True)
    log_path = out_dir.rstrip("/") + ".log"
    command = ["signoff", "run", config, "--only", "drc", "--seed", str(seed), "--out", out_dir, "-j", str(cores)]
    started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
    try:
        count, steady_since = -1, time.time()
        while True:
            time.sleep(2)
            files = window_files(drc_dir) if os.path.isdir(drc_dir) else []
            if len(files) != count:
                count, steady_since = len(files), time.time()
            deck_started = bool(glob.glob(os.path.join(drc_dir, "window*.log.cmd")))
            if count >= expected and (deck_started or time.time() - steady_since > 20):
                break
            if process.poll() is not None:
                raise WindowError(f"probe seed {seed}: signoff ended (exit {process.returncode}) "
                                  f"with {count} of {expected} windows written; see {log_path}")
            if time.time() - started > timeout:
                raise WindowError(f"probe seed {seed}: {count} of {expected} windows after {timeout} s")
        written = time.time() - started
    finally:
        stop_run(process, os.path.realpath(out_dir))

    if count != expected:
        raise WindowError(f"probe seed {seed}: {count} windows written, {expected} expected")
    _, windows = run_windows(out_dir, grid)
    # A probe's windows take about 0.5 GB, and only their tiles are kept.
    shutil.rmtree(out_dir, ignore_errors=True)
    with lock:
        print(f"probe seed {seed}: {count} windows in {written:.0f} s, run stopped", flush=True)
    return grid, windows, written


# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
def mode_needed(arguments):
    grid, nets_in, extent, net_count, shape_count = needed_tiles(arguments.def_path, arguments.nets)
    comments = [f"def {arguments.def_path} sha256 {file_sha256(arguments.def_path)}",
                f"nets {arguments.nets}: {net_count} nets, {shape_count} wire, via and patch shapes",
                f"wiring spans x {extent[0]:.3f} to {extent[2]:.3f}, y {extent[1]:.3f} to {extent[3]:.3f} um"]
    extra = {tile: f"{len(names)} net{'' if len(names) == 1 else 's'}" for tile, names in nets_in.items()}
    text = write_tiles(arguments.out, grid, nets_in, comments, extra)
    sys.stdout.write(text)
    print(f"needed: {len(nets_in)} of {grid.tile_count()} tiles carry the wiring of {net_count} nets")
    return 0


def mode_every(arguments):
    units, die, _, _ = read_def_nets(arguments.def_path, set())
    if die[0] != 0 or die[1] != 0:
        raise WindowError(f"{arguments.def_path}: die does not start at the origin: {die}")
    grid = Grid(die[2] / units, die[3] / units)
    tiles = [(column, row) for column in range(grid.columns) for row in range(grid.rows)]
    comments = [f"def {arguments.def_path} sha256 {file_sha256(arguments.def_path)}",
                f"every tile of the die"]
    write_tiles(arguments.out, grid, tiles, comments)
    print(f"every: {len(tiles)} tiles of {grid.tile_width:.4f} x {grid.tile_height:.4f} um "
          f"on a die of {grid.width:.3f} x {grid.height:.3f} um")
    return 0


def mode_drawn(arguments):
    grid, windows = run_windows(arguments.run)
    status, counts, _ = report_status(arguments.run) if os.path.isfile(
        os.path.join(arguments.run, "report.json")) else (None, None, None)
    comments = [f"run {arguments.run}: {len(windows)} windows"]
    if counts:
        comments.append(f"report: the deck ran on {counts[0]} of {counts[1]} windows, drc {status}")
    extra = {tile: name for name, tile, _ in windows}
    text = write_tiles(arguments.out, grid, extra, comments, extra)
    sys.stdout.write(text)
    print(f"drawn: {overhang_summary(grid, windows)}")
    if counts and (counts[0] != len(windows) or counts[1] != grid.tile_count()):
        print(f"FAIL drawn: report counts {counts[0]} of {counts[1]} windows, "
              f"the folder holds {len(windows)} of {grid.tile_count()}")
        return 1
    return 0


def cover_table(grid, needed, notes, seeds_of, labels):
    width = max([len("tile")] + [len(tile_name(tile)) for tile in needed])
    note_width = max([len("wiring")] + [len(notes.get(tile, "")) for tile in needed])
    lines = [f"{'tile':<{width}}  {'x0 (um)':>8} {'y0':>8} {'x1':>8} {'y1':>8}  {'wiring':<{note_width}}  drawn by seeds"]
    for tile in sorted(needed):
        seeds = " ".join(labels[run] for run in seeds_of.get(tile, [])) or "none"
        lines.append(f"{tile_name(tile):<{width}}  {box_text(grid.box(tile))}  "
                     f"{notes.get(tile, ''):<{note_width}}  {seeds}")
    return lines


def mode_cover(arguments):
    grid, needed, tags, notes = read_tiles(arguments.needed)
    def_hash = re.search(r"sha256 ([0-9a-f]{64})", tags.get("def", ""))
    failures = []
    labels = {}
    seeds_of = {}
    all_windows = []
    for seed, run_dir in arguments.run:
        labels[run_dir] = seed
        try:
            status, counts, inputs = report_status(run_dir)
            if status != "pass":
                failures.append(f"seed {seed}: drc status is {status!r} in {run_dir}/report.json")
            _, windows = run_windows(run_dir, grid)
            all_windows += windows
            if counts is None:
                failures.append(f"seed {seed}: the report gives no window count")
            elif arguments.tiles is not None and counts[1] != arguments.tiles:
                failures.append(f"seed {seed}: the report's die has {counts[1]} windows, "
                                f"the seed list was chosen for {arguments.tiles}")
            elif counts != (len(windows), grid.tile_count()):
                failures.append(f"seed {seed}: the report counts {counts[0]} of {counts[1]} windows, "
                                f"the folder holds {len(windows)} of {grid.tile_count()}")
            if def_hash and def_hash.group(1) not in inputs.values():
                failures.append(f"seed {seed}: the run judged another DEF than the needed list's")
            for _, tile, _ in windows:
                seeds_of.setdefault(tile, []).append(run_dir)
            print(f"seed {seed}: {run_dir}, drc {status}, {len(windows)} windows")
        except WindowError as error:
            failures.append(f"seed {seed}: {error}")

    lines = cover_table(grid, needed, notes, seeds_of, labels)
    print("\n".join(lines))
    if all_windows:
        print(f"windows: {overhang_summary(grid, all_windows)}")
    uncovered = [tile for tile in sorted(needed) if tile not in seeds_of]
    for tile in uncovered:
        failures.append(f"tile {tile_name(tile)} was drawn by no run")
    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    if failures:
        print(f"FAIL drc windows: {len(failures)} {'problem' if len(failures) == 1 else 'problems'}")
        for failure in failures:
            print(f"  {failure}")
        return 1
    print(f"PASS drc windows: {len(needed)} needed tiles drawn by seeds {' '.join(seed for seed, _ in arguments.run)}")
    return 0


def read_probe(path, grid, layout_hash):
    """Tiles of an earlier probe of the same layout, or None."""
    if not os.path.isfile(path):
        return None
    try:
        probe_grid, tiles, tags, _ = read_tiles(path)
    except WindowError:
        return None
    if not probe_grid.same(grid) or tags.get("layout") != layout_hash:
        return None
    return set(tiles)


def greedy_cover(drawn, needed):
    """Seeds whose tiles hold every needed tile: two greedy orders, each pruned, the smaller kept."""
    def prune(chosen):
        for seed in sorted(chosen, key=lambda seed: len(drawn[seed] & needed)):
            rest = set().union(*(drawn[other] for other in chosen if other != seed))
            if needed <= rest:
                chosen = [other for other in chosen if other != seed]
        return sorted(chosen)

    def most_new():
        left, chosen = set(needed), []
        while left:
            seed = max(sorted(drawn), key=lambda seed: len(drawn[seed] & left))
            chosen.append(seed)
            left -= drawn[seed]
        return chosen

    def rarest_first():
        left, chosen = set(needed), []
        while left:
            rarest = min(sorted(left), key=lambda tile: sum(tile in tiles for tiles in drawn.values()))
            seed = max(sorted(seed for seed in drawn if rarest in drawn[seed]), key=lambda seed: len(drawn[seed] & left))
            chosen.append(seed)
            left -= drawn[seed]
        return chosen

    return min((prune(most_new()), prune(rarest_first())), key=lambda chosen: (len(chosen), chosen))


def cover_bound(drawn, needed):
    """Needed tiles of which no two share a seed: at least that many seeds are needed."""
    candidates = {tile: {seed for seed in drawn if tile in drawn[seed]} for tile in needed}
    blocked, count = set(), 0
    for tile in sorted(needed, key=lambda tile: (len(candidates[tile]), tile)):
        if not candidates[tile] & blocked:
            count += 1
            blocked |= candidates[tile]
    return count


def mode_probe(arguments):
    grid, needed_list, tags, notes = read_tiles(arguments.needed)
    needed = set(needed_list)
    layout_hash = re.search(r"sha256 ([0-9a-f]{64})", tags.get("def", ""))
    layout_hash = layout_hash.group(1) if layout_hash else "unknown"
    os.makedirs(arguments.work, exist_ok=True)
    lock = threading.Lock()
    drawn = {}
    times = []
    failures = []
    seeds = []

    # Probes of the same layout are kept and read again.
    for seed in arguments.seeds:
        tiles = read_probe(os.path.join(arguments.work, f"probe_{seed}.txt"), grid, layout_hash)
        if tiles is None:
            seeds.append(seed)
        else:
            drawn[seed] = tiles
    if drawn:
        print(f"probe: {len(drawn)} seeds read from earlier probes of this layout")

    def covered():
        union = set().union(*drawn.values()) if drawn else set()
        return needed <= union

    def worker():
        while True:
            with lock:
                if not seeds or covered() or failures:
                    return
                seed = seeds.pop(0)
            out_dir = os.path.join(arguments.work, f"probe_{seed}")
            try:
                _, windows, seconds = probe_seed(arguments.config, seed, out_dir, arguments.cores,
                                                 grid, arguments.timeout, lock)
            except WindowError as error:
                with lock:
                    failures.append(str(error))
                return
            tiles = {tile for _, tile, _ in windows}
            write_tiles(os.path.join(arguments.work, f"probe_{seed}.txt"), grid, tiles,
                        [f"layout {layout_hash}", f"probe of seed {seed}: {len(tiles)} windows"])
            with lock:
                drawn[seed] = tiles
                times.append(seconds)
                union = set().union(*drawn.values())
                print(f"probe seed {seed}: {len(needed & tiles)} needed tiles, "
                      f"{len(needed & union)} of {len(needed)} drawn by {len(drawn)} seeds", flush=True)

    threads = [threading.Thread(target=worker) for _ in range(arguments.parallel)]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    for failure in failures:
        print(f"FAIL probe: {failure}")
    if failures:
        return 1

    seeds_of = {tile: [seed for seed in sorted(drawn) if tile in drawn[seed]] for tile in needed}
    labels = {seed: str(seed) for seed in drawn}
    if arguments.table:
        print("\n".join(cover_table(grid, needed, notes, seeds_of, labels)))
    rare = sorted(needed, key=lambda tile: (len(seeds_of[tile]), tile))[:12]
    print("probe: rarest tiles " + ", ".join(f"{tile_name(tile)} ({len(seeds_of[tile])})" for tile in rare)
          + f" of {len(drawn)} seeds")
    if times:
        print(f"probe: {len(times)} seeds run, {min(times):.0f} to {max(times):.0f} s each to write the windows")
    if not covered():
        undrawn = [tile_name(tile) for tile in sorted(needed) if not seeds_of[tile]]
        print(f"FAIL probe: {len(drawn)} seeds leave {len(undrawn)} needed tiles undrawn: {' '.join(undrawn)}")
        return 1
    chosen = greedy_cover(drawn, needed)
    print(f"probe: {len(chosen)} seeds chosen; these probes need at least {cover_bound(drawn, needed)}")
    for seed in chosen:
        only = sorted(tile for tile in needed & drawn[seed] if not any(tile in drawn[other] for other in chosen if other != seed))
        print(f"seed {seed}: {len(needed & drawn[seed])} tiles, {len(only)} drawn by no other chosen seed")
    print(f"seeds: {' '.join(map(str, chosen))}")
    return 0


def mode_rates(arguments):
    """How often the probes drew the tiles of each class of signal wiring."""
    units, die, found, _ = read_def_nets(arguments.def_path, None)
    grid = Grid(die[2] / units, die[3] / units)
    segments = {}
    for shapes in found.values():
        for kind, x0, y0, _, _ in shapes:
            if kind == "wire":
                tile = (min(int(x0 / units / grid.tile_width), grid.columns - 1),
                        min(int(y0 / units / grid.tile_height), grid.rows - 1))
                segments[tile] = segments.get(tile, 0) + 1
    draws = {(column, row): 0 for column in range(grid.columns) for row in range(grid.rows)}
    probes = sorted(glob.glob(os.path.join(arguments.probes, "probe_*.txt")))
    if arguments.first:
        probes = sorted(probes, key=lambda path: int(re.search(r"probe_(\d+)\.txt$", path).group(1)))[:arguments.first]
    if not probes:
        raise WindowError(f"no probe list in {arguments.probes}")
    for path in probes:
        probe_grid, tiles, _, _ = read_tiles(path)
        if not probe_grid.same(grid):
            raise WindowError(f"{path}: another grid than the DEF's")
        for tile in tiles:
            draws[tile] += 1
    print(f"{len(probes)} probes; signal segments by the tile of their first point")
    print(f"{'segments':>14} {'tiles':>6} {'drawn':>8} {'fewest':>7} {'most':>5}")
    for low, high in ((0, 10), (10, 100), (100, 500), (500, 1500), (1500, 2500), (2500, None)):
        tiles = [tile for tile in draws if segments.get(tile, 0) >= low and (high is None or segments.get(tile, 0) < high)]
        if tiles:
            rate = 100 * sum(draws[tile] for tile in tiles) / len(tiles) / len(probes)
            print(f"{low:>6} to {high or '':<5} {len(tiles):6d} {rate:7.2f}% {min(draws[tile] for tile in tiles):7d} "
                  f"{max(draws[tile] for tile in tiles):5d}")
    return 0


def mode_current(arguments):
    """A finished drc run that judged these very files, so that it need not run again."""
    path = os.path.join(arguments.run, "report.json")
    if not os.path.isfile(path):
        print(f"current: {arguments.run} has no report")
        return 1
    with open(path) as stream:
        report = json.load(stream)
    if report.get("checks", {}).get("drc", {}).get("status") not in ("pass", "fail"):
        print(f"current: {arguments.run} has no finished drc check")
        return 1
    inputs = report.get("inputs", {})
    for name in arguments.file:
        if inputs.get(name) != file_sha256(name):
            print(f"current: {arguments.run} judged another {name}")
            return 1
    print(f"current: {arguments.run} judged these files")
    return 0


# -----------------------------------------------------------------------------
# Markers of several runs, each counted once over the die
# -----------------------------------------------------------------------------
def run_markers(run_dir):
    """Judged rules of a run's report and the markers of its violations.txt."""
    path = os.path.join(run_dir, "report.json")
    if not os.path.isfile(path):
        raise WindowError(f"{run_dir}: no report.json")
    with open(path) as stream:
        drc = json.load(stream).get("checks", {}).get("drc")
    if drc is None:
        raise WindowError(f"{run_dir}: report.json has no drc check")
    judged = {item["name"].split("/", 1)[1] for item in drc.get("items", [])
              if item.get("name", "").startswith("rule/") and item.get("status") != "pass"}
    stock_figure = drc.get("figures", {}).get("drc_stock_markers", {}).get("value")
    listing = os.path.join(run_dir, "drc", "violations.txt")
    if not os.path.isfile(listing):
        raise WindowError(f"{run_dir}: no drc/violations.txt")
    markers = set()
    with open(listing) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 5:
                raise WindowError(f"{listing}:{number}: unread line {line.strip()!r}")
            markers.add((fields[0], tuple(float(value) for value in fields[1:])))
    return judged, markers, stock_figure


def nets_under(def_path, boxes):
    """Routed nets whose wiring passes within 0.1 um of each box."""
    units, _, found, _ = read_def_nets(def_path, None)
    under = {box: set() for box in boxes}
    for name, shapes in found.items():
        for _, x0, y0, x1, y1 in shapes:
            wire = (min(x0, x1) / units - 0.1, min(y0, y1) / units - 0.1,
                    max(x0, x1) / units + 0.1, max(y0, y1) / units + 0.1)
            for box in boxes:
                if wire[0] <= box[2] and box[0] <= wire[2] and wire[1] <= box[3] and box[1] <= wire[3]:
                    under[box].add(name)
    return under


def mode_markers(arguments):
    grid, needed, _, _ = read_tiles(arguments.needed)
    judged, markers, failures = set(), set(), []
    for seed, run_dir in arguments.run:
        try:
            run_judged, run_set, stock_figure = run_markers(run_dir)
        except WindowError as error:
            failures.append(f"seed {seed}: {error}")
            continue
        judged |= run_judged
        counted = sum(1 for rule, _ in run_set if rule not in run_judged)
        if stock_figure is not None and stock_figure > counted:
            failures.append(f"seed {seed}: the report counts {stock_figure} stock markers, violations.txt lists {counted}")
        markers |= run_set

    by_rule = {}
    for rule, box in markers:
        by_rule.setdefault(rule, []).append(box)
    lines = [f"markers of {len(arguments.run)} runs over {len(needed)} tiles, each marker counted once",
             f"{'rule':<16} {'markers':>8}  judged"]
    for rule in sorted(by_rule):
        lines.append(f"{rule:<16} {len(by_rule[rule]):8d}  {'yes' if rule in judged else 'no (stock)'}")
    stock = sum(len(boxes) for rule, boxes in by_rule.items() if rule not in judged)
    lines.append(f"stock markers: {stock} in {sum(1 for rule in by_rule if rule not in judged)} rules, not judged")

    violations = sorted((rule, box) for rule, box in markers if rule in judged)
    lines.append(f"violations: {len(violations)} in rules {' '.join(sorted(judged)) or 'none'}")
    if violations:
        boxes = [box for _, box in violations]
        under = nets_under(arguments.def_path, boxes) if arguments.def_path else {}
        for rule, box in violations:
            column = min(int((box[0] + box[2]) / 2 / grid.tile_width), grid.columns - 1)
            row = min(int((box[1] + box[3]) / 2 / grid.tile_height), grid.rows - 1)
            nets = " ".join(sorted(under.get(box, ()))[:6]) or "no routed net"
            lines.append(f"  {rule} layer {rule.split('.')[0]} at {box_text(box)} um, tile {column},{row}, nets {nets}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write(text)
    for failure in failures:
        print(f"FAIL drc markers: {failure}")
    if failures or violations:
        print(f"FAIL drc markers: {len(violations)} violations, {len(failures)} unread runs")
        return 1
    print(f"PASS drc markers: no violation; {stock} stock markers")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Sign-off DRC windows against the wiring of an ECO's nets")
    modes = parser.add_subparsers(dest="mode", required=True)

    needed = modes.add_parser("needed", help="tiles crossed by the wiring of the listed nets")
    needed.add_argument("--def", dest="def_path", required=True)
    needed.add_argument("--nets", required=True)
    needed.add_argument("--out")

    every = modes.add_parser("every", help="every tile of the die of a DEF")
    every.add_argument("--def", dest="def_path", required=True)
    every.add_argument("--out", required=True)

    drawn = modes.add_parser("drawn", help="tiles that one run's drc folder drew")
    drawn.add_argument("run")
    drawn.add_argument("--out")

    cover = modes.add_parser("cover", help="needed tiles against the windows of several runs")
    cover.add_argument("--needed", required=True)
    cover.add_argument("--run", nargs=2, action="append", required=True, metavar=("SEED", "FOLDER"))
    cover.add_argument("--tiles", type=int, help="window count of the die that the seed list was chosen for")
    cover.add_argument("--out")

    probe = modes.add_parser("probe", help="windows of seeds, each run stopped before its deck")
    probe.add_argument("--config", required=True)
    probe.add_argument("--needed", required=True)
    probe.add_argument("--seeds", type=int, nargs="+", required=True)
    probe.add_argument("--work", required=True)
    probe.add_argument("--cores", type=int, default=1)
    probe.add_argument("--parallel", type=int, default=1)
    probe.add_argument("--timeout", type=int, default=900)
    probe.add_argument("--table", action="store_true", help="print every needed tile with the seeds that drew it")

    rates = modes.add_parser("rates", help="draw rate of the probes by the signal wiring of each tile")
    rates.add_argument("--def", dest="def_path", required=True)
    rates.add_argument("--probes", required=True, help="folder of probe_<seed>.txt lists")
    rates.add_argument("--first", type=int, help="only the probes of the lowest seeds, this many")

    current = modes.add_parser("current", help="whether a finished drc run judged these files")
    current.add_argument("run")
    current.add_argument("--file", action="append", required=True)

    markers = modes.add_parser("markers", help="markers of several runs by rule, each counted once")
    markers.add_argument("--needed", required=True)
    markers.add_argument("--run", nargs=2, action="append", required=True, metavar=("SEED", "FOLDER"))
    markers.add_argument("--def", dest="def_path", help="layout whose nets are named under each violation")
    markers.add_argument("--out")

    arguments = parser.parse_args()
    handlers = {"needed": mode_needed, "every": mode_every, "drawn": mode_drawn, "cover": mode_cover,
                "probe": mode_probe, "markers": mode_markers, "current": mode_current,
                "rates": mode_rates}
    try:
        return handlers[arguments.mode](arguments)
    except WindowError as error:
        print(f"FAIL drc windows: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
