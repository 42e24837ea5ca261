#!/usr/bin/env python3
# ==============================================================================
# spare_report.py
# Reports and checks the spare-cell islands of a layout
# ==============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

# Keep numpy to one thread. The sums below are element-wise and the OpenBLAS
# pool would otherwise start a thread per core on import.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
import numpy  # noqa: E402

# ------------------------------------------------------------------------------
# Island contents and limits
# ------------------------------------------------------------------------------

# type      master, suffix stripped   least per island
MINIMUM = [
    ("flop",    r"SDFHx",                2),
    ("nand",    r"NAND2x",               4),
    ("nor",     r"NOR2x",                4),
    ("inv",     r"INVx",                 4),
    ("aoi",     r"AOI22x",               2),
    ("oai",     r"OAI22x",               2),
    ("xor",     r"X(N)?OR2x",            2),
    ("mux",     r"AO22x",                2),
    ("muxinv",  r"INVx",                 2),
    ("buf",     r"BUFx",                 2),
    ("icg",     r"ICGx",                 1),
    ("tie",     r"TIE",                  1),
]

REACH_LIMIT_UM     = 30.0
SHARE_LOW_PERCENT  = 1.0
SHARE_HIGH_PERCENT = 3.0
TIE_FANOUT         = 8
PROBLEMS_SHOWN     = 20

# Mux select inverters are INV masters told apart only by their muxinv role.
# The mux reach is taken from the AO22 cells and ties serve only their own
# island, so neither type gets a reach figure.
NO_REACH = {"muxinv", "tie"}

ROLE_TYPE = {"flop": "flop", "nand": "nand", "nor": "nor", "inv": "inv", "aoi": "aoi", "oai": "oai",
             "xor": "xor", "xnor": "xor", "mux": "mux", "muxinv": "muxinv", "buf": "buf", "icg": "icg",
             "tie": "tie"}
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_(\d{3})_(%s)(\d+)$" % "|".join(ROLE_TYPE))
TIE_NET = re.compile(r"^spare_(\d{3})_lo\d+$")

TYPES = [kind for kind, _, _ in MINIMUM]
MASTER_TYPE = [(kind, re.compile(pattern)) for kind, pattern, _ in MINIMUM if kind != "muxinv"]
VT_SUFFIX = re.compile(r"_ASAP7_75t_\w+$")
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")
ROTATED = {"E", "W", "FE", "FW"}

TOP_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
                  "UNITS", "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
TOP_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS",
                "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS"}
COMMENT = re.compile(r"(^|\s)#.*")


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lefs(paths):
    """Size, class and signal pin directions of every macro."""
    masters = {}
    for path in paths:
        name = master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    master = {"width": None, "height": None, "block": False, "pins": {}}
                    masters[name] = master
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        master = None
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif pin is None and words[0] == "CLASS" and len(words) > 1:
                    master["block"] = words[1].rstrip(";") == "BLOCK"
                elif pin is None and words[0] == "SIZE" and len(words) > 3:
                    master["width"] = float(words[1])
                    master["height"] = float(words[3])
                elif pin and words[0] == "DIRECTION" and len(words) > 1:
                    master["pins"][pin] = words[1].rstrip(";")
    if not masters:
        raise InputError("no MACRO in %s" % " ".join(paths))
    return masters


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def uncomment(line):
    return COMMENT.sub("", line) if "#" in line else line


