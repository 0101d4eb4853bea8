#!/usr/bin/env python3
# =============================================================================
# scan_chain_break.py
# Planted fault: one scan flop loses its chain link
# =============================================================================

# The middle scan flop of the netlist, in file order, has its SI moved onto
# its own D net. The chain is cut there, and the flops upstream of the cut
# reach no scan output.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

flops = list(re.finditer(r"^ SDF[HL]x\w+ (\\\S+ |\S+) \((.*?)\);", text, re.M | re.S))
if not flops:
    sys.exit(f"scan_chain_break: no scan flop in {source}")
flop = flops[len(flops) // 2]
pins = flop.group(2)
data = re.search(r"\.D\(([^()]*)\)", pins)
serial = re.search(r"\.SI\(([^()]*)\)", pins)
if not data or not serial:
    sys.exit(f"scan_chain_break: {flop.group(1)} has no D or SI connection")

start = flop.start(2) + serial.start(1)
end = flop.start(2) + serial.end(1)
with open(target, "w") as handle:
    handle.write(text[:start] + data.group(1) + text[end:])
print(f"scan_chain_break: {flop.group(1).strip()} SI moved from {serial.group(1).strip()} to {data.group(1).strip()}")
