#!/usr/bin/env python3
import argparse
import collections
import sys
import time

import klayout.db as db


def parse_layers(text):
    layers = set()
    for item in text.replace(",", " ").split():
        layer, datatype = item.split("/")
        layers.add((int(layer), int(datatype)))
    return layers


def layer_name(key):
    return f"{key[0]}/{key[1]}"


class Side:
    def __init__(self, label, path, top_name):
        self.label = label
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top_name) if top_name else self.layout.top_cell()
        if self.top is None:
            sys.exit(f"{path}: no top cell {top_name or ''}")
        self.dbu = self.layout.dbu
        self.layers = {(info.layer, info.datatype): index
                       for index, info in zip(self.layout.layer_indexes(), self.layout.layer_infos())}
        self.names = [self.layout.cell(index).name for index in range(self.layout.cells())]

        # the layers that each cell under the top draws on, itself or through
        # its children
        used = set(self.top.called_cells()) | {self.top.cell_index()}
        reach = {}
        for index in self.layout.each_cell_bottom_up():
            if index not in used:
                continue
            cell = self.layout.cell(index)
            layers = {key for key, layer in self.layers.items() if not cell.shapes(layer).is_empty()}
            for child in cell.each_child_cell():
                layers |= reach[child]
            reach[index] = layers
        self.cells = {self.names[index]: self.layout.cell(index) for index in used}
        self.reach = {self.names[index]: layers for index, layers in reach.items()}

    def own_shapes(self, cell, key):
        index = self.layers.get(key)
        if index is None:
            return db.Shapes()
        return cell.shapes(index)

    def placements(self, cell):
        keys = collections.Counter()
        origins = {}
        for instance in cell.each_inst():
            array = instance.cell_inst
            trans = array.cplx_trans if array.is_complex() else array.trans
            steps = (array.a.to_s(), array.b.to_s(), array.na, array.nb) if array.is_regular_array() else None
            key = (self.names[array.cell_index], trans.to_s(), steps)
            keys[key] += 1
            origins[key] = trans.disp
        return keys, origins

    def um(self, point):
        return f"({point.x * self.dbu:.3f}, {point.y * self.dbu:.3f}) um"


def first_location(side, region):
    box = min((polygon.bbox() for polygon in region.each()), key=lambda box: (box.bottom, box.left))
    return side.um(box.center())


def text_keys(shapes):
    return collections.Counter((shape.text_string, shape.text_trans.to_s()) for shape in shapes.each() if shape.is_text())


parser = argparse.ArgumentParser()
parser.add_argument("release", help="the released GDS")
parser.add_argument("eco", help="the GDS that may differ from it on the allowed layers only")
parser.add_argument("--allowed", required=True, help="layer/datatype pairs, separated by commas or spaces")
parser.add_argument("--top", help="top cell, if a file has several")
parser.add_argument("--changes", help="file for the changes on the allowed layers")
parser.add_argument("--except-layers", default="", help="layers that may also differ inside the boxes of --except-box")
parser.add_argument("--except-box", action="append", default=[],
                    help="x1,y1,x2,y2 in um, in the top cell, where the layers of --except-layers may differ")
arguments = parser.parse_args()

started = time.time()
allowed = parse_layers(arguments.allowed)
excepted_layers = parse_layers(arguments.except_layers)
excepted = collections.Counter()
release = Side("release", arguments.release, arguments.top)
eco = Side("eco", arguments.eco, arguments.top)
except_region = db.Region()
except_boxes = []
for text in arguments.except_box:
    x1, y1, x2, y2 = (float(value) for value in text.split(","))
    except_boxes.append(db.Box(round(x1 / release.dbu), round(y1 / release.dbu),
                               round(x2 / release.dbu), round(y2 / release.dbu)))
    except_region.insert(except_boxes[-1])
print(f"read both files in {time.time() - started:.1f} s: {release.top.name} with "
      f"{release.top.child_instances()} and {eco.top.child_instances()} instances")

failures = []
differences = {}


def differ(key, count, where):
    count_so_far, first = differences.get(key, (0, where))
    differences[key] = (count_so_far + count, first)


if release.top.name != eco.top.name:
    failures.append(f"FAIL top cell: {release.top.name} in release, {eco.top.name} in eco")
if abs(release.dbu - eco.dbu) > 1e-12:
    failures.append(f"FAIL database unit: {release.dbu} in release, {eco.dbu} in eco")

# a layer drawn in one file only
release_layers = release.reach[release.top.name]
eco_layers = eco.reach[eco.top.name]
single = set()
for side, layers, other in ((release, release_layers, eco_layers), (eco, eco_layers, release_layers)):
    for key in sorted(layers - other - allowed):
        single.add(key)
        shapes = db.Region(side.top.begin_shapes_rec(side.layers[key]))
        texts = db.Texts(side.top.begin_shapes_rec(side.layers[key]))
        where = first_location(side, shapes) if not shapes.is_empty() else side.um(texts.bbox().center())
        failures.append(f"FAIL {layer_name(key)}: only in {side.label}, {shapes.count() + texts.count()} shapes, "
                        f"first at {where}")

