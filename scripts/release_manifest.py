#!/usr/bin/env python3
# Release manifest of the ECO start

import argparse
import hashlib
import os
import re
import struct
import sys
import time
from collections import Counter, defaultdict

import klayout.db as kdb

# Metal1 to TopMetal1 and Via1 to TopVia1, every datatype, may change in a metal-only ECO
FREE_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126}
ORIENTS = ["R0", "R90", "R180", "R270", "MY", "MYR90", "MX", "MXR90"]
STATUSES = ["NONE", "UNPLACED", "SUGGESTED", "PLACED", "LOCKED", "FIRM", "COVER"]
TABLE_PARTS = 3
PART_SIZE = 80
SHOWN = 40

failures = []


def report(item, passed, detail):
    print(f"release_manifest: {'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)
    if not passed:
        failures.append(item)


def stop(message):
    print(f"release_manifest: ERROR: {message}", flush=True)
    sys.exit(2)


def sha(text, length=64):
    return hashlib.sha256(text.encode()).hexdigest()[:length]


# Instance list

def read_instances(path):
    if not os.path.isfile(path):
        stop(f"no instance list {path}")
    with open(path) as source:
        first = source.readline().split()
        if len(first) != 2 or first[0] != "dbu":
            stop(f"{path}: first line is not the database unit")
        lines = sorted(line.rstrip("\n") for line in source)
    for number, line in enumerate(lines, 2):
        fields = line.split(" ")
        if (len(fields) != 6 or not re.fullmatch(r"-?\d+", fields[2]) or not re.fullmatch(r"-?\d+", fields[3])
                or fields[4] not in ORIENTS or fields[5] not in STATUSES):
            stop(f"{path} line {number}: cannot read '{line}'")
    return int(first[1]), lines


def group_of(name):
    return re.sub(r"\d+", "#", ".".join(name.split(".")[:2]))


# Every instance goes into an invertible lookup table (Goodrich and Mitzenmacher's IBLT) as a
# key packing its name's hash with its master's hash, place, orientation and status. The
# table of a rebuild subtracted from the manifest's leaves only the differing instances, and
# up to about 80 of them can be read back out of its 240 cells, so the check names them from a
# few kilobytes instead of a committed list of 200,000 lines.

def instance_key(fields):
    name, master, x, y, orient, status = fields
    packed = struct.pack(">8s4siiBB", hashlib.sha256(name.encode()).digest()[:8],
                         hashlib.sha256(master.encode()).digest()[:4], int(x), int(y),
                         ORIENTS.index(orient), STATUSES.index(status))
    return int.from_bytes(packed, "big")


def unpack_key(key):
    name, master, x, y, orient, status = struct.unpack(">8s4siiBB", key.to_bytes(22, "big"))
    return name, master, x, y, ORIENTS[orient], STATUSES[status]


def key_check(key):
    return int.from_bytes(hashlib.sha256(b"check" + key.to_bytes(22, "big")).digest()[:8], "big")


def key_cells(key):
    spread = hashlib.sha256(key.to_bytes(22, "big")).digest()
    return [part * PART_SIZE + int.from_bytes(spread[4 * part:4 * part + 4], "big") % PART_SIZE
            for part in range(TABLE_PARTS)]


def add_key(table, key, sign):
    check = key_check(key)
    for cell in key_cells(key):
        count, keys, checks = table[cell]
        table[cell] = (count + sign, keys ^ key, checks ^ check)


def instance_summary(lines):
    table = [(0, 0, 0)] * (TABLE_PARTS * PART_SIZE)
    groups = defaultdict(list)
    masters = Counter()
    statuses = Counter()
    for line in lines:
        fields = line.split(" ")
        add_key(table, instance_key(fields), 1)
        groups[group_of(fields[0])].append(line)
        masters[fields[1]] += 1
        statuses[fields[5]] += 1
    return {"count": len(lines), "digest": sha("\n".join(lines)), "table": table,
            "groups": {name: (len(members), sha("\n".join(members), 16)) for name, members in groups.items()},
            "masters": masters, "statuses": statuses}


def peel(table):
    """Differing keys of a subtracted table, and whether every one was recovered."""
    found = {}
    table = list(table)
    progress = True
    while progress:
        progress = False
        for count, key, check in table:
            if count in (1, -1) and key_check(key) == check and key not in found:
                found[key] = count
                add_key(table, key, -count)
                progress = True
    return found, all(cell == (0, 0, 0) for cell in table)


def micron(value, dbu):
    return f"{value / dbu:.3f}"


def compare_instances(manifest, dbu, lines):
    here = instance_summary(lines)
    released = manifest["instances"]
    if manifest["dbu"] != dbu:
        report("instances", False, f"database unit {dbu} here, {manifest['dbu']} in the manifest")
        return
    if (here["count"], here["digest"]) == (released["count"], released["digest"]):
        report("instances", True, f"{here['count']} instances, list digest equal")
        return
    report("instances", False, f"{here['count']} instances here, {released['count']} in the manifest, "
                               f"list digest differs")

    # Name the groups that differ
    names = sorted(set(here["groups"]) | set(released["groups"]))
    for name in names:
        old = released["groups"].get(name, (0, "-"))
        new = here["groups"].get(name, (0, "-"))
        if old != new:
            report(f"group {name}", False, f"{new[0]} instances here, {old[0]} in the manifest, digest differs")

    # Name the masters and statuses whose counts differ
    for kind, label in (("masters", "master"), ("statuses", "status")):
        for name in sorted(set(here[kind]) | set(released[kind])):
            if here[kind][name] != released[kind][name]:
                report(f"{label} {name}", False, f"{here[kind][name]} here, {released[kind][name]} in the manifest")

    # Name the instances that differ from the subtracted table
    difference = [(old[0] - new[0], old[1] ^ new[1], old[2] ^ new[2])
                  for old, new in zip(released["table"], here["table"])]
    found, complete = peel(difference)
    by_key = {}
    by_name = {}
    for line in lines:
        fields = line.split(" ")
        key = instance_key(fields)
        by_key[key] = fields
        by_name[unpack_key(key)[0]] = fields
    master_names = {hashlib.sha256(master.encode()).digest()[:4]: master
                    for master in set(released["masters"]) | set(here["masters"])}
    named = defaultdict(dict)
    for key, sign in found.items():
        name_hash, master_hash, x, y, orient, status = unpack_key(key)
        place = (f"{master_names.get(master_hash, 'an unknown master')} at {micron(x, dbu)} {micron(y, dbu)} "
                 f"{orient} {status}")
        unknown = [f"(name hash {name_hash.hex()})"]
        name = (by_key.get(key, unknown) if sign < 0 else by_name.get(name_hash, unknown))[0]
        named[name]["here" if sign < 0 else "manifest"] = place
    for name in sorted(named)[:SHOWN]:
        report(f"instance {name}", False, ", ".join(f"{side} {named[name].get(side, 'none')}"
                                                    for side in ("manifest", "here")))
    if len(named) > SHOWN:
        print(f"release_manifest: ... and {len(named) - SHOWN} more instances", flush=True)
    if not complete:
        report("instances named", False, f"{len(named)} differing instances named, more differ than the "
                                        f"table can name")


# GDS layers

def kit_layer_names():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.isfile(path):
        stop(f"no kit layer table {path}")
    names = {}
    for entry in re.findall(r"<properties>.*?</properties>", open(path).read(), re.S):
        name = re.search(r"<name>([^<]*)</name>", entry)
        source = re.search(r"<source>(\d+)/(\d+)", entry)
        if name and source:
            names.setdefault((int(source[1]), int(source[2])), name[1])
    return names


def shape_text(shape):
    if shape.is_text():
        return "T " + str(shape.text)
    polygon = shape.polygon
    return "P " + str(polygon) if polygon is not None else "S " + str(shape)


# The digest is hierarchical, built bottom-up: a cell's digest on a layer hashes its own shapes
# on that layer, each as a normalised polygon or text and sorted, with the digest of every child
# that has shapes on the layer joined to each placement of it, arrays expanded. Cell names and
# the order of records in the file never enter it. A flat digest would hash some 60 million
# shapes below Metal1 (Cont alone has 31 million) and take far longer; this one reads each
# cell once. A changed hierarchy with the same flat geometry reads as a difference, never as a
# pass.

def gds_digests(path, top_name):
    if not os.path.isfile(path):
        stop(f"no GDS {path}")
    started = time.time()
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        stop(f"{path} has no cell {top_name}")
    held = [index for index in layout.layer_indexes() if layout.get_info(index).layer not in FREE_LAYERS]
    digest = {}
    count = {}
    filled = set()
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        placements = defaultdict(list)
        for inst in cell.each_inst():
            child = inst.cell_index
            if child in filled:
                placements[child].extend(str(trans) for trans in inst.cell_inst.each_cplx_trans())
        for layer in held:
            lines = [shape_text(shape) for shape in cell.shapes(layer).each()]
            total = len(lines)
            for child, where in placements.items():
                if (child, layer) in digest:
                    lines.extend(f"C {digest[child, layer]} {trans}" for trans in where)
                    total += count[child, layer] * len(where)
            if lines:
                lines.sort()
                digest[cell_index, layer] = sha("\n".join(lines))
                count[cell_index, layer] = total
                filled.add(cell_index)
    layers = {}
    for layer in held:
        if (top.cell_index(), layer) in digest:
            info = layout.get_info(layer)
            layers[(info.layer, info.datatype)] = (count[top.cell_index(), layer], digest[top.cell_index(), layer])
    print(f"release_manifest: {len(layers)} held layers of {path} digested in {time.time() - started:.0f} s",
          flush=True)
    return layers


def layer_label(names, number):
    return f"{names.get(number, 'not-in-kit-table')} {number[0]}/{number[1]}"


def compare_layers(reference, layers, names, against):
    for number in sorted(set(reference) | set(layers)):
        label = f"layer {layer_label(names, number)}"
        old = reference.get(number)
        new = layers.get(number)
        if old is None:
            report(label, False, f"{new[0]} shapes here, none in {against}")
        elif new is None:
            report(label, False, f"no shapes here, {old[0]} in {against}")
        elif old[1] != new[1]:
            report(label, False, f"digest differs from {against} ({new[0]} shapes here, {old[0]} there)")
        else:
            report(label, True, f"{new[0]} shapes, equal to {against}")


# Manifest file

def write_manifest(path, source, dbu, lines, layers, names):
    summary = instance_summary(lines)
    with open(path, "w") as out:
        out.write(f"# alcove_fpe ECO start manifest, written by scripts/release_manifest.py from {source}\n")
        out.write(f"dbu {dbu}\n")
        out.write(f"instances {summary['count']} {summary['digest']}\n")
        for status, number in sorted(summary["statuses"].items()):
            out.write(f"status {status} {number}\n")
        for master, number in sorted(summary["masters"].items()):
            out.write(f"master {master} {number}\n")
        for name, (number, digest) in sorted(summary["groups"].items()):
            out.write(f"group {name} {number} {digest}\n")
        for cell, (number, keys, checks) in enumerate(summary["table"]):
            out.write(f"table {cell} {number} {keys:044x} {checks:016x}\n")
        for number, (shapes, digest) in sorted(layers.items()):
            out.write(f"layer {layer_label(names, number)} {shapes} {digest}\n")
    print(f"release_manifest: wrote {path}: {summary['count']} instances in {len(summary['groups'])} groups, "
          f"{len(layers)} held layers", flush=True)


def read_manifest(path):
    if not os.path.isfile(path):
        stop(f"no manifest {path}")
    manifest = {"dbu": None, "layers": {}}
    instances = {"count": None, "groups": {}, "masters": Counter(), "statuses": Counter(),
                 "table": [None] * (TABLE_PARTS * PART_SIZE)}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        try:
            if line.startswith("#"):
                continue
            elif fields[0] == "dbu" and len(fields) == 2:
                manifest["dbu"] = int(fields[1])
            elif fields[0] == "instances" and len(fields) == 3:
                instances["count"], instances["digest"] = int(fields[1]), fields[2]
            elif fields[0] == "status" and len(fields) == 3:
                instances["statuses"][fields[1]] = int(fields[2])
            elif fields[0] == "master" and len(fields) == 3:
                instances["masters"][fields[1]] = int(fields[2])
            elif fields[0] == "group" and len(fields) == 4:
                instances["groups"][fields[1]] = (int(fields[2]), fields[3])
            elif fields[0] == "table" and len(fields) == 5:
                instances["table"][int(fields[1])] = (int(fields[2]), int(fields[3], 16), int(fields[4], 16))
            elif fields[0] == "layer" and len(fields) == 5:
                layer, datatype = fields[2].split("/")
                manifest["layers"][(int(layer), int(datatype))] = (int(fields[3]), fields[4])
            else:
                raise ValueError
        except (ValueError, IndexError):
            stop(f"{path} line {number}: cannot read '{line.rstrip()}'")
    if manifest["dbu"] is None or instances["count"] is None or None in instances["table"]:
        stop(f"{path}: the instance section is incomplete")
    if not manifest["layers"]:
        stop(f"{path}: no layer lines")
    manifest["instances"] = instances
    return manifest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["write", "check"])
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--instances", help="list written by scripts/start_instances.py")
    parser.add_argument("--gds")
    parser.add_argument("--reference-gds", help="second GDS to compare the held layers with")
    parser.add_argument("--source", help="commit and run of the build, for the header")
    parser.add_argument("--top", default="alcove_fpe")
    args = parser.parse_args()
    names = kit_layer_names()

    # Write the manifest from a release build
    if args.mode == "write":
        if not (args.instances and args.gds and args.source):
            stop("write needs --instances, --gds and --source")
        dbu, lines = read_instances(args.instances)
        write_manifest(args.manifest, args.source, dbu, lines, gds_digests(args.gds, args.top), names)
        return 0

    # Check a start or a GDS against it
    if not (args.instances or args.gds):
        stop("check needs --instances, --gds or both")
    manifest = read_manifest(args.manifest)
    if args.instances:
        dbu, lines = read_instances(args.instances)
        compare_instances(manifest, dbu, lines)
    if args.gds:
        layers = gds_digests(args.gds, args.top)
        compare_layers(manifest["layers"], layers, names, "the manifest")
        if args.reference_gds:
            compare_layers(gds_digests(args.reference_gds, args.top), layers, names, args.reference_gds)
    if failures:
        print(f"release_manifest: {len(failures)} failed: {', '.join(failures[:SHOWN])}", flush=True)
        return 1
    print("release_manifest: every item passed", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
