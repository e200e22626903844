#!/usr/bin/env python3
# TopMetal2 spacing test layouts

import sys
from pathlib import Path

import klayout.db as kdb

# name: (lower line width, upper line width, gap, parallel run), all in um
CASES = {
    "bad_wide_3um": (10.0, 10.0, 3.0, 100.0),
    "bad_one_wide": (10.0, 2.0, 3.0, 100.0),
    "good_wide_6um": (10.0, 10.0, 6.0, 100.0),
    "good_narrow_3um": (4.5, 4.5, 3.0, 100.0),
    "good_short_run": (10.0, 10.0, 3.0, 40.0),
}

folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
for name, (lower, upper, gap, run) in CASES.items():
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_" + name)
    layer = layout.layer(134, 0)

    # Draw two horizontal lines side by side
    top.shapes(layer).insert(kdb.DBox(0, 0, run, lower))
    top.shapes(layer).insert(kdb.DBox(0, lower + gap, run, lower + gap + upper))
    layout.write(str(folder / f"{name}.gds"))
    print(f"make_tm2_gds: {name}.gds, lines {lower:g} and {upper:g} um wide, {gap:g} um apart over {run:g} um")