# every cell's own shapes on every layer, and its placements of the cells
# that draw outside the allowed layers; cells drawn on allowed layers alone
# (the via stacks of Metal1 to Metal4) may be placed anew
fixed = {name for side in (release, eco) for name, layers in side.reach.items() if layers - allowed}
changes = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0, 0])
common = sorted(set(release.cells) & set(eco.cells))
for name in common:
    release_cell = release.cells[name]
    eco_cell = eco.cells[name]
    for key in sorted(release_layers | eco_layers):
        if key in single:
            continue
        release_shapes = release.own_shapes(release_cell, key)
        eco_shapes = eco.own_shapes(eco_cell, key)
        if release_shapes.is_empty() and eco_shapes.is_empty():
            continue
        release_region = db.Region(release_shapes)
        eco_region = db.Region(eco_shapes)
        release_texts = text_keys(release_shapes)
        eco_texts = text_keys(eco_shapes)
        text_count = sum(((release_texts - eco_texts) + (eco_texts - release_texts)).values())
        if key in allowed:
            added = eco_region - release_region
            removed = release_region - eco_region
            change = changes[key]
            change[0] += added.count() + sum((eco_texts - release_texts).values())
            change[1] += removed.count() + sum((release_texts - eco_texts).values())
            change[2] += added.area() * release.dbu ** 2
            change[3] += removed.area() * release.dbu ** 2
            continue
        xor = release_region ^ eco_region
        release_count, eco_count = release_shapes.size(), eco_shapes.size()
        if key in excepted_layers and name == release.top.name and not xor.is_empty():
            inside = xor & except_region
            excepted[key] += inside.count()
            xor = xor - except_region

            # shapes are counted outside the boxes alone
            def outside(shapes):
                return sum(1 for shape in shapes.each()
                           if not any(shape.bbox().touches(box) for box in except_boxes))
            release_count, eco_count = outside(release_shapes), outside(eco_shapes)
        where = f"in {name}" if name != release.top.name else ""
        if not xor.is_empty():
            differ(key, xor.count(), f"{first_location(release, xor)} {where}".strip())
        if text_count:
            texts = (release_texts - eco_texts) + (eco_texts - release_texts)
            differ(key, text_count, f"text {next(iter(texts))[0]!r} {where}".strip())
        if xor.is_empty() and not text_count and release_count != eco_count:
            differ(key, abs(release_count - eco_count),
                   f"{release_count} shapes in release, {eco_count} in eco {where}".strip())

    release_placements, release_origins = release.placements(release_cell)
    eco_placements, eco_origins = eco.placements(eco_cell)
    only_release = release_placements - eco_placements
    only_eco = eco_placements - release_placements
    def excepted_placement(key):
        origin = release_origins.get(key, eco_origins.get(key))
        layers = release.reach.get(key[0], set()) | eco.reach.get(key[0], set())
        return (name == release.top.name and layers - allowed <= excepted_layers
                and except_region.interacting(db.Region(db.Box(origin.x - 1, origin.y - 1, origin.x + 1, origin.y + 1))).count() > 0)

    for key in list(only_release) + list(only_eco):
        if key[0] in fixed and excepted_placement(key):
            excepted[("placement", key[0])] += 1
    moved = sorted(key for key in list(only_release) + list(only_eco) if key[0] in fixed and not excepted_placement(key))
    if moved:
        lost = sum(count for key, count in only_release.items() if key[0] in fixed)
        gained = sum(count for key, count in only_eco.items() if key[0] in fixed)
        origin = release_origins[moved[0]] if moved[0] in release_origins else eco_origins[moved[0]]
        failures.append(f"FAIL instances in {name}: {lost} only in release, {gained} only in eco, first "
                        f"{moved[0][0]} at {release.um(origin)}")
    for placements, column in ((only_eco, 4), (only_release, 5)):
        for key, count in placements.items():
            if key[0] not in fixed:
                for layer in release.reach.get(key[0], set()) | eco.reach.get(key[0], set()):
                    changes[layer][column] += count

for key, (count, where) in sorted(differences.items()):
    failures.append(f"FAIL {layer_name(key)}: {count} differences, first at {where}")

# shapes of a cell's own, and placements of cells drawn on the allowed
# layers alone, which count on each layer that such a cell draws on
if arguments.changes:
    with open(arguments.changes, "w") as handle:
        handle.write(f"{arguments.eco} against {arguments.release}, allowed layers\n\n")
        handle.write(f"{'layer':8s} {'shapes added':>12s} {'removed':>8s} {'um2 added':>10s} {'removed':>8s} "
                     f"{'cells placed':>12s} {'removed':>8s}\n")
        for key in sorted(allowed & (release_layers | eco_layers)):
            added, removed, added_area, removed_area, placed, unplaced = changes[key]
            handle.write(f"{layer_name(key):8s} {added:12d} {removed:8d} {added_area:10.2f} {removed_area:8.2f} "
                         f"{placed:12d} {unplaced:8d}\n")

compared = sorted((release_layers | eco_layers) - allowed)
for key, count in sorted(excepted.items(), key=str):
    label = f"placements of {key[1]}" if key[0] == "placement" else layer_name(key)
    print(f"excepted {label}: {count} differences inside the boxes of --except-box")
for line in failures:
    print(line)
print(f"{'FAILED' if failures else 'PASSED'}: {len(compared)} layers outside the allowed ones in {len(common)} cells, "
      f"{len(failures)} differences, {time.time() - started:.1f} s")
sys.exit(1 if failures else 0)
