#!/usr/bin/env python3
# Power by unit

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dll|dlh|dfrbp)")
CLOCK_GATE = "sg13g2_slgcp_1"
NO_POWER = re.compile(r"^(sg13g2_fill|sg13g2_decap|sg13g2_antenna|sg13g2_Filler|sg13g2_Corner|bondpad_)")
# Loads of a bank gate's registers per cycle, by design: a FIFO word in one adc_dco cycle of 32, a
# pending sample register in one of eight
BANK_LOAD = {"input FIFO words": 1 / 32, "front-end pending samples": 1 / 8}
PROCESSING = ("dispatcher and result merges", "lane 0", "lane 1", "map builder", "result FIFO and framer")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")


def fail(text):
    print(f"power_units: FAIL {text}")
    sys.exit(1)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def register(name):
    # Strip the synthesis suffix and the bit index
    name = name.split("$")[0]
    return re.sub(r"(\[\d+\])+$", "", name)


def unit_of(name):
    parts = register(name).split(".")
    if parts[0] != "u_core" or len(parts) < 2:
        return None
    if len(parts) == 2:
        return "u_core"
    return "u_core." + parts[1]


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                rows[fields[0]] = (fields[1], [float(value) * 1e3 for value in fields[2:]])
            except ValueError:
                fail(f"{path}:{number}: unparsed power figures")
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_netlist(path, names):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    for match in INSTANCE.finditer(body):
        cell, name = match.group(1), clean(match.group(2))
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        cells[name] = (cell, {pin: clean(net) for pin, net in PIN.findall(match.group(3))})
    # Fill, tap and antenna cells stand only in the layout
    missing = [name for name, (cell, _) in names.items() if name not in cells and not NO_POWER.match(cell)]
    if missing:
        fail(f"{path}: {len(missing)} instances of the power report not found, first {missing[0]}")
    return cells


def read_activity(path):
    activity = {}
    cycles = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "cycles" and len(fields) == 2:
                cycles = int(fields[1])
                continue
            if len(fields) != 4:
                fail(f"{path}:{number}: unparsed line")
            activity[fields[0]] = (int(fields[1]), int(fields[2]), int(fields[3]))
    if not cycles or not activity:
        fail(f"{path}: no cycle count or no registers")
    return cycles, activity


def read_plan(path):
    plan = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in ("unit", "bank", "ungated", "macro"):
                fail(f"{path}:{number}: unparsed line")
            plan.append(fields)
    return plan


