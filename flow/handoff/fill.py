# Activ, GatPoly and Metal1 to Metal5 fill

import sys
import time

import pya

MARGIN_DEVICE = 1.5
MARGIN_SEAL = 4.9
MARGIN_METAL1 = 0.42
MARGIN_TRANS = 1.0

EDGE_SEAL = (39, 0)
DEVICE_LAYERS = [
    (1, 0), (1, 22), (1, 23), (5, 0), (5, 22), (5, 23), (6, 0), (7, 21),
    (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21),
]
METAL1 = [(8, 0), (8, 22)]
METAL1_BLOCKS = [(8, 23), (8, 24), (160, 0)]
TRANS = (26, 0)

# Activ:filler square with a GatPoly:filler bar across it, on a 5 um pitch
DEVICE_PITCH = 5.0
DEVICE_SHAPES = [
    ((1, 22), (0.8, 0.8, 4.2, 4.2)),
    ((5, 22), (0.45, 1.6, 4.55, 3.4)),
]

# Metal1:filler bar between the supply rails of a filler-cell run
METAL1_BAR = (1.0, 2.0)
METAL1_SPACE = 0.42

started = time.time()


def report(message):
    print(f"[fill {time.time() - started:6.1f}s] {message}", flush=True)


def fail(message):
    print(f"[fill] ERROR: {message}", flush=True)
    sys.exit(1)


def layer_index(layout, spec):
    return layout.layer(*spec)


def make_fill_cell(layout, name, shapes):
    cell = layout.create_cell(name)
    for spec, box in shapes:
        cell.shapes(layer_index(layout, spec)).insert(pya.DBox(*box))
    return cell


def count_placed(top, cell):
    placed = 0
    for instance in top.each_inst():
        if instance.cell_index == cell.cell_index():
            if instance.is_regular_array():
                placed += max(instance.na, 1) * max(instance.nb, 1)
            else:
                placed += 1
    return placed


# Cells in shaped_cells contribute their shapes, every other cell the box of the layers.
# Boxes avoid flattening the standard cells, and nothing can be filled inside them anyway.
def keep_out(layout, top, layers, shaped_cells):
    indexes = [layer_index(layout, spec) for spec in layers]
    parts = {}
    region = pya.Region()
    for instance in top.each_inst():
        index = instance.cell_index
        if index not in parts:
            if index in shaped_cells:
                part = pya.Region()
                for layer in indexes:
                    part.insert(instance.cell.begin_shapes_rec(layer))
                empty = part.is_empty()
            else:
                part = pya.Box()
                for layer in indexes:
                    part += instance.cell.bbox(layer)
                empty = part.empty()
            parts[index] = None if empty else part
        if parts[index] is None:
            continue
        for transformation in instance.cell_inst.each_cplx_trans():
            region.insert(parts[index].transformed(transformation))
    for layer in indexes:
        region.insert(top.shapes(layer))
    region.merge()
    return region


def micron(layout, value):
    return int(round(value / layout.dbu))


# Read the sealed layout
for name in ("design_in", "design_out", "top_cell", "core_area"):
    if name not in globals():
        fail(f"missing -rd {name}=...")
row_fillers = globals().get("row_fillers", "").split()

layout = pya.Layout()
layout.read(design_in)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != top_cell:
    fail(f"expected the single top cell {top_cell}, found {[cell.name for cell in tops]}")
top = tops[0]
report(f"read {design_in}")

# Take the area inside the seal ring
seal = pya.Region(top.begin_shapes_rec(layer_index(layout, EDGE_SEAL)))
seal.merge()
inside = seal.holes()
if inside.is_empty():
    fail("no seal ring (EdgeSeal) in the layout")
report(f"inside the seal ring {inside.area() * layout.dbu ** 2 / 1e6:.3f} mm2")

# The seal ring is a ring, so its box would cover the whole die
seal_cells = set()
for instance in top.each_inst():
    if not instance.cell.bbox(layer_index(layout, EDGE_SEAL)).empty():
        seal_cells.add(instance.cell_index)

# Fill Activ and GatPoly
# The fill stands as far from the seal ring as drawn Activ must (Seal.b), although the rule
# does not name Activ:filler.
devices = keep_out(layout, top, DEVICE_LAYERS, seal_cells)
device_area = inside.sized(-micron(layout, MARGIN_SEAL)) - devices.sized(micron(layout, MARGIN_DEVICE))
device_cell = make_fill_cell(layout, f"{top_cell}_fill_activ_gatpoly", DEVICE_SHAPES)
pitch = micron(layout, DEVICE_PITCH)
top.fill_region(device_area, device_cell.cell_index(), pya.Box(0, 0, pitch, pitch),
                pya.Vector(pitch, 0), pya.Vector(0, pitch), pya.Point(0, 0))
