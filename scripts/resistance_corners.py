import argparse
import itertools
import os
import shutil
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rcx_ratios  # noqa: E402
from rcx_ratios import LAYERS, KIT_FILES, RulesError  # noqa: E402

SIDES = {"max": "slow", "min": "fast"}
SPREAD = 1e-4


def layer_ratios(kit_dir):
    rules = {corner: rcx_ratios.parse(os.path.join(kit_dir, name)) for corner, name in KIT_FILES.items()}
    for corner in ("max", "min"):
        rcx_ratios.check_tables(rules[corner], rules["nom"], corner)
    found = {}
    for level, name in enumerate(LAYERS, start=1):
        limits = rcx_ratios.layer_limits(rules["nom"], level)
        nominal = rcx_ratios.entries(rules["nom"], level, "resistance", limits, "kit nominal")
        found[name] = {"entries": len(nominal)}
        for corner in ("max", "min"):
            values = rcx_ratios.entries(rules[corner], level, "resistance", limits, corner)
            spread, _, _ = rcx_ratios.ratios(values, nominal, f"{corner} {name} resistance", True)
            if len(spread) != len(nominal):
                raise RulesError(f"kit {corner}: {name} has a resistance entry of 0 in the kit nominal")
            # one factor per layer stands for the whole table, so it must be one
            if max(spread.values()) - min(spread.values()) > SPREAD:
                raise RulesError(f"kit {corner}: {name} resistance ratios spread from "
                                 f"{min(spread.values()):.6f} to {max(spread.values()):.6f}")
            found[name][corner] = statistics.median(spread.values())
    return found


# every row's fourth column is a resistance per unit length, in the RESOVER
# tables and in the capacitance tables alike
def scaled_text(path, factors):
    with open(path) as handle:
        lines = handle.read().split("\n")
    out = []
    level = None
    inside = False
    for number, line in enumerate(lines, start=1):
        text = line.strip()
        table = rcx_ratios.TABLE.match(text)
        if table:
            level = int(table.group(1))
        if text.startswith("DIST count"):
            inside = True
        elif text == "END DIST":
            inside = False
        elif inside:
            row = rcx_ratios.ROW.match(text)
            if not row or level is None:
                raise RulesError(f"{path}:{number}: unparsed row '{text}'")
            values = list(row.groups())
            values[3] = format(float(values[3]) * factors[LAYERS[level - 1]], ".9g")
            line = " ".join(values)
        out.append(line)
    return "\n".join(out)


def check_scaled(source, derived, factors):
    for key, table in source.items():
        if key not in derived:
            raise RulesError(f"derived rules lack table 'Metal {key[0]} {key[1]}'")
        rows = derived[key]["rows"]
        if len(rows) != len(table["rows"]):
            raise RulesError(f"derived table 'Metal {key[0]} {key[1]}' has {len(rows)} rows, "
                             f"the source {len(table['rows'])}")
        factor = factors[LAYERS[key[0] - 1]]
        for before, after in zip(table["rows"], rows):
            if before[:3] != after[:3]:
                raise RulesError(f"derived table 'Metal {key[0]} {key[1]}' changes {before[:3]} to {after[:3]}")
            if abs(after[3] - before[3] * factor) > 1e-8 * abs(before[3] * factor):
                raise RulesError(f"derived table 'Metal {key[0]} {key[1]}' gives resistance {after[3]} "
                                 f"for {before[3]} times {factor}")
    if set(derived) != set(source):
        raise RulesError("derived rules hold tables that the source has not")


def write_rules(arguments):
    found = layer_ratios(arguments.kit)
    source = rcx_ratios.parse(arguments.flow)
    nominal = rcx_ratios.parse(os.path.join(arguments.kit, KIT_FILES["nom"]))
    rcx_ratios.check_tables(source, nominal, arguments.flow)
    os.makedirs(arguments.out, exist_ok=True)

    for corner in ("nom", "max", "min"):
        factors = {name: 1.0 if corner == "nom" else found[name][corner] for name in LAYERS}
        target = os.path.join(arguments.out, f"{corner}.rules")
        if corner == "nom":
            shutil.copyfile(arguments.flow, target)
        else:
            with open(target, "w") as handle:
                handle.write(scaled_text(arguments.flow, factors))
        check_scaled(source, rcx_ratios.parse(target), factors)

    # the table goes last: make takes the rules as done once it exists
    with open(os.path.join(arguments.out, "ratios.tsv"), "w") as handle:
        handle.write("layer\tentries\tmax_nom\tmin_nom\n")
        for name in LAYERS:
            handle.write(f"{name}\t{found[name]['entries']}\t{found[name]['max']:.6f}\t{found[name]['min']:.6f}\n")
    for name in LAYERS:
        print(f"{name:10} max/nom {found[name]['max']:.4f}  min/nom {found[name]['min']:.4f}")
    print(f"wrote nom.rules, max.rules and min.rules from {arguments.flow} into {arguments.out}")


