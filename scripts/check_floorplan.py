#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys

import odb

PAD_ORDER = {
    "west": ["iovdd_w0", "iovss_w0"] + [f"adc_data_{bit}" for bit in range(14)]
    + ["adc_frame", "adc_dco", "iovdd_w1", "iovss_w1"],
    "east": ["iovdd_e0", "iovss_e0"] + [f"res_data_{bit}" for bit in range(4)]
    + ["iovdd_e1", "iovss_e1"] + [f"res_data_{bit}" for bit in range(4, 8)]
    + ["res_valid", "res_clk", "vdd_e0", "vss_e0", "iovdd_e2", "iovss_e2"],
    "north": ["iovdd_n0", "iovss_n0", "clk", "rst_n", "sweep_trig", "vdd_n0", "vss_n0",
              "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "vdd_n1", "vss_n1",
              "irq", "test_mode", "scan_en", "iovdd_n1", "iovss_n1"],
    "south": ["vdd_s0", "vss_s0", "vdd_s1", "vss_s1", "vdd_s2", "vss_s2", "vdd_s3", "vss_s3"],
}
NORTH_MACROS = ["u_map_lo", "u_map_hi", "u_result_ram"]
# Distance from the core's edge to each macro's outer edge in um, within one row: the map SRAMs
# stand 40 um below the north edge, with rows above them for the clock pads' first buffers
EDGE_DISTANCE = {"u_map_lo": 40.0, "u_map_hi": 40.0}
SOUTH_MACROS = ["u_fringe0", "u_fringe1", "u_sweep0", "u_sweep1"]
SCAN_CHAINS = 8
TOP_SIGNAL_LAYER = "TopMetal1"
TM2_WIDE = 5.0
TM2_RUN = 50.0
TM2_SPACE = 5.0

failures = []


def report(item, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)
    if not passed:
        failures.append(item)


def finish():
    print(f"{len(failures)} failed: {', '.join(failures)}" if failures else "all items passed", flush=True)
    # openroad -python ignores the exit status of sys.exit
    os._exit(1 if failures else 0)


def read_config(path):
    """Simple make variables of the flow settings, with $(NAME) expanded where known."""
    values = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        found = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if not found:
            continue
        name, operator, value = found.groups()
        value = re.sub(r"\$\(([A-Z_0-9]+)\)", lambda ref: values.get(ref[1], ""), value.split("#")[0]).strip()
        if operator == "?=" and name in values:
            continue
        values[name] = f"{values.get(name, '')} {value}".strip() if operator == "+=" else value
    return values


def um(value):
    return value / dbu


def box_of(inst):
    box = inst.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# Read the database and the settings
parser = argparse.ArgumentParser(description="Check a placed database against the floorplan and scan targets")
parser.add_argument("--odb", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--chains", action="store_true", help="fail when the scan chains are not stitched")
parser.add_argument("--utilization", type=float, default=52.0, help="target utilization in percent")
parser.add_argument("--tolerance", type=float, default=2.0, help="allowed distance from the target in percent")
parser.add_argument("--utilization-from", default="",
                    help="placed database on which to judge utilization, when --odb is a later stage")
args = parser.parse_args(sys.argv[1:])

for path in (args.odb, args.config):
    if not os.path.isfile(path):
        report("inputs", False, f"{path} does not exist")
        finish()

print(f"reading {args.odb}", flush=True)
db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
settings = read_config(args.config)
die = block.getDieArea()
core = block.getCoreArea()
insts = {inst.getName(): inst for inst in block.getInsts()}

# Routing layers
top = settings.get("MAX_ROUTING_LAYER", "")
report("routing/max_layer", top == TOP_SIGNAL_LAYER, f"MAX_ROUTING_LAYER = {top or 'unset'} (want {TOP_SIGNAL_LAYER})")
limit = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
high = sorted({term.getName() for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")
               for pin in term.getBPins() for shape in pin.getBoxes()
               if shape.getTechLayer().getRoutingLevel() > limit})
unplaced = sorted(term.getName() for term in block.getBTerms()
                  if term.getSigType() not in ("POWER", "GROUND") and not term.getBPins())
report("routing/terminals", not high and not unplaced,
       f"signal terminals above {TOP_SIGNAL_LAYER}: {high or 'none'}, without a pin: {unplaced or 'none'}")

# Utilization
# The target is set on the placed design. On a later stage it is judged on the placed database
# given, and the stage's own figure is printed beside it.
def utilization(chip_block):
    chip_core = chip_block.getCoreArea()
    chip_cells = [inst for inst in chip_block.getInsts() if inst.getMaster().getType().startswith("CORE")
                  and not inst.getMaster().getType().endswith(("SPACER", "WELLTAP"))]
    chip_macros = [inst for inst in chip_block.getInsts() if inst.getMaster().isBlock()]
    area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in chip_cells)
    hard = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in chip_macros)
    share = 100.0 * (area + hard) / (um(chip_core.dx()) * um(chip_core.dy()))
    return share, (f"{share:.1f}% ({len(chip_cells)} cells {area:.0f} um2, {len(chip_macros)} macros "
                   f"{hard:.0f} um2, core {um(chip_core.dx()):.1f} x {um(chip_core.dy()):.1f} um)")


