#!/usr/bin/env python3
# Excepted endpoints per exception and mode

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ["func", "bist", "shift", "capture"]
CORNER = "slow_1p08V_125C"
ROOT = Path(__file__).resolve().parent.parent

failures = []


def log(message):
    print(f"exception_endpoints: {message}", flush=True)


def report(item, passed, detail):
    print(f"exception_endpoints: {'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)
    if not passed:
        failures.append(item)


def finish():
    log(f"{len(failures)} failed: {', '.join(failures)}" if failures else "all items passed")
    sys.exit(1 if failures else 0)


def read_audit(path):
    """Endpoints that each exception command covers, keyed by constraints file and line."""
    covers = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "covers":
            continue
        found = re.fullmatch(r"(.+):(\d+)", fields[2]) if len(fields) == 4 else None
        if not found or not fields[3].isdigit():
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        covers[(Path(found[1]).name, int(found[2]))] = (fields[1], int(fields[3]))
    if not ended:
        raise ValueError(f"{path}: the audit did not finish")
    return covers


def command_text(name, line):
    path = ROOT / "constraints" / name
    if not path.is_file():
        return "(not in constraints/)"
    lines = path.read_text().splitlines()
    return lines[line - 1].strip() if line <= len(lines) else "(past the end of the file)"


# Read each mode's audit
parser = argparse.ArgumentParser(description="Break sign-off's excepted endpoints down by exception and mode")
parser.add_argument("signoff", help="output folder of a signoff run with the exceptions check")
parser.add_argument("--unrecorded", action="store_true",
                    help="accept a run without report.json, whose total then goes unchecked")
args = parser.parse_args()

folder = Path(args.signoff)
counts = {}
for mode in MODES:
    path = folder / "timing" / mode / CORNER / "audit.tsv"
    if not path.is_file():
        report(f"inputs/{mode}", False, f"{path} does not exist")
        continue
    try:
        counts[mode] = read_audit(path)
    except ValueError as error:
        report(f"inputs/{mode}", False, str(error))
if failures:
    finish()

# Table by exception
places = sorted({place for mode in MODES for place in counts[mode]})
width = max(len(f"{name}:{line}") for name, line in places)
print(f"{'exception':<{width}}  " + "  ".join(f"{mode:>7}" for mode in MODES) + "  command")
for place in places:
    values = [counts[mode].get(place, (None, 0))[1] for mode in MODES]
    print(f"{place[0] + ':' + str(place[1]):<{width}}  " + "  ".join(f"{value:>7,}" for value in values)
          + f"  {command_text(*place)}")
totals = {mode: sum(count for _, count in counts[mode].values()) for mode in MODES}
print(f"{'total':<{width}}  " + "  ".join(f"{totals[mode]:>7,}" for mode in MODES)
      + f"  {sum(totals.values()):,} in all")

# Sum against the recorded figure
summary = folder / "report.json"
if summary.is_file():
    figures = json.loads(summary.read_text()).get("figures", {})
    recorded = figures.get("excepted_endpoints")
    report("total", recorded == sum(totals.values()),
           f"{sum(totals.values()):,} counted, " + (f"{recorded:,}" if isinstance(recorded, (int, float)) else "none")
           + f" recorded in {summary}")
else:
    report("total", args.unrecorded, f"{sum(totals.values()):,} counted, no {summary} to compare with"
           + ("" if args.unrecorded else " (give --unrecorded for a run that recorded nothing)"))
finish()
