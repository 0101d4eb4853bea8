#!/usr/bin/env python3
# =============================================================================
# scan_sync_end.py
# Planted fault: a synchronizer first stage ends its chain
# =============================================================================

# The first meta_q flop of the netlist is taken out of its chain and put back
# between the chain's last flop and the buffer that drives scan_out. Every
# chain keeps its length, so only the check on chain ends can see the fault.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

instances = {}
serial_loads = {}
buffer_loads = {}
for match in re.finditer(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);", text, re.M | re.S):
    cell, name = match.group(1), match.group(2).strip()
    pins = {}
    for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", match.group(3)):
        pins[pin.group(1)] = (pin.group(2).strip(), match.start(3) + pin.start(2), match.start(3) + pin.end(2))
    instances[name] = (cell, pins)
    if re.match(r"SDF[HL]x", cell) and "SI" in pins:
        serial_loads.setdefault(pins["SI"][0], []).append(name)
    if re.match(r"(BUF|HB)\w*_ASAP7", cell) and "A" in pins and "Y" in pins:
        buffer_loads.setdefault(pins["A"][0], []).append(name)


def follow(net):
    # Scan flops and the scan_out driver reached from a net through buffers
    flops, port_drivers, stack, seen = [], [], [net], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        flops += serial_loads.get(net, [])
        for buffer in buffer_loads.get(net, []):
            output = instances[buffer][1]["Y"][0]
            if re.fullmatch(r"scan_out\[\d+\]", output):
                port_drivers.append(buffer)
            stack.append(output)
    return flops, port_drivers


stage = next((name for name, (cell, _) in instances.items()
              if re.match(r"SDF[HL]x", cell) and "meta_q" in name), None)
if stage is None:
    sys.exit(f"scan_sync_end: no synchronizer first stage in {source}")
stage_pins = instances[stage][1]
following, _ = follow(stage_pins["QN"][0])
if len(following) != 1:
    sys.exit(f"scan_sync_end: {stage} is followed by {len(following)} scan flops")

# Walk to the end of the chain
last = following[0]
for _ in range(100000):
    flops, port_drivers = follow(instances[last][1]["QN"][0])
    if flops:
        last = flops[0]
        continue
    break
if len(port_drivers) != 1:
    sys.exit(f"scan_sync_end: chain after {last} has {len(port_drivers)} scan_out drivers")
driver_input = instances[port_drivers[0]][1]["A"]

edits = [
    (instances[following[0]][1]["SI"], stage_pins["SI"][0]),
    (stage_pins["SI"], driver_input[0]),
    (driver_input, stage_pins["QN"][0]),
]
for (_, start, end), net in sorted(edits, key=lambda edit: -edit[0][1]):
    text = text[:start] + net + " " + text[end:]
with open(target, "w") as handle:
    handle.write(text)
print(f"scan_sync_end: {stage} moved after {last}, before {port_drivers[0]}")
