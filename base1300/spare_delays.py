#!/usr/bin/env python3
# ==============================================================================
# spare_delays.py
# Delays of the spare masters at SS from Liberty
# ==============================================================================

import argparse
import gzip
import re
import sys

# master, pin the delay is taken to, load in fF
SPARES = [
    ("SDFHx1_ASAP7_75t_L",  "QN",  2.88),
    ("ICGx1_ASAP7_75t_R",   "GCLK", 11.52),
    ("BUFx6f_ASAP7_75t_L",  "Y",   11.52),
    ("XOR2x2_ASAP7_75t_L",  "Y",   2.88),
    ("XNOR2x2_ASAP7_75t_L", "Y",   2.88),
    ("AOI22x1_ASAP7_75t_L", "Y",   2.88),
    ("OAI22x1_ASAP7_75t_L", "Y",   2.88),
    ("AO22x1_ASAP7_75t_L",  "Y",   2.88),
    ("NAND2x1_ASAP7_75t_L", "Y",   2.88),
    ("NOR2x1_ASAP7_75t_L",  "Y",   2.88),
    ("INVx2_ASAP7_75t_L",   "Y",   2.88),
    ("INVx1_ASAP7_75t_L",   "Y",   2.88),
]
SLEW_PS = 20.0


def open_liberty(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def cell_text(paths, name):
    start = re.compile(r"^\s*cell\s*\(\s*%s\s*\)" % re.escape(name))
    for path in paths:
        with open_liberty(path) as liberty:
            lines = []
            depth = 0
            inside = False
            for line in liberty:
                if not inside and start.match(line):
                    inside = True
                if inside:
                    lines.append(line)
                    depth += line.count("{") - line.count("}")
                    if depth == 0 and len(lines) > 1:
                        return "".join(lines)
    raise SystemExit("spare_delays: no cell %s in the libraries" % name)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def worst_delay(text, pin, load):
    """Largest cell_rise or cell_fall to the pin at SLEW_PS and the load."""
    pin_at = re.search(r"\bpin\s*\(\s*%s\s*\)" % re.escape(pin), text)
    if not pin_at:
        raise SystemExit("spare_delays: no pin %s" % pin)
    worst = None
    for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", text[pin_at.start():], re.S):
        body = table.group(1)
        index_1 = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body).group(1))
        index_2 = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body).group(1))
        values = numbers(re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
        if SLEW_PS not in index_1 or load not in index_2:
            raise SystemExit("spare_delays: %s is not an index point" % ((SLEW_PS, load),))
        value = values[index_1.index(SLEW_PS) * len(index_2) + index_2.index(load)]
        worst = value if worst is None else max(worst, value)
    if worst is None:
        raise SystemExit("spare_delays: no delay table to pin %s" % pin)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Delays of the spare masters at SS")
    parser.add_argument("liberty", nargs="+", help="SS Liberty files, every Vt")
    args = parser.parse_args()

    print("%-22s %-5s %8s %9s %10s" % ("master", "pin", "load_ff", "delay_ps", "of_769_ps"))
    for master, pin, load in SPARES:
        delay = worst_delay(cell_text(args.liberty, master), pin, load)
        print("%-22s %-5s %8.2f %9.1f %9.1f%%" % (master, pin, load, delay, 100.0 * delay / 769.0))
    return 0


if __name__ == "__main__":
    sys.exit(main())
