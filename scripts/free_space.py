import re
import time

try:
    import pya as db
except ImportError:
    import klayout.db as db

WINDOW = 800.0
STEP = 400.0
EDGE = 3.0

# layer, drawn, fill, fill clearance to drawn metal (MnFil.c, TM1Fil.c as the
# kit's macro keeps it), band edges in um, and whether the srams keep it out
LAYERS = {
    "Metal2": ((10, 0), (10, 22), 0.42, [1.0, 2.0, 5.0], True),
    "Metal3": ((30, 0), (30, 22), 0.42, [1.0, 2.0, 5.0], True),
    "Metal4": ((50, 0), (50, 22), 0.42, [1.0, 2.0, 5.0], True),
    "TopMetal1": ((126, 0), (126, 22), 3.05, [5.0, 10.0], False),
}


def fail(text):
    raise RuntimeError(f"free_space: {text}")


def setting(name):
    with open(settings) as handle:
        match = re.search(rf"^set {name} +([-0-9.]+)", handle.read(), re.M)
    if not match:
        fail(f"{name} is not set in {settings}")
    return float(match.group(1))


def window_starts(low, size):
    count = max(1 + int((size - WINDOW) // STEP), 1)
    starts = [low + index * STEP for index in range(count)]
    if size > WINDOW + (count - 1) * STEP:
        starts.append(low + size - WINDOW)
    return starts


def layer_region(layer, box, source=None):
    source_layout, source_top = source or (layout, top)
    index = source_layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(source_top.begin_shapes_rec_overlapping(index, box)) & db.Region(box)


# parts of a region that a square of side width fits in
def opened(region, width):
    half = round(width / 2 / layout.dbu) - 1
    return region.sized(-half).sized(half)


def area(region):
    return region.area() * layout.dbu * layout.dbu


def bands(name, box):
    drawn_layer, fill_layer, clearance, edges, sram_keepout = LAYERS[name]
    margin = round((clearance + max(edges) + 1) / layout.dbu)
    outer = box.enlarged(margin, margin)
    drawn = layer_region(drawn_layer, outer)
    fill = layer_region(fill_layer, box)
    fill_after = layer_region(fill_layer, box, after) if after else None
    allowed = db.Region(box) & db.Region(fill_area)
    if sram_keepout:
        allowed -= keepout
    free = (allowed - drawn.sized(round(clearance / layout.dbu))) & db.Region(box)
    free.merge()
    parts = [free] + [opened(free, width) & db.Region(box) for width in edges]
    result = {"window": area(db.Region(box)), "drawn": area(drawn & db.Region(box)), "fill": area(fill),
              "fill_after": area(fill_after) if after else None, "free": area(free), "bands": []}
    labels = [f"under {edges[0]:g}"] + [f"{low:g} to {high:g}" for low, high in zip(edges, edges[1:])]
    labels.append(f"over {edges[-1]:g}")
    for index, label in enumerate(labels):
        band = parts[index] - parts[index + 1] if index + 1 < len(parts) else parts[index]
        result["bands"].append((label, area(band), area(band & fill), area(band & fill_after) if after else None))
    return result


started = time.time()
layout = db.Layout()
layout.read(gds)
top = layout.cell(globals().get("top", "aloe_dms"))
if top is None:
    fail("no top cell")
after = None
if globals().get("compare"):
    compare_layout = db.Layout()
    compare_layout.read(compare)
    compare_top = compare_layout.cell(top.name)
    if compare_top is None or compare_layout.dbu != layout.dbu:
        fail(f"{compare} has no cell {top.name} at the same database unit")
    after = (compare_layout, compare_top)
macro_masters = set(macros.split())
halo_x = round(setting("macro_halo_x") / layout.dbu)
halo_y = round(setting("macro_halo_y") / layout.dbu)
die = top.bbox()
edge = round(EDGE / layout.dbu)
fill_area = die.enlarged(-edge, -edge)
keepout = db.Region()
for instance in top.each_inst():
    if instance.cell.name in macro_masters:
        keepout.insert(instance.bbox().enlarged(halo_x, halo_y))
keepout.merge()
if keepout.is_empty():
    fail("no sram instances found")
lines = []


def emit(text=""):
    print(text, flush=True)
    lines.append(text)


chip = top.dbbox()
windows = [db.DBox(x, y, min(x + WINDOW, chip.right), min(y + WINDOW, chip.top))
           for x in window_starts(chip.left, chip.width()) for y in window_starts(chip.bottom, chip.height())]
names = globals().get("layers", "Metal2,Metal3,Metal4,TopMetal1").split(",")
for name in names:
    if name not in LAYERS:
        fail(f"unknown layer {name}")
    drawn_layer, fill_layer, *_ = LAYERS[name]
    both = db.Region()
    for layer in (drawn_layer, fill_layer):
        index = layout.find_layer(*layer)
        if index is not None:
            both += db.Region(top.begin_shapes_rec(index))
    both.merge()
    ratios = [(area(both & db.Region(window.to_itype(layout.dbu))) / window.area(), window) for window in windows]
    worst_ratio, worst = min(ratios, key=lambda item: item[0])
    boxes = [("worst window", worst.to_itype(layout.dbu)), ("die", die)]
    for label, box in boxes:
        figures = bands(name, box)
        window_area = figures["window"]
        compared = f", compared fill {100 * figures['fill_after'] / window_area:.1f}%" if after else ""
        emit(f"{name} {label} {box.to_dtype(layout.dbu)}: drawn {100 * figures['drawn'] / window_area:.1f}%, "
             f"fill {100 * figures['fill'] / window_area:.1f}%{compared}, free {100 * figures['free'] / window_area:.1f}% "
             f"of the area, {time.time() - started:.0f} s")
        for band, band_area, covered, covered_after in figures["bands"]:
            share = 100 * covered / band_area if band_area else 0.0
            text = f", compared fill {100 * covered_after / band_area if band_area else 0.0:5.1f}%" if after else ""
            emit(f"  {name} band {band:10s} um: {100 * band_area / window_area:5.1f}% of the area, "
                 f"fill covers {share:5.1f}% of it{text}")

if globals().get("out"):
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
