#!/usr/bin/env python3
# ==============================================================================
# equiv_final.py
# Netlist copy without the scan outputs, for equivalence
# ==============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header, separator, body = text.partition(");")
if not separator:
    sys.exit(f"{source}: no port list")
ports = re.sub(r",\s*scan_out\b", "", header)
ports = re.sub(r"\bscan_out\s*,\s*", "", ports)
if ports == header:
    sys.exit(f"{source}: scan_out is not in the port list")
body, count = re.subn(r"\boutput\s+\[15:0\]\s+scan_out\s*;", "wire [15:0] scan_out;", body, count=1)
if count != 1:
    sys.exit(f"{source}: no declaration of scan_out")
open(target, "w").write(ports + separator + body)