def read_def(path):
    """Components with placement, and the nets that touch a spare."""
    design = {"dbu": None, "components": None, "nets": None}
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = uncomment(line).split()
            if not words:
                continue
            keyword = words[0]
            if words[:2] == ["END", "DESIGN"]:
                break
            if keyword == "COMPONENTS":
                design["components"] = read_components(lines, section_header(path, number, words))
            elif keyword == "NETS":
                design["nets"] = read_nets(lines, section_header(path, number, words))
            elif keyword in TOP_SECTIONS:
                skip_section(lines, keyword, "END %s" % keyword)
            elif keyword == "BEGINEXT":
                skip_section(lines, keyword, "ENDEXT")
            elif keyword in TOP_STATEMENTS:
                if keyword == "UNITS" and len(words) > 3:
                    design["dbu"] = int(words[3])
                if ";" not in line:
                    skip_statement(lines)
            else:
                raise InputError("%s:%d: '%s' where a statement was expected" % (path, number, keyword))
        else:
            raise InputError("%s ends before END DESIGN" % path)
    if design["dbu"] is None:
        raise InputError("%s has no UNITS DISTANCE MICRONS" % path)
    if design["components"] is None:
        raise InputError("%s has no COMPONENTS" % path)
    if design["nets"] is None:
        raise InputError("%s has no NETS" % path)
    return design


def section_header(path, number, words):
    if len(words) < 3 or not words[1].isdigit() or words[2] != ";":
        raise InputError("%s:%d: cannot read '%s'" % (path, number, " ".join(words)))
    return (path, int(words[1]))


def skip_section(lines, keyword, end):
    for _, line in lines:
        if line.lstrip().startswith(end) and " ".join(line.split()[:len(end.split())]) == end:
            return
    raise InputError("%s has no %s" % (keyword, end))


def skip_statement(lines):
    for _, line in lines:
        if ";" in line:
            return
    raise InputError("the file ends inside a statement")


def read_components(lines, header):
    path, expected = header
    components = {}
    pending = ""
    for number, line in lines:
        line = uncomment(line)
        if not pending:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if len(components) != expected:
                    raise InputError("%s:%d: %d components, the header says %d" %
                                     (path, number, len(components), expected))
                return components
            if words[0] != "-":
                raise InputError("%s:%d: '%s' where a component was expected" % (path, number, words[0]))
        pending += line
        while ";" in pending:
            statement, pending = pending.split(";", 1)
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                raise InputError("%s:%d: cannot read component '%s'" % (path, number, " ".join(words)))
            if words[1] in components:
                raise InputError("%s:%d: component %s appears twice" % (path, number, words[1]))
            components[words[1]] = (words[2],) + placement(words, path, number)
            if not pending.strip():
                pending = ""
    raise InputError("%s has no END COMPONENTS" % path)


def placement(words, path, number):
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            index = words.index(keyword)
            try:
                return int(words[index + 2]), int(words[index + 3]), words[index + 5]
            except (IndexError, ValueError):
                raise InputError("%s:%d: cannot read the placement of %s" % (path, number, words[1]))
    return None, None, None


def read_nets(lines, header):
    """Nets with a spare on them, and the count of all nets."""
    path, expected = header
    nets = {}
    count = 0
    pending = ""
    routing = False
    for number, line in lines:

        # wiring after the connections
        if routing:
            if ";" not in line:
                continue
            line = line.split(";", 1)[1]
            routing = False
            if not line.strip():
                continue

        if not pending:
            line = uncomment(line)
            words = line.split()
            if not words:
                continue
            if words[:2] == ["END", "NETS"]:
                if count != expected:
                    raise InputError("%s:%d: %d nets, the header says %d" % (path, number, count, expected))
                return nets
            if words[0] != "-":
                raise InputError("%s:%d: '%s' where a net was expected" % (path, number, words[0]))
        pending += line
        if "+" not in line and ";" not in line:
            continue

        while pending:
            if ";" in pending:
                statement, rest = pending.split(";", 1)
                words = statement.split()
                connections, _ = net_connections(words)
            else:
                words = pending.split()
                connections, option = net_connections(words)
                if not option:
                    break
                routing = True
                rest = ""
            if len(words) < 2 or words[0] != "-":
                raise InputError("%s:%d: cannot read net '%s'" % (path, number, " ".join(words[:4])))
            count += 1
            name = words[1]
            if name.startswith(SPARE_PREFIX) or any(inst.startswith(SPARE_PREFIX) for inst, _ in connections):
                nets[name] = connections
            pending = rest if rest.strip() else ""
            if pending and not pending.lstrip().startswith("-"):
                raise InputError("%s:%d: cannot read '%s'" % (path, number, pending.strip()))
    raise InputError("%s has no END NETS" % path)


