"""Renders a DEF with its LEFs to a PNG: rows, macros, M2 to M7 and the pins."""

import os
import sys

import klayout.db as kdb
import klayout.lay as klay

definition, picture = sys.argv[1:3]
lefs = sys.argv[3:]
for path in [definition, *lefs]:
    if not os.path.isfile(path):
        sys.exit(f"layout image: cannot read {path}")

technology = kdb.Technology()
technology.load(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = klay.LayoutView()
view.load_layout(definition, options, True)
view.set_config("background-color", "#ffffff")
view.max_hier()

# macro outlines, cell area, then routing from the lower to the upper layers
colours = {
    "235/0": 0x3050a0,
    "31/0": 0xa0a0a0,
    "20/0": 0x60a060,
    "30/0": 0x4080c0,
    "40/0": 0xe08020,
    "50/0": 0x9050b0,
    "60/0": 0x20a0a0,
    "70/0": 0xb08040,
    "40/251": 0xd02020,
    "50/251": 0xd02020,
}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    key = properties.source.split("@")[0].split()[-1]
    match = [name for name in colours if key.startswith(name)]
    properties.visible = bool(match)
    if match:
        properties.fill_color = colours[match[0]]
        properties.frame_color = colours[match[0]]
        properties.dither_pattern = 1 if key in ("235/0", "31/0") else 0
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(picture, 3000, 720)
print(f"layout image: {picture}")
