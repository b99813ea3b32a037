#!/usr/bin/env python3
"""Apply a connection list (connect INSTANCE PIN NET) to a flat Verilog netlist.

Used for the equivalence bad case, where a list is tried on the netlist alone
without a layout.
"""

import argparse
import re
import sys


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("connections")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    changes = []
    with open(args.connections) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or fields[0] != "connect":
                sys.exit(f"apply_connections: cannot read '{line.strip()}'")
            changes.append(fields[1:])

    declared = set(re.findall(r"^\s*wire\s+(\S+?)\s*;", text, re.M))
    new_wires = []
    for instance, pin, net in changes:
        pattern = re.compile(r"(\s" + re.escape(verilog_name(instance)) + r"\s*\()(.*?)(\);)", re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"apply_connections: no instance {instance}")
        body = match.group(2)
        connection = f".{pin}({verilog_name(net)})"
        if re.search(r"\." + pin + r"\(", body):
            body = re.sub(r"\." + pin + r"\([^()]*\)", connection.replace("\\", "\\\\"), body, count=1)
        else:
            body = body.rstrip() + f",\n    {connection}"
        text = text[:match.start(2)] + body + text[match.end(2):]
        wire = verilog_name(net).strip()
        if wire not in declared and net not in declared:
            declared.add(wire)
            new_wires.append(verilog_name(net))
    if new_wires:
        first_wire = re.search(r"^\s*wire\s", text, re.M)
        if not first_wire:
            sys.exit("apply_connections: no wire declarations")
        declarations = "".join(f" wire {wire};\n" for wire in new_wires)
        text = text[:first_wire.start()] + "\n" + declarations + text[first_wire.start() + 1:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"apply_connections: {len(changes)} connections, {len(new_wires)} new wires, written to {args.output}")


if __name__ == "__main__":
    main()
