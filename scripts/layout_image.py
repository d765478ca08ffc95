# Picture of the routed layout from the final GDS, with the kit's layer colours.
# Arguments: GDS file, layer properties file, output PNG, width in pixels.
import sys

import klayout.db as db
import klayout.lay as lay

gds, properties, output, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(properties)
view.max_hier()

# Fill and cell interiors only cloud the picture at this scale, so the routing layers and the
# cell outlines are kept.
shown = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.name.split(".")[0].split(" ")[0] if node.name else ""
    node.visible = name in shown and node.source_datatype == 0
    layers.next()

box = view.cellview(0).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(output, width, height, 0, 0, 0, box, False)
