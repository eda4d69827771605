import os

import klayout.db as db
import klayout.lay as lay

# Units of 1 nm; each group of cells gets a layer of its own
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}


def layer_of(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers) + 1, 0, name)
    return layers[name]


with open(os.environ["IMAGE_BOXES"]) as boxes:
    for line in boxes:
        kind, group, *corners = line.split()
        box = db.DBox(*[float(value) for value in corners])
        if kind == "cell":
            name = group
        else:
            name = kind
        top.shapes(layer_of(name)).insert(box)

gds = os.environ["IMAGE_FILE"] + ".gds"
layout.write(gds)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(gds, True)
view.max_hier()
os.remove(gds)

# One colour per group of cells, in sorted order, printed as the legend
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f]
names = {number + 1: name for number, name in enumerate(layers)}
groups = sorted(name for name in layers if name not in ("die", "macro", "pin", "spares", "clock"))
colours = {name: palette[index % len(palette)] for index, name in enumerate(groups)}
for name in groups:
    print(f"{name}: #{colours[name]:06x}")
entry = view.begin_layers()
while not entry.at_end():
    layer = entry.current().dup()
    name = names[layer.source_layer]
    layer.dither_pattern = 0
    if name == "die":
        layer.fill_color = 0xffffff
        layer.frame_color = 0x000000
        layer.dither_pattern = 1
    elif name == "macro":
        layer.fill_color = 0x303030
        layer.frame_color = 0x000000
    elif name == "clock":
        layer.fill_color = 0xb0b0b0
        layer.frame_color = 0xb0b0b0
    elif name == "spares":
        layer.fill_color = 0x000000
        layer.frame_color = 0x000000
    elif name == "pin":
        layer.fill_color = 0xff0000
        layer.frame_color = 0xff0000
    else:
        layer.fill_color = colours[name]
        layer.frame_color = layer.fill_color
    view.set_layer_properties(entry, layer)
    entry.next()

view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], 960, 620)
