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
view.zoom_fit()
view.save_image(png_file, 1400, 1000)
print(f"picture: wrote {png_file}")
