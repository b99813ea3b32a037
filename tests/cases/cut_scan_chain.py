#!/usr/bin/env python3
"""Copy a scan-stitched netlist with one chain cut halfway: that flop's scan input is tied low."""
import re
import sys

netlist, output = sys.argv[1], sys.argv[2]
chain = int(sys.argv[3]) if len(sys.argv) > 3 else 3

text = open(netlist).read()
instance_pattern = re.compile(r'^ (\w+) (\\\S+|\w+) +\((.*?)\);', re.S | re.M)
pin_pattern = re.compile(r'\.(\w+)\(([^()]*)\)')

# pins of every instance, and the loads of every net
instances = {}
loads = {}
for match in instance_pattern.finditer(text):
    cell, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
    instances[name] = (cell, pins, match.span())
    for pin, net in pins.items():
        loads.setdefault(net, []).append((name, pin))


def next_flop(net):
    """The flop whose scan input a net reaches, through buffers and inverters."""
    for name, pin in loads.get(net, []):
        cell, pins, _ = instances[name]
        if pin == 'SCD':
            return name
        if re.match(r'sg13g2_(buf|inv)_', cell) and pin == 'A':
            found = next_flop(pins.get('X', pins.get('Y')))
            if found:
                return found
    return None


order = []
flop = next_flop(f'scan_in[{chain}]')
while flop and len(order) <= len(instances):
    order.append(flop)
    flop = next_flop(instances[flop][1]['Q'])
if len(order) < 2:
    sys.exit(f'chain {chain} not found in {netlist}')

victim = order[len(order) // 2]
start, end = instances[victim][2]
block = text[start:end]
cut = re.sub(r'\.SCD\([^()]*\)', ".SCD(1'b0)", block, count=1)
with open(output, 'w') as handle:
    handle.write(text[:start] + cut + text[end:])
print(f'chain {chain}: {len(order)} flops, scan input of flop {len(order) // 2} ({victim}) tied low')
