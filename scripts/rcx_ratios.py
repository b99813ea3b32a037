import argparse
import hashlib
import os
import re
import statistics
import sys
import textwrap

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
KIT_FILES = {
    "nom": "ihp-sg13g2.nom.magic.rules",
    "max": "ihp-sg13g2.max.magic.rules",
    "min": "ihp-sg13g2.min.magic.rules",
}
PITCHES = 3

# sign-off's factors at the slow and fast corners, which leave resistance alone
SIGNOFF_FACTORS = {"cap": (1.12, 0.88), "res": (1.0, 1.0)}

FIGURES = [
    ("total", "cap"),
    ("ground", "cap"),
    ("coupling", "cap"),
    ("diagonal", "cap"),
    ("resistance", "res"),
]

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"^({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})$")
SECTION = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$")
TABLE = re.compile(r"^Metal (\d+) ((?:RESOVER|OVER|UNDER|DIAGUNDER) \d+|OVER \d+ UNDER \d+)$")
WIDTHS = re.compile(rf"^WIDTH Table (\d+) entries:((?:\s+{NUMBER})*)$")
DIST = re.compile(rf"^DIST count (\d+) width ({NUMBER})$")
HEADER = [
    re.compile(r"^Extraction Rules for OpenRCX$"),
    re.compile(r"^DIAGMODEL (ON|OFF)$"),
    re.compile(r"^LayerCount (\d+)$"),
    re.compile(rf"^DensityRate(\s+{NUMBER})+$"),
    re.compile(r"^DensityModel (\d+)$"),
]


class RulesError(Exception):
    pass


def parse(path):
    if not os.path.isfile(path):
        raise RulesError(f"{path}: no such file")
    with open(path) as handle:
        lines = [line.strip() for line in handle]

    def fail(number, text):
        raise RulesError(f"{path}:{number}: {text}")

    numbered = [(index + 1, line) for index, line in enumerate(lines) if line]
    position = 0

    # file header
    header = []
    for pattern in HEADER:
        if position >= len(numbered):
            fail(len(lines), f"ends before a line matching {pattern.pattern}")
        number, line = numbered[position]
        match = pattern.match(line)
        if not match:
            fail(number, f"expected {pattern.pattern}, found '{line}'")
        header.append(match)
        position += 1
    layer_count = int(header[2].group(1))

    # sections and their tables
    tables = {}
    closed = False
    while position < len(numbered):
        number, line = numbered[position]
        position += 1
        if re.match(r"^END DensityModel \d+$", line):
            closed = True
            break
        if SECTION.match(line):
            if position >= len(numbered) or not WIDTHS.match(numbered[position][1]):
                fail(number, f"section '{line}' has no WIDTH Table line after it")
            number, widths = numbered[position]
            match = WIDTHS.match(widths)
            if int(match.group(1)) != len(match.group(2).split()):
                fail(number, f"'{widths}' does not list as many widths as it counts")
            position += 1
            continue
        match = TABLE.match(line)
        if not match:
            fail(number, f"unparsed line '{line}'")
        level = int(match.group(1))
        context = match.group(2)
        if level < 1 or level > layer_count:
            fail(number, f"level {level} outside LayerCount {layer_count}")
        if position >= len(numbered) or not DIST.match(numbered[position][1]):
            fail(number, f"table '{line}' has no DIST line after it")
        dist_number, dist = numbered[position]
        position += 1
        count = int(DIST.match(dist).group(1))
        width = float(DIST.match(dist).group(2))
        rows = []
        while True:
            if position >= len(numbered):
                fail(len(lines), f"table '{line}' of line {number} has no END DIST")
            row_number, row = numbered[position]
            position += 1
            if row == "END DIST":
                break
            values = ROW.match(row)
            if not values:
                fail(row_number, f"unparsed row '{row}' in table '{line}'")
            rows.append(tuple(float(value) for value in values.groups()))
        if len(rows) != count:
            fail(dist_number, f"table '{line}' counts {count} rows and holds {len(rows)}")
        if (level, context) in tables:
            fail(number, f"table '{line}' given twice")
        tables[(level, context)] = {"width": width, "rows": rows}
    if not closed:
        fail(len(lines), "no END DensityModel line")
    if position != len(numbered):
        fail(numbered[position][0], f"text after END DensityModel: '{numbered[position][1]}'")
    if layer_count < len(LAYERS):
        fail(1, f"LayerCount {layer_count} is short of {len(LAYERS)} layers")
    return tables