cells = [inst for inst in block.getInsts() if inst.getMaster().getType().startswith("CORE")
         and not inst.getMaster().getType().endswith(("SPACER", "WELLTAP"))]
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
percent, figure = utilization(block)
if args.utilization_from:
    if not os.path.isfile(args.utilization_from):
        report("inputs", False, f"{args.utilization_from} does not exist")
        finish()
    placed_db = odb.dbDatabase.create()
    odb.read_db(placed_db, args.utilization_from)
    print(f"utilization of {args.odb}: {figure}", flush=True)
    percent, figure = utilization(placed_db.getChip().getBlock())
    figure += f" on {args.utilization_from}"
report("utilization", abs(percent - args.utilization) <= args.tolerance,
       f"{figure}; target {args.utilization:g} +- {args.tolerance:g}")

# Macro keep-outs
halo_x, halo_y = (float(value) for value in settings.get("MACRO_PLACE_HALO", "0 0").split()[:2])
core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
grid = tech.getManufacturingGrid() or 1
problems = []
keepouts = {}
for macro in macros:
    box = box_of(macro)
    name = macro.getName()
    if macro.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        problems.append(f"{name} is {macro.getPlacementStatus()}")
    if box[0] < core_box[0] or box[1] < core_box[1] or box[2] > core_box[2] or box[3] > core_box[3]:
        problems.append(f"{name} leaves the core")
    if box[0] % grid or box[1] % grid:
        problems.append(f"{name} is off the manufacturing grid")
    keepouts[name] = (box[0] - round(halo_x * dbu), box[1] - round(halo_y * dbu),
                      box[2] + round(halo_x * dbu), box[3] + round(halo_y * dbu))
for first in macros:
    for second in macros:
        if first.getName() < second.getName() and overlaps(box_of(first), box_of(second)):
            problems.append(f"{first.getName()} overlaps {second.getName()}")
intruders = [f"{inst.getName()} in the keep-out of {name}" for inst in cells if inst.isPlaced()
             for name, keepout in keepouts.items() if overlaps(box_of(inst), keepout)]
rows = [f"row {row.getName()} in the keep-out of {name}" for row in block.getRows()
        for name, keepout in keepouts.items()
        if overlaps((row.getBBox().xMin(), row.getBBox().yMin(), row.getBBox().xMax(), row.getBBox().yMax()), keepout)]
problems += intruders[:5] + rows[:5]
report("macros/keepout", not problems and len(macros) == 7,
       f"{len(macros)} macros, halo {halo_x:g} x {halo_y:g} um; " + ("; ".join(problems) if problems else "all fixed, inside the core and clear"))

# Macro orientation and pin edges
expected = {name: ("north", "R0") for name in NORTH_MACROS} | {name: ("south", "MX") for name in SOUTH_MACROS}
row_height = max((um(row.getSite().getHeight()) for row in block.getRows()), default=3.78)
for short, (side, orientation) in expected.items():
    found = [macro for macro in macros if re.search(rf"(^|\.){short}\.", macro.getName())]
    if len(found) != 1:
        report(f"macros/{short}", False, f"{len(found)} macros match")
        continue
    macro = found[0]
    box = box_of(macro)
    pins = [(term.getBBox().yMin(), term.getBBox().yMax()) for term in macro.getITerms()
            if term.getSigType() in ("SIGNAL", "CLOCK")]
    lowest, highest = min(low for low, _ in pins), max(high for _, high in pins)
    if side == "north":
        facing = highest - box[1] <= dbu
        distance = um(core_box[3] - box[3])
        edge = "south"
    else:
        facing = box[3] - lowest <= dbu
        distance = um(box[1] - core_box[1])
        edge = "north"
    want = EDGE_DISTANCE.get(short, 0.0)
    placed = 0 <= distance - want < row_height
    actual = macro.getOrient()
    report(f"macros/{short}", actual == orientation and facing and placed,
           f"{actual} (want {orientation}), pins {'on' if facing else 'not on'} the {edge} edge, "
           f"{distance:.2f} um from the core's {side} edge (want {want:g} to {want + row_height:g})")

