# ----------------------------------------------------------------------
# merge_gds.py   Final DEF streamed to GDS with the cell layouts
# ----------------------------------------------------------------------

import os
import sys

import pya


def word_list(name):
    return [word for word in globals().get(name, "").split() if word]


def fail(message):
    print(f"merge_gds: {message}")
    sys.exit(1)


# ======================================================================
# Inputs
# ======================================================================

for name in ("def", "lefs", "cells", "layers", "out"):
    if not globals().get(name):
        fail(f"no value for {name}")
inputs = [globals()["def"], layers] + word_list("lefs") + word_list("cells")
for path in inputs:
    if not os.path.isfile(path):
        fail(f"missing input {path}")
empty_cells = set(word_list("empty"))

# ======================================================================
# DEF with the technology's layer map and every LEF by its full path
# ======================================================================

technology = pya.Technology()
technology.load(layers)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in word_list("lefs")]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"the DEF gives {len(tops)} top cells")
top = tops[0]

# ======================================================================
# Cell layouts in place of the LEF abstracts
# ======================================================================

# Vias keep the geometry the DEF gave them; every other cell is emptied and filled from the GDS.
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        placed.add(cell.name)
        cell.clear()

for path in word_list("cells"):
    layout.read(path)

missing = sorted(name for name in placed
                 if name not in empty_cells and layout.cell(name).is_empty())
if missing:
    fail(f"{len(missing)} cells have no layout, first {missing[:5]}")
for name in sorted(empty_cells & placed):
    print(f"merge_gds: {name} has no layout in the kit and stays an empty cell")

# The cell libraries bring cells that the design does not place.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# No time stamps, so that a rebuild of the same layout gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"merge_gds: wrote {out} with {len(placed)} cell types")

# ======================================================================
# Picture
# ======================================================================

picture = globals().get("picture")
if picture:
    view = pya.LayoutView()
    view.load_layout(out, False)
    properties = os.path.join(os.path.dirname(layers), "asap7.lyp")
    if os.path.isfile(properties):
        view.load_layer_props(properties)
    view.max_hier()

    # routing layers M1 to M7 only
    shown = {(layer, 0) for layer in (19, 20, 30, 40, 50, 60, 70)}
    entry = view.begin_layers()
    while not entry.at_end():
        layer_view = entry.current()
        layer_view.visible = (layer_view.source_layer, layer_view.source_datatype) in shown
        view.set_layer_properties(entry, layer_view)
        entry.next()
    view.zoom_fit()
    view.save_image(picture, 2400, 1200)
    print(f"merge_gds: wrote {picture}")
