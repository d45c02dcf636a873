#!/usr/bin/env python3
# =============================================================================
# splice_def.py : new wiring of an ECO's changed nets into a DEF
# =============================================================================
import os
import re
import sys

ROUTING_START = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b")
ATTRIBUTE = re.compile(r"\+\s*(?!ROUTED\b|FIXED\b|COVER\b|NOSHIELD\b)[A-Z]")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
STATEMENT_END = re.compile(r"(?<=\s);(?=\s)")

# Layers that new wiring may use. A via statement names its lower layer, so
# vias may start on M1 to M6 only, which keeps M8 and M9 as they are.
WIRE_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
VIA_LAYERS = WIRE_LAYERS[:-1]
ROUTING_WORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE",
                 "N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


# -----------------------------------------------------------------------------
# DEF text
# -----------------------------------------------------------------------------
def read_text(path):
    with open(path, encoding="latin-1", newline="") as source:
        return source.read()


def write_text(path, text):
    temporary = path + ".new"
    with open(temporary, "w", encoding="latin-1", newline="") as target:
        target.write(text)
    os.replace(temporary, path)


def section(text, keyword):
    """Start of the header line, end of the header line and start of the END line."""
    header = re.search(r"^%s (\d+) ;[^\n]*\n" % keyword, text, re.M)
    if not header:
        return None
    end = re.compile(r"^END %s\b" % keyword, re.M).search(text, header.end())
    if not end:
        raise DefError("%s has no END" % keyword)
    return header.start(), header.end(), end.start()


def statements(body):
    """Each '- NAME ... ;' statement of a section body, with its leading blanks."""
    found = []
    start = 0
    for match in STATEMENT_END.finditer(body):
        text = body[start:match.end()]
        words = text.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            raise DefError("statement without a name near %r" % text[:80])
        found.append((words[1], text))
        start = match.end()
    if body[start:].strip():
        raise DefError("text after the last statement: %r" % body[start:start + 80])
    return found, body[start:]


def nets_of(text):
    bounds = section(text, "NETS")
    if not bounds:
        raise DefError("no NETS section")
    entries, trailer = statements(text[bounds[1]:bounds[2]])
    return bounds, entries, trailer


def vias_of(text):
    bounds = section(text, "VIAS")
    if not bounds:
        return None, []
    entries, _ = statements(text[bounds[1]:bounds[2]])
    return bounds, entries


def connections(statement):
    head = re.split(r"\s\+\s", statement, 1)[0]
    return sorted(CONNECTION.findall(head))


def split_wiring(statement):
    """The statement without its wiring, and the wiring with its leading blanks."""
    rest = statement
    wiring = ""
    while True:
        start = ROUTING_START.search(rest)
        if not start:
            return rest, wiring
        begin = start.start()
        while begin > 0 and rest[begin - 1].isspace():
            begin -= 1
        following = ATTRIBUTE.search(rest, start.end())
        end = following.start() if following else rest.rindex(";")
        while end > begin and rest[end - 1].isspace():
            end -= 1
        wiring += rest[begin:end]
        rest = rest[:begin] + rest[end:]


def read_names(path):
    names = []
    with open(path) as listing:
        for line in listing:
            name = line.strip()
            if name and not name.startswith("#"):
                names.append(name)
    if not names:
        raise DefError("%s lists no nets" % path)
    return names


def wiring_faults(name, wiring):
    """Layers and vias of new wiring outside M1 to M7."""
    faults = []
    for segment in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", wiring):
        words = segment.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        if layer not in WIRE_LAYERS:
            faults.append("%s: wire on %s" % (name, layer))
        depth = 0
        for index, word in enumerate(words[1:], 1):
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
            elif depth == 0 and word not in ROUTING_WORDS and not word.lstrip("-").isdigit() \
                    and words[index - 1] not in ("TAPERRULE", "STYLE", "MASK"):
                if layer not in VIA_LAYERS:
                    faults.append("%s: via %s from %s" % (name, word, layer))
    return faults


