#!/usr/bin/env python3
# Hand-written bad input for the scan shift check. It edits a netlist written from the
# database so that one scan flop feeds its scan input from the flop two places up the chain.
# The flop in between drops out of the chain, which then shifts one bit short.
import re
import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

flops = {}
for match in re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
    pins = {pin.group(1): (pin.group(2), match.start(2) + pin.start(2))
            for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", match.group(2))}
    flops[match.group(1)] = pins
driver = {pins["QN"][0].strip(): name for name, pins in flops.items()}

for name in sorted(flops):
    middle = driver.get(flops[name]["SI"][0].strip())
    first = driver.get(flops[middle]["SI"][0].strip()) if middle else None
    if first:
        net, offset = flops[name]["SI"]
        text = text[:offset] + flops[first]["QN"][0] + text[offset + len(net):]
        break
else:
    sys.exit("scan_skip_flop: no three flops in a row found")

with open(path, "w") as handle:
    handle.write(text)
print(f"scan_skip_flop: {name} now shifts from {first}, {middle} is out of its chain")