def plan_of(plan, name):
    for pattern, kind, group in plan:
        if fnmatch.fnmatchcase(name, pattern):
            return kind, group
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off command's output folder")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True, help="register changes of the RTL workload run")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--busy", required=True, help="busy cycles of the unit-gated groups in the same run")
    parser.add_argument("--window-cycles", type=int, required=True,
                        help="cycles of the workload from each trigger to its frame's end")
    parser.add_argument("--gates", type=int, required=True, help="planned clock gates")
    args = parser.parse_args()

    # Class figures
    try:
        report = json.load(open(f"{args.signoff}/report.json"))
        figures = {key: value["value"] for key, value in report["checks"]["power"]["figures"].items()}
    except (OSError, KeyError, ValueError) as error:
        fail(f"{args.signoff}/report.json: no power figures ({error})")
    print("power_units: classes")
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns"):
        if key not in figures:
            fail(f"report.json: no figure {key}")
        print(f"  {key:24s} {figures[key]:12.3f}")

    instances = read_instances(f"{args.signoff}/power/instances.tsv")
    cells = read_netlist(args.netlist, instances)
    cycles, activity = read_activity(args.activity)
    plan = read_plan(args.plan)
    total = sum(power[3] for _, power in instances.values())
    print(f"power_units: {len(instances)} instances, {total:.3f} mW in all")

    # Flops by register, from the instance name or else the Q net
    flop_register = {}
    for name, (cell, pins) in cells.items():
        if SEQUENTIAL.match(cell):
            flop_register[name] = register(name) if unit_of(name) else register(pins.get("Q", name))

    # Clock nets and what each clock cell drives
    clock_cells = {name for name, (cell, _) in cells.items()
                   if name.startswith(("clkbuf_", "clkload")) or cell == CLOCK_GATE}
    drivers = {}
    for name in clock_cells:
        cell, pins = cells[name]
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = name
    sinks = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin in ("CLK", "A", "CLK_I", "A_CLK"):
            net = pins.get(pin)
            if net in drivers:
                sinks[drivers[net]].append(name)

    # Share of each clock cell's downstream flops by plan group
    shares = {}

    def downstream(name, depth=0):
        if name in shares:
            return shares[name]
        if depth > 64:
            fail(f"clock tree below {name} too deep")
        counts = defaultdict(float)
        for sink in sinks.get(name, []):
            if sink in clock_cells:
                for key, value in downstream(sink, depth + 1).items():
                    counts[key] += value
            elif sink in flop_register:
                counts[group_key(flop_register[sink])] += 1
            else:
                counts[("ungated", "other clock sinks", "other clock sinks")] += 1
        shares[name] = counts
        return counts

    def group_key(name):
        found = plan_of(plan, name)
        if found is None:
            fail(f"register {name} matches no line of {args.plan}")
        return found[0], found[1], unit_of(name) or "outside u_core"

    # Sum by unit and by plan group
    rows = defaultdict(lambda: {"cells": 0, "flops": 0, "power": [0.0] * 4, "clock": 0.0})
    groups = defaultdict(lambda: {"flops": 0, "flop_power": 0.0, "clock": 0.0, "leaf": 0.0, "bits": 0,
                                  "changes": 0, "busy": 0, "registers": set()})
    for name, (cell, power) in instances.items():
        if name in clock_cells:
            key = "clock tree (buffers and gates)"
        elif name in flop_register:
            key = unit_of(flop_register[name]) or "outside u_core"
        elif name.startswith("u_pad_"):
            key = "pads"
        elif name.startswith("spare_"):
            key = "spare cells"
        elif NO_POWER.match(cell):
            key = "fill, tap, antenna and corner cells"
        elif unit_of(name):
            key = unit_of(name)
        else:
            key = "unnamed logic and buffers"
        row = rows[key]
        row["cells"] += 1
        row["power"] = [old + new for old, new in zip(row["power"], power)]
        if name in flop_register:
            row["flops"] += 1
            group = groups[group_key(flop_register[name])]
            group["flops"] += 1
            group["flop_power"] += power[3]
            group["registers"].add(flop_register[name])

    # Clock cell power split over the groups below each cell
    for name in clock_cells:
        counts = downstream(name)
        count = sum(counts.values())
        if not count:
            continue
        for key, value in counts.items():
            share = instances[name][1][3] * value / count
            groups[key]["clock"] += share
            if name.startswith(("clkbuf_leaf_", "clkload")):
                groups[key]["leaf"] += share
            rows[key[2]]["clock"] += share

    # Register changes in the RTL workload run
    # The toggle counts of several instances of one module come merged under a name with a *,
    # so each instance takes its share of them.
    patterns = [(re.compile(re.escape(key).replace(r"\*", ".*") + "$"), key) for key in activity if "*" in key]

    def rtl_name(name):
        if name in activity:
            return name
        for pattern, key in patterns:
            if pattern.match(name):
                return key
        return None

    registers = {name for group in groups.values() for name in group["registers"]}
    instances_of = defaultdict(int)
    for name in registers:
        instances_of[rtl_name(name)] += 1
    unmatched = []
    for key, group in groups.items():
        for name in group["registers"]:
            if name.startswith("spare_"):
                continue
            found = rtl_name(name)
            if found is None:
                unmatched.append(name)
                continue
            bits, changes, busiest = activity[found]
            share = instances_of[found]
            group["bits"] += bits
            group["changes"] += changes / share
            group["busy"] = max(group["busy"], busiest / share)
    if unmatched:
        fail(f"{len(unmatched)} registers of the netlist not in the RTL activity: " + ", ".join(sorted(unmatched)))

    print("power_units: by unit (mW): cells, flops, internal, switching, leakage, total, clock cells below")
    for key, row in sorted(rows.items(), key=lambda item: -item[1]["power"][3]):
        internal, switching, leakage, summed = row["power"]
        print(f"  {key:40s} {row['cells']:7d} {row['flops']:6d} {internal:9.3f} {switching:9.3f} "
              f"{leakage:8.4f} {summed:9.3f} {row['clock']:9.3f}")
    print("power_units: pads over 0.01 mW (mW): internal, switching, total")
    for name, (cell, power) in sorted(instances.items(), key=lambda item: -item[1][1][3]):
        if name.startswith("u_pad_") and power[3] > 0.01:
            print(f"  {name:40s} {power[0]:9.3f} {power[1]:9.3f} {power[3]:9.3f}")
    leaf_cells = [name for name in clock_cells if name.startswith(("clkbuf_leaf_", "clkload"))]
    print(f"power_units: clock cells: {len(clock_cells)}, of which {len(leaf_cells)} leaf, "
          f"{sum(instances[name][1][3] for name in leaf_cells):.3f} mW in the leaf cells; by cell type:")
    by_cell = defaultdict(lambda: [0, 0.0])
    for name in clock_cells:
        by_cell[instances[name][0]][0] += 1
        by_cell[instances[name][0]][1] += instances[name][1][3]
    for cell, (count, power) in sorted(by_cell.items(), key=lambda item: -item[1][1]):
        print(f"  {cell:24s} {count:6d} {power:9.3f}")
    print("power_units: by plan group (mW): unit, flops, flop power, clock cells below, bits in RTL, "
          "mean change fraction, busiest register's change fraction")
    for key, group in sorted(groups.items(), key=lambda item: (item[0][2], item[0][0], item[0][1])):
        kind, name, unit = key
        mean = group["changes"] / (group["bits"] * cycles) if group["bits"] else float("nan")
        busiest = group["busy"] / cycles
        print(f"  {unit:30s} {kind:8s} {name:40s} {group['flops']:6d} {group['flop_power']:8.3f} "
              f"{group['clock']:8.3f} {group['bits']:6d} {mean:8.4f} {busiest:8.4f}")
    # Busy cycles of the unit-gated groups
    busy = {}
    for number, line in enumerate(open(args.busy), 1):
        fields = line.split(maxsplit=4)
        if len(fields) != 5 or fields[0] != "BUSY":
            fail(f"{args.busy}:{number}: unparsed line")
        if abs(int(fields[3]) - cycles) > 1:
            fail(f"{args.busy}:{number}: {fields[3]} cycles, the activity has {cycles}")
        busy[fields[4].strip()] = (int(fields[1]), int(fields[2]))
    if args.window_cycles <= 0:
        fail("no processing window: the workload run printed no sweep latency")
    window = args.window_cycles / cycles

    # Revision 1.3 on the same workload
    # A gated group keeps its power for the cycles in which its gate is open. The low figure opens
    # unit gates for the busy cycles and one more per busy stretch, and gates the whole clock tree
    # below the group; the high figure opens them at least for the processing windows, and gates
    # only the leaf buffers.
    print(f"power_units: revision 1.3 estimate (mW): group, flop power, leaf and upper clock power, "
          f"open fraction low and high, saving high and low; window {window:.4f}")
    saving_low = saving_high = 0.0
    merged = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for (kind, name, unit), group in groups.items():
        if kind not in ("unit", "bank"):
            continue
        entry = merged[(kind, name)]
        entry[0] += group["flop_power"]
        entry[1] += group["leaf"]
        entry[2] += group["clock"] - group["leaf"]
        entry[3] = max(entry[3], group["busy"] / cycles)
    for (kind, name), (flop, leaf, upper, busiest) in sorted(merged.items()):
        if kind == "unit":
            if name not in busy:
                fail(f"{args.busy}: no busy count for {name}")
            high = (busy[name][0] + busy[name][1]) / cycles
            if name in PROCESSING:
                high = max(high, window)
            aside = busy.get(f"{name}, divider remainders aside", busy[name])
            low = (aside[0] + aside[1]) / cycles
        else:
            low = busiest
            high = BANK_LOAD.get(name, busiest)
        best = (flop + leaf + upper) * (1 - low)
        worst = (flop + leaf) * (1 - high)
        saving_low += worst
        saving_high += best
        print(f"  {kind:5s} {name:32s} {flop:8.3f} {leaf:8.3f} {upper:8.3f} {low:8.4f} {high:8.4f} "
              f"{best:8.3f} {worst:8.3f}")
    gate_power = [power[3] for cell, power in instances.values() if cell == CLOCK_GATE]
    overhead = args.gates * sum(gate_power) / len(gate_power)
    total_mw = figures["power_mw"]
    print(f"  gates: {args.gates} at {sum(gate_power) / len(gate_power) * 1e3:.2f} uW each, {overhead:.3f} mW")
    print(f"power_units: revision 1.3 estimate {total_mw - saving_high + overhead:.1f} to "
          f"{total_mw - saving_low + overhead:.1f} mW against {total_mw:.1f} mW")
    print("power_units: PASS")


if __name__ == "__main__":
    main()
