#!/usr/bin/env python3
# ==============================================================================
# break_chains.py
# Writes a netlist copy with three scan faults
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "..",
                                "flow", "checks"))
import scan_chains  # noqa: E402

BROKEN_CHAIN = 5
CROSSING_CHAIN = 14
CROSSED_INTO = 2
FALLING_CHAIN = 15
INVERTER = "INVx1_ASAP7_75t_R"


def instance_span(text, name):
    """Start and end of the statement that instantiates NAME."""
    match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if not match:
        raise SystemExit("break_chains: no instance %s" % name)
    end = text.index(";", match.end())
    return match.start(), end + 1


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(r"\.%s\([^()]*\)" % pin, lambda match: ".%s(%s)" % (pin, net), text[start:end])
    if count != 1:
        raise SystemExit("break_chains: %s has %d %s pins" % (name, count, pin))
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Writes a netlist copy with scan faults.")
    parser.add_argument("netlist")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    netlist = scan_chains.Netlist(arguments.netlist, scan_chains.read_lef_pins(arguments.lef))
    tracer = scan_chains.Tracer(netlist)
    chains = {index: tracer.chain(index)[0] for index in (BROKEN_CHAIN, CROSSING_CHAIN, CROSSED_INTO, FALLING_CHAIN)}
    text = netlist.text

    # Chain 5 stops at a tied scan input halfway along.
    broken = chains[BROKEN_CHAIN][len(chains[BROKEN_CHAIN]) // 2]
    text = reconnect(text, broken, "SI", "1'b0")

    # Chain 14 takes its tenth bit from the middle of chain 2, in clk_core.
    crossing = chains[CROSSING_CHAIN][9]
    source = chains[CROSSED_INTO][len(chains[CROSSED_INTO]) // 2]
    text = reconnect(text, crossing, "SI", netlist.pins[source]["QN"])

    # One flop in the middle of chain 15 is clocked through an inverter.
    falling = chains[FALLING_CHAIN][len(chains[FALLING_CHAIN]) // 2]
    clock = netlist.pins[falling]["CLK"]
    text = reconnect(text, falling, "CLK", "selftest_falling_clock")
    text = re.sub(r"^ wire ", lambda match: " wire selftest_falling_clock;\n wire ", text, count=1, flags=re.M)
    inverter = " %s selftest_clock_inverter (.A(%s),\n    .Y(selftest_falling_clock));\n" % (INVERTER, clock)
    text = re.sub(r"^endmodule", lambda match: inverter + "endmodule", text, count=1, flags=re.M)

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print("break_chains: chain %d tied at %s, chain %d crosses at %s, chain %d falls at %s" % (
        BROKEN_CHAIN, scan_chains.plain(broken), CROSSING_CHAIN, scan_chains.plain(crossing),
        FALLING_CHAIN, scan_chains.plain(falling)))


if __name__ == "__main__":
    main()
