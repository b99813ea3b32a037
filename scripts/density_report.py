import json
import os
import time

try:
    import pya as db
except ImportError:
    import klayout.db as db

WINDOW = 800.0
STEP = 400.0

# layer, drawn and fill shapes counted, slits taken off, global min and max
# keys, window min and max keys, as the kit's density deck reads them
LAYERS = [
    ("Activ", [(1, 0), (1, 22), (1, 20)], [], "AFil_g", "AFil_g1", "AFil_g2", "AFil_g3"),
    ("GatPoly", [(5, 0), (5, 22)], [], "GFil_g", None, None, None),
    ("Metal1", [(8, 0), (8, 22)], [(8, 24)], "M1_j", "M1_k", "MFil_h", "MFil_k"),
    ("Metal2", [(10, 0), (10, 22)], [(10, 24)], "Mn_j", "Mn_k", "MFil_h", "MFil_k"),
    ("Metal3", [(30, 0), (30, 22)], [(30, 24)], "Mn_j", "Mn_k", "MFil_h", "MFil_k"),
    ("Metal4", [(50, 0), (50, 22)], [(50, 24)], "Mn_j", "Mn_k", "MFil_h", "MFil_k"),
    ("Metal5", [(67, 0), (67, 22)], [(67, 24)], "Mn_j", "Mn_k", "MFil_h", "MFil_k"),
    ("TopMetal1", [(126, 0), (126, 22)], [(126, 24)], "TM1_c", "TM1_d", None, None),
    ("TopMetal2", [(134, 0), (134, 22)], [(134, 24)], "TM2_c", "TM2_d", None, None),
]


def kit_limits():
    root = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
    default = os.path.join(root, "tech", "drc", "rule_decks", "sg13g2_tech_default.json")
    tech = os.path.join(root, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")
    rules = json.load(open(default))["drc_rules"]
    rules.update(json.load(open(tech))["drc_rules"])
    return rules


# window origins as the deck steps them, with the extra row and column that
# end on the top and right edges
def window_starts(low, size):
    count = max(1 + int((size - WINDOW) // STEP), 1)
    starts = [low + index * STEP for index in range(count)]
    if size > WINDOW + (count - 1) * STEP:
        starts.append(low + size - WINDOW)
    return starts


def measure(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise RuntimeError(f"{path}: no cell {top_name}")
    chip = top.dbbox()
    xs = window_starts(chip.left, chip.width())
    ys = window_starts(chip.bottom, chip.height())
    windows = [db.DBox(x, y, min(x + WINDOW, chip.right), min(y + WINDOW, chip.top)) for x in xs for y in ys]
    figures = {}
    for name, counted, slits, *_ in LAYERS:
        region = db.Region()
        for layer, datatype in counted:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index))
        for layer, datatype in slits:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region -= db.Region(top.begin_shapes_rec(index))
        region.merge()
        scale = layout.dbu * layout.dbu
        total = region.area() * scale / chip.area()
        ratios = [region.area(window.to_itype(layout.dbu)) * scale / window.area() for window in windows]
        figures[name] = (total, min(ratios), max(ratios))
    return chip, len(windows), figures


def judge(value, low, high):
    if low is not None and value < low:
        return "below"
    if high is not None and value > high:
        return "above"
    return "ok"


def percent(value):
    return f"{100 * value:.1f}"


rules = kit_limits()
top_name = globals().get("top", "aloe_dms")
runs = [(label, globals()[label]) for label in ("unfilled", "filled") if globals().get(label)]
if not runs:
    raise RuntimeError("give -rd unfilled=GDS and/or -rd filled=GDS")

results = {}
for label, path in runs:
    start = time.time()
    chip, count, figures = measure(path, top_name)
    results[label] = figures
    print(f"{label}: {path}, chip {chip}, {count} windows, {time.time() - start:.0f} s", flush=True)

header = ["layer", "global min/max"]
for label, _ in runs:
    header += [f"{label} global", f"{label} window min", f"{label} window max"]
header.append("window min/max")
rows = []
out_of_range = 0
for name, _, _, global_low, global_high, window_low, window_high in LAYERS:
    low = rules[global_low] if global_low else None
    high = rules[global_high] if global_high else None
    wlow = rules[window_low] if window_low else None
    whigh = rules[window_high] if window_high else None
    row = [name, f"{percent(low) if low else '-'} / {percent(high) if high else '-'}"]
    for label, _ in runs:
        total, least, most = results[label][name]
        marks = [judge(total, low, high), judge(least, wlow, None), judge(most, None, whigh)]
        if label == runs[-1][0]:
            out_of_range += sum(mark != "ok" for mark in marks)
        row += [percent(total) + ("" if marks[0] == "ok" else " *"),
                percent(least) + ("" if marks[1] == "ok" else " *"),
                percent(most) + ("" if marks[2] == "ok" else " *")]
    row.append(f"{percent(wlow) if wlow else '-'} / {percent(whigh) if whigh else '-'}")
    rows.append(row)

widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
lines.append(rule)
table = "\n".join(lines)
print(table)
print(f"figures outside the kit's limits in the last column set: {out_of_range} (marked *)")

if globals().get("out"):
    with open(out, "w") as handle:
        handle.write("\n".join(f"{label}: {path}" for label, path in runs) + "\n\n" + table + "\n")