# Bare capture registers
for short in NORTH_MACROS + SOUTH_MACROS:
    found = [macro for macro in macros if re.search(rf"(^|\.){short}\.", macro.getName())]
    if len(found) != 1:
        continue
    outputs = [term for term in found[0].getITerms() if term.isOutputSignal()]
    loose = []
    for term in outputs:
        # An antenna diode on the read data is no logic, so it does not count as a load
        loads = [] if term.getNet() is None else [
            other for other in term.getNet().getITerms()
            if other.isInputSignal() and other.getInst().getMaster().getType() != "CORE_ANTENNACELL"]
        if len(loads) != 1 or loads[0].getMTerm().getName() != "D" \
                or not re.match(r"sg13g2_dfrbp", loads[0].getInst().getMaster().getName()):
            loose.append(term.getMTerm().getName())
    report(f"macros/{short}/capture", bool(outputs) and not loose,
           f"{len(outputs) - len(loose)} of {len(outputs)} read data pins drive only the D pin of a plain flop"
           + (f"; not: {', '.join(loose[:4])}" if loose else ""))

# Forwarded clock driver
pad = insts.get("u_pad_res_clk")
pad_input = None if pad is None else pad.findITerm("c2p")
drivers = [] if pad_input is None or pad_input.getNet() is None else \
    [term.getInst() for term in pad_input.getNet().getITerms() if term.isOutputSignal()]
kept = len(drivers) == 1 and drivers[0].getName().endswith("u_res_clk_buf.u_buf")
report("clock/res_clk_driver", kept, "res_clk pad driven by " +
       (", ".join(f"{inst.getName()} ({inst.getMaster().getName()})" for inst in drivers) or "nothing"))

# Pad sides and order
sides = {"west": [], "east": [], "north": [], "south": []}
margin = round(400 * dbu)
for name, inst in insts.items():
    if not inst.getMaster().getType().startswith("PAD") or inst.getMaster().getType() == "PAD_SPACER":
        continue
    if not name.startswith("u_pad_"):
        continue
    box = box_of(inst)
    middle = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
    if box[2] <= die.xMin() + margin:
        sides["west"].append((middle[1], name, box))
    elif box[0] >= die.xMax() - margin:
        sides["east"].append((middle[1], name, box))
    elif box[3] >= die.yMax() - margin:
        sides["north"].append((middle[0], name, box))
    else:
        sides["south"].append((middle[0], name, box))
for side, wanted in PAD_ORDER.items():
    found = [name[len("u_pad_"):] for _, name, _ in sorted(sides[side])]
    wrong = [f"{index}: {got} (want {want})" for index, (got, want) in enumerate(zip(found, wanted)) if got != want]
    passed = found == wanted
    report(f"pads/{side}", passed, f"{len(found)} pads in order" if passed else
           f"{len(found)} pads (want {len(wanted)}); " + "; ".join(wrong[:4]))

