#!/usr/bin/env python3
# ==============================================================================
# use_spare.py
# Writes a base netlist copy with a spare flop misused
# ==============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "..",
                                "flow", "checks"))
import scan_chains  # noqa: E402
from break_chains import reconnect  # noqa: E402

SPARE = "spare_001_flop0"
CUT_CHAIN = 5


def main():
    parser = argparse.ArgumentParser(description="Writes a base netlist copy with a spare flop misused.")
    parser.add_argument("netlist")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    netlist = scan_chains.Netlist(arguments.netlist, scan_chains.read_lef_pins(arguments.lef))
    if SPARE not in netlist.pins:
        raise SystemExit("use_spare: no %s in %s" % (SPARE, arguments.netlist))
    tracer = scan_chains.Tracer(netlist)
    chain = tracer.chain(CUT_CHAIN)[0]
    design_flop = chain[len(chain) // 2]
    text = netlist.text

    # The spare takes a design flop's clock and data, as a change would, but
    # stays off the chains with its scan enable tied.
    text = reconnect(text, SPARE, "CLK", netlist.pins[design_flop]["CLK"])
    text = reconnect(text, SPARE, "D", netlist.pins[design_flop]["QN"])

    # A design flop in the middle of chain 5 takes its scan input from the
    # spare's tie.
    tie_net = netlist.pins[SPARE]["SI"]
    text = reconnect(text, design_flop, "SI", tie_net)

    with open(arguments.output, "w") as handle:
        handle.write(text)
    print("use_spare: %s clocked and fed from %s, chain %d cut at %s by %s" % (
        SPARE, scan_chains.plain(design_flop), CUT_CHAIN, scan_chains.plain(design_flop), tie_net))


if __name__ == "__main__":
    main()
