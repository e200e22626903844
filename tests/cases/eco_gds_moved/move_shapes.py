# Hand-off GDS with held shapes moved

import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="alcove_fpe")
args = parser.parse_args()

layout = kdb.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    print(f"move_shapes: ERROR: no cell {args.top} in {args.gds}")
    sys.exit(1)


def move_first(cell, layer, datatype, dx, dy):
    shapes = cell.shapes(layout.layer(layer, datatype))
    chosen = min(shapes.each(), key=lambda shape: (shape.bbox().left, shape.bbox().bottom), default=None)
    if chosen is None:
        print(f"move_shapes: ERROR: no shape on {layer}/{datatype} in {cell.name}")
        sys.exit(1)
    print(f"move_shapes: moving {chosen.bbox()} on {layer}/{datatype} in {cell.name} by {dx} {dy} nm")
    chosen.transform(kdb.Trans(dx, dy))


# Move a TopMetal2 shape of the top cell by 0.1 um, which the comparison must name
move_first(top, 134, 0, 100, 0)

# Move the Activ shape of the fill cell, placed some 74,000 times below the top
fill = [cell for cell in layout.each_cell() if not cell.shapes(layout.layer(1, 22)).is_empty()]
if not fill:
    print("move_shapes: ERROR: no cell with Activ fill")
    sys.exit(1)
move_first(fill[0], 1, 22, 100, 0)

# Move a Metal3 shape too, which a metal-only ECO may change
move_first(top, 30, 0, 0, 100)

# Rename every cell, since names must not enter the digest
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index():
        cell.name = f"renamed_{cell.cell_index()}"

layout.write(args.out)
print(f"move_shapes: wrote {args.out}")
