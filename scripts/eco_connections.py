#!/usr/bin/env python3
"""Find the revision 2 connection list on a grade's final netlist.

The read-data flops reg_rdata[0] and reg_rdata[1] get their next values
rebuilt through spare gates:

    rdata0 = rdata0_old & !(address == 0) | read & (address == 7) & (pending | busy)
    rdata1 = rdata1_old | read & (address == 0)

The nets that already decode the address and the read strobe are found by
simulating the read-data cone, and the spares are taken from the clusters
nearest the flops.
"""

import argparse
import itertools
import math
import random
import re
import sys
from collections import defaultdict

FANOUT_LIMIT = 8
FLOP_PREFIX = "u_registers."
SIGNALS = {
    "rdata0": "u_registers.reg_rdata[0]$",
    "rdata1": "u_registers.reg_rdata[1]$",
    "pending": "u_registers.settings_pending$",
    "busy": "u_registers.settings_busy$",
    "write": "u_registers.port_write$",
    "accepted": "u_registers.accepted$",
}


def fail(message):
    sys.exit(f"eco_connections: {message}")


def read_liberty(path):
    """Cell name -> (output pin -> python expression, flop clear or preset)."""
    cells = {}
    name = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                name = match.group(1)
                cells[name] = {"functions": {}, "reset": None}
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
            if match and name:
                cells[name]["functions"].setdefault(pin, match.group(1))
                continue
            if name and re.match(r"\s*clear\s*:", line) and cells[name]["reset"] is None:
                cells[name]["reset"] = 0
            if name and re.match(r"\s*preset\s*:", line) and cells[name]["reset"] is None:
                cells[name]["reset"] = 1
    return cells


