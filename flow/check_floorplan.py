#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Holds the placed DEF to the floorplan and scan targets
# ==============================================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict, deque

UTILIZATION_TARGET = 62.0
UTILIZATION_TOLERANCE = 1.0
ASPECT_LIMIT = 1.25
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOP_SIGNAL_LAYER = "M7"
LINE_BUFFER = "fakeram_256x128"
BURST_BUFFER = "fakeram7_64x256"
MACRO_COUNTS = {LINE_BUFFER: 12, BURST_BUFFER: 6}
SITE_WIDTH_UM = 0.054
MACRO_Y_GRID_UM = 2.16
DOMAIN_CLOCKS = {"core": "clk_core", "pix": "clk_pix", "ring": "clk_ring"}
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")

# DEF orientation: (mirrored in x, turned by 90 degrees)
FLIPS_X = {"N": False, "FN": True, "S": True, "FS": False}


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_config(path):
    """Literal assignments of a make file, continuations joined."""
    values = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^(?:override\s+)?(?:export\s+)?(\w+)\s*(?:\?=|:=|=)\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def read_lefs(lef_dir):
    """Size, pin directions and signal-pin x range of every macro in the LEFs."""
    masters = {}
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        raise CheckError("no LEF files in %s" % lef_dir)
    for path in files:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"pins": {}, "signal_x": []}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master["width"] = float(words[1])
                    master["height"] = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    master["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    master["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "RECT" and master["pins"][pin]["use"] == "SIGNAL":
                    master["signal_x"].append((float(words[1]) + float(words[3])) / 2)
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}}

    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise CheckError("%s has no UNITS" % path)
    design["dbu"] = int(match.group(1))
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise CheckError("%s has no rectangular DIEAREA" % path)
    design["die"] = tuple(int(value) for value in match.groups())

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    design["rows"] = [tuple(int(value) for value in row) for row in rows]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError("%s has no COMPONENTS" % path)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "source": None, "location": None, "orient": None}
        for index, word in enumerate(words):
            if word == "SOURCE":
                component["source"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                component["location"] = (int(words[index + 2]), int(words[index + 3]))
                component["orient"] = words[index + 5]
        design["components"][words[1]] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise CheckError("%s has no PINS" % path)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"direction": None, "use": "SIGNAL", "layers": [], "location": None}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["location"] = (int(words[index + 2]), int(words[index + 3]))
        design["pins"][words[1]] = pin

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise CheckError("%s has no NETS" % path)
    for entry in section.group(1).split(";"):
        words = entry.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            continue
        body = words[2] if len(words) > 2 else ""
        design["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+", 1)[0])
    return design


def read_netlist_area(path, masters):
    """Standard-cell area of a flat structural netlist."""
    area = 0.0
    cells = 0
    with open(path) as handle:
        text = handle.read()
    for master, _ in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        if master not in masters:
            raise CheckError("netlist cell %s has no LEF" % master)
        if master in MACRO_COUNTS:
            continue
        area += masters[master]["width"] * masters[master]["height"]
        cells += 1
    if cells == 0:
        raise CheckError("no cells in %s" % path)
    return area, cells


