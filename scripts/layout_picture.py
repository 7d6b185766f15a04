import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=720)
parser.add_argument("--height", type=int, default=480)
arguments = parser.parse_args()

view = lay.LayoutView()
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(arguments.gds, True)
view.load_layer_props(arguments.layers)

# signal metals and the outline; the TopMetal1 straps would hide the rest
shown = {(10, 0), (30, 0), (50, 0), (67, 0), (189, 4)}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    layer.next()

view.max_hier()
view.zoom_fit()
view.save_image(arguments.out, arguments.width, arguments.height)
