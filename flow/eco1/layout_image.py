# Layout picture with the ECO's nets

import pya

# Take design, changed, lefs, png and width from klayout's -rd settings
lef_files = lefs.split()
pixels = int(width)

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

# Show the upper metals and the outlines of the whole layout in grey
for layer in view.each_layer():
    layer.visible = any(key in layer.source for key in ("TopMetal", "OUTLINE", "PLACEMENT"))
    layer.fill_color = 0xc8c8c8
    layer.frame_color = 0xa0a0a0
    layer.dither_pattern = 1

# Draw the changed nets in red above it, widened so that they show at this scale
changed_view = view.load_layout(changed, options, True)
source = view.cellview(changed_view).layout()
for layer in view.each_layer():
    if layer.cellview() != changed_view:
        continue
    info = source.get_info(layer.layer_index())
    layer.visible = info.name.startswith(("Metal", "TopMetal"))
    layer.fill_color = 0xe00000
    layer.frame_color = 0xe00000
    layer.width = 3
    layer.dither_pattern = 0

box = view.cellview(0).layout().top_cell().dbbox()
height = int(pixels * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, pixels, height)
print(f"wrote {png} ({pixels} x {height})")
