import sys

import klayout.lay as lay

gds, layer_properties, picture, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
shown = sys.argv[5].split(",")

# the lower metals only, so that the partitions' cells and SRAMs show beneath the top's mesh
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    words = node.name.split()
    node.visible = " ".join(words[3:]) in shown
    layer.next()

view.zoom_fit()
box = view.cellview(0).layout().top_cell().dbbox()
view.save_image(picture, width, int(width * box.height() / box.width()))