# Fillers between pads
fillers = [box_of(inst) for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_Filler")]
abutting = []
for side, pads in sides.items():
    ordered = sorted(pads)
    for (_, first, first_box), (_, second, second_box) in zip(ordered, ordered[1:]):
        vertical = side in ("west", "east")
        gap = (second_box[1] - first_box[3]) if vertical else (second_box[0] - first_box[2])
        gap_box = ((first_box[0], first_box[3], first_box[2], second_box[1]) if vertical
                   else (first_box[2], first_box[1], second_box[0], first_box[3]))
        filled = sum((min(gap_box[3], box[3]) - max(gap_box[1], box[1])) if vertical
                     else (min(gap_box[2], box[2]) - max(gap_box[0], box[0]))
                     for box in fillers if overlaps(box, gap_box))
        if gap < grid or filled < gap:
            abutting.append(f"{first}/{second} gap {um(gap):g} um, filled {um(filled):g}")
report("pads/fillers", not abutting, "every pair of neighbours is apart and filled" if not abutting
       else "; ".join(abutting[:4]))

# Supply pairs beside each bus group
groups = {"west": "adc_", "east": "res_", "north": ""}
for side, prefix in groups.items():
    placed = [name[len("u_pad_"):] for _, name, _ in sorted(sides[side])]
    pairs = [index for index, (first, second) in enumerate(zip(placed, placed[1:]))
             if first.startswith("iovdd_") and second == "iovss_" + first[len("iovdd_"):]]
    signals = [index for index, name in enumerate(placed)
               if not re.match(r"(io)?v(dd|ss)_", name) and name.startswith(prefix)]
    if not signals:
        report(f"pads/supply_{side}", False, "no signal pads found")
        continue
    before = any(pair < signals[0] for pair in pairs)
    after = any(pair > signals[-1] for pair in pairs)
    core_pairs = [index for index, (first, second) in enumerate(zip(placed, placed[1:]))
                  if re.match(r"vdd_", first) and second == "vss_" + first[len("vdd_"):]]
    loose = [name for name in placed if re.match(r"(io)?v(dd|ss)_", name)]
    paired = 2 * (len(pairs) + len(core_pairs)) == len(loose)
    report(f"pads/supply_{side}", len(pairs) >= 2 and before and after and paired,
           f"{len(pairs)} I/O supply pairs, {'one' if before else 'none'} before and {'one' if after else 'none'} "
           f"after the {prefix or 'control'} signals, {len(core_pairs)} core pairs, "
           f"{'every supply pad paired' if paired else 'unpaired supply pads'}")

# TopMetal2 spacing
layer = tech.findLayer("TopMetal2")
shapes = []
for net in block.getNets():
    for wire in net.getSWires():
        for shape in wire.getWires():
            if shape.getTechLayer() == layer and not shape.isVia():
                shapes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
wide, run, space = round(TM2_WIDE * dbu), round(TM2_RUN * dbu), round(TM2_SPACE * dbu)
close = []
for index, first in enumerate(shapes):
    for second in shapes[index + 1:]:
        if min(first[2] - first[0], first[3] - first[1]) <= wide and min(second[2] - second[0], second[3] - second[1]) <= wide:
            continue
        across_x = max(first[0], second[0]) - min(first[2], second[2])
        across_y = max(first[1], second[1]) - min(first[3], second[3])
        if 0 < across_y < space and -across_x > run or 0 < across_x < space and -across_y > run:
            close.append(f"({um(first[0]):.1f} {um(first[1]):.1f}) and ({um(second[0]):.1f} {um(second[1]):.1f})")
report("grid/topmetal2_spacing", not close, f"{len(shapes)} TopMetal2 shapes, " +
       (f"{len(close)} wide pairs closer than {TM2_SPACE:g} um: " + "; ".join(close[:3]) if close else
        f"wide lines keep {TM2_SPACE:g} um over runs above {TM2_RUN:g} um"))

# Scan chains
scan = {inst.getName(): inst for inst in block.getInsts()
        if inst.getMaster().findMTerm("SCD") is not None and inst.getMaster().findMTerm("SCE") is not None}
plain = [inst for inst in block.getInsts() if re.match(r"sg13g2_df", inst.getMaster().getName())]


def scan_source(inst):
    """The scan flop that feeds this one's scan input, through buffers and lockup latches."""
    term = inst.findITerm("SCD")
    seen = 0
    while term is not None and term.getNet() is not None and seen < 16:
        drivers = [other for other in term.getNet().getITerms() if other.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        if driver.getName() in scan:
            return driver.getName()
        inputs = [other for other in driver.getITerms() if other.isInputSignal() and other.getNet() is not None
                  and other.getNet().getSigType() == "SIGNAL"]
        term = inputs[0] if len(inputs) == 1 else None
        seen += 1
    return None


feeds = {name: scan_source(inst) for name, inst in scan.items()}
stitched = any(feeds.values())
if not scan:
    report("scan/chains", False, f"no scan flops ({len(plain)} plain flops)")
elif not stitched:
    report("scan/chains", not args.chains,
           f"{len(scan)} scan flops and {len(plain)} plain flops (capture registers), chains not yet stitched")
else:
    following = {source: name for name, source in feeds.items() if source}
    heads = [name for name, source in feeds.items() if not source]
    lengths = []
    for head in heads:
        length, name = 1, head
        while name in following and length <= len(scan):
            name = following[name]
            length += 1
        lengths.append(length)
    balanced = lengths and max(lengths) - min(lengths) <= 1
    report("scan/chains", len(lengths) == SCAN_CHAINS and balanced and sum(lengths) == len(scan),
           f"{len(lengths)} chains (want {SCAN_CHAINS}), lengths {min(lengths)} to {max(lengths)}, "
           f"{sum(lengths)} of {len(scan)} scan flops")

finish()
