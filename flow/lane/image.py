import os

import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.load_layout(os.environ["GDS_FILE"], True)
view.load_layer_props(os.environ["LAYER_PROPERTIES"])
view.max_hier()

# routing metal and the outline only, since the implant layers cover the cells
shown = {(19, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (100, 0)}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    layers.next()

view.zoom_fit()
view.save_image(os.environ["PNG_OUT"], 1600, 1600)
