#!/usr/bin/env python3
# =============================================================================
# scan_plain_flop.py
# Planted fault: one scan flop is put back to a plain flop
# =============================================================================

# The middle scan flop of the netlist, in file order, becomes a DFFHQNx1 of
# the same flavour with its D, CLK and QN nets, as a flop added without scan
# would be. Its chain is cut where the SI pin was.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

flops = list(re.finditer(r"^ SDF[HL]x\w+_ASAP7_75t_(\w+) (\\\S+ |\S+) \((.*?)\);", text, re.M | re.S))
if not flops:
    sys.exit(f"scan_plain_flop: no scan flop in {source}")
flop = flops[len(flops) // 2]
pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", flop.group(3)))
if not all(pin in pins for pin in ("CLK", "D", "QN")):
    sys.exit(f"scan_plain_flop: {flop.group(2)} lacks CLK, D or QN")

plain = (f" DFFHQNx1_ASAP7_75t_{flop.group(1)} {flop.group(2)} (.CLK({pins['CLK']}),\n"
         f"    .D({pins['D']}),\n    .QN({pins['QN']}));")
with open(target, "w") as handle:
    handle.write(text[:flop.start()] + plain + text[flop.end():])
print(f"scan_plain_flop: {flop.group(2).strip()} is now DFFHQNx1_ASAP7_75t_{flop.group(1)}")
