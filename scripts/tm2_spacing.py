#!/usr/bin/env python3
# TopMetal2 wide-line spacing (TM2.bR)

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)

failures = []


def log(message):
    print(f"tm2_spacing: {message}", flush=True)


def report(item, passed, detail):
    print(f"tm2_spacing: {'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)
    if not passed:
        failures.append(item)


def finish():
    log(f"{len(failures)} failed: {', '.join(failures)}" if failures else "all items passed")
    sys.stdout.flush()
    # openroad -python ignores the exit status of sys.exit
    os._exit(1 if failures else 0)


def dump_odb(path, output):
    """Inside openroad: write the TopMetal2 boxes of every special net, in database units."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    layer = db.getTech().findLayer("TopMetal2")
    if layer is None:
        print("no layer TopMetal2 in the technology", flush=True)
        os._exit(2)
    count = 0
    with open(output, "w") as stream:
        stream.write(f"dbu {block.getDbUnitsPerMicron()}\n")
        for net in block.getNets():
            for wire in net.getSWires():
                for box in wire.getWires():
                    shapes = [(box.getTechLayer(), 0, 0, box)]
                    if box.isVia():
                        x, y = box.getViaXY()
                        via = box.getTechVia() or box.getBlockVia()
                        shapes = [(shape.getTechLayer(), x, y, shape) for shape in via.getBoxes()]
                    for on, x, y, shape in shapes:
                        if on == layer:
                            stream.write(f"{net.getName()} {box.getWireShapeType()} {shape.xMin() + x} "
                                         f"{shape.yMin() + y} {shape.xMax() + x} {shape.yMax() + y}\n")
                            count += 1
    print(f"wrote {count} TopMetal2 boxes", flush=True)
    os._exit(0)


def boxes_from_odb(path, build):
    """Region of the database's special TopMetal2 shapes, read through openroad."""
    import klayout.db as kdb

    if shutil.which("openroad") is None:
        report("tools/openroad", False, "not found")
        finish()
    table = Path(build) / "tm2_boxes.txt"
    table.unlink(missing_ok=True)
    command = ["openroad", "-python", "-no_init", "-no_splash", "-threads", "1", "-exit",
               str(Path(__file__).resolve()), "--dump", str(path), "--out", str(table)]
    log(f"reading {path} through openroad")
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        report("read", False, "openroad timed out after 900 s")
        finish()
    lines = table.read_text().splitlines() if table.is_file() else []
    if done.returncode != 0 or not lines or not lines[0].startswith("dbu "):
        report("read", False, f"openroad exit {done.returncode}: {(done.stdout + done.stderr).strip()[-300:]}")
        finish()
    dbu = int(lines[0].split()[1])
    region = kdb.Region()
    kinds = {}
    for line in lines[1:]:
        net, kind, *corners = line.split()
        region.insert(kdb.Box(*(int(value) for value in corners)))
        kinds[kind] = kinds.get(kind, 0) + 1
    log(f"{len(lines) - 1} TopMetal2 boxes of special nets: "
        + ", ".join(f"{count} {kind.lower()}" for kind, count in sorted(kinds.items())))
    return region, 1.0 / dbu, kdb.Region()


def boxes_from_gds(path, top):
    import klayout.db as kdb

    global layout
    layout = kdb.Layout()
    layout.read(str(path))
    cells = [cell for cell in layout.top_cells()] if top is None else [layout.cell(top)]
    if len(cells) != 1 or cells[0] is None:
        report("read", False, f"want one top cell, found {[cell.name for cell in cells if cell]}; give --top")
        finish()
    cell = cells[0]
    log(f"read {path}, top cell {cell.name}")

    # Keep the layout alive, since the regions read from it lazily
    def flat(number):
        index = layout.find_layer(*number)
        return kdb.Region() if index is None else kdb.Region(cell.begin_shapes_rec(index))

    return flat(TOPMETAL2), layout.dbu, flat(INDUCTOR)


# Dump mode, run by openroad -python
if "--dump" in sys.argv:
    dump_odb(sys.argv[sys.argv.index("--dump") + 1], sys.argv[sys.argv.index("--out") + 1])

parser = argparse.ArgumentParser(description="TopMetal2 lines wider than 5 um keep 5 um from neighbours over runs above 50 um")
parser.add_argument("layout", help="an OpenROAD database (.odb) or a GDS")
parser.add_argument("--top", help="top cell of a GDS")
parser.add_argument("--build", default="build/own/tm2_spacing")
parser.add_argument("--show", type=int, default=5, help="violations to list")
args = parser.parse_args()
# tools run inside the build folder, so name it absolutely
args.build = os.path.abspath(args.build)

try:
    import klayout.db as kdb
except ImportError:
    report("tools/klayout", False, "the klayout module is missing; run with $PYTHON_EXE")
    finish()
layout_path = Path(args.layout)
if not layout_path.is_file():
    report("inputs", False, f"{layout_path} does not exist")
    finish()
Path(args.build).mkdir(parents=True, exist_ok=True)

# Read the TopMetal2 shapes
if layout_path.suffix == ".odb":
    region, dbu, inductor = boxes_from_odb(layout_path, args.build)
elif layout_path.suffix in (".gds", ".gz", ".gds2"):
    region, dbu, inductor = boxes_from_gds(layout_path, args.top)
else:
    report("inputs", False, f"{layout_path} is neither .odb nor .gds")
    finish()
region.merge()
report("shapes", not region.is_empty(), f"{region.count()} merged TopMetal2 polygons")
if region.is_empty():
    finish()

# Keep the parts wider than the limit, as the kit's deck does
half = round(WIDE_UM / 2 / dbu)
wide = (region - inductor).sized(-half).sized(half)
log(f"{wide.count()} polygons with parts wider than {WIDE_UM:g} um")

# Pairs closer than the spacing with a parallel run above the limit. The check is not shielded:
# the kit's deck shields each wide line by its own copy in the wide layer, so two wide lines
# side by side pass there.
pairs = region.separation_check(wide, round(SPACE_UM / dbu), False, kdb.Metrics.Euclidian, None,
                                round(RUN_UM / dbu) + 1, None, False)
found = []
seen = set()
for pair in pairs.each():
    first, second = pair.first, pair.second

    # Count a pair of wide lines once, not from each side
    key = tuple(sorted((str(first.bbox()), str(second.bbox()))))
    if key in seen:
        continue
    seen.add(key)
    gap = pair.distance() * dbu
    run = min(first.length(), second.length()) * dbu
    found.append((gap, run, first.p1.x * dbu, first.p1.y * dbu))
found.sort()

# Report the nearest neighbour too, so that a pass shows its margin
near = region.separation_check(wide, round(4 * SPACE_UM / dbu), False, kdb.Metrics.Euclidian, None,
                               round(RUN_UM / dbu) + 1, None, False)
gaps = sorted(pair.distance() * dbu for pair in near.each())
log(f"nearest neighbour of a wide line over more than {RUN_UM:g} um: "
    + (f"{gaps[0]:.2f} um" if gaps else f"none within {4 * SPACE_UM:g} um"))
detail = f"{len(found)} wide-line pairs closer than {SPACE_UM:g} um over more than {RUN_UM:g} um"
if found:
    detail += ": " + "; ".join(f"{gap:.2f} um gap over {run:.1f} um at ({x:.1f}, {y:.1f})"
                               for gap, run, x, y in found[:args.show])
report("TM2.bR", not found, detail)
finish()