# -----------------------------------------------------------------------------
# Splice
# -----------------------------------------------------------------------------
def splice(patch_path, routed_path, list_path, out_path):
    patch = read_text(patch_path)
    routed = read_text(routed_path)
    changed = read_names(list_path)

    (_, body_start, body_end), patch_nets, trailer = nets_of(patch)
    _, routed_nets, _ = nets_of(routed)
    routed_by_name = dict(routed_nets)
    patch_names = {name for name, _ in patch_nets}
    missing = [name for name in changed if name not in patch_names or name not in routed_by_name]
    if missing:
        raise DefError("%d changed nets missing, such as %s" % (len(missing), missing[0]))

    # New wiring
    new_wiring = {}
    for name in changed:
        _, new_wiring[name] = split_wiring(routed_by_name[name])

    spliced = []
    for name, statement in patch_nets:
        if name in new_wiring:
            if connections(statement) != connections(routed_by_name[name]):
                raise DefError("%s: connections differ between the patched and the routed DEF" % name)
            bare, _ = split_wiring(statement)
            end = bare.rindex(";")
            while end > 0 and bare[end - 1].isspace():
                end -= 1
            statement = bare[:end] + new_wiring[name] + bare[end:]
        spliced.append(statement)
    text = patch[:body_start] + "".join(spliced) + trailer + patch[body_end:]

    # Vias that the router defined in the scratch session
    patch_vias, patch_via_entries = vias_of(text)
    _, routed_via_entries = vias_of(routed)
    known = {name for name, _ in patch_via_entries}
    used = " ".join(new_wiring.values())
    added = [(name, entry) for name, entry in routed_via_entries
             if name not in known and re.search(r"\s%s(\s|$)" % re.escape(name), used)]
    if added:
        if not patch_vias:
            raise DefError("new vias %s, and the patched DEF has no VIAS section" % added[0][0])
        header_start, via_body_start, via_body_end = patch_vias
        count = len(patch_via_entries) + len(added)
        via_body = text[via_body_start:via_body_end]
        last = via_body.rindex(";") + 1
        via_body = via_body[:last] + "".join(entry for _, entry in added) + via_body[last:]
        text = (text[:header_start] + "VIAS %d ;\n" % count + via_body + text[via_body_end:])

    write_text(out_path, text)
    wires = sum(1 for wiring in new_wiring.values() if wiring)
    print("splice_def: %s written, %d of %d changed nets wired, %d vias added"
          % (out_path, wires, len(changed), len(added)))


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
def check(patch_path, out_path, list_path):
    patch = read_text(patch_path)
    result = read_text(out_path)
    changed = set(read_names(list_path))
    faults = []

    # Everything outside NETS and VIAS
    def outside(text):
        nets = section(text, "NETS")
        vias = section(text, "VIAS")
        cuts = sorted(bounds for bounds in (nets, vias) if bounds)
        parts = []
        position = 0
        for header_start, _, end_start in cuts:
            parts.append(text[position:header_start])
            position = text.index("\n", end_start) + 1
        parts.append(text[position:])
        return parts

    if outside(patch) != outside(result):
        faults.append("text outside NETS and VIAS differs")

    # Vias: the patched ones unchanged, new ones only added
    _, patch_vias = vias_of(patch)
    _, result_vias = vias_of(result)
    if result_vias[:len(patch_vias)] != patch_vias:
        faults.append("via definitions of the patched DEF changed")

    # Nets
    _, patch_nets, patch_trailer = nets_of(patch)
    _, result_nets, result_trailer = nets_of(result)
    if [name for name, _ in patch_nets] != [name for name, _ in result_nets]:
        faults.append("net names or their order differ")
    held = 0
    for (name, before), (_, after) in zip(patch_nets, result_nets):
        if name in changed:
            if connections(before) != connections(after):
                faults.append("%s: connections changed" % name)
            _, wiring = split_wiring(after)
            if not wiring and len(connections(after)) > 1:
                faults.append("%s: no wiring" % name)
            faults += wiring_faults(name, wiring)
        elif before != after:
            faults.append("%s: held net changed" % name)
        else:
            held += 1
    if patch_trailer != result_trailer:
        faults.append("text after the last net differs")

    if faults:
        for fault in faults[:20]:
            print("splice_def: %s" % fault)
        raise DefError("%d faults in %s" % (len(faults), out_path))
    print("splice_def: %s holds %d nets exactly as %s, %d changed nets on M1 to M7"
          % (out_path, held, patch_path, len(changed)))


USAGE = """usage:
  splice_def.py splice PATCH_DEF ROUTED_DEF CHANGED_NETS OUT_DEF
  splice_def.py check PATCH_DEF OUT_DEF CHANGED_NETS"""

if __name__ == "__main__":
    commands = {"splice": (splice, 4), "check": (check, 3)}
    if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) - 2 != commands[sys.argv[1]][1]:
        sys.exit(USAGE)
    function, _ = commands[sys.argv[1]]
    try:
        function(*sys.argv[2:])
    except (DefError, OSError) as error:
        sys.exit("splice_def: %s" % error)
