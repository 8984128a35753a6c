# Routed layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, picture_file = sys.argv[1], sys.argv[2]
layer_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

# Show the metals and the macros, without fill and cell internals
shown = {"Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, False)
view.load_layer_props(layer_file)
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    name = properties.name.split(".")[0] if properties.name else ""
    visible = name in shown and properties.source_datatype == 0
    properties.visible = visible
    view.set_layer_properties(node, properties)
    node.next()
view.max_hier()
view.zoom_fit()
view.save_image(picture_file, 900, 620)
print(f"picture: {picture_file}")
