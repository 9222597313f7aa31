import sys

import klayout.db as db
import klayout.lay as lay

gds, layer_properties, image = sys.argv[1:4]

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()

# upper layers only
# Below M4 the cells and their pins fill the picture, so the view keeps the
# signal layers M4 to M7 in solid colours and the M9 straps as outlines.
colours = {"M4": 0x2060ff, "M5": 0x20c060, "M6": 0xffa000, "M7": 0xff3030, "M9": 0x909090}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    metal = properties.name.split()[-2] if properties.name.endswith("drawing") else ""
    properties.visible = metal in colours
    if metal in colours:
        properties.fill_color = colours[metal]
        properties.frame_color = colours[metal]
        properties.dither_pattern = 1 if metal == "M9" else 0
        properties.transparent = False
    view.set_layer_properties(node, properties)
    node.next()

view.zoom_fit()
view.save_image(image, 1200, 1024)
