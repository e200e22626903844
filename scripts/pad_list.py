#!/usr/bin/env python3
# Pad list

import argparse
import csv
import os
import re
import sys

SIDES = ["west", "north", "east", "south"]
COLUMNS = ["side", "position", "pad", "direction", "cell", "instance", "x_um", "y_um",
           "bond_x_um", "bond_y_um", "supply_pair"]
NUMBERS = {"one": 1, "two": 2, "three": 3, "four": 4, "five": 5, "six": 6, "seven": 7, "eight": 8}
SUPPLY = re.compile(r"^(io)?v(dd|ss)_([nsew]\d+)$")

failures = []


def report(item, passed, detail):
    print(f"pad_list: {'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)
    if not passed:
        failures.append(item)


def finish():
    print(f"pad_list: {len(failures)} failed: {', '.join(failures)}" if failures else "pad_list: all items passed",
          flush=True)
    # openroad -python ignores the exit status of sys.exit
    sys.stdout.flush()
    os._exit(1 if failures else 0)


def generic(name):
    """The name that the interface document gives a pad: supply pads without their suffix."""
    found = SUPPLY.match(name)
    return f"{found[1] or ''}v{found[2]}" if found else name


def read_layout(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    margin = round(400 * dbu)
    bonds = {inst.getName()[len("IO_BOND_"):]: inst for inst in block.getInsts()
             if inst.getName().startswith("IO_BOND_")}
    pads = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getType().startswith("PAD") or master.getType() == "PAD_SPACER":
            continue
        name = inst.getName()
        if not name.startswith("u_pad_"):
            continue
        box = inst.getBBox()

        # Name signal pads by their port, supply pads by their instance
        term = inst.findITerm("pad")
        ports = [] if term is None or term.getNet() is None else [port.getName() for port in term.getNet().getBTerms()]
        pad = ports[0] if len(ports) == 1 else name[len("u_pad_"):]
        kind = master.getType()
        direction = {"PAD_INPUT": "in", "PAD_OUTPUT": "out", "PAD_INOUT": "inout", "PAD_POWER": "supply"}.get(kind, kind)

        if box.xMax() <= die.xMin() + margin:
            side = "west"
        elif box.xMin() >= die.xMax() - margin:
            side = "east"
        elif box.yMax() >= die.yMax() - margin:
            side = "north"
        else:
            side = "south"
        bond = bonds.get(name)
        bond_box = bond.getBBox() if bond is not None else None
        pads.append({
            "side": side, "pad": pad, "direction": direction, "cell": master.getName(), "instance": name,
            "x_um": (box.xMin() + box.xMax()) / 2 / dbu, "y_um": (box.yMin() + box.yMax()) / 2 / dbu,
            "bond_x_um": None if bond_box is None else (bond_box.xMin() + bond_box.xMax()) / 2 / dbu,
            "bond_y_um": None if bond_box is None else (bond_box.yMin() + bond_box.yMax()) / 2 / dbu,
        })
    return pads


def read_pad_file(path):
    pads = []
    with open(path, newline="") as source:
        for row in csv.DictReader(line for line in source if not line.startswith("#")):
            missing = [column for column in COLUMNS if column not in row]
            if missing:
                raise ValueError(f"{path}: columns {', '.join(missing)} missing")
            for column in ("x_um", "y_um", "bond_x_um", "bond_y_um"):
                row[column] = float(row[column]) if row[column] else None
            pads.append(row)
    return pads


def list_tables(lines):
    """Rows of every list-table, as (title, rows of cell texts)."""
    tables = []
    index = 0
    while index < len(lines):
        found = re.match(r"\.\. list-table::\s*(.*)$", lines[index].strip())
        index += 1
        if not found:
            continue
        rows = []
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith(" ")):
            text = lines[index].strip()
            if text.startswith("* - "):
                rows.append([text[4:]])
            elif text.startswith("- ") and rows:
                rows[-1].append(text[2:])
            elif text and rows and not text.startswith(":"):
                rows[-1][-1] += " " + text
            index += 1
        tables.append((found[1], rows))
    return tables


def positions(text):
    text = text.strip().rstrip(".")
    spans = re.fullmatch(r"(\d+) to (\d+)", text)
    if spans:
        return list(range(int(spans[1]), int(spans[2]) + 1))
    return [int(number) for number in re.split(r",\s*", text)]


def pad_names(text):
    names = re.findall(r"``([^`]+)``", text)
    spans = re.fullmatch(r"\s*``(\w+)\[(\d+)\]`` to ``(\w+)\[(\d+)\]``\s*", text)
    if spans and spans[1] == spans[3]:
        return [f"{spans[1]}[{bit}]" for bit in range(int(spans[2]), int(spans[4]) + 1)]
    return names


def read_interface(path):
    """The pad order of each side from the interface document's Pads section."""
    lines = open(path).read().splitlines()
    start = next((index for index, line in enumerate(lines) if line.strip() == "Pads"
                  and index + 1 < len(lines) and set(lines[index + 1].strip()) == {"-"}), None)
    if start is None:
        raise ValueError(f"{path}: no Pads section")
    end = next((index for index in range(start + 2, len(lines) - 1)
                if lines[index + 1].strip() and set(lines[index + 1].strip()) <= set("-=~^")
                and len(lines[index + 1].strip()) >= len(lines[index].strip()) > 0), len(lines))
    section = lines[start + 2:end]
    order = {}
    for title, rows in list_tables(section):
        found = re.match(r"(West|East|North|South) side, (\w+) to (\w+)$", title)
        if not found:
            continue
        side = found[1].lower()
        if not rows or [cell.strip(". ") for cell in rows[0][:2]] != ["Pos", "Pad"]:
            raise ValueError(f"{path}: the {side} table does not begin with Pos. and Pad")
        names = {}
        for row in rows[1:]:
            places, pads = positions(row[0]), pad_names(row[1])
            if len(places) != len(pads):
                raise ValueError(f"{path}: {side} positions '{row[0]}' do not match pads '{row[1]}'")
            names.update(zip(places, pads))
        if sorted(names) != list(range(1, len(names) + 1)):
            raise ValueError(f"{path}: {side} positions are not 1 to {len(names)}")
        order[side] = (found[2], found[3], [names[place] for place in sorted(names)])

    # A side without a table is described by one sentence
    for found in re.finditer(r"The (west|east|north|south) side carries (\w+) core supply pairs\s+"
                             r"\(``(\w+)``, ``(\w+)`` alternating\)", " ".join(section)):
        side, count = found[1], NUMBERS.get(found[2])
        if count is None:
            raise ValueError(f"{path}: cannot read the count '{found[2]}' of the {side} side")
        first, last = ("west", "east") if side in ("north", "south") else ("south", "north")
        order.setdefault(side, (first, last, [found[3], found[4]] * count))
    missing = [side for side in SIDES if side not in order]
    if missing:
        raise ValueError(f"{path}: no pad order for the {', '.join(missing)} side")
    return order


def arrange(pads, order):
    """Sort each side in the document's direction and number its pads from 1."""
    axis = {"south": "y_um", "north": "y_um", "west": "x_um", "east": "x_um"}
    arranged = {}
    for side in SIDES:
        first, _, _ = order[side]
        key = axis[first]
        placed = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad[key],
                        reverse=first in ("north", "east"))
        for place, pad in enumerate(placed, 1):
            pad["position"] = place
        arranged[side] = placed
    return arranged


