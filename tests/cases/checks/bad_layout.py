#!/usr/bin/env python3
# ==============================================================================
# bad_layout.py
# Writes a small layout that misses every own target
# ==============================================================================

import sys

DBU = 1000
DIE = (60000, 100000)
ROW_HEIGHT = 270
SITE_WIDTH = 54
MARGIN = 1080

CHAIN_LENGTH = 40
HOLD_BUFFERS = 10


def main(path):
    components = []
    nets = {}

    def place(name, master, x, y):
        components.append("- %s %s + PLACED ( %d %d ) N ;" % (name, master, x, y))

    def connect(net, instance, pin):
        nets.setdefault(net, []).append("( %s %s )" % (instance, pin))

    # Both macro groups sit on the clock port, far from the -60 ps they are given.
    place("ram_line", "fakeram_256x128", 2000, 10000)
    place("ram_burst", "fakeram7_64x256", 22000, 10000)
    connect("clk_core", "ram_line", "clk")
    connect("clk_core", "ram_burst", "clk")

    # One flop on the port and one behind 40 SLVT buffers, for insertion
    # delay, skew and SLVT share at once.
    row_y = 62100
    place("flop_near", "DFFHQNx1_ASAP7_75t_R", 2160, row_y)
    place("flop_far", "DFFHQNx1_ASAP7_75t_R", 4320, row_y)
    connect("clk_core", "flop_near", "CLK")

    previous = "clk_core"
    for index in range(CHAIN_LENGTH):
        name = "clock_chain%d" % index
        place(name, "BUFx2_ASAP7_75t_SL", 2160 + index * 540, row_y + ROW_HEIGHT * 4)
        connect(previous, name, "A")
        previous = "clock_net%d" % index
        connect(previous, name, "Y")
    connect(previous, "flop_far", "CLK")

    # Hold buffers between the flops, far over their share of the cell area.
    previous = "data_near"
    connect(previous, "flop_near", "QN")
    for index in range(1, HOLD_BUFFERS + 1):
        name = "hold%d" % index
        place(name, "BUFx2_ASAP7_75t_R", 2160 + index * 540, row_y + ROW_HEIGHT * 8)
        connect(previous, name, "A")
        previous = "data%d" % index
        connect(previous, name, "Y")
    connect(previous, "flop_far", "D")

    # Cells that every count leaves out
    place("tap0", "TAPCELL_ASAP7_75t_R", 1080, row_y)
    place("decap0", "DECAPx1_ASAP7_75t_R", 1080, row_y + ROW_HEIGHT * 2)

    rows = []
    y = MARGIN
    index = 0
    sites = (DIE[0] - 2 * MARGIN) // SITE_WIDTH
    while y + ROW_HEIGHT <= DIE[1] - MARGIN:
        orient = "N" if index % 2 == 0 else "FS"
        rows.append("ROW ROW_%d asap7sc7p5t %d %d %s DO %d BY 1 STEP %d 0 ;"
                    % (index, MARGIN, y, orient, sites, SITE_WIDTH))
        y += ROW_HEIGHT
        index += 1

    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN bad_layout ;",
        "UNITS DISTANCE MICRONS %d ;" % DBU,
        "DIEAREA ( 0 0 ) ( %d %d ) ;" % DIE,
    ]
    lines += rows
    lines.append("COMPONENTS %d ;" % len(components))
    lines += components
    lines.append("END COMPONENTS")
    lines += [
        "PINS 1 ;",
        "- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK",
        "  + PORT + LAYER M4 ( -24 0 ) ( 24 96 ) + PLACED ( 30000 %d ) S ;" % DIE[1],
        "END PINS",
    ]
    lines.append("NETS %d ;" % len(nets))
    for net, pins in nets.items():
        prefix = "( PIN clk_core ) " if net == "clk_core" else ""
        lines.append("- %s %s%s ;" % (net, prefix, " ".join(pins)))
    lines.append("END NETS")
    lines.append("END DESIGN")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: bad_layout.py OUTPUT.def")
    main(sys.argv[1])