report(f"Activ and GatPoly: {count_placed(top, device_cell)} fill cells in "
       f"{device_area.area() * layout.dbu ** 2 / 1e6:.3f} mm2")

# Fill Metal1 in filler-cell runs
# The kit's Metal fill places almost nothing between the rails of filler-cell runs, which
# leaves the core under the 25% Metal1 coverage minimum (M1Fil.h). These bars fill that gap.
filler_cells = {layout.cell(name).cell_index() for name in row_fillers if layout.cell(name)}
if row_fillers and not filler_cells:
    report(f"no filler cells among {' '.join(row_fillers)}, Metal1 row fill skipped")
if filler_cells:
    outline = layer_index(layout, (189, 4))
    runs = pya.Region()
    for instance in top.each_inst():
        if instance.cell_index in filler_cells:
            for transformation in instance.cell_inst.each_cplx_trans():
                runs.insert(instance.cell.bbox(outline).transformed(transformation))
    runs.merge()

    metal = keep_out(layout, top, METAL1, seal_cells | filler_cells)
    blocks = keep_out(layout, top, METAL1_BLOCKS, seal_cells | filler_cells)
    trans = keep_out(layout, top, [TRANS], seal_cells)
    metal_area = (runs & inside) - metal.sized(micron(layout, MARGIN_METAL1)) - blocks
    metal_area -= trans.sized(micron(layout, MARGIN_TRANS))

    width, height = (micron(layout, value) for value in METAL1_BAR)
    space = micron(layout, METAL1_SPACE)
    bar_cell = make_fill_cell(layout, f"{top_cell}_fill_metal1",
                              [((8, 22), (0, 0) + METAL1_BAR)])
    top.fill_region(metal_area, bar_cell.cell_index(), pya.Box(0, 0, width, height),
                    pya.Vector(width + space, 0), pya.Vector(0, height + space), None)
    report(f"Metal1: {count_placed(top, bar_cell)} fill bars in "
           f"{metal_area.area() * layout.dbu ** 2 / 1e6:.3f} mm2 of filler-cell runs")

# Fill Metal2 to Metal5 inside the routed core
# The kit's Metal fill keeps 1.5 to 2 um from drawn metal, so it places almost nothing between
# the routes, and the core's 800 um windows fall under the 25% coverage minimum (MFil.h). These
# squares keep the rules' 0.42 um from drawn metal (MFil.c) and 1 um from TRANS (MFil.d), and
# stand 0.6 um apart (MFil.b). Macros, pads and any other cell over 20 um keep their whole box
# free; standard cells and vias keep their own shapes. The fill stays inside the core box, and
# the kit's sparser fill covers the ring: with this fill up to the seal ring, the global
# Metal4 density read 59.7% against the 60% maximum (M4.k) in run eco-4.
# Layer number and routing direction of Metal2 to Metal5
ROUTING_METALS = [(10, "vertical"), (30, "horizontal"), (50, "vertical"), (67, "horizontal")]
METAL_OPEN = (3.0, 3.0)
METAL_BAR = (1.0, 4.4)
METAL_SQUARE = (1.0, 1.0)
METAL_SPACE = 0.6
METAL_MARGIN = 0.42
BLOCK_SIZE = 20.0
# A macro's pins and rings reach its box edge: fill on the box edge broke MFil.c there (run eco-4)
BLOCK_MARGIN = 1.0

block_cells = set()
for instance in top.each_inst():
    box = instance.cell.dbbox()
    if instance.cell_index not in seal_cells and box.width() > BLOCK_SIZE and box.height() > BLOCK_SIZE:
        block_cells.add(instance.cell_index)
blocks_box = pya.Region()
for instance in top.each_inst():
    if instance.cell_index in block_cells:
        for transformation in instance.cell_inst.each_cplx_trans():
            blocks_box.insert(instance.cell.bbox().transformed(transformation))
blocks_box.merge()
trans = pya.Region(top.begin_shapes_rec(layer_index(layout, TRANS)))
core = [float(value) for value in core_area.split()]
if len(core) != 4:
    fail(f"core_area needs four numbers, got '{core_area}'")
core_box = pya.Region(pya.Box(*(micron(layout, value) for value in core)))
metal_inside = (inside.sized(-micron(layout, MARGIN_SEAL)) & core_box) - blocks_box.sized(micron(layout, BLOCK_MARGIN))
metal_inside -= trans.sized(micron(layout, MARGIN_TRANS))
space = micron(layout, METAL_SPACE)


