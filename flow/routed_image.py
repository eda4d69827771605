import os

import klayout.db as db
import klayout.lay as lay

# Metal layers of the GDS that the picture shows, with their colours: signal
# layers M2 to M7 and the M8 and M9 supply straps.
shown = {
    20: ("M2", 0x4e79a7),
    30: ("M3", 0xf28e2b),
    40: ("M4", 0x59a14f),
    50: ("M5", 0xe15759),
    60: ("M6", 0x76b7b2),
    70: ("M7", 0xb07aa1),
    80: ("M8", 0x9c755f),
    90: ("M9", 0xbab0ac),
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "true")
view.load_layout(os.environ["IMAGE_GDS"], False)
view.max_hier()
view.clear_layers()

layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 0 or info.layer not in shown:
        continue
    name, colour = shown[info.layer]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/0@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if info.layer >= 80 else 0
    properties.transparent = info.layer >= 80
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], int(os.environ.get("IMAGE_WIDTH", "960")), int(os.environ.get("IMAGE_HEIGHT", "600")))