def net_connections(words):
    """Connections ahead of the first option, and whether an option was reached."""
    connections = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "(":
            try:
                close = words.index(")", index)
            except ValueError:
                return connections, False
            if close - index >= 3:
                connections.append((words[index + 1], words[index + 2]))
            index = close + 1
        elif word == "+":
            return connections, True
        else:
            index += 1
    return connections, False


# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

def read_plan(path):
    plan = {}
    with open(path) as handle:
        rows = [(number, line.rstrip("\n")) for number, line in enumerate(handle, 1)
                if line.strip() and not line.startswith("#")]
    if not rows or rows[0][1].split()[0] != "island":
        raise InputError("%s has no header line starting with 'island'" % path)
    for number, line in rows[1:]:
        fields = line.split("\t") if "\t" in line else line.split()
        try:
            island = "%03d" % int(fields[0])
            x, y = float(fields[1]), float(fields[2])
            region = fields[3].strip()
        except (IndexError, ValueError):
            raise InputError("%s:%d: cannot read '%s'" % (path, number, line))
        if island in plan:
            raise InputError("%s:%d: island %s is planned twice" % (path, number, island))
        plan[island] = (x, y, region)
    if not plan:
        raise InputError("%s plans no island" % path)
    return plan


# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

def spare_type(role, master_name):
    base = VT_SUFFIX.sub("", master_name)
    if role == "muxinv" and base.startswith("INV"):
        return "muxinv"
    for kind, pattern in MASTER_TYPE:
        if pattern.match(base):
            return kind
    return None


def sort_cells(design, masters):
    """Spares and standard cells, with outlines and centres in um."""
    dbu = float(design["dbu"])
    spares = {}
    strays = []
    standard_names = []
    standard_centres = []
    standard_area = 0.0
    unplaced = 0
    for name, (master_name, x, y, orient) in design["components"].items():
        master = masters.get(master_name)
        if master is None:
            raise InputError("master %s of %s is in no LEF" % (master_name, name))
        if master["width"] is None:
            raise InputError("master %s has no SIZE" % master_name)
        width, height = master["width"], master["height"]
        if orient in ROTATED:
            width, height = height, width
        box = None if x is None else (x / dbu, y / dbu, x / dbu + width, y / dbu + height)

        if name.startswith(SPARE_PREFIX):
            match = SPARE_NAME.match(name)
            if not match:
                strays.append(name)
                continue
            island, role, _ = match.groups()
            spares[name] = {"island": island, "role": role, "type": spare_type(role, master_name),
                            "master": master_name, "box": box, "area": width * height}
            continue

        if master["block"] or NOT_LOGIC.match(master_name):
            continue
        standard_area += width * height
        if box is None:
            unplaced += 1
            continue
        standard_names.append(name)
        standard_centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))

    if not spares:
        raise InputError("the layout holds no spare cell (no component named spare_NNN_ROLEk)")
    if not standard_names:
        raise InputError("the layout holds no placed standard cell")
    standard = {"names": standard_names, "centres": numpy.array(standard_centres),
                "area": standard_area, "unplaced": unplaced}
    return spares, strays, standard


