# =============================================================================
# cell_units.py : unit of every placed cell, by name and nets
# =============================================================================
import re

import numpy as np

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------
UNITS = [
    # legend                       colour     instance prefixes
    ("front end",                  "#1f77b4", ("u_front.", "u_gate_front.")),
    ("SINR unit",                  "#17becf", ("u_front.u_sinr.",)),
    ("SINR banks, crossbar",       "#8c564b", ("u_search.u_banks.", "u_search.u_crossbar.")),
    ("lanes",                      "#2ca02c", ("u_search.g_lane[",)),
    ("tree, accumulators",         "#bcbd22", ("u_search.u_tree.",)),
    ("search",                     "#ff7f0e", ("u_search.", "u_gate_search.")),
    ("rating, record queue",       "#e377c2", ("u_search.u_psum1.", "u_search.u_psum2.", "u_search.u_rating.",
                                               "u_search.u_queue.", "u_gate_rating.")),
    ("offsets",                    "#393b79", ("u_offsets.", "u_gate_feedback.")),
    ("ring station, staged table", "#d62728", ("u_station.", "u_staged.", "u_commit_ring.", "u_ring_reset.")),
    ("active table, commit",       "#9467bd", ("u_active.", "u_commit_core.", "u_gate_table.", "u_core_reset.")),
    ("spare cells",                "#000000", ("spare_",)),
]
MAX_ROUNDS      = 50
SCAN_PINS       = {"SI", "SE"}
SKIPPED_MASTERS = ("TAPCELL", "FILLER", "DECAP")
MACRO_MASTERS   = ("fakeram", "fakeregfile")

prefixes = sorted(((prefix, index) for index, (_, _, group) in enumerate(UNITS) for prefix in group),
                  key=lambda item: -len(item[0]))


def unit_of(name):
    for prefix, index in prefixes:
        if name.startswith(prefix):
            return index
    return -1


def plain_name(instance):
    return instance.replace("\\", "").replace("/", ".")


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------
class DefError(Exception):
    pass


class Def:
    """Die, components and net pins of a DEF, as written"""

    def __init__(self, path):
        try:
            with open(path) as def_file:
                self.text = def_file.read()
        except OSError as error:
            raise DefError(f"cannot read {path}: {error.strerror}")
        self.path = path
        units_found = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", self.text, re.M)
        die_found = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              self.text, re.M)
        if not units_found or not die_found:
            raise DefError(f"{path} has no UNITS or DIEAREA line")
        self.dbu = int(units_found.group(1))
        self.die = tuple(int(value) for value in die_found.groups())

    def section(self, keyword):
        found = re.search(rf"^\s*{keyword}\s+\d+\s*;(.*?)^\s*END\s+{keyword}\b", self.text, re.M | re.S)
        if not found:
            raise DefError(f"{self.path} has no {keyword} section")
        return found.group(1)

    def components(self):
        """(instance, master, placement text) of every component"""
        return re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", self.section("COMPONENTS"), re.M)

    def nets(self):
        """(net, [(instance or PIN, pin)]) of every net"""
        found = []
        for chunk in re.split(r"\n\s*-\s", self.section("NETS"))[1:]:
            head = chunk.split("+", 1)[0].split(";", 1)[0]
            found.append((head.split(None, 1)[0] if head.strip() else "",
                          re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
        return found


# -----------------------------------------------------------------------------
# Units from names, then from nets
# -----------------------------------------------------------------------------
def assign_units(names, nets, index_of):
    """Unit index of every cell (-1 where none is reached), the cells named
    into a unit, and the rounds taken over the nets"""
    pin_cells, pin_nets, pin_scan = [], [], []
    net_count = 0
    for _, pins in nets:
        members = [(index_of[instance], pin in SCAN_PINS) for instance, pin in pins if instance in index_of]
        if len(members) < 2:
            continue
        for cell, scan in members:
            pin_cells.append(cell)
            pin_nets.append(net_count)
            pin_scan.append(scan)
        net_count += 1
    if net_count == 0:
        raise DefError("connects no cells")

    cell_count = len(names)
    group_count = len(UNITS)
    seed = np.array([unit_of(name) for name in names])

    def spread(label, cells, nets):
        degree = np.bincount(nets, minlength=net_count)
        keep = degree[nets] > 1
        cells, nets = cells[keep], nets[keep]
        weight = 1.0 / (degree[nets] - 1)
        for rounds in range(1, MAX_ROUNDS + 1):
            pin_label = label[cells]
            labelled = pin_label >= 0
            net_votes = np.bincount(nets[labelled] * group_count + pin_label[labelled],
                                    weights=weight[labelled], minlength=net_count * group_count)
            cell_votes = np.zeros((cell_count, group_count))
            np.add.at(cell_votes, cells, net_votes.reshape(net_count, group_count)[nets])
            reached = (label < 0) & (cell_votes.max(axis=1) > 0)
            if not reached.any():
                return rounds - 1
            label[reached] = cell_votes[reached].argmax(axis=1)
        return MAX_ROUNDS

    # An unnamed cell takes the unit that most of its net neighbours carry, and
    # each net counts as one vote shared among its other pins, so that a wide
    # broadcast net does not outvote the local fan-in of a gate. Scan pins join
    # only in a second pass (scan enable tree, hold buffers of the chains),
    # because the chains are stitched by location and cross units.
    pin_cells = np.array(pin_cells)
    pin_nets = np.array(pin_nets)
    pin_scan = np.array(pin_scan)
    label = seed.copy()
    rounds = spread(label, pin_cells[~pin_scan], pin_nets[~pin_scan])
    rounds += spread(label, pin_cells, pin_nets)
    return label, seed >= 0, rounds
