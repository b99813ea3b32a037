#!/usr/bin/env python3
"""Tables of a metal-only change for its run record.

The spare cells that the connection list uses, with their places in the
change's final DEF and the farthest pin they reach through their nets, and
the nets that the change made, cut and tapped, with their pins and routed
wire length in the release DEF and in the change's DEF. Written as
reStructuredText simple tables. Exit 1 when the connection list names an
instance, net or pin that the change's DEF does not hold.
"""

import argparse
import re
import sys
import textwrap

KIND_ORDER = {"new": 0, "cut": 1, "tapped": 2}


def plain(name):
    return name.replace("\\", "")


def fail(message):
    sys.exit(f"eco_spares: {message}")


def read_connections(path):
    """(instance, pin, net, function, kind, cluster) for each connect line."""
    connections = []
    comment = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            match = re.match(r"#\s*(.+):\s+(\S+) in cluster (\S+)$", text)
            if match:
                comment = match.groups()
                continue
            if text.startswith("#"):
                comment = None
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if words[0] != "connect" or len(words) != 4:
                fail(f"{path}:{number}: not a connect line: {text}")
            function, kind, cluster = comment if comment else (None, None, None)
            connections.append((words[1], words[2], words[3], function, kind, cluster, number))
    if not connections:
        fail(f"{path} has no connect line")
    return connections


def read_clusters(path):
    clusters = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3:
                clusters[words[0]] = (float(words[1]), float(words[2]))
    return clusters


def read_lef(paths):
    """Master -> (width, height, {pin: (x, y) centre})."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        boxes = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = [0.0, 0.0, {}]
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    masters[master][0] = float(words[1])
                    masters[master][1] = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    boxes = []
                elif words[0] == "RECT" and pin is not None:
                    numbers = [float(word) for word in words[1:] if word != ";"]
                    boxes.append(numbers[-4:])
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    if boxes:
                        masters[master][2][pin] = (
                            (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2,
                        )
                    pin = None
                elif words[0] == "END" and len(words) == 2 and words[1] == master:
                    master = None
    return masters


def statements(handle, end):
    """Each DEF statement of a section as one string, up to its END line."""
    parts = []
    for line in handle:
        text = line.strip()
        if text == end:
            return
        if not parts and not text.startswith("- "):
            continue
        parts.append(text)
        if text.endswith(";"):
            yield " ".join(parts)
            parts = []


def routed_length(routing):
    """Length of the wire segments of a net's routing, in DEF units."""
    length = 0
    for path in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b|\+ COVER\b|\+ NOSHIELD\b", routing)[1:]:
        previous = None
        skip_next = False
        for token in re.findall(r"\([^)]*\)|\S+", path):
            if token in ("RECT", "VIRTUAL"):
                skip_next = True
                previous = None if token == "VIRTUAL" else previous
                continue
            if not token.startswith("("):
                continue
            if skip_next:
                skip_next = False
                continue
            values = token[1:-1].split()
            if len(values) < 2:
                continue
            x = previous[0] if values[0] == "*" and previous else int(values[0])
            y = previous[1] if values[1] == "*" and previous else int(values[1])
            if previous is not None:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    return length


