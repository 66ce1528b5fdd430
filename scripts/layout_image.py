#!/usr/bin/env python3
# Layout picture from a placed or routed database
"""Render a DEF with its LEF views to a small PNG.

Usage: layout_image.py OUT.png DEF LEF [LEF ...]
"""
import sys

import klayout.db as db
import klayout.lay as lay

out, def_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]

# Read the DEF with outlines and pins
print(f"layout_image: reading {def_file}", flush=True)
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_routing_blockages = False
config.produce_regions = True
config.region_layer = "REGIONS"
config.produce_via_geometry = False
config.produce_pins = True
config.produce_obstructions = False
config.produce_blockages = True
config.produce_labels = False
config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# Show outlines and blockages only
for props in view.each_layer():
    name = props.source_name if hasattr(props, "source_name") else props.name
    source = props.source
    if "OUTLINE" in source:
        props.fill_color = 0x3070c0
        props.frame_color = 0x203060
        props.dither_pattern = 2
    elif "PLACEMENT_BLK" in source or "REGIONS" in source:
        props.fill_color = 0xd04040
        props.frame_color = 0xd04040
        props.dither_pattern = 5
    else:
        props.visible = False

view.zoom_fit()
view.save_image(out, 900, 650)
print(f"layout_image: wrote {out}", flush=True)
