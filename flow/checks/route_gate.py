#!/usr/bin/env python3
# ==============================================================================
# route_gate.py
# Router DRC count and unlisted negative slack
# ==============================================================================

import argparse
import re
import sys


def pending_keys(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()
    failures = 0

    # Router DRC markers
    with open(args.drc) as handle:
        markers = sum(1 for line in handle if line.startswith("violation type:"))
    if markers:
        print(f"FAIL drc        {markers} router violations in {args.drc}")
        failures += 1
    else:
        print("ok   drc        no router violation")

    # Slack table: clock, corner, setup WNS, TNS, failing, hold WNS, TNS, failing
    listed = [key for key in pending_keys(args.pending) if key.startswith("orizaba_vmf:slack")]
    rows = 0
    with open(args.timing) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("clock"):
        print(f"FAIL slack      no slack table at the top of {args.timing}")
        return 1
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 8 or not re.match(r"clk_", fields[0]):
            break
        rows += 1
        clock, corner = fields[0], fields[1]
        setup, hold = float(fields[2]), float(fields[5])
        for kind, slack in (("setup", setup), ("hold", hold)):
            if slack < 0 and not listed:
                print(f"FAIL slack      {kind} {clock} {corner} {slack} ps, not in signoff/pending")
                failures += 1
            elif slack < 0:
                print(f"OPEN slack      {kind} {clock} {corner} {slack} ps, listed")
    if rows == 0:
        print(f"FAIL slack      the slack table of {args.timing} has no row")
        return 1
    print(f"ok   slack      {rows} clock and corner rows read")

    print(f"route_gate: {failures} failing")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