def is_capacitance(context):
    return context.startswith("OVER") or context.startswith("UNDER")


def layer_limits(nominal, level):
    name = LAYERS[level - 1]
    table = nominal.get((level, "OVER 0"))
    if table is None or not table["rows"]:
        raise RulesError(f"kit nominal: {name} has no OVER 0 table")
    width = table["width"]
    spacing = table["rows"][0][0]
    return width, spacing, PITCHES * (width + spacing)


# entries of one layer and figure, keyed by table and spacing
def entries(tables, level, figure, limits, source):
    _, spacing, cutoff = limits
    selected = {}
    for (table_level, context), table in tables.items():
        if table_level != level:
            continue
        if figure == "resistance":
            if not context.startswith("RESOVER"):
                continue
            for first, second, _, resistance in table["rows"]:
                selected[(context, first, second)] = resistance
            continue
        if figure == "diagonal":
            if not context.startswith("DIAGUNDER"):
                continue
            for separation, _, diagonal, _ in table["rows"]:
                if separation <= cutoff + 1e-9:
                    selected[(context, separation)] = diagonal
            continue
        if not is_capacitance(context):
            continue
        for separation, coupling, ground, _ in table["rows"]:
            if separation < spacing - 1e-9 or separation > cutoff + 1e-9:
                continue
            value = {"total": coupling + ground, "ground": ground, "coupling": coupling}[figure]
            selected[(context, separation)] = value
    if not selected:
        raise RulesError(f"{source}: no {figure} entries for {LAYERS[level - 1]}")
    return selected


def check_tables(tables, nominal, source):
    for key, table in nominal.items():
        if key not in tables:
            raise RulesError(f"{source}: no table 'Metal {key[0]} {key[1]}'")
        if abs(tables[key]["width"] - table["width"]) > 1e-9:
            raise RulesError(f"{source}: table 'Metal {key[0]} {key[1]}' is for width {tables[key]['width']}, "
                             f"the kit nominal's for {table['width']}")


def ratios(values, nominal, source, exact):
    if exact and set(values) != set(nominal):
        missing = sorted(set(nominal) - set(values), key=str)
        extra = sorted(set(values) - set(nominal), key=str)
        raise RulesError(f"{source}: entries differ from the kit nominal (missing {missing[:3]}, extra {extra[:3]})")
    shared = [key for key in nominal if key in values]
    if not shared:
        raise RulesError(f"{source}: no entry in common with the kit nominal")
    found = {key: values[key] / nominal[key] for key in shared if nominal[key] != 0}
    nonzero_at_zero = [key for key in shared if nominal[key] == 0 and values[key] != 0]
    return found, len(shared), nonzero_at_zero


def spread(found, factor=None, above=True):
    if not found:
        return ["-", "-"]
    low = min(found)
    high = max(found)
    mark = ""
    if factor is not None and (high > factor + 1e-9 if above else low < factor - 1e-9):
        mark = " *"
    return [f"{statistics.median(found):.3f}", f"{low:.3f} to {high:.3f}{mark}"]


def shown(path):
    kit_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    full = os.path.abspath(path)
    if full.startswith(os.path.abspath(kit_root) + os.sep):
        return "$PDK_ROOT/" + os.path.relpath(full, kit_root)
    if full.startswith(os.getcwd() + os.sep):
        return os.path.relpath(full)
    return path


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:12]