# one net of a spef at a time: total, ground and coupling capacitance and the
# sum of its resistors, keyed by the net's name
def spef_nets(path):
    if not os.path.isfile(path):
        raise RulesError(f"{path}: no such file")
    names = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and len(fields) == 2 and head.startswith("*") and head[1:].isdigit():
                names[head] = fields[1]
                continue
            if head == "*D_NET":
                net = {"name": names.get(fields[1], fields[1]), "total": float(fields[2]),
                       "ground": 0.0, "coupling": 0.0, "res": 0.0, "resistors": 0, "conn": []}
                section = None
                continue
            if net is None:
                continue
            if head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                yield net
                net = None
                section = None
            elif section == "*CONN":
                net["conn"].append(" ".join(fields[:2]))
            elif section == "*CAP" and len(fields) == 3:
                net["ground"] += float(fields[2])
            elif section == "*CAP" and len(fields) == 4:
                net["coupling"] += float(fields[3])
            elif section == "*RES" and len(fields) == 4:
                net["res"] += float(fields[3])
                net["resistors"] += 1
            else:
                raise RulesError(f"{path}: unparsed line '{line.strip()}' in net {net['name']}")
    if net is not None:
        raise RulesError(f"{path}: net {net['name']} has no *END")


def check_spef(arguments):
    with open(arguments.ratios) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle][1:]
    factors = [float(row[2 if arguments.side == "max" else 3]) for row in rows]
    if len(factors) != len(LAYERS):
        raise RulesError(f"{arguments.ratios}: {len(factors)} layers, expected {len(LAYERS)}")
    low = min(factors + [1.0])
    high = max(factors + [1.0])

    baseline = spef_nets(arguments.baseline)
    scaled = spef_nets(arguments.scaled)
    count = 0
    sums = {"base": 0.0, "scaled": 0.0}
    outside = []
    unchanged = 0
    worst_deviation = 0.0
    largest = []
    for before, after in itertools.zip_longest(baseline, scaled):
        count += 1
        if before is None or after is None:
            raise RulesError(f"net {count} is in one spef only")
        if before["name"] != after["name"] or before["conn"] != after["conn"]:
            raise RulesError(f"net {count}: {before['name']} in the baseline, {after['name']} in the scaled spef")
        # the scaled spef can split a net at other nodes, and each node's
        # capacitance is printed to six digits, so the sums differ in the last
        for figure in ("total", "ground", "coupling"):
            deviation = abs(before[figure] - after[figure]) / max(before["total"], 1e-12)
            worst_deviation = max(worst_deviation, deviation)
            if deviation > 1e-5:
                raise RulesError(f"net {before['name']}: {figure} capacitance {before[figure]:.6g} "
                                 f"in the baseline, {after[figure]:.6g} in the scaled spef")
        sums["base"] += before["res"]
        sums["scaled"] += after["res"]
        if before["res"] == 0:
            continue
        ratio = after["res"] / before["res"]
        if abs(ratio - 1) < 1e-9:
            unchanged += 1
        if ratio < low - 1e-3 or ratio > high + 1e-3:
            outside.append((before["name"], before["res"], after["res"], before["resistors"], after["resistors"]))
        largest.append((before["res"], before["name"], before["total"], after["res"], after["total"]))
        largest = sorted(largest, reverse=True)[:5]
    if count == 0:
        raise RulesError(f"{arguments.baseline}: no nets")
    if sums["scaled"] == sums["base"]:
        raise RulesError("the scaled spef has the baseline's resistance")

    lines = [
        f"nets compared: {count}, capacitance (total, ground, coupling) equal on every net "
        f"to {worst_deviation:.1e} of the net's total",
        f"resistance summed over the nets: {sums['base']:.1f} ohm baseline, {sums['scaled']:.1f} ohm scaled "
        f"({sums['scaled'] / sums['base']:.4f})",
        f"nets with unchanged resistance: {unchanged}",
        f"nets whose resistance ratio lies outside {low:.4f} to {high:.4f}: {len(outside)}",
    ]
    for name, before, after, resistors_before, resistors_after in outside[:5]:
        lines.append(f"  {name}: {before:.2f} to {after:.2f} ohm, {resistors_before} to {resistors_after} resistors")
    lines.append("net\tres_base_ohm\tres_scaled_ohm\tratio\tcap_base_pf\tcap_scaled_pf")
    for before, name, cap_before, after, cap_after in largest:
        lines.append(f"{name}\t{before:.2f}\t{after:.2f}\t{after / before:.4f}\t{cap_before:.6g}\t{cap_after:.6g}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def read_summary(path):
    if not os.path.isfile(path):
        raise RulesError(f"{path}: no such file")
    fields = {}
    with open(path) as handle:
        for line in handle:
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 2:
                raise RulesError(f"{path}: unparsed line '{line.strip()}'")
            fields[parts[0]] = parts[1]
    for key in ("layout_sha256", "check", "worst", "failing", "endpoints"):
        if key not in fields:
            raise RulesError(f"{path}: no {key} line")
    return fields


def read_moved(path, expected):
    if not os.path.isfile(path):
        raise RulesError(f"{path}: no such file")
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle]
    if not rows or rows[0][:4] != ["endpoint", "slack_base_ns", "slack_scaled_ns", "change_ns"]:
        raise RulesError(f"{path}: no header")
    if len(rows) - 1 != expected or any(len(row) != len(rows[0]) or not row[4] for row in rows[1:]):
        raise RulesError(f"{path}: expected {expected} complete rows, found {len(rows) - 1}")
    return rows