def read_pin_order(path):
    order = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            edge, _group, pin = line.split()
            order[edge].append(pin)
    return order


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def box_of(component, masters, dbu):
    master = masters[component["master"]]
    x, y = component["location"]
    width = master["width"] * dbu
    height = master["height"] * dbu
    if component["orient"] not in FLIPS_X:
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def core_box(design, config):
    values = config.get("CORE_AREA", "").split()
    if len(values) != 4:
        raise CheckError("the flow config has no literal CORE_AREA")
    return tuple(round(float(value) * design["dbu"]) for value in values)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_outline(design, config, masters, netlist):
    dbu = design["dbu"]
    die = design["die"]
    core = core_box(design, config)
    die_config = tuple(round(float(value) * dbu) for value in config.get("DIE_AREA", "").split())
    problems = []
    if die_config != die:
        problems.append("DIEAREA %s differs from the config's DIE_AREA" % (die,))
    if design["rows"]:
        row_low_x = min(row[0] for row in design["rows"])
        row_low_y = min(row[1] for row in design["rows"])
        row_high_x = max(row[0] + row[2] * row[4] for row in design["rows"])
        if row_low_x < core[0] or row_low_y < core[1] or row_high_x > core[2]:
            problems.append("rows reach outside the core")

    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    aspect = core_width / core_height
    aspect_problems = []
    for name, width, height in (("core", core_width, core_height), ("die", die_width, die_height)):
        if width <= height:
            aspect_problems.append("%s is not wider than tall" % name)
        if width / height > ASPECT_LIMIT + 1e-9:
            aspect_problems.append("%s aspect %.3f is over %.2f" % (name, width / height, ASPECT_LIMIT))

    macro_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                     for c in design["components"].values() if c["master"] in MACRO_COUNTS)
    cell_area, cells = netlist
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    placed_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                      for c in design["components"].values())
    placed = 100.0 * placed_area / (core_width * core_height)
    detail = ("core %.3f x %.3f um, die %.3f x %.3f um; trial netlist %d cells, %.0f um2, macros %.0f um2: "
              "%.2f %% (target %.1f +- %.1f); placed with taps and repair %.2f %%"
              % (core_width, core_height, die_width, die_height, cells, cell_area, macro_area, utilization,
                 UTILIZATION_TARGET, UTILIZATION_TOLERANCE, placed))
    if abs(utilization - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
        problems.append("utilization %.2f %% is outside %.1f +- %.1f" %
                        (utilization, UTILIZATION_TARGET, UTILIZATION_TOLERANCE))
    yield "utilization", problems, detail
    yield "aspect", aspect_problems, "core %.3f:1, die %.3f:1" % (aspect, die_width / die_height)


def check_halos(design, config, masters):
    dbu = design["dbu"]
    halo_x, halo_y = (round(float(value) * dbu) for value in config.get("MACRO_PLACE_HALO", "").split())
    core = core_box(design, config)
    macros = {name: c for name, c in design["components"].items() if c["master"] in MACRO_COUNTS}
    problems = []
    keepouts = []
    for name, component in sorted(macros.items()):
        if component["location"] is None:
            problems.append("%s is not placed" % name)
            continue
        box = box_of(component, masters, dbu)
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append("%s lies outside the core" % name)
        x, y = component["location"]
        if x % round(SITE_WIDTH_UM * dbu) or y % round(MACRO_Y_GRID_UM * dbu):
            problems.append("%s at (%d, %d) is off the macro grid" % (name, x, y))
        keepouts.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y), box))
    for other, (_, _, box) in enumerate(keepouts):
        for first in range(other):
            if overlaps(keepouts[first][2], box):
                problems.append("%s overlaps %s" % (keepouts[first][0], keepouts[other][0]))
    intruders = 0
    for name, component in design["components"].items():
        if component["master"] in MACRO_COUNTS:
            continue
        if component["location"] is None:
            problems.append("%s is not placed" % name)
            continue
        box = box_of(component, masters, dbu)
        for macro, keepout, _ in keepouts:
            if overlaps(box, keepout):
                intruders += 1
                if intruders <= 5:
                    problems.append("%s lies in the halo of %s" % (name, macro))
    if intruders > 5:
        problems.append("%d cells in all lie in macro halos" % intruders)
    yield "halos", problems, "%d macros, halo %.2f x %.2f um" % (len(keepouts), halo_x / dbu, halo_y / dbu)


def check_orientation(design, masters):
    """Mirrored pairs in name order, pin edges facing the channel between them."""
    dbu = design["dbu"]
    problems = []
    details = []
    for master_name, count in MACRO_COUNTS.items():
        names = sorted((n for n, c in design["components"].items() if c["master"] == master_name),
                       key=natural_key)
        if len(names) != count:
            problems.append("%d %s macros, %d planned" % (len(names), master_name, count))
        if not names:
            continue
        master = masters[master_name]
        pins_west = sum(master["signal_x"]) / len(master["signal_x"]) < master["width"] / 2
        channels = []
        for left, right in zip(names[0::2], names[1::2]):
            first, second = design["components"][left], design["components"][right]
            if first["location"] is None or second["location"] is None:
                problems.append("%s or %s is not placed" % (left, right))
                continue
            expected = ("FN", "N") if pins_west else ("N", "FN")
            if (first["orient"], second["orient"]) != expected:
                problems.append("%s %s and %s %s, %s and %s planned" %
                                (left, first["orient"], right, second["orient"], *expected))
                continue
            first_box = box_of(first, masters, dbu)
            second_box = box_of(second, masters, dbu)
            if first_box[2] >= second_box[0] or first_box[1] != second_box[1]:
                problems.append("%s is not west of %s in the same row" % (left, right))
                continue
            channels.append((second_box[0] - first_box[2]) / dbu)
        if channels:
            details.append("%s: %d pairs, channels %.2f to %.2f um" %
                           (master_name, len(channels), min(channels), max(channels)))
    return [("orientation", problems, "; ".join(details))]


