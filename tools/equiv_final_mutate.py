#!/usr/bin/env python3
# ==============================================================================
# equiv_final_mutate.py
# Routed netlist copy with one gate changed
# ==============================================================================

import re
import sys
from collections import deque

# Each swap keeps the pin names and changes the function for some inputs.
SWAPS = {
    "AND2": "OR2",
    "OR2": "AND2",
    "NAND2": "NOR2",
    "NOR2": "NAND2",
    "XOR2": "XNOR2",
    "XNOR2": "XOR2",
}

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def family(cell):
    match = re.match(r"([A-Z]+\d?)x", cell)
    return match.group(1) if match else None


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: equiv_final_mutate.py SOURCE TARGET PORT RECORD")
    source, target, port, record = sys.argv[1:]
    text = open(source).read()

    # Drivers and pins of every instance
    instances = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net for pin, net in CONNECTION.findall(body)}
        instances[name] = (cell, pins, match.start(1))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driver[net] = name
    aliases = dict(ASSIGN.findall(text))
    if port not in driver and port not in aliases:
        sys.exit(f"{source}: no driver of {port}")

    def source_of(net):
        while net in aliases:
            net = aliases[net]
        return driver.get(net)

    # Back from the port, through buffers and inverters, to its register
    name = source_of(port)
    while name is not None and re.match(r"(BUF|INV|HB)", instances[name][0]):
        name = source_of(instances[name][1]["A"])
    if name is None or "D" not in instances[name][1]:
        sys.exit(f"{source}: {port} does not come from a register")
    register = name

    # First gate with a swap in the cone of the register's data pin
    used = {cell for cell, _, _ in instances.values()}
    queue = deque([instances[register][1]["D"]])
    seen = set()
    chosen = None
    while queue:
        name = source_of(queue.popleft())
        if name is None or name in seen:
            continue
        seen.add(name)
        cell, pins, _ = instances[name]
        if "D" in pins or "CLK" in pins:
            continue
        swap = SWAPS.get(family(cell))
        if swap:
            vt = cell.rsplit("_", 1)[-1]
            options = sorted(c for c in used if family(c) == swap and c.endswith("_" + vt))
            if options:
                chosen = (name, cell, options[0])
                break
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                queue.append(net)
    if chosen is None:
        sys.exit(f"{source}: no gate to change before {register}")

    # Cell type of the chosen instance only
    name, old, new = chosen
    start = instances[name][2]
    text = text[:start] + new + text[start + len(old):]
    open(target, "w").write(text)
    register = register.lstrip("\\").strip()
    open(record, "w").write(register + "\n")
    print(f"equiv_final_mutate: {name} changed from {old} to {new}, before register {register} and port {port}")


if __name__ == "__main__":
    main()