def islands_of(spares):
    islands = defaultdict(lambda: {"cells": [], "counts": Counter(), "area": 0.0})
    for name, spare in spares.items():
        island = islands[spare["island"]]
        island["cells"].append(name)
        island["counts"][spare["type"]] += 1
        island["area"] += spare["area"]
    for island in islands.values():
        boxes = [spares[name]["box"] for name in island["cells"] if spares[name]["box"]]
        if boxes:
            island["box"] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                             max(b[2] for b in boxes), max(b[3] for b in boxes))
        else:
            island["box"] = None
    return dict(islands)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_contents(islands, spares, strays):
    problems = []
    for number in sorted(islands):
        counts = islands[number]["counts"]
        for kind, _, least in MINIMUM:
            if counts[kind] < least:
                problems.append("island %s has %d %s, %d required" % (number, counts[kind], kind, least))
    for name in sorted(spares):
        spare = spares[name]
        if spare["type"] != ROLE_TYPE[spare["role"]]:
            problems.append("%s is named a %s but its master is %s" % (name, spare["role"], spare["master"]))
    for name in sorted(strays):
        problems.append("%s does not follow spare_NNN_ROLEk" % name)
    return "contents", problems, "%d islands, %d spare cells" % (len(islands), len(spares))


def reach(standard, spares):
    """Worst distance from a standard cell to its nearest spare of each type."""
    centres = standard["centres"]
    rows = []
    for kind in TYPES:
        if kind in NO_REACH:
            continue
        points = numpy.array([centre(s["box"]) for s in spares.values() if s["type"] == kind and s["box"]])
        if not len(points):
            rows.append((kind, 0, None, None))
            continue
        nearest = numpy.empty(len(centres))
        chunk = max(1, 1000000 // len(points))
        for start in range(0, len(centres), chunk):
            part = centres[start:start + chunk]
            distance = (numpy.abs(part[:, 0:1] - points[:, 0]) + numpy.abs(part[:, 1:2] - points[:, 1]))
            nearest[start:start + chunk] = distance.min(axis=1)
        worst = int(nearest.argmax())
        rows.append((kind, len(points), float(nearest[worst]), worst))
    return rows


def check_distance(rows, standard, spares):
    problems = []
    worst_kind = None
    for kind, count, distance, index in rows:
        if distance is None:
            problems.append("no placed %s spare" % kind)
        elif distance > REACH_LIMIT_UM:
            x, y = standard["centres"][index]
            problems.append("%s: %.2f um from %s at (%.2f, %.2f)" %
                            (kind, distance, standard["names"][index], x, y))
        if distance is not None and (worst_kind is None or distance > worst_kind[1]):
            worst_kind = (kind, distance)
    for name in sorted(n for n, s in spares.items() if s["box"] is None):
        problems.append("%s is not placed" % name)
    detail = "limit %.1f um" % REACH_LIMIT_UM
    if worst_kind:
        detail = "worst %s at %.2f um, %s" % (worst_kind[0], worst_kind[1], detail)
    return "distance", problems, detail


def check_area(spares, standard):
    spare_area = sum(s["area"] for s in spares.values())
    share = 100.0 * spare_area / (standard["area"] + spare_area)
    problems = []
    if not SHARE_LOW_PERCENT <= share <= SHARE_HIGH_PERCENT:
        problems.append("spare share %.3f %% is outside %.1f to %.1f %%" %
                        (share, SHARE_LOW_PERCENT, SHARE_HIGH_PERCENT))
    detail = "%.3f %% (%.2f um2 of %.2f um2)" % (share, spare_area, standard["area"] + spare_area)
    return "area", problems, detail, share


def check_ties(design, masters, spares, used=()):
    nets = design["nets"]
    components = design["components"]
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def direction(inst, pin):
        if inst == "PIN":
            return "PORT"
        if inst not in components:
            raise InputError("net of %s names component %s, which is not in COMPONENTS" % (pin, inst))
        return masters[components[inst][0]]["pins"].get(pin)

    # drivers of each spare net
    drivers = {}
    for net, connections in nets.items():
        drivers[net] = [(inst, pin) for inst, pin in connections if direction(inst, pin) in ("OUTPUT", "PORT")]

    problems = []
    misnamed = []
    inputs = 0
    ties = 0
    for name in sorted(spares):
        spare = spares[name]
        pins = masters[spare["master"]]["pins"]

        # tie cells and their loads
        if spare["type"] == "tie":
            ties += 1
            for pin, pin_direction in sorted(pins.items()):
                net = net_of.get((name, pin))
                if pin_direction != "OUTPUT" or net is None:
                    continue
                loads = [(inst, p) for inst, p in nets[net] if (inst, p) != (name, pin)]
                if len(loads) > TIE_FANOUT:
                    problems.append("%s drives %d loads on %s, at most %d allowed" %
                                    (name, len(loads), net, TIE_FANOUT))
                for inst, p in loads:
                    if inst not in spares or spares[inst]["island"] != spare["island"]:
                        problems.append("%s on %s reaches %s %s outside island %s" %
                                        (name, net, inst, p, spare["island"]))
                naming = TIE_NET.match(net)
                if not naming or naming.group(1) != spare["island"]:
                    misnamed.append("%s of %s" % (net, name))
            continue

        # a spare that a metal change names is wired in, so it is only
        # required to be so
        if name in used:
            wired = [pin for pin, pin_direction in pins.items()
                     if pin_direction == "OUTPUT" and net_of.get((name, pin)) is not None]
            if not wired:
                problems.append("%s is named in use but its output is open" % name)
            continue

        # inputs tied, outputs open
        for pin, pin_direction in sorted(pins.items()):
            net = net_of.get((name, pin))
            if pin_direction == "OUTPUT":
                if net is not None:
                    problems.append("%s %s drives %s" % (name, pin, net))
                continue
            if pin_direction != "INPUT":
                continue
            inputs += 1
            if net is None:
                problems.append("%s %s is on no net" % (name, pin))
                continue
            sources = drivers[net]
            own = [inst for inst, _ in sources if inst in spares and spares[inst]["type"] == "tie"
                   and spares[inst]["island"] == spare["island"]]
            if len(sources) != 1 or len(own) != 1:
                named = ", ".join("%s %s" % source for source in sources) or "nothing"
                problems.append("%s %s is on %s, driven by %s" % (name, pin, net, named))

    detail = "%d spare inputs, %d ties, at most %d loads each" % (inputs, ties, TIE_FANOUT)
    notes = []
    if misnamed:
        notes.append("%d tie nets are not named spare_NNN_tieK, the first is %s" % (len(misnamed), misnamed[0]))
    return "ties", problems, detail, notes


def read_used(path):
    with open(path) as handle:
        lines = handle.read().splitlines()[1:]
    used = {line.split()[0] for line in lines if line.strip()}
    if not used:
        raise InputError("%s names no spare" % path)
    return used


def check_plan(plan, islands):
    problems = []
    for number in sorted(set(plan) - set(islands)):
        problems.append("island %s is planned but not in the layout" % number)
    for number in sorted(set(islands) - set(plan)):
        problems.append("island %s is in the layout but not planned" % number)
    return "plan", problems, "%d planned, %d in the layout" % (len(plan), len(islands))


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header, ["-" * width for width in widths]] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    return lines


