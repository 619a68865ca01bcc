# Render the final layout

import sys

import klayout.lay as lay

gds_file, layer_file, png_file = sys.argv[1:4]

# Show the metals and the cells' outlines only, since the die is about 2.8 mm wide
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)
view.max_hier()

# Hide the rails and the grid, which cover the die at this scale, and keep met2 to met4
shown = {(69, 20), (70, 20), (71, 20), (235, 4)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(png_file, 1000, 715)
print(f"picture: wrote {png_file}")
