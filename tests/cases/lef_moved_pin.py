#!/usr/bin/env python3
"""Copy an abstract LEF with one signal pin moved along its edge by one 0.48 um track."""
import re
import sys
from decimal import Decimal

source, output = sys.argv[1], sys.argv[2]
pin = sys.argv[3] if len(sys.argv) > 3 else 'raw_data[0]'
TRACK = Decimal('0.48')

text = open(source).read()
height = Decimal(re.search(r'^\s*SIZE\s+\S+\s+BY\s+(\S+)', text, re.M).group(1))
lines = text.splitlines(keepends=True)
start = lines.index(f'  PIN {pin}\n')
end = lines.index(f'  END {pin}\n', start)

moved = 0
for index in range(start, end):
    match = re.match(r'(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)', lines[index], re.S)
    if not match:
        continue
    x1, y1, x2, y2 = map(Decimal, match.group(2, 3, 4, 5))
    if y1 != 0 and y2 != height:
        sys.exit(f'{source}: pin {pin} is not on the top or bottom edge')
    lines[index] = f'{match.group(1)}{x1 + TRACK} {y1} {x2 + TRACK} {y2}{match.group(6)}'
    moved += 1

if moved == 0:
    sys.exit(f'{source}: pin {pin} has no RECT')
open(output, 'w').writelines(lines)
print(f'{source}: pin {pin} moved by {TRACK} um in x')