def table_text(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "ihp-sg13g2", "libs.tech", "librelane", "openrcx"))
    parser.add_argument("--flow", required=True)
    arguments = parser.parse_args()

    paths = {corner: os.path.join(arguments.kit, name) for corner, name in KIT_FILES.items()}
    paths["flow"] = arguments.flow
    rules = {source: parse(path) for source, path in paths.items()}
    for source in ("max", "min", "flow"):
        check_tables(rules[source], rules["nom"], source)

    corner_rows = []
    flow_rows = []
    notes = []
    for level, name in enumerate(LAYERS, start=1):
        limits = layer_limits(rules["nom"], level)
        for figure, kind in FIGURES:
            if figure == "diagonal" and not any(
                    table_level == level and context.startswith("DIAGUNDER") and table["rows"]
                    for (table_level, context), table in rules["nom"].items()):
                notes.append(f"{name} has no diagonal table with entries in the kit nominal.")
                continue
            nominal = entries(rules["nom"], level, figure, limits, "kit nominal")
            slow, fast = SIGNOFF_FACTORS[kind]
            found = {}
            counts = {}
            odd = {}
            for source in ("max", "min", "flow"):
                values = entries(rules[source], level, figure, limits, source)
                # the flow's RESOVER tables step their spacings apart from the
                # kit's on some layers, so only the shared entries are compared
                exact = not (source == "flow" and figure == "resistance")
                found[source], counts[source], odd[source] = ratios(
                    values, nominal, f"{source} {name} {figure}", exact)
            corner_rows.append([name, figure, str(len(nominal))]
                               + spread(list(found["max"].values()), slow, True)
                               + spread(list(found["min"].values()), fast, False))
            closest = [ratio for key, ratio in found["flow"].items()
                       if figure in ("total", "ground", "coupling") and abs(key[1] - limits[1]) < 1e-9]
            flow_rows.append([name, figure, str(counts["flow"])]
                             + spread(list(found["flow"].values()))
                             + [f"{statistics.median(closest):.3f}" if closest else "-"])
            zeros = sum(1 for value in nominal.values() if value == 0)
            if zeros:
                notes.append(f"{name} {figure}: {zeros} of {len(nominal)} entries are 0 in the kit nominal and are "
                             f"left out of every ratio; of these, {len(odd['max'])} are not 0 in max, "
                             f"{len(odd['min'])} in min and {len(odd['flow'])} in the flow's rules.")

    print("Made by scripts/rcx_ratios.py from these rule files (sha256, first 12 digits):")
    print()
    for source in ("nom", "max", "min", "flow"):
        print(f"- {source}: ``{shown(paths[source])}`` ({digest(paths[source])})")
    print()
    print(textwrap.fill(
        f"Entries: every OVER, UNDER and OVER-UNDER table of the layer at its one width, from the minimum "
        f"spacing up to {PITCHES} minimum pitches (width plus minimum spacing). Diagonal: the DIAGUNDER tables "
        f"over the same span from 0. Resistance: every entry of the RESOVER tables. Total is coupling plus "
        f"ground of the same entry. A range that passes sign-off's factor (1.12 and 0.88 on capacitance, "
        f"1.00 on resistance) is marked with an asterisk.", 79))
    print()
    print(table_text(["Layer", "Figure", "Entries", "Max/nom", "Max/nom range", "Min/nom", "Min/nom range"],
                     corner_rows))
    print()
    print(table_text(["Layer", "Figure", "Entries", "Flow/nom", "Flow/nom range", "At minimum spacing"],
                     flow_rows))
    if notes:
        print()
        for note in notes:
            print(textwrap.fill(note, 79, initial_indent="- ", subsequent_indent="  "))


if __name__ == "__main__":
    try:
        main()
    except RulesError as error:
        print(f"rcx_ratios: {error}", file=sys.stderr)
        sys.exit(1)
