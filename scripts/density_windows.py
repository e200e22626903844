# Metal2 to Metal5 coverage in the density deck's windows
#
# Counts drawn and fill shapes of each routing metal in 800 um windows on a 400 um step over the
# top cell's box, as the kit's MFil.h rule does, and prints the five lowest windows of each
# layer with their lower-left corner. A measurement for fill trials; the kit's density deck stays
# the check. Run: klayout -b -rd gds=FILE -r scripts/density_windows.py
import sys

import klayout.db as kdb

WINDOW = 800.0
STEP = 400.0
LAYERS = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}

if "gds" not in globals():
    print("density windows: ERROR: missing -rd gds=FILE")
    sys.exit(1)
layout = kdb.Layout()
layout.read(gds)
top = layout.top_cell()
dbu = layout.dbu
bbox = top.dbbox()


def starts(low, high):
    position = low
    while True:
        yield position
        if position + WINDOW >= high:
            return
        position += STEP


for name, number in LAYERS.items():
    indexes = [index for index in (layout.find_layer(number, 0), layout.find_layer(number, 22))
               if index is not None]
    if not indexes:
        print(f"density windows: ERROR: no {name} in {gds}")
        sys.exit(1)
    windows = []
    for x in starts(bbox.left, bbox.right):
        for y in starts(bbox.bottom, bbox.top):
            box = kdb.DBox(x, y, min(x + WINDOW, bbox.right), min(y + WINDOW, bbox.top)).to_itype(dbu)
            region = kdb.Region()
            for index in indexes:
                region.insert(top.begin_shapes_rec_touching(index, box))
            region &= kdb.Region(box)
            windows.append((region.area() / box.area(), x, y))
    windows.sort()
    lowest = " ".join(f"{ratio * 100:.2f}% at ({x:.0f}, {y:.0f})" for ratio, x, y in windows[:5])
    print(f"density windows: {name} lowest {lowest}", flush=True)
