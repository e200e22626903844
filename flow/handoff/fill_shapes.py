# Metal fill shapes of the hand-off GDS

# Write every fill box on the routing metals, in database units, as "LAYER x1 y1 x2 y2"
# Used to extract the routes with the fill beside them. Arguments: -rd gds=FILE -rd out=FILE.
import klayout.db as kdb

layers = {"Metal1": (8, 22), "Metal2": (10, 22), "Metal3": (30, 22), "Metal4": (50, 22),
          "Metal5": (67, 22), "TopMetal1": (126, 22), "TopMetal2": (134, 22)}

layout = kdb.Layout()
layout.read(gds)
top = layout.top_cell()
scale = round(layout.dbu * 1000)
count = 0
with open(out, "w") as listing:
    for name, (number, datatype) in layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        layer_count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            listing.write(f"{name} {box.left * scale} {box.bottom * scale} {box.right * scale} {box.top * scale}\n")
            layer_count += 1
            shapes.next()
        print(f"fill shapes: {name} {layer_count}")
        count += layer_count
print(f"fill shapes: {count} boxes written to {out}")
