import math
import re
import resource
import time

try:
    import pya as db
except ImportError:
    import klayout.db as db

# drawn and fill layers, the direction of the layer's routes, and the rule
# set that its fill keeps to
LAYERS = {
    "Metal2": ((10, 0), (10, 22), "vertical", "metal"),
    "Metal3": ((30, 0), (30, 22), "horizontal", "metal"),
    "Metal4": ((50, 0), (50, 22), "vertical", "metal"),
    "TopMetal1": ((126, 0), (126, 22), "vertical", "top"),
}
TRANS = (26, 0)
STACK = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def log(text):
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
    print(f"[{time.time() - started:7.1f} s, peak {peak:5.2f} GB] {text}", flush=True)


def fail(text):
    raise RuntimeError(f"fill: {text}")


def setting(name):
    match = re.search(rf"^set {name} +([-0-9.]+)", settings_text, re.M)
    if not match:
        fail(f"{name} is not set in {settings}")
    return float(match.group(1))


def dbu(value):
    return round(value / layout.dbu)


def region_of(layer, cell):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


# pieces of one pass: bands of the given length across the routes' direction,
# and in each band the stretches that are free over its whole length, cut
# into pieces no longer than the rule allows
def fill_pass(free, length, along, phase):
    pitch = length + spacing
    whole = db.Region()
    for parity in (0, 1):
        bands = db.Region()
        if along == "y":
            start = fill_box.bottom + phase + parity * pitch
            while start + length <= fill_box.top:
                bands.insert(db.Box(fill_box.left, start, fill_box.right, start + length))
                start += 2 * pitch
        else:
            start = fill_box.left + phase + parity * pitch
            while start + length <= fill_box.right:
                bands.insert(db.Box(start, fill_box.bottom, start + length, fill_box.top))
                start += 2 * pitch
        # whatever blocks part of a band blocks its whole length; bands of
        # one parity stand more than a band's length apart, so the stretch
        # stays inside the band
        blocked = (bands - free).extents()
        if along == "y":
            blocked = blocked.sized(0, length, 2)
        else:
            blocked = blocked.sized(length, 0, 2)
        whole += bands - blocked
    pieces = []
    for polygon in whole.each():
        box = polygon.bbox()
        if along == "y":
            low, high = box.left, box.right
        else:
            low, high = box.bottom, box.top
        low = -(-low // grid) * grid
        high = high // grid * grid
        span = high - low
        if span < width:
            continue
        count = min(math.ceil((span + spacing) / (longest + spacing)), (span + spacing) // (width + spacing))
        size = min(longest, (span - (count - 1) * spacing) // count // grid * grid)
        gap = spacing if count == 1 else (span - count * size) // (count - 1) // grid * grid
        for index in range(count):
            first = low + index * (size + gap)
            if along == "y":
                pieces.append(db.Box(first, box.bottom, first + size, box.top))
            else:
                pieces.append(db.Box(box.left, first, box.right, first + size))
    return pieces


# the deck's rules on the layer's whole fill, existing fill included
def check(fill, drawn, trans):
    problems = []
    merged = fill.merged()
    if merged.count() != fill.count():
        problems.append(f"{fill.count() - merged.count()} touching pieces")
    if not merged.width_check(width).is_empty():
        problems.append(f"pieces under {width * layout.dbu:g} um wide")
    if not merged.with_bbox_max(longest + 1, None, False).is_empty():
        problems.append(f"pieces longer than {longest * layout.dbu:g} um")
    if not merged.space_check(spacing).is_empty():
        problems.append(f"pieces closer than {spacing * layout.dbu:g} um")
    if not drawn.separation_check(merged, clearance).is_empty():
        problems.append(f"pieces closer than {clearance * layout.dbu:g} um to drawn metal")
    if not trans.is_empty() and not trans.separation_check(merged, trans_space).is_empty():
        problems.append(f"pieces closer than {trans_space * layout.dbu:g} um to TRANS")
    if not critical_same.is_empty() and not critical_same.separation_check(merged, critical_space).is_empty():
        problems.append(f"pieces closer than {critical_space * layout.dbu:g} um to critical wires")
    if not (merged & critical_near.sized(critical_margin)).is_empty():
        problems.append("pieces over or under critical wires")
    if not merged.grid_check(grid, grid).is_empty():
        problems.append(f"pieces off the {grid * layout.dbu:g} um grid")
    if problems:
        fail(f"{layer_name}: " + ", ".join(problems))


started = time.time()
layer_name = globals().get("layer", "")
if layer_name not in LAYERS:
    fail(f"unknown layer {layer_name!r}")
drawn_layer, fill_layer, direction, kind = LAYERS[layer_name]
with open(settings) as handle:
    settings_text = handle.read()

layout = db.Layout()
layout.read(gds)
top = layout.cell(globals().get("top", "aloe_dms"))
if top is None:
    fail("no top cell")
width = dbu(setting(f"fill_{kind}_width"))
longest = dbu(setting(f"fill_{kind}_length"))
spacing = dbu(setting(f"fill_{kind}_spacing"))
clearance = dbu(setting(f"fill_{kind}_clearance"))
trans_space = dbu(setting(f"fill_{kind}_trans"))
grid = dbu(setting("fill_grid"))
edge = dbu(setting("fill_edge"))
cap = setting("fill_density_cap")
cap_tile = dbu(setting("fill_cap_tile"))
threads = int(globals().get("threads", "1"))
lengths = [dbu(float(value)) for value in re.search(rf"^set fill_{kind}_passes +\{{([^}}]*)\}}",
                                                     settings_text, re.M).group(1).split()]
phases = int(setting(f"fill_{kind}_phases"))
if any(value < width or value > longest for value in lengths):
    fail(f"pass lengths {lengths} outside {width} to {longest}")

# free space: the die less a ring at its edge, the sram keep-outs below
# Metal5, drawn metal and TRANS with the deck's clearances, and existing fill
die = top.bbox()
fill_box = die.enlarged(-edge, -edge)
drawn = region_of(drawn_layer, top)
if drawn.is_empty():
    fail(f"no {layer_name} in the top cell")
trans = region_of(TRANS, top)
existing = region_of(fill_layer, top)
existing.merged_semantics = False
free = db.Region(fill_box) - drawn.sized(clearance) - trans.sized(trans_space) - existing.sized(spacing)
if kind == "metal":
    masters = set(macros.split())
    halo_x = dbu(setting("macro_halo_x"))
    halo_y = dbu(setting("macro_halo_y"))
    keepout = db.Region()
    for instance in top.each_inst():
        if instance.cell.name in masters:
            keepout.insert(instance.bbox().enlarged(halo_x, halo_y))
    if keepout.is_empty():
        fail("no sram instances in the top cell")
    free -= keepout

# critical wires: the fill keeps farther from those on its own layer and off
# those on the layers just above and below
critical_same = db.Region()
critical_near = db.Region()
critical_space = critical_margin = 0
if globals().get("critical"):
    critical_space = dbu(setting(f"fill_{kind}_critical_space"))
    critical_margin = dbu(setting(f"fill_{kind}_critical_margin"))
    # a strip kept clear over a thin wire must be as wide as the fill
    # spacing, or the pieces on either side of it come too close
    if 2 * critical_margin < spacing:
        fail(f"critical wire margin {critical_margin * layout.dbu:g} um is under half the fill spacing")
    position = STACK.index(layer_name)
    neighbours = {STACK[position - 1], STACK[position + 1]}
    with open(critical) as handle:
        header = handle.readline().split()
        if len(header) != 2 or header[0] != "dbu" or abs(float(header[1]) - layout.dbu) > 1e-9:
            fail(f"{critical} is not in database units of {layout.dbu} um")
        for line in handle:
            fields = line.split()
            if len(fields) != 5 or fields[0] not in STACK:
                fail(f"{critical}: bad wire {line.strip()!r}")
            if fields[0] == layer_name:
                critical_same.insert(db.Box(*map(int, fields[1:])))
            elif fields[0] in neighbours:
                critical_near.insert(db.Box(*map(int, fields[1:])))
    free -= critical_same.sized(critical_space) + critical_near.sized(critical_margin)
    log(f"{layer_name}: {critical_same.count()} critical wires on the layer, {critical_near.count()} above or below")
free.merge()
log(f"{layer_name}: {drawn.count()} drawn shapes, {existing.count()} fill shapes, free {free.area() * layout.dbu ** 2:.0f} um2")

# longest pieces first, along the routes and then across them, each length
# at several band phases, since a gap takes a piece only where a whole band
# falls inside it
along_routes = "y" if direction == "vertical" else "x"
across_routes = "x" if along_routes == "y" else "y"
pieces = []
for length in lengths:
    for along in (along_routes, across_routes):
        found = 0
        for step in range(phases):
            phase = (length + spacing) * step // phases // grid * grid
            new = fill_pass(free, length, along, phase)
            if new:
                placed = db.Region()
                for box in new:
                    placed.insert(box)
                free -= placed.sized(spacing)
                pieces += new
                found += len(new)
        log(f"{layer_name}: {length * layout.dbu:g} um along {along}, {found} pieces")

# density cap: fill is left out of any tile whose drawn metal and fill would
# pass the cap, smallest pieces first
class TileAreas(db.TileOutputReceiver):
    def put(self, column, row, tile, value, unit, clip):
        occupied[(column, row)] = value


occupied = {}
tiling = db.TilingProcessor()
tiling.dbu = layout.dbu
tiling.frame = die.to_dtype(layout.dbu)
tiling.tile_size(cap_tile * layout.dbu, cap_tile * layout.dbu)
tiling.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
occupancy = drawn + existing
tiling.input("drawn", occupancy)
tiling.output("areas", TileAreas())
tiling.threads = threads
tiling.queue("_output(areas, (drawn & _tile).area)")
tiling.execute("drawn area by tile")
tiles = {}
for box in pieces:
    center = box.center()
    tiles.setdefault(((center.x - die.left) // cap_tile, (center.y - die.bottom) // cap_tile), []).append(box)
kept = []
dropped = 0
for (column, row), boxes in tiles.items():
    if (column, row) not in occupied:
        fail(f"no drawn area for tile {column} {row}")
    tile = db.Box(die.left + column * cap_tile, die.bottom + row * cap_tile,
                  die.left + (column + 1) * cap_tile, die.bottom + (row + 1) * cap_tile) & die
    budget = cap * tile.area() - occupied[(column, row)]
    boxes.sort(key=lambda box: -box.area())
    for box in boxes:
        if box.area() <= budget:
            kept.append(box)
            budget -= box.area()
        else:
            dropped += 1
log(f"{layer_name}: {len(kept)} pieces kept, {dropped} left out by the {100 * cap:g}% cap")

result = db.Region()
for box in kept:
    result.insert(box)
check(result + existing, drawn, trans)

output_layout = db.Layout()
output_layout.dbu = layout.dbu
output_top = output_layout.create_cell(top.name)
output_top.shapes(output_layout.layer(*fill_layer)).insert(result)
output_layout.write(output)
log(f"{layer_name}: wrote {len(kept)} pieces, {result.area() * layout.dbu ** 2:.0f} um2, to {output}")
