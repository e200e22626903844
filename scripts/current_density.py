#!/usr/bin/env python3
# Supply current density against the technology LEF

import argparse
import csv
import math
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 50.0
INSIDE_UM = 0.001
# The solver puts a via's nodes on the nearest grid node of each layer, a few um off on wide straps
VIA_REACH_UM = 10.0

failures = []


def log(message):
    print(f"current_density: {message}", flush=True)


def report(item, passed, detail):
    print(f"current_density: {'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)
    if not passed:
        failures.append(item)


def finish():
    log(f"{len(failures)} failed: {', '.join(failures)}" if failures else "all items passed")
    sys.stdout.flush()
    # openroad -python ignores the exit status of sys.exit
    os._exit(1 if failures else 0)


def dump_odb(path, output, wanted):
    """Inside openroad: write the supply nets' wires, vias and macro and pad pins, in um."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    count = 0
    with open(output, "w") as stream:
        stream.write("# net kind layer xmin ymin xmax ymax [cuts]\n")
        for net in block.getNets():
            if net.getSigType() not in ("POWER", "GROUND") or (wanted and net.getName() not in wanted):
                continue
            name = net.getName()
            for wire in net.getSWires():
                for box in wire.getWires():
                    if box.isVia():
                        via = box.getTechVia() or box.getBlockVia()
                        x, y = box.getViaXY()
                        cuts = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
                        stream.write(f"{name} via {cuts[0].getTechLayer().getName()} {box.xMin() / dbu} "
                                     f"{box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu} {len(cuts)}\n")
                        for shape in via.getBoxes():
                            if shape.getTechLayer().getType() == "ROUTING":
                                stream.write(f"{name} wire {shape.getTechLayer().getName()} {(shape.xMin() + x) / dbu} "
                                             f"{(shape.yMin() + y) / dbu} {(shape.xMax() + x) / dbu} "
                                             f"{(shape.yMax() + y) / dbu}\n")
                    else:
                        stream.write(f"{name} wire {box.getTechLayer().getName()} {box.xMin() / dbu} "
                                     f"{box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu}\n")
                    count += 1

            # Pins of every cell: the solver's nodes on a macro or pad lie on them
            for term in net.getITerms():
                for layer, rect in term.getGeometries():
                    if layer is None or layer.getType() != "ROUTING":
                        continue
                    stream.write(f"{name} pin {layer.getName()} {rect.xMin() / dbu} {rect.yMin() / dbu} "
                                 f"{rect.xMax() / dbu} {rect.yMax() / dbu}\n")
                    count += 1
    print(f"wrote {count} shapes", flush=True)
    os._exit(0)


def read_limits(path):
    """{layer: (type, DCCURRENTDENSITY AVERAGE in mA/um or mA per cut)} and the layer order."""
    limits, order, blocks = {}, [], []
    block, body = None, []
    for line in re.sub(r"#[^\n]*", "", Path(path).read_text()).splitlines():
        words = line.split()
        if block is None:
            if words and words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                block = (words[0], words[0])
            elif len(words) >= 2 and words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                block, body = (words[0], words[1]), []
            continue
        if words[:2] == ["END", block[1]]:
            if block[0] == "LAYER":
                blocks.append((block[1], " ".join(body)))
            block = None
            continue
        body.append(line)
    for layer, text in blocks:
        statements = [statement.split() for statement in text.split(";") if statement.split()]
        kind = next((words[1] for words in statements if words[0] == "TYPE"), None)
        if kind in ("ROUTING", "CUT"):
            order.append((layer, kind))
        for words in statements:
            if words[0] != "DCCURRENTDENSITY":
                continue
            if len(words) != 3 or words[1] != "AVERAGE":
                raise ValueError(f"{layer}: DCCURRENTDENSITY '{' '.join(words)}' is a table, which is not read here")
            limits[layer] = (kind, float(words[2]))
    return limits, order


def read_shapes(path):
    shapes = defaultdict(list)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[1] not in ("wire", "pin", "via") or len(fields) != (8 if fields[1] == "via" else 7):
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        box = tuple(float(value) for value in fields[3:7])
        cuts = int(fields[7]) if fields[1] == "via" else 0
        shapes[fields[0]].append((fields[1], fields[2], box, cuts))
    return shapes


class Index:
    """Boxes of one net, by layer and bucket, for point queries."""

    def __init__(self, entries):
        self.buckets = defaultdict(list)
        for entry in entries:
            box = entry[2]
            for column in range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1):
                for row in range(int(box[1] // BUCKET_UM), int(box[3] // BUCKET_UM) + 1):
                    self.buckets[(entry[1], column, row)].append(entry)

    def near(self, layer, x, y, reach=INSIDE_UM):
        found = []
        for column in range(int((x - reach) // BUCKET_UM), int((x + reach) // BUCKET_UM) + 1):
            for row in range(int((y - reach) // BUCKET_UM), int((y + reach) // BUCKET_UM) + 1):
                found += self.buckets.get((layer, column, row), [])
        return found


def inside(box, x, y, margin=INSIDE_UM):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


def width_at(index, layer, x, y, across):
    """Metal width across the current at a point. across is the index of the far box edge across
    the current (3 for a horizontal segment, 2 for a vertical one), or 0 for the narrow side."""
    holders = [entry for entry in index.near(layer, x, y) if entry[0] != "via" and inside(entry[2], x, y)]
    wires = [entry for entry in holders if entry[0] == "wire"] or holders
    if not wires:
        return None
    if across:
        return max(entry[2][across] - entry[2][across - 2] for entry in wires)
    return max(min(entry[2][2] - entry[2][0], entry[2][3] - entry[2][1]) for entry in wires)


def check_net(name, table, entries, limits, cut_between):
    index = Index(entries)
    worst = {}
    via_current = defaultdict(float)
    unmatched = []
    skipped = 0
    rows = 0
    with open(table) as stream:
        reader = csv.reader(stream)
        header = [column.strip() for column in next(reader, [])]
        if header != HEADER:
            report(f"{name}/columns", False, f"{table} has columns {header}, not {HEADER}")
            return
        for row in reader:
            if not row:
                continue
            if len(row) != len(HEADER):
                report(f"{name}/columns", False, f"{table} row {rows + 2} has {len(row)} fields")
                return
            rows += 1
            first, second = row[0].strip(), row[3].strip()
            x0, y0, x1, y1 = (float(row[column]) for column in (1, 2, 4, 5))
            current = abs(float(row[6]))

            # Vias: the current of every resistor that the solver gave the via adds up
            if first != second:
                cut = cut_between.get(frozenset((first, second)))
                if cut is None:
                    unmatched.append(f"{first} to {second} at ({x0:g}, {y0:g}): no cut layer between them")
                    continue
                middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                candidates = [entry for entry in index.near(cut, *middle, VIA_REACH_UM) if entry[0] == "via"]
                reach = [(distance(entry[2], x0, y0) + distance(entry[2], x1, y1), entry) for entry in candidates]
                reach = [item for item in reach if item[0] <= VIA_REACH_UM]
                if not reach:
                    unmatched.append(f"{cut} at ({middle[0]:g}, {middle[1]:g})")
                    continue
                via_current[min(reach, key=lambda item: item[0])[1]] += current
                continue

            # A node joined to itself or a pin joined to its wire carries no wire current
            if x0 == x1 and y0 == y1:
                skipped += 1
                continue
            # Width across the current at each end, from the grid's own wires where they hold
            # the point. Where shapes overlap, the metal is at least as wide as the widest of them.
            across = 3 if y0 == y1 else 2 if x0 == x1 else 0
            widths = [width_at(index, first, x, y, across) for x, y in ((x0, y0), (x1, y1))]
            if None in widths:
                if not across:
                    skipped += 1
                else:
                    unmatched.append(f"{first} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                continue
            width = min(widths)
            density = 1000.0 * current / width
            if first not in worst or density > worst[first][0]:
                worst[first] = (density, current, width, x0, y0)

    for (kind, cut, box, cuts), current in via_current.items():
        density = 1000.0 * current / cuts
        if cut not in worst or density > worst[cut][0]:
            worst[cut] = (density, current, cuts, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    report(f"{name}/segments", rows > 0 and not unmatched,
           f"{rows} segments, {len(via_current)} vias, {skipped} pin connections left out, "
           f"{len(unmatched)} without a shape" + (": " + "; ".join(unmatched[:3]) if unmatched else ""))
    for layer, (density, current, size, x, y) in sorted(worst.items(), key=lambda item: list(limits).index(item[0])
                                                         if item[0] in limits else -1):
        if layer not in limits:
            report(f"{name}/{layer}", False, f"no DCCURRENTDENSITY for {layer} in the technology LEF")
            continue
        kind, limit = limits[layer]
        unit = "mA per cut" if kind == "CUT" else "mA/um"
        across = f"{size} cuts" if kind == "CUT" else f"{size:g} um wide"
        report(f"{name}/{layer}", density <= limit,
               f"worst {density:.4g} {unit} ({100 * density / limit:.1f}% of {limit:g}), "
               f"{1000 * current:.4g} mA through {across} at ({x:g}, {y:g})")


# Dump mode, run by openroad -python
if "--dump" in sys.argv:
    nets = sys.argv[sys.argv.index("--nets") + 1].split(",") if "--nets" in sys.argv else []
    dump_odb(sys.argv[sys.argv.index("--dump") + 1], sys.argv[sys.argv.index("--out") + 1], [net for net in nets if net])

parser = argparse.ArgumentParser(description="DC current density of the supply nets against DCCURRENTDENSITY")
parser.add_argument("tables", nargs="*", help="NET.current.csv files of the IR-drop run")
parser.add_argument("--ir", help="the IR-drop run's folder: every *.current.csv in it")
parser.add_argument("--odb", help="the database that the IR-drop run analysed")
parser.add_argument("--shapes", help="a shape table instead of a database")
parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
parser.add_argument("--build", default="build/own/current_density")
args = parser.parse_args()
# tools run inside the build folder, so name it absolutely
args.build = os.path.abspath(args.build)

# Inputs
tables = [Path(table) for table in args.tables]
if args.ir:
    if not Path(args.ir).is_dir():
        report("inputs", False, f"{args.ir} is not a folder")
        finish()
    tables += sorted(Path(args.ir).glob("*.current.csv"))
missing = [str(table) for table in tables if not table.is_file()]
report("inputs/tables", tables and not missing,
       f"{len(tables)} current tables" + (f", missing {', '.join(missing)}" if missing else ""))
if bool(args.odb) == bool(args.shapes):
    report("inputs/layout", False, "give exactly one of --odb and --shapes")
for path in (args.odb, args.shapes, args.lef):
    if path and not Path(path).is_file():
        report("inputs", False, f"{path} does not exist")
if failures:
    finish()
nets = [table.name[: -len(".current.csv")] for table in tables]

try:
    limits, order = read_limits(args.lef)
except ValueError as error:
    report("inputs/lef", False, str(error))
    finish()
cut_between = {frozenset((order[at - 1][0], order[at + 1][0])): layer for at, (layer, kind) in enumerate(order)
               if kind == "CUT" and 0 < at < len(order) - 1}
report("inputs/lef", bool(limits), f"{len(limits)} layers with DCCURRENTDENSITY in {args.lef}")
if failures:
    finish()

# Shapes of the supply nets
shape_table = args.shapes
if args.odb:
    if shutil.which("openroad") is None:
        report("tools/openroad", False, "not found")
        finish()
    Path(args.build).mkdir(parents=True, exist_ok=True)
    shape_table = str(Path(args.build) / "supply_shapes.txt")
    Path(shape_table).unlink(missing_ok=True)
    log(f"reading {args.odb} through openroad")
    try:
        done = subprocess.run(["openroad", "-python", "-no_init", "-no_splash", "-threads", "1", "-exit",
                               str(Path(__file__).resolve()), "--dump", args.odb, "--out", shape_table,
                               "--nets", ",".join(nets)], capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        report("inputs/layout", False, "openroad timed out")
        finish()
    if done.returncode != 0 or not Path(shape_table).is_file():
        report("inputs/layout", False, f"openroad exit {done.returncode}: {(done.stdout + done.stderr).strip()[-300:]}")
        finish()
try:
    shapes = read_shapes(shape_table)
except ValueError as error:
    report("inputs/layout", False, str(error))
    finish()
absent = [net for net in nets if net not in shapes]
report("inputs/layout", not absent, f"{sum(len(entries) for entries in shapes.values())} shapes of "
       f"{len(shapes)} supply nets" + (f", none of {', '.join(absent)}" if absent else ""))

# Judge each net
for net, table in zip(nets, tables):
    if net in shapes:
        log(f"checking {table}")
        check_net(net, table, shapes[net], limits, cut_between)
finish()