def own_shapes(layers, merged=True):
    region = pya.Region()
    for spec in layers:
        shapes = top.begin_shapes_rec(layer_index(layout, spec))
        shapes.unselect_cells(list(block_cells | seal_cells))
        region.insert(shapes)
    if merged:
        region.merge()
    else:
        region.merged_semantics = False
    return region


# Long routes keep the fill further back: fill at the 0.42 um margin beside, over and under a
# long route added up to 47% to its capacitance (run capture-1). A drawn shape counts as long
# when its box is at least long_length um on its longer side. It then keeps the fill
# long_margin um away on its own layer, and with long_adjacent=1 none stands over or under it
# on the next routing layers. An empty or zero long_length (the default) keeps every route at
# the fill's own margin.
LONG_LENGTH = float(globals().get("long_length", "0") or 0)
LONG_MARGIN = float(globals().get("long_margin", "1.0") or 1.0)
LONG_ADJACENT = globals().get("long_adjacent", "0") == "1"
ROUTING_NUMBERS = [10, 30, 50, 67]
long_cache = {}


def long_shapes(number):
    if number not in long_cache:
        raw = own_shapes([(number, 0), (number, 2)], merged=False)
        found = raw.with_bbox_max(micron(layout, LONG_LENGTH), None, False)
        found.merged_semantics = True
        long_cache[number] = found.merged()
    return long_cache[number]


# Squares of 3 um on a 3.6 um pitch first, where the space is open (69% there, under the 75%
# maximum of MFil.k), then bars of 1 x 4.4 um along the routes between them, then squares of
# 1 um in what is left. Each shape is aligned to the free polygon that holds it, so shapes in
# two polygons that touch can stand closer than the fill spacing (the kit's M2Fil.b flagged 254
# such pairs in run eco-4): those are dropped, as is any shape that touches another. Each kind
# of shape then keeps the fill spacing from the kinds placed before it.
for number, direction in ROUTING_METALS:
    drawn = own_shapes([(number, 0), (number, 2), (number, 22)])
    blocked = own_shapes([(number, 23), (number, 24), (160, 0)])
    area = metal_inside - drawn.sized(micron(layout, METAL_MARGIN)) - blocked
    if LONG_LENGTH > 0:
        long_routes = long_shapes(number)
        area -= long_routes.sized(micron(layout, LONG_MARGIN))
        if LONG_ADJACENT:
            position = ROUTING_NUMBERS.index(number)
            for other in ROUTING_NUMBERS[max(position - 1, 0):position + 2]:
                if other != number:
                    area -= long_shapes(other)
        report(f"layer {number}: {long_routes.count()} shapes of {LONG_LENGTH:g} um or more "
               f"keep the fill {LONG_MARGIN:g} um back")
    free = area.area() * layout.dbu ** 2 / 1e6
    bar = METAL_BAR if direction == "vertical" else METAL_BAR[::-1]
    fill_layer = layer_index(layout, (number, 22))
    fill_cell = layout.create_cell(f"{top_cell}_fill_metal_{number}")
    placed = []
    for width, height in (METAL_OPEN, bar, METAL_SQUARE):
        w, h = micron(layout, width), micron(layout, height)
        scratch = layout.create_cell(f"{top_cell}_fill_scratch")
        shape = make_fill_cell(layout, f"{top_cell}_fill_shape",
                               [((number, 22), (0, 0, width, height))])
        scratch.fill_region(area, shape.cell_index(), pya.Box(0, 0, w, h),
                            pya.Vector(w + space, 0), pya.Vector(0, h + space), None)
        shapes = pya.Region(scratch.begin_shapes_rec(fill_layer))
        count = shapes.count()
        merged = shapes.merged()
        layout.delete_cell_rec(scratch.cell_index())  # and the shape cell under it
        close = merged.space_check(space).polygons(1)
        kept = merged.with_area(w * h, False).not_interacting(close)
        fill_cell.shapes(fill_layer).insert(kept)
        area -= kept.sized(space)
        placed.append(f"{kept.count()} of {width:g} x {height:g} um "
                      f"({count - kept.count()} dropped)")
    top.insert(pya.CellInstArray(fill_cell.cell_index(), pya.Trans()))
    report(f"layer {number}: {', '.join(placed)} in {free:.3f} mm2 free of metal")

# Write the filled layout
options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(design_out, options)
report(f"wrote {design_out}")
