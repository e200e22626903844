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

# Mark the clock gates listed in the marks file, one line "unit|bank x y" in um each:
# unit gates as red squares of 60 um, bank gates as amber squares of 30 um
marks_file = globals().get("marks", "")
if marks_file:
    layout = view.active_cellview().layout()
    top = layout.top_cell()
    styles = {"unit": (1001, 60.0, 0xd00000), "bank": (1002, 30.0, 0xffb000)}
    counts = {kind: 0 for kind in styles}
    for line in open(marks_file):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in styles:
            raise RuntimeError(f"{marks_file}: unparsed line: {line.strip()}")
        number, size, _ = styles[fields[0]]
        x, y = float(fields[1]), float(fields[2])
        top.shapes(layout.layer(number, 0)).insert(pya.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))
        counts[fields[0]] += 1
    view.add_missing_layers()
    for layer in view.each_layer():
        for kind, (number, _, color) in styles.items():
            if layer.source.startswith(f"{number}/0"):
                layer.visible = True
                layer.fill_color = color
                layer.frame_color = color
                layer.dither_pattern = 0
    print(f"marked {counts['unit']} unit and {counts['bank']} bank gates")

# Frame the die
box = view.active_cellview().layout().top_cell().dbbox()
height = int(pixels * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, pixels, height)
print(f"wrote {png} ({pixels} x {height})")
