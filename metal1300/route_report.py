#!/usr/bin/env python3
# ==============================================================================
# route_report.py
# Nets and mask layers that the metal change rewired
# ==============================================================================

import argparse
import re
import sys

ENTRY = re.compile(r"\n\s*- ")


def net_entries(path):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS")
    if start < 0 or end < 0:
        sys.exit(f"route_report: {path} has no NETS section FAIL")
    nets = {}
    for entry in ENTRY.split(text[start:end])[1:]:
        name = entry.split()[0]
        split = entry.find("+ ROUTED")
        if split < 0:
            nets[name] = (entry.strip(), "")
        else:
            nets[name] = (entry[:split].strip(), entry[split:].strip())
    if not nets:
        sys.exit(f"route_report: {path} lists no net FAIL")
    return nets


def via_definitions(path):
    with open(path) as handle:
        text = handle.read()
    vias = {}
    section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", text, re.S)
    if section:
        for entry in ENTRY.split(section.group(1))[1:]:
            layers = re.findall(r"\+ RECT\s+(\w+)", entry)
            for names in re.findall(r"\+ LAYERS\s+(\w+)\s+(\w+)\s+(\w+)", entry):
                layers.extend(names)
            vias[entry.split()[0]] = sorted(set(layers))
    return vias


def routing_layers(routing, tech_vias, vias):
    layers = set()
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", routing)[1:]:
        tokens = re.sub(r"\([^)]*\)", " ", statement).split()
        if not tokens:
            continue
        layers.add(tokens[0])
        for token in tokens[1:]:
            if token in tech_vias:
                layers.update(tech_vias[token])
            elif token in vias:
                layers.update(vias[token])
            elif token not in ("RECT", "MASK", "VIRTUAL", ";", "+", "USE", "SIGNAL", "CLOCK") \
                    and not token.isdigit() and token != "*":
                sys.exit(f"route_report: unknown word {token} in a route FAIL")
    return layers


def tech_via_layers(lef_paths):
    vias = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^VIA\s+(\S+).*?^END\s+\1", text, re.S | re.M):
            vias[match.group(1)] = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(0), re.M)))
    return vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="release 1.3's final DEF")
    parser.add_argument("--final", required=True, help="the change's final DEF")
    parser.add_argument("--touched", required=True, help="nets that the change routes")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF with the vias")
    parser.add_argument("--limit", type=int, default=100, help="most nets that may be rerouted")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.touched) as handle:
        touched = set(handle.read().split())
    if not touched:
        sys.exit("route_report: the touched list is empty FAIL")

    start = net_entries(args.start)
    final = net_entries(args.final)
    tech_vias = tech_via_layers(args.lef)
    if not tech_vias:
        sys.exit("route_report: no via found in the technology LEF FAIL")
    vias = via_definitions(args.start)
    vias.update(via_definitions(args.final))

    rerouted = sorted(name for name in set(start) | set(final)
                      if start.get(name, ("", ""))[1] != final.get(name, ("", ""))[1])
    unexpected = [name for name in rerouted if name not in touched]
    rewired = sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0])
    unlisted = [name for name in rewired if name not in touched]

    layers = set()
    for name in rerouted:
        layers |= routing_layers(start.get(name, ("", ""))[1], tech_vias, vias)
        layers |= routing_layers(final.get(name, ("", ""))[1], tech_vias, vias)
    metals = sorted(layer for layer in layers if layer.startswith("M"))
    cuts = sorted(layer for layer in layers if not layer.startswith("M"))

    failures = []
    if unexpected:
        failures.append(f"{len(unexpected)} nets outside the change rerouted: {' '.join(unexpected[:10])}")
    if unlisted:
        failures.append(f"{len(unlisted)} nets outside the change rewired: {' '.join(unlisted[:10])}")
    if len(rerouted) > args.limit:
        failures.append(f"{len(rerouted)} nets rerouted, over {args.limit}")

    with open(args.report, "w") as report:
        report.write(f"nets_rerouted {len(rerouted)} limit {args.limit}\n")
        report.write(f"nets_touched {len(touched)}\n")
        report.write(f"metal_layers {len(metals)} {' '.join(metals)}\n")
        report.write(f"cut_layers {len(cuts)} {' '.join(cuts)}\n")
        report.write(f"masks {len(metals) + len(cuts)}\n")
        for name in rerouted:
            report.write(f"net {name}\n")
        for failure in failures:
            report.write(f"FAIL {failure}\n")

    print(f"route_report: {len(rerouted)} nets rerouted (limit {args.limit}), "
          f"metal {' '.join(metals)}, cut {' '.join(cuts)}")
    for failure in failures:
        print(f"route_report: {failure} FAIL")
    if failures:
        sys.exit(1)
    print("route_report: PASS")


if __name__ == "__main__":
    main()
