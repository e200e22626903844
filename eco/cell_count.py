#!/usr/bin/env python3
# Cell count of a netlist against a reference netlist

import argparse
import collections
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("netlist")
parser.add_argument("--margin", type=float, default=1.0, help="largest difference of the total that passes, in percent")
arguments = parser.parse_args()

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(?:\\\S+|\w+)\s*\(", re.M)


def group(cell):
    function = re.sub(r"_\d+$", "", cell)
    if re.fullmatch(r"sg13g2_(buf|dlygate4sd\d)", function):
        return "buffers"
    if function == "sg13g2_inv":
        return "inverters"
    if re.fullmatch(r"sg13g2_s?dfr\w*|sg13g2_dl\w*|sg13g2_\w*lgcp", function):
        return "flops and latches"
    return "macros" if cell.startswith("RM_") else "other"


def count(path):
    if not Path(path).is_file():
        print(f"cell_count: FAIL {path} not found")
        sys.exit(1)
    found = collections.Counter(match[1] for match in INSTANCE.finditer(Path(path).read_text()))
    if not found:
        print(f"cell_count: FAIL no kit cell in {path}")
        sys.exit(1)
    groups = collections.Counter()
    for cell, number in found.items():
        groups[group(cell)] += number
    return sum(found.values()), groups


reference, reference_groups = count(arguments.reference)
netlist, netlist_groups = count(arguments.netlist)
print(f"cell_count: {reference} cells in {arguments.reference}")
print(f"cell_count: {netlist} cells in {arguments.netlist}, {netlist - reference:+d}")
for name in ("flops and latches", "macros", "buffers", "inverters", "other"):
    print(f"cell_count:   {name:18} {reference_groups[name]:7} -> {netlist_groups[name]:7} "
          f"({netlist_groups[name] - reference_groups[name]:+d})")

failed = False
for name in ("flops and latches", "macros"):
    if netlist_groups[name] != reference_groups[name]:
        print(f"cell_count: FAIL {name} differ")
        failed = True
share = 100 * abs(netlist - reference) / reference
if share > arguments.margin:
    print(f"cell_count: FAIL the total differs by {share:.2f}%, over the margin of {arguments.margin:g}%")
    failed = True
if failed:
    sys.exit(1)
print(f"cell_count: PASS, the same registers and macros, the total within {share:.2f}%")
