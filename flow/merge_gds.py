import sys

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split(",")
config.macro_layout_files = cell_gds.split(",")
config.map_file = layer_map
config.read_lef_with_def = False
config.paths_relative_to_cwd = True

layout = pya.Layout()
layout.read(def_file, options)


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {def_file}")

# a placed cell without shapes or children came from its lef alone
empty = []
for index in top_cell.each_child_cell():
    cell = layout.cell(index)
    has_shapes = any(not cell.shapes(layer).is_empty() for layer in layout.layer_indexes())
    if not has_shapes and cell.child_cells() == 0:
        empty.append(cell.name)
if empty:
    fail(f"cells without a layout: {' '.join(sorted(empty))}")

layout.write(gds_file)
print(f"wrote {gds_file}: {len(list(top_cell.called_cells()))} cells under {top}")
