# ----------------------------------------------------------------------------
# route_image.py - KLayout picture of routed DEF and router markers
# ----------------------------------------------------------------------------

import re

import pya

# Variables from klayout -rd: def_file, lefs (comma separated), drc_file, png.
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_special_routing = False
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.set_config("ghost-cells-visible", "false")
view.clear_layers()

layout = view.active_cellview().layout()
top = view.active_cellview().cell

# ============================================================================
# Router markers
# ============================================================================

# Each marker of the detailed router's report becomes a box on a layer of its own, grown to
# 0.5 um so that single markers stay visible at the picture's scale.
marker_layer = layout.layer(pya.LayerInfo(999, 0, "MARKERS"))
box_pattern = re.compile(r"bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)")
markers = 0
with open(drc_file) as report:
    for line in report:
        found = box_pattern.search(line)
        if not found:
            continue
        x1, y1, x2, y2 = (float(value) for value in found.groups())
        box = pya.DBox(x1, y1, x2, y2).enlarged(0.25, 0.25)
        top.shapes(marker_layer).insert(box.to_itype(layout.dbu))
        markers += 1
print(f"route_image: {markers} markers drawn")

# ============================================================================
# Layers shown
# ============================================================================

shown = [
    ("M2",      "#c8d8f0", 0),
    ("M3",      "#c8e8c8", 0),
    ("M4.OBS",  "#9090a0", 0),
    ("OUTLINE", "#303030", 1),
    ("MARKERS", "#e00000", 0),
]
for name, colour, dither in shown:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name != name:
            continue
        node = pya.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(png, 1400, 1140)
