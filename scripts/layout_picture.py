import sys

import klayout.db as db
import klayout.lay as lay

gds, out = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 960

# layers drawn, sky130 GDS numbers
layers = [
    ((68, 20), "#4040c0"),  # met1
    ((69, 20), "#c04040"),  # met2
    ((70, 20), "#40a040"),  # met3
    ((71, 20), "#c0a000"),  # met4
    ((72, 20), "#8040c0"),  # met5
]

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for (number, datatype), color in layers:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/{datatype}@1"
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