def write_table(arguments):
    rows = []
    moved = []
    for side, corner in SIDES.items():
        check = "setup" if side == "max" else "hold"
        base = read_summary(os.path.join(arguments.dir, f"nom_{corner}", "summary.tsv"))
        scaled = read_summary(os.path.join(arguments.dir, f"{side}_{corner}", "summary.tsv"))
        if base["layout_sha256"] != scaled["layout_sha256"]:
            raise RulesError(f"{corner}: the baseline and the scaled session timed different layouts")
        if base["check"] != check or scaled["check"] != check:
            raise RulesError(f"{corner}: the sessions did not report {check}")
        rows.append([check, corner, f"{side}/nom", base["worst"], scaled["worst"],
                     f"{float(scaled['worst']) - float(base['worst']):.4f}", base["failing"], scaled["failing"],
                     scaled["endpoints"]])
        found = read_moved(os.path.join(arguments.dir, f"{side}_{corner}", "moved.tsv"),
                           min(10, int(scaled["endpoints"])))
        if not moved:
            moved.append(["check"] + found[0])
        moved.extend([check] + row for row in found[1:])
    header = ["check", "corner", "resistance", "wns_base_ns", "wns_scaled_ns", "change_ns",
              "failing_base", "failing_scaled", "endpoints"]
    with open(os.path.join(arguments.dir, "moved.tsv"), "w") as handle:
        handle.write("".join("\t".join(row) + "\n" for row in moved))
    with open(arguments.out, "w") as handle:
        handle.write(f"layout_sha256\t{base['layout_sha256']}\n")
        for row in [header] + rows:
            handle.write("\t".join(row) + "\n")
    print(f"layout sha256 {base['layout_sha256']}")
    print(rcx_ratios.table_text(header, rows))
    print()
    print(rcx_ratios.table_text(moved[0][:5] + ["net", "length_um"], [row[:7] for row in moved[1:]]))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    rules = commands.add_parser("rules")
    rules.add_argument("--kit", required=True)
    rules.add_argument("--flow", required=True)
    rules.add_argument("--out", required=True)
    spef = commands.add_parser("check-spef")
    spef.add_argument("--baseline", required=True)
    spef.add_argument("--scaled", required=True)
    spef.add_argument("--ratios", required=True)
    spef.add_argument("--side", choices=sorted(SIDES), required=True)
    spef.add_argument("--out", required=True)
    table = commands.add_parser("table")
    table.add_argument("--dir", required=True)
    table.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"rules": write_rules, "check-spef": check_spef, "table": write_table}[arguments.command](arguments)


if __name__ == "__main__":
    try:
        main()
    except (RulesError, OSError, ValueError) as error:
        print(f"resistance_corners: {error}", file=sys.stderr)
        sys.exit(1)
