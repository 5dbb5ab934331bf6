# ----------------------------------------------------------------------------
# layout_image.py - KLayout picture of a stage's DEF
# ----------------------------------------------------------------------------

import pya

# Variables from klayout -rd: def_file, lefs (comma separated), png.
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_special_routing = False
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("show-properties-as-text", "false")
view.set_config("grid-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.set_config("ghost-cells-visible", "false")
view.clear_layers()

# ============================================================================
# Layers shown
# ============================================================================

# Cells are coloured by threshold flavour through their implant layers, macros by their M4
# obstruction. Dither 0 is a solid fill and 1 a hollow frame.
shown = [
    ("M4.PIN",        "#e00000", 0),
    ("M5.PIN",        "#e00000", 0),
    ("M4.OBS",        "#9090a0", 0),
    ("RVTN.OBS",      "#4060c0", 0),
    ("LVTN.OBS",      "#30a040", 0),
    ("OUTLINE",       "#303030", 1),
    ("REGIONS",       "#2080ff", 1),
    ("PLACEMENT_BLK", "#ff8000", 1),
]
layout = view.active_cellview().layout()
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
