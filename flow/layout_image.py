# Layout picture

import pya

# Take design, lefs, png and width from klayout's -rd settings
lef_files = lefs.split()
pixels = int(width)

# Read the design with its abstracts
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show the chosen layers, by default the upper metals and the outlines
keys = globals().get("layers", "TopMetal Metal5 OUTLINE PLACEMENT").split()
for layer in view.each_layer():
    layer.visible = any(key in layer.source for key in keys)

# Frame the die
box = view.active_cellview().layout().top_cell().dbbox()
height = int(pixels * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, pixels, height)
print(f"wrote {png} ({pixels} x {height})")