def read_def(path, wanted):
    """Units, components, pins and the wanted nets' connections and wire length."""
    units = None
    components = {}
    pins = {}
    nets = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                for text in statements(handle, "END COMPONENTS"):
                    match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if match:
                        name, master, x, y, orientation = match.groups()
                        components[plain(name)] = (master, int(x), int(y), orientation)
            elif words[0] == "PINS":
                for text in statements(handle, "END PINS"):
                    match = re.match(r"- (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                    if match:
                        pins[plain(match.group(1))] = (int(match.group(2)), int(match.group(3)))
            elif words[0] == "NETS":
                for text in statements(handle, "END NETS"):
                    name = plain(text.split()[1])
                    if name not in wanted:
                        continue
                    head, _, rest = text.partition("+")
                    terminals = [tuple(plain(word) for word in pair.split())
                                 for pair in re.findall(r"\(\s*(\S+\s+\S+)\s*\)", head)]
                    nets[name] = (terminals, routed_length("+" + rest))
                break
    if units is None:
        fail(f"{path} gives no DEF units")
    return units, components, pins, nets


def pin_place(terminal, components, pins, masters, units):
    """A pin's centre in microns."""
    owner, pin = terminal
    if owner == "PIN":
        if pin not in pins:
            fail(f"no placed top pin {pin}")
        x, y = pins[pin]
        return x / units, y / units
    master, x, y, orientation = components[owner]
    if master not in masters or pin not in masters[master][2]:
        fail(f"no LEF pin {pin} of {master}")
    width, height, centres = masters[master]
    px, py = centres[pin]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
        px, py = py, px
        orientation = {"E": "FS", "W": "FN", "FE": "N", "FW": "S"}[orientation]
    if orientation in ("S", "FN"):
        px = width - px
    if orientation in ("S", "FS"):
        py = height - py
    return x / units + px, y / units + py


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--connections", required=True)
    parser.add_argument("--def", dest="eco_def", required=True)
    parser.add_argument("--release-def", required=True)
    parser.add_argument("--clusters", required=True)
    parser.add_argument("--nets", required=True, help="the change's eco_nets.txt: kind and name a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    connections = read_connections(args.connections)
    clusters = read_clusters(args.clusters)
    masters = read_lef(args.lef)
    kinds = {}
    with open(args.nets) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                kinds[plain(words[1])] = words[0]
    wanted = set(kinds) | {net for _, _, net, *_ in connections}
    units, components, pins, nets = read_def(args.eco_def, wanted)
    release_units, _, _, release_nets = read_def(args.release_def, wanted)

    # every connect line as the change's DEF holds it
    for instance, pin, net, _, _, _, number in connections:
        where = f"{args.connections}:{number}"
        if instance not in components:
            fail(f"{where}: no instance {instance} in {args.eco_def}")
        if net not in nets:
            fail(f"{where}: no net {net} in {args.eco_def}")
        if (instance, pin) not in nets[net][0]:
            fail(f"{where}: {instance} {pin} is not on {net} in {args.eco_def}")
        if net not in kinds:
            fail(f"{where}: {net} is not among the change's nets in {args.nets}")
    for net in kinds:
        if net not in nets:
            fail(f"no net {net} of {args.nets} in {args.eco_def}")

    # spares, in the order of the list
    spares = []
    for instance, _, _, function, kind, cluster, number in connections:
        if not instance.startswith("spare_") or instance in [row[0] for row in spares]:
            continue
        named = [name for name in clusters if instance.startswith(f"spare_{name}_")]
        if not named:
            fail(f"{instance} is in no cluster of {args.clusters}")
        own_cluster = max(named, key=len)
        master, x, y, _ = components[instance]
        if kind is not None and (kind != master or cluster != own_cluster):
            fail(f"{args.connections}:{number}: comment names {kind} in {cluster}, the DEF has {master} in {own_cluster}")
        farthest = (-1.0, "")
        for net_name, (terminals, _) in nets.items():
            own = [terminal for terminal in terminals if terminal[0] == instance]
            for terminal in own:
                sx, sy = pin_place(terminal, components, pins, masters, units)
                for other in terminals:
                    if other[0] == instance:
                        continue
                    ox, oy = pin_place(other, components, pins, masters, units)
                    distance = abs(ox - sx) + abs(oy - sy)
                    if distance > farthest[0]:
                        farthest = (distance, f"{other[0]}/{other[1]}")
        spares.append((instance, master, function or "", own_cluster, f"{x / units:,.2f}", f"{y / units:,.2f}",
                       farthest[1], f"{farthest[0]:,.1f}"))

    # nets made, cut and tapped
    net_rows = []
    added = 0.0
    for name in sorted(kinds, key=lambda net: (KIND_ORDER.get(kinds[net], 3), net)):
        terminals, length = nets[name]
        after = length / units
        if name in release_nets:
            old_terminals, old_length = release_nets[name]
            before = old_length / release_units
            old_pins = str(len(old_terminals))
            old_wire = f"{before:,.1f}"
        else:
            before = 0.0
            old_pins = "-"
            old_wire = "-"
        added += after - before
        net_rows.append((f"``{name}``", kinds[name], old_pins, len(terminals), old_wire, f"{after:,.1f}"))

    used_clusters = sorted({row[3] for row in spares})
    counts = {kind: sum(1 for net in kinds if kinds[net] == kind) for kind in KIND_ORDER}
    text = [
        textwrap.fill(f"Spare cells that revision 2 uses on {args.grade}: {len(spares)} in "
        f"{len(used_clusters)} clusters ({', '.join(used_clusters)}), placed as in the change's final DEF. "
        "The distance is the Manhattan distance from a pin of the spare to the farthest pin on the same net, "
        "pin centre to pin centre.", 79),
        "",
        rst_table(("Spare", "Cell", "Function", "Cluster", "x (um)", "y (um)", "Farthest pin", "Distance (um)"),
                  [(f"``{row[0]}``",) + row[1:6] + (f"``{row[6]}``",) + row[7:] for row in spares]),
        "",
        textwrap.fill(f"Nets of the change on {args.grade}: {counts['new']} new, {counts['cut']} cut and {counts['tapped']} "
        "tapped, with their pins and routed wire length in the release DEF and in the change's final DEF. "
        f"The change adds {added:,.1f} um of routed wire on these nets.", 79),
        "",
        rst_table(("Net", "Kind", "Pins before", "Pins after", "Wire before (um)", "Wire after (um)"), net_rows),
        "",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(text))


if __name__ == "__main__":
    main()
