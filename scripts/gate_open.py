#!/usr/bin/env python3
"""Open fraction of each clock gate from the sign-off power check's gate-level activity.

The power check runs the workload on the final netlist and writes, for each pin, its toggle
rate and the fraction of time at 1 (activity/activity.tcl). A gate's open fraction is the
toggle rate of its gated clock over that of its clock input. The script fails on an unparsed
line, a gate without both pins, a clock input that never toggles, or a gate count other than
the expected one.
"""

import argparse
import re
import sys
from collections import defaultdict

LINE = re.compile(r'^set "::so::activity\((?P<name>[^)]+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')


def fail(text):
    print(f"gate_open: FAIL {text}")
    sys.exit(1)


def kind(name):
    if re.match(r"^u_core\.(g_lane\[\d+\]\.)?u_cg_\w+\.u_gate$", name):
        return "unit"
    if ".u_cg_" in name:
        return "bank"
    if name.endswith(".u_macro_gate.u_gate"):
        return "macro"
    if name.endswith(".u_capture_gate.u_gate"):
        return "capture"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("activity", help="activity/activity.tcl of a sign-off power check")
    parser.add_argument("--expect", type=int, required=True, help="number of clock gates")
    args = parser.parse_args()

    pins = defaultdict(dict)
    ended = False
    try:
        handle = open(args.activity)
    except OSError as error:
        fail(f"{args.activity}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            # the file ends with the loop that applies the table
            if line.startswith("foreach {objects setter}"):
                ended = True
                break
            match = LINE.match(line)
            if not match:
                fail(f"{args.activity}:{number}: unparsed line")
            # escaped brackets of flat names stay in some entries
            name = match.group("name").replace("\\", "")
            gate = re.match(r"^(.*\.u_gate)\.(CLK|GCLK)$", name)
            if not gate or not re.search(r"\.(u_cg_\w+|u_macro_gate|u_capture_gate)\.u_gate$", gate.group(1)):
                continue
            try:
                pins[gate.group(1)][gate.group(2)] = float(match.group("rate"))
            except ValueError:
                fail(f"{args.activity}:{number}: unparsed rate")

    if not ended:
        fail(f"{args.activity}: no loop that applies the table at its end")
    if len(pins) != args.expect:
        fail(f"{len(pins)} clock gates in the activity, expected {args.expect}")
    rows = []
    for name in sorted(pins):
        if set(pins[name]) != {"CLK", "GCLK"}:
            fail(f"{name}: no activity of {', '.join(sorted({'CLK', 'GCLK'} - set(pins[name])))}")
        if pins[name]["CLK"] <= 0:
            fail(f"{name}: its clock input never toggles")
        rows.append((kind(name), name, pins[name]["GCLK"] / pins[name]["CLK"]))

    print("gate_open: open fraction of each clock gate, gated clock toggles over clock input toggles")
    for group, name, fraction in sorted(rows):
        print(f"  {group:8s} {name:60s} {fraction:7.4f}")
    print("gate_open: by kind (count, mean, min, max)")
    for group in ("unit", "bank", "macro", "capture", "other"):
        values = [fraction for row_group, _, fraction in rows if row_group == group]
        if values:
            print(f"  {group:8s} {len(values):4d} {sum(values) / len(values):7.4f} {min(values):7.4f} {max(values):7.4f}")
    print(f"gate_open: PASS {len(rows)} gates")


if __name__ == "__main__":
    main()