def island_rows(islands, plan):
    rows = []
    for number in sorted(islands):
        island = islands[number]
        box = island["box"]
        if box:
            x, y = centre(box)
            place = ["%.2f" % x, "%.2f" % y, "%.2f" % (box[2] - box[0]), "%.2f" % (box[3] - box[1])]
        else:
            place = ["-"] * 4
        row = [number] + place + [island["counts"][kind] for kind in TYPES] + ["%.3f" % island["area"]]
        if plan is not None:
            if box and number in plan:
                row.append("%.2f" % (abs(x - plan[number][0]) + abs(y - plan[number][1])))
            else:
                row.append("-")
        rows.append(row)
    return rows


def build_report(arguments):
    """Report lines, check lines and the names of the failing checks."""
    masters = read_lefs(arguments.lef)
    design = read_def(arguments.def_file)
    plan = read_plan(arguments.plan) if arguments.plan else None
    spares, strays, standard = sort_cells(design, masters)
    islands = islands_of(spares)

    used = read_used(arguments.used) if arguments.used else set()
    unknown = sorted(used - set(spares))
    if unknown:
        raise InputError("%s names %s, which is not a spare" % (arguments.used, unknown[0]))
    free = {name: spare for name, spare in spares.items() if name not in used}

    # the reach is that of the spares still free
    results = [check_contents(islands, spares, strays)]
    reach_rows = reach(standard, free)
    results.append(check_distance(reach_rows, standard, free))
    name, problems, detail, share = check_area(spares, standard)
    results.append((name, problems, detail))
    name, problems, detail, notes = check_ties(design, masters, spares, used)
    results.append((name, problems, detail))
    if plan is not None:
        results.append(check_plan(plan, islands))

    # islands
    report = ["Spare cells of %s" % arguments.def_file, "", "Islands (positions and sizes in um, area in um2)"]
    header = ["island", "x", "y", "width", "height"] + TYPES + ["area"]
    if plan is not None:
        header.append("from_plan")
    report += table(header, island_rows(islands, plan))

    # spares in use
    if used:
        report += ["", "Spares in use, and those left in their islands"]
        rows = [[name, spares[name]["island"], spares[name]["type"], spares[name]["master"]] for name in sorted(used)]
        report += table(["spare", "island", "type", "master"], rows)
        report += [""]
        left = islands_of(free)
        rows = []
        for number in sorted({spares[name]["island"] for name in used}):
            counts = left[number]["counts"] if number in left else Counter()
            rows.append([number] + ["%d/%d" % (counts[kind], islands[number]["counts"][kind]) for kind in TYPES])
        report += table(["island"] + TYPES, rows)
        report.append("Every other island keeps all of its spares.")

    # reach
    report += ["", "Reach of each spare type from the standard cells (um)"]
    rows = []
    for kind, count, distance, index in reach_rows:
        if distance is None:
            rows.append([kind, count, "-", "-", "-"])
        else:
            x, y = standard["centres"][index]
            rows.append([kind, count, "%.2f" % distance, standard["names"][index], "(%.2f, %.2f)" % (x, y)])
    report += table(["type", "spares", "worst", "cell", "at"], rows)

    # area
    spare_area = sum(s["area"] for s in spares.values())
    report += ["", "Area"]
    report += table(["cells", "count", "area_um2"],
                    [["spare", len(spares), "%.3f" % spare_area],
                     ["standard", len(standard["names"]) + standard["unplaced"], "%.3f" % standard["area"]],
                     ["spare share", "", "%.3f %%" % share]])
    if standard["unplaced"]:
        report.append("%d unplaced standard cells have no reach figure" % standard["unplaced"])
    if notes:
        report += [""] + notes

    # checks
    checks = []
    listed = []
    failing = []
    for name, problems, detail in results:
        line = "%s %s: %s" % ("FAIL" if problems else "PASS", name, detail)
        checks.append(line)
        listed.append(line)
        checks += ["       %s" % problem for problem in problems[:PROBLEMS_SHOWN]]
        if len(problems) > PROBLEMS_SHOWN:
            checks.append("       and %d more in the report" % (len(problems) - PROBLEMS_SHOWN))
        listed += ["       %s" % problem for problem in problems]
        if problems:
            failing.append(name)
    if plan is None:
        checks.append("SKIP plan: no plan given")
        listed.append(checks[-1])
    return report, checks, listed, failing


def main():
    parser = argparse.ArgumentParser(description="Spare-cell island report and check")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan")
    parser.add_argument("--used", help="spares that a metal change wires in, one a line after a header")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        report, checks, listed, failing = build_report(arguments)
        summary = "spare_report: FAIL (%s)" % ", ".join(failing) if failing else "spare_report: PASS"
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(report + ["", "Checks"] + listed + [summary]) + "\n")
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        lines = ["spare_report: cannot read the input: %s" % error, "spare_report: the check could not run"]
        print("\n".join(lines))
        try:
            with open(arguments.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        except OSError:
            pass
        return 2

    print("\n".join(checks + [summary]))
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
