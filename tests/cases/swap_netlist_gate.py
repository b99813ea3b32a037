#!/usr/bin/env python3
"""Copy a netlist with its first two-input XOR that is not a spare cell made an XNOR, whose output pin is Y."""
import re
import sys

netlist, output = sys.argv[1], sys.argv[2]
text = open(netlist).read()
pattern = re.compile(r'^( *)sg13g2_xor2_(\d+) (?!spare_)(\S+) ', re.M)
match = pattern.search(text)
if not match:
    sys.exit(f'no xor2 cell in {netlist}')
indent, strength, name = match.groups()
end = text.index(');', match.end())
pins = text[match.end():end].replace('.X(', '.Y(')
text = text[:match.start()] + f'{indent}sg13g2_xnor2_1 {name} ' + pins + text[end:]
open(output, 'w').write(text)
print(f'{name}: sg13g2_xor2_{strength} made sg13g2_xnor2_1')