def check_pins(design, pin_order):
    dbu = design["dbu"]
    die = design["die"]
    problems = []
    planned = {pin: edge for edge, pins in pin_order.items() for pin in pins}
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    by_edge = defaultdict(list)
    for name, pin in signal_pins.items():
        if name not in planned:
            continue
        if pin["location"] is None:
            problems.append("%s is not placed" % name)
            continue
        x, y = pin["location"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        if distances[edge] > dbu:
            problems.append("%s is %.2f um inside the die" % (name, distances[edge] / dbu))
        if edge != planned[name]:
            problems.append("%s is on the %s edge, %s planned" % (name, edge, planned[name]))
        for layer in pin["layers"]:
            if layer not in SIGNAL_LAYERS:
                problems.append("%s is on %s" % (name, layer))
        by_edge[edge].append((x if edge in ("north", "south") else y, name))
    for name in sorted(set(planned) - set(signal_pins), key=natural_key):
        problems.append("%s is planned but not in the DEF" % name)
    for name in sorted(set(signal_pins) - set(planned), key=natural_key):
        problems.append("%s is in the DEF but not in the pin order" % name)
    counts = []
    for edge, pins in pin_order.items():
        placed = [name for _, name in sorted(by_edge.get(edge, [])) if planned[name] == edge]
        expected = [name for name in pins if name in placed]
        if placed != expected:
            first = next(index for index, pair in enumerate(zip(placed, expected)) if pair[0] != pair[1])
            problems.append("%s edge order departs from the plan at %s (planned %s)" %
                            (edge, placed[first], expected[first]))
        counts.append("%s %d" % (edge, len(placed)))
    return [("pins", problems, ", ".join(counts))]


def check_scan(design, config, masters):
    chains = int(config.get("SCAN_CHAINS", "0"))
    domains = config.get("SCAN_CHAIN_DOMAINS", "").split()
    problems = []
    if chains != 16:
        problems.append("SCAN_CHAINS is %d, 16 planned" % chains)
    if len(domains) != chains:
        problems.append("SCAN_CHAIN_DOMAINS names %d domains for %d chains" % (len(domains), chains))
        return [("scan", problems, "")]

    # pin -> net, net -> (driver, loads)
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def direction(inst, pin):
        if inst == "PIN":
            port = design["pins"].get(pin)
            # an input port drives its net
            return "OUTPUT" if port and port["direction"] == "INPUT" else "INPUT"
        master = masters[design["components"][inst]["master"]]
        return master["pins"].get(pin, {}).get("direction")

    def loads(net):
        return [(i, p) for i, p in design["nets"].get(net, []) if direction(i, p) == "INPUT"]

    drivers_of = {}

    def driver(net):
        if net not in drivers_of:
            drivers = [(i, p) for i, p in design["nets"].get(net, []) if direction(i, p) == "OUTPUT"]
            drivers_of[net] = drivers[0] if len(drivers) == 1 else None
        return drivers_of[net]

    def master_of(inst):
        return design["components"][inst]["master"]

    def next_in_chain(net):
        """SI pins and scan_out ports reached from a net through buffers and inverters."""
        reached = []
        queue = deque([net])
        seen = set()
        while queue:
            current = queue.popleft()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads(current):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        reached.append((inst, pin))
                elif pin == "SI":
                    reached.append((inst, pin))
                elif PASS_THROUGH.match(master_of(inst)):
                    output = [p for p, d in masters[master_of(inst)]["pins"].items()
                              if d["direction"] == "OUTPUT"]
                    if output and (inst, output[0]) in net_of:
                        queue.append(net_of[(inst, output[0])])
        return reached

    def clock_port(inst):
        """Port at the root of a flop's clock, through buffers and clock gates."""
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            source_inst, source_pin = source
            if source_inst == "PIN":
                return source_pin
            master = master_of(source_inst)
            if master.startswith("ICG"):
                net = net_of.get((source_inst, "CLK"))
            elif PASS_THROUGH.match(master):
                net = net_of.get((source_inst, "A"))
            else:
                return None
        return None

    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDF")}
    stitched = set()
    lengths = []
    for index in range(chains):
        port_in = "scan_in[%d]" % index
        port_out = "scan_out[%d]" % index
        net = net_of.get(("PIN", port_in))
        if net is None:
            problems.append("%s drives nothing" % port_in)
            continue
        flops = []
        ended = False
        while True:
            reached = next_in_chain(net)
            if len(reached) != 1:
                where = flops[-1] if flops else port_in
                problems.append("chain %d forks or stops after %s (%d next stages)" % (index, where, len(reached)))
                break
            inst, pin = reached[0]
            if inst == "PIN":
                if pin != port_out:
                    problems.append("chain %d ends at %s" % (index, pin))
                ended = True
                break
            if inst in stitched or inst in flops:
                problems.append("chain %d meets %s twice" % (index, inst))
                break
            flops.append(inst)
            net = net_of.get((inst, "QN"))
            if net is None:
                problems.append("chain %d stops at %s, whose QN is open" % (index, inst))
                break
        stitched.update(flops)
        if not ended:
            continue
        clocks = {clock_port(flop) for flop in flops}
        expected = DOMAIN_CLOCKS.get(domains[index])
        if len(clocks) != 1:
            problems.append("chain %d spans clocks %s" % (index, ", ".join(sorted(str(c) for c in clocks))))
        elif clocks != {expected}:
            problems.append("chain %d is clocked by %s, %s planned" % (index, clocks.pop(), expected))
        lengths.append(len(flops))
    missing = scan_flops - stitched
    if missing:
        problems.append("%d scan flops are on no chain, first %s" % (len(missing), sorted(missing)[0]))
    detail = "%d chains, %d to %d flops, %d scan flops" % (
        len(lengths), min(lengths, default=0), max(lengths, default=0), len(scan_flops))
    return [("scan", problems, detail)]


def check_layers(config):
    problems = []
    low = config.get("MIN_ROUTING_LAYER")
    high = config.get("MAX_ROUTING_LAYER")
    clock_low = config.get("MIN_CLK_ROUTING_LAYER", low)
    for name, value in (("MIN_ROUTING_LAYER", low), ("MAX_ROUTING_LAYER", high),
                        ("MIN_CLK_ROUTING_LAYER", clock_low)):
        if value not in SIGNAL_LAYERS:
            problems.append("%s is %s, outside %s to %s" % (name, value, SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]))
    if high != TOP_SIGNAL_LAYER:
        problems.append("MAX_ROUTING_LAYER is %s, %s planned" % (high, TOP_SIGNAL_LAYER))
    if low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and SIGNAL_LAYERS.index(low) > SIGNAL_LAYERS.index(high):
        problems.append("MIN_ROUTING_LAYER is above MAX_ROUTING_LAYER")
    return [("layers", problems, "signals %s to %s, clocks from %s" % (low, high, clock_low))]


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--netlist", required=True)
    arguments = parser.parse_args()

    config = read_config(arguments.config)
    masters = read_lefs(arguments.lef_dir)
    design = read_def(arguments.def_file)
    netlist = read_netlist_area(arguments.netlist, masters)
    pin_order = read_pin_order(arguments.pin_order)
    for component in design["components"].values():
        if component["master"] not in masters:
            raise CheckError("DEF master %s has no LEF" % component["master"])

    results = []
    results += check_outline(design, config, masters, netlist)
    results += check_halos(design, config, masters)
    results += check_orientation(design, masters)
    results += check_pins(design, pin_order)
    results += check_scan(design, config, masters)
    results += check_layers(config)

    failing = 0
    for name, problems, detail in results:
        print("%s %-12s %s" % ("FAIL" if problems else "ok  ", name, detail))
        for problem in problems[:20]:
            print("       %s" % problem)
        if len(problems) > 20:
            print("       and %d more" % (len(problems) - 20))
        failing += bool(problems)
    print("check_floorplan: %d checks, %d failing" % (len(results), failing))
    return 1 if failing else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        print("check_floorplan: cannot run: %s" % error)
        sys.exit(2)