def pair_supplies(arranged):
    """Name each supply pad's pair, and the I/O supply pairs on either side of each signal pad."""
    problems = []
    for side, placed in arranged.items():
        names = [pad["pad"] for pad in placed]
        for index, pad in enumerate(placed):
            found = SUPPLY.match(pad["pad"])
            if found:
                mate = f"{found[1] or ''}v{'ss' if found[2] == 'dd' else 'dd'}_{found[3]}"
                beside = names[index - 1:index] + names[index + 1:index + 2]
                if mate not in beside:
                    problems.append(f"{pad['pad']} is not beside {mate}")
                pad["supply_pair"] = f"{mate}/{pad['pad']}" if found[2] == "ss" else f"{pad['pad']}/{mate}"
                continue
            before = [name for name in names[:index] if name.startswith("iovdd_")]
            after = [name for name in names[index + 1:] if name.startswith("iovdd_")]
            pairs = [f"{name}/iovss_{name[len('iovdd_'):]}" for name in before[-1:] + after[:1]]
            pad["supply_pair"] = " ".join(pairs)
            if len(pairs) != 2:
                problems.append(f"{pad['pad']} has an I/O supply pair on {len(pairs)} of its two sides")
    return problems


def write_list(path, arranged, source):
    with open(path + ".part", "w", newline="") as target:
        writer = csv.DictWriter(target, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        for side in SIDES:
            for pad in arranged[side]:
                row = dict(pad)
                for column in ("x_um", "y_um", "bond_x_um", "bond_y_um"):
                    row[column] = "" if row[column] is None else f"{row[column]:.3f}"
                writer.writerow({column: row[column] for column in COLUMNS})
    os.replace(path + ".part", path)
    print(f"pad_list: wrote {path} from {source}", flush=True)


# Read the pads and the document
parser = argparse.ArgumentParser(description="List the pads of a layout and check their order against the interface document")
source_group = parser.add_mutually_exclusive_group(required=True)
source_group.add_argument("--odb", help="placed or final database, read with openroad -python")
source_group.add_argument("--pads", help="a pad list written by this script, instead of a database")
parser.add_argument("--interface", default=os.path.join(os.path.dirname(__file__), "..", "doc", "interface.rst"))
parser.add_argument("--out", default="", help="CSV file to write")
args = parser.parse_args(sys.argv[1:])

source = args.odb or args.pads
for path in (source, args.interface):
    if not os.path.isfile(path):
        report("inputs", False, f"{path} does not exist")
        finish()
try:
    order = read_interface(args.interface)
except (ValueError, IndexError) as error:
    report("inputs/interface", False, str(error))
    finish()
print(f"pad_list: reading {source}", flush=True)
try:
    pads = read_layout(source) if args.odb else read_pad_file(source)
except (ValueError, KeyError) as error:
    report("inputs/pads", False, str(error))
    finish()
report("pads/count", len(pads) == sum(len(wanted) for _, _, wanted in order.values()),
       f"{len(pads)} pads, {sum(len(wanted) for _, _, wanted in order.values())} in the interface document")
arranged = arrange(pads, order)

# Order of each side against the document
for side in SIDES:
    first, last, wanted = order[side]
    found = [generic(pad["pad"]) for pad in arranged[side]]
    wrong = [f"position {place}: {got} (document: {want})"
             for place, (got, want) in enumerate(zip(found, wanted), 1) if got != want]
    passed = found == wanted
    report(f"order/{side}", passed, f"{len(found)} pads from {first} to {last} as documented" if passed else
           f"{len(found)} pads (document: {len(wanted)}); " + "; ".join(wrong[:4]))

# Supply pairs and bond pads
problems = pair_supplies(arranged)
report("supply_pairs", not problems, "every supply pad beside its mate, every signal pad between two I/O supply pairs"
       if not problems else "; ".join(problems[:4]))
unbonded = [pad["pad"] for pad in pads if pad["bond_x_um"] is None]
report("bond_pads", not unbonded, f"{len(pads) - len(unbonded)} of {len(pads)} pads with a bond pad"
       + (f"; none on {', '.join(unbonded[:4])}" if unbonded else ""))

if args.out:
    write_list(args.out, arranged, source)
finish()
