#!/usr/bin/env python3
"""Copy the RTL with the reset of the rgb_valid register removed."""
import pathlib
import re
import sys

output = pathlib.Path(sys.argv[1])
output.mkdir(parents=True, exist_ok=True)

for source in map(pathlib.Path, sys.argv[2:]):
    text = source.read_text()
    if source.name == 'aloe_output.sv':
        text, count = re.subn(r"^\s*rgb_valid\s*<=\s*1'b0;\n", '', text, flags=re.M)
        if count != 1:
            sys.exit(f'{source}: {count} resets of rgb_valid found, expected 1')
        print(f'{source}: reset of rgb_valid removed')
    (output / source.name).write_text(text)