def to_python(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return re.sub(r"\b([A-Z]\w*)\b", r"pins['\1']", text)


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    instances = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, connections = match.groups()
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", connections)}
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def read_placement(path):
    places = {}
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
            if line.startswith("END COMPONENTS"):
                break
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clusters", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--without-id", action="store_true",
                        help="leave the revision ID at 1, for the equivalence bad case")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    places = read_placement(args.def_file)

    outputs = {}
    for cell in cells.values():
        for pin, function in cell["functions"].items():
            outputs.setdefault(pin, function)
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        functions = cells.get(cell, {}).get("functions", {})
        for pin, net in pins.items():
            if not net or pin in ("VDD", "VSS"):
                continue
            if pin in functions or pin.startswith(("A_DOUT", "B_DOUT")):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def flop(prefix):
        found = [name for name in instances if name.startswith(prefix)]
        if len(found) != 1:
            fail(f"{len(found)} flip-flops match {prefix}")
        return found[0]

    flops = {key: flop(prefix) for key, prefix in SIGNALS.items()}
    address = [flop(f"{FLOP_PREFIX}port_address[{bit}]$") for bit in range(8)]

    def q_net(name):
        return instances[name][1]["Q"]

    # a flop whose cell resets to the other value than the register's reset
    # holds the complement, as yosys names the reset value in the flop's name
    def stored_inverted(name):
        cell = instances[name][0]
        match = re.search(r"\$_DFFE?_P[PN]([01])", name)
        if not match:
            fail(f"no reset value in the name of {name}")
        return int(match.group(1)) != cells[cell]["reset"]

    # the read-data cone, back to flip-flops and ports
    data_nets = [instances[flops["rdata0"]][1]["D"], instances[flops["rdata1"]][1]["D"]]
    cone = []
    seen = set()
    stack = list(data_nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if not driver:
            continue
        name, pin = driver
        cell, pins = instances[name]
        if "CLK" in pins or cell.startswith("RM_"):
            continue
        cone.append(net)
        for input_pin, input_net in pins.items():
            if input_pin not in cells[cell]["functions"] and input_pin not in ("VDD", "VSS"):
                stack.append(input_net)

    # bit-parallel simulation: every address with each strobe value and
    # random values on the rest
    samples = 8
    vectors = 256 * 4 * samples
    mask = (1 << vectors) - 1
    rng = random.Random(1)
    values = {}
    for bit, name in enumerate(address):
        value = 0
        for index in range(vectors):
            if (index >> bit) & 1:
                value |= 1 << index
        values[q_net(name)] = value ^ (mask if stored_inverted(name) else 0)
    strobe_bits = {}
    for offset, key in ((8, "write"), (9, "accepted")):
        value = 0
        for index in range(vectors):
            if (index >> offset) & 1:
                value |= 1 << index
        strobe_bits[key] = value
        values[q_net(flops[key])] = value ^ (mask if stored_inverted(flops[key]) else 0)

    def evaluate(net):
        if net in values:
            return values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return mask
        driver = drivers.get(net)
        if driver is None or net not in seen or driver[0] not in instances or net not in cone:
            values[net] = rng.getrandbits(vectors)
            return values[net]
        name, pin = driver
        cell, pins_of = instances[name]
        pins = {input_pin: evaluate(input_net) for input_pin, input_net in pins_of.items()
                if input_pin not in cells[cell]["functions"] and input_pin not in ("VDD", "VSS")}
        values[net] = eval(to_python(cells[cell]["functions"][pin])) & mask
        return values[net]

    for net in cone:
        evaluate(net)

    def address_function(predicate):
        value = 0
        for index in range(vectors):
            if predicate(index & 0xFF):
                value |= 1 << index
        return value

    read = strobe_bits["accepted"] & ~strobe_bits["write"] & mask
    zero = address_function(lambda a: a == 0)
    seven = address_function(lambda a: a == 7)
    address_nets = [q_net(name) for name in address]
    candidates = [net for net in cone if net not in data_nets] + address_nets

    def fanout(net):
        return len(loads.get(net, []))

    def find(function, label):
        found = [net for net in candidates if values.get(net) == function]
        found.sort(key=lambda net: (fanout(net), net))
        return found[0] if found else None

    existing = {
        "read": find(read, "read"),
        "read_n": find(~read & mask, "read_n"),
        "zero": find(zero, "zero"),
        "zero_n": find(~zero & mask, "zero_n"),
    }

    # the address-7 decode as an and of four nets (a net may repeat), fewest
    # address flop pins first, since those drive most pins already
    pure = []
    for net in candidates:
        value = values[net]
        if all(((value >> index) & 1) == ((value >> (index & 0xFF)) & 1) for index in range(256, vectors)):
            pure.append(net)
    best = None
    for size in (2, 3, 4):
        for combination in itertools.combinations(sorted(set(pure)), size):
            product = mask
            for net in combination:
                product &= values[net]
            if product != seven:
                continue
            flop_pins = sum(net in address_nets for net in combination)
            key = (flop_pins, size, sum(fanout(net) for net in combination), combination)
            if best is None or key < best:
                best = key
        if best:
            break
    if best is None:
        fail("no existing nets make the address-7 decode")
    seven_terms = list(best[3])
    while len(seven_terms) < 4:
        seven_terms.append(seven_terms[-1])

    # spares in the clusters nearest the two flip-flops
    flop_places = [places[flops["rdata0"]], places[flops["rdata1"]]]
    centre = (sum(x for x, _ in flop_places) / 2, sum(y for _, y in flop_places) / 2)
    clusters = []
    with open(args.clusters) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3:
                clusters.append((math.dist(centre, (float(fields[1]), float(fields[2]))), fields[0]))
    clusters.sort()
    free = []
    for distance, cluster in clusters[:5]:
        for name, (cell, pins) in sorted(instances.items()):
            match = re.match(rf"spare_{re.escape(cluster)}_(\w+?)_(\d+)$", name)
            if match and cell != "sg13g2_tielo" and "CLK" not in pins:
                free.append((distance, cluster, name, cell))

    lines = []
    used = []
    gates = []

    def take(kind):
        for entry in free:
            if entry[3] in kind and entry[2] not in used:
                used.append(entry[2])
                return entry
        fail(f"no spare {kind} left near the flip-flops")

    def gate(kind, output, comment, **inputs):
        entry = take(kind)
        gates.append((entry, output, comment, inputs))
        return output

    def polarity_net(key, want_true, new_name):
        net = existing[key if want_true else key + "_n"]
        if net:
            return net
        other = existing[key + "_n" if want_true else key]
        if not other:
            fail(f"neither polarity of {key} exists")
        return gate(("sg13g2_inv_1",), new_name, f"{'' if want_true else 'not '}{key}", A=other)

    pending_q = q_net(flops["pending"])
    busy_q = q_net(flops["busy"])
    # pending or busy as a nand of their complements
    pending_n = pending_q if stored_inverted(flops["pending"]) else \
        gate(("sg13g2_inv_1",), "eco_settings_pending_n", "not settings_pending", A=pending_q)
    busy_n = busy_q if stored_inverted(flops["busy"]) else \
        gate(("sg13g2_inv_1",), "eco_settings_busy_n", "not settings_busy", A=busy_q)
    read_n = polarity_net("read", False, "eco_read_n")
    zero_n = polarity_net("zero", False, "eco_address_zero_n")
    if not args.without_id:
        read_true = polarity_net("read", True, "eco_read")
        zero_true = polarity_net("zero", True, "eco_address_zero")

    low_n = gate(("sg13g2_nand2_1", "sg13g2_nand2_2"), "eco_status_address_low_n", "status address, first half",
                 A=seven_terms[0], B=seven_terms[1])
    high_n = gate(("sg13g2_nand2_1", "sg13g2_nand2_2"), "eco_status_address_high_n", "status address, second half",
                  A=seven_terms[2], B=seven_terms[3])
    status_address = gate(("sg13g2_nor2_1", "sg13g2_nor2_2"), "eco_status_address", "address 0x07",
                          A=low_n, B=high_n)
    busy = gate(("sg13g2_nand2_1", "sg13g2_nand2_2"), "eco_settings_busy", "settings pending or busy",
                A=pending_n, B=busy_n)
    status_n = gate(("sg13g2_nand2_1", "sg13g2_nand2_2"), "eco_status_n", "not STATUS bit at 0x07",
                    A=status_address, B=busy)
    status_read = gate(("sg13g2_nor2_1", "sg13g2_nor2_2"), "eco_status_read", "read of a set STATUS bit",
                       A=read_n, B=status_n)
    next0_n = gate(("sg13g2_a21oi_1",), "eco_rdata_0_next_n", "not the new bit 0",
                   A1=data_nets[0], A2=data_nets[0] if args.without_id else zero_n, B1=status_read)
    next0 = gate(("sg13g2_inv_1", "sg13g2_inv_4"), "eco_rdata_0_next", "bit 0: ID 2 and STATUS", A=next0_n)
    if not args.without_id:
        next1_n = gate(("sg13g2_a21oi_1",), "eco_rdata_1_next_n", "not the new bit 1",
                       A1=read_true, A2=zero_true, B1=data_nets[1])
        next1 = gate(("sg13g2_inv_1", "sg13g2_inv_4"), "eco_rdata_1_next", "bit 1: ID 2", A=next1_n)

    # fanout of every tapped net within the library's limit
    added = defaultdict(int)
    for entry, output, comment, inputs in gates:
        for net in inputs.values():
            added[net] += 1
    for net, count in added.items():
        total = fanout(net) + count - (1 if net in data_nets else 0)
        if net in drivers and total > FANOUT_LIMIT:
            fail(f"{net} would drive {total} pins, over {FANOUT_LIMIT}")

    names = {existing[key]: key for key in existing if existing[key]}
    for index, net in enumerate(seven_terms):
        names.setdefault(net, f"address-7 term {index}")
    lines.append(f"# revision 2 connection list of {args.grade}, written by scripts/eco_connections.py"
                 + (" without the ID change, a bad case" if args.without_id else ""))
    lines.append("# from the grade's release 1.3 netlist; do not edit, rerun make eco-connections")
    lines.append("# existing nets used:")
    for key in ("read", "read_n", "zero", "zero_n"):
        net = existing[key]
        lines.append(f"#   {key:8s} {net if net else '(none, made by a spare)'}"
                     + (f" (fanout {fanout(net)})" if net else ""))
    lines.append(f"#   address 7 = {' & '.join(sorted(set(best[3])))}")
    lines.append(f"#   settings_pending Q {pending_q} ({'inverted' if stored_inverted(flops['pending']) else 'true'}),"
                 f" settings_busy Q {busy_q} ({'inverted' if stored_inverted(flops['busy']) else 'true'})")
    for entry, output, comment, inputs in gates:
        distance, cluster, name, cell = entry
        lines.append(f"# {comment}: {cell} in cluster {cluster}")
        for pin, net in inputs.items():
            lines.append(f"connect {name} {pin} {net}")
        pin = "Y"
        lines.append(f"connect {name} {pin} {output}")
    lines.append("# the read-data flip-flops take the new values")
    lines.append(f"connect {flops['rdata0']} D {next0}")
    if not args.without_id:
        lines.append(f"connect {flops['rdata1']} D {next1}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_connections: {len(gates)} spare gates in {len({entry[1] for entry, *_ in gates})} clusters, "
          f"written to {args.output}")


if __name__ == "__main__":
    main()
