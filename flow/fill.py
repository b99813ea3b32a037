import os
import re
import resource
import time

import pya

EDGE_SEAL = (39, 0)
SRAM_LAYER_NOFILL = [(8, 23)]
OWN_FILL_NOFILL = [(10, 23), (30, 23), (50, 23)]
ACTIV_NOFILL = (1, 23)
GATPOLY_NOFILL = (5, 23)
TOPMETAL2_NOFILL = (134, 23)
FILL_LAYERS = {
    "Activ": (1, 22), "GatPoly": (5, 22), "Metal1": (8, 22), "Metal2": (10, 22), "Metal3": (30, 22),
    "Metal4": (50, 22), "Metal5": (67, 22), "TopMetal1": (126, 22), "TopMetal2": (134, 22),
}
STEPS = {"metal": "Metal", "topmetal": "TopMetal", "activ": "ActGatP"}


def log(text):
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
    print(f"[{time.time() - started:7.1f} s, peak {peak:5.2f} GB] {text}", flush=True)


def fail(text):
    raise RuntimeError(f"fill: {text}")


def setting(name):
    with open(settings) as handle:
        match = re.search(rf"^set {name} +([-0-9.]+)", handle.read(), re.M)
    if not match:
        fail(f"{name} is not set in {settings}")
    return float(match.group(1))


def shapes(layer):
    return top.shapes(layout.layer(*layer))


# the metal macro takes the spacing between its fill squares from a dialog
# in an interactive session; in batch it keeps its defaults of 1.5 and 2.0 um,
# which leave the routed layers under the kit's density minima, so the spacing
# is set here in the macro's text as read, within the 0.42 um that it allows
def run_kit_macro(name):
    path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "macros",
                        f"sg13g2_filler_{name}.lym")
    log(f"kit macro {name}")
    macro = pya.Macro(path)
    if name == "Metal":
        text, count = re.subn(r"('distance_m[1-5]' => )[0-9.]+", rf"\g<1>{metal_spacing}", macro.text)
        if count != 5:
            fail(f"the kit's metal macro sets {count} fill spacings, not 5")
        macro.text = text
    macro.run()


started = time.time()
steps = [step for step in globals().get("steps", "metal").split(",") if step]
unknown = [step for step in steps if step not in STEPS]
if unknown:
    fail(f"unknown steps {unknown}")
view = pya.CellView.active()
layout = view.layout()
top = layout.cell(globals().get("top", "aloe_dms"))
if top is None or view.cell.cell_index() != top.cell_index():
    fail("the design's top cell is not the loaded top cell")
to_dbu = 1 / layout.dbu
macro_masters = set(macros.split())
halo_x = round(setting("macro_halo_x") * to_dbu)
halo_y = round(setting("macro_halo_y") * to_dbu)
edge = round(float(globals().get("edge", "3.0")) * to_dbu)
metal_spacing = setting("fill_metal_spacing")
if metal_spacing < 0.42:
    fail(f"fill spacing {metal_spacing} um is under the kit's 0.42 um")

# temporary layers must start empty in the top cell, since they are cleared
# there once the kit's macros have run
temporary = [EDGE_SEAL, *SRAM_LAYER_NOFILL, *OWN_FILL_NOFILL, ACTIV_NOFILL, GATPOLY_NOFILL, TOPMETAL2_NOFILL]
for layer in temporary + list(FILL_LAYERS.values()):
    if not shapes(layer).is_empty():
        fail(f"the unfilled top cell already has shapes on {layer[0]}/{layer[1]}")
original_cells = {cell.name for cell in layout.each_cell()}
original_instances = top.child_instances()

# fill region: the hole of a ring just inside the outline
die = top.bbox()
log(f"die {die.to_dtype(layout.dbu)}, {original_instances} instances")
shapes(EDGE_SEAL).insert(pya.Region(die) - pya.Region(die.enlarged(-edge, -edge)))

# keep-outs: srams with their halo on Metal1, the whole die on Metal2 to
# Metal4, whose fill is the flow's own, cell outlines on the device layers,
# and all of TopMetal2, which belongs to the chip; Metal5 is filled over the
# srams, whose own metal ends at Metal4 and whose views leave it free for
# routing, because without that fill the sram columns hold it under its
# global minimum
sram_keepout = pya.Region()
cell_outlines = pya.Region()
for instance in top.each_inst():
    if instance.cell.name in macro_masters:
        sram_keepout.insert(instance.bbox().enlarged(halo_x, halo_y))
    else:
        cell_outlines.insert(instance.bbox())
sram_keepout.merge()
log(f"sram keep-outs {sram_keepout.count()}")
for layer in SRAM_LAYER_NOFILL:
    shapes(layer).insert(sram_keepout)
for layer in OWN_FILL_NOFILL:
    shapes(layer).insert(die)
shapes(TOPMETAL2_NOFILL).insert(die)
if "activ" in steps:
    device_keepout = (cell_outlines + sram_keepout).merged()
    shapes(ACTIV_NOFILL).insert(device_keepout)
    shapes(GATPOLY_NOFILL).insert(device_keepout)

for step in steps:
    run_kit_macro(STEPS[step])

for layer in temporary:
    shapes(layer).clear()

# fill instances flattened into the top cell, so that the only new cell
# content is the fill shapes; the changes are batched because each one
# otherwise updates the bounding boxes of a million instances
log("flattening fill")
fill_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name not in original_cells}
layer_indexes = list(layout.layer_indexes())
layout.start_changes()
for instance in [instance for instance in top.each_inst() if instance.cell_index in fill_cells]:
    cell = instance.cell
    for trans in instance.cell_inst.each_cplx_trans():
        for index in layer_indexes:
            for shape in cell.shapes(index).each():
                top.shapes(index).insert(shape, trans)
layout.delete_cells(list(fill_cells))
layout.end_changes()
if top.child_instances() != original_instances:
    fail(f"{top.child_instances()} instances in the top cell after fill, {original_instances} before")

# the flow's own fill of Metal2 to Metal4 and TopMetal1, drawn beforehand
# from the unfilled gds, lands on layers that the kit's macros left empty
for path in globals().get("own", "").split():
    own_layout = pya.Layout()
    own_layout.read(path)
    own_top = own_layout.cell(top.name)
    if own_top is None or own_layout.dbu != layout.dbu:
        fail(f"{path} has no cell {top.name} at the design's database unit")
    for index in own_layout.layer_indexes():
        info = own_layout.get_info(index)
        if (info.layer, info.datatype) not in FILL_LAYERS.values():
            fail(f"{path} draws on {info.layer}/{info.datatype}, which is no fill layer")
        target = shapes((info.layer, info.datatype))
        if not target.is_empty():
            fail(f"{path} fills {info.layer}/{info.datatype}, which the kit's macros filled too")
        target.insert(own_top.shapes(index))
    log(f"merged {path}")

counts = {name: shapes(layer).size() for name, layer in FILL_LAYERS.items()}
if counts["TopMetal2"]:
    fail(f"{counts['TopMetal2']} TopMetal2 fill shapes")
for name, count in counts.items():
    log(f"fill {name:10s} {count:9d} shapes")

layout.write(output)
log(f"wrote {output}")
