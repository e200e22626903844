#!/usr/bin/env python3
"""Setup and hold with the metal fill"""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "bist", "capture")
CORNERS = {"slow": "max", "fast": "min"}
WORST = re.compile(r"^fill timing: (\w+) (\w+) (nofill|fill) worst (max|min) slack (-?[\d.]+) ns$")
LOSS = re.compile(r"^fill timing: (\w+) (\w+) largest loss ([-+][\d.]+) ns at (\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of the fill timing logs, MODE_CORNER.log")
    args = parser.parse_args()
    failures = 0
    for mode in MODES:
        for corner, check in CORNERS.items():
            log = args.folder / f"{mode}_{corner}.log"
            name = f"{mode} {corner} {'setup' if check == 'max' else 'hold'}"
            if not log.exists():
                print(f"fill timing: FAIL {name}: {log} is missing")
                failures += 1
                continue
            slacks, loss = {}, None
            for line in log.read_text().splitlines():
                if found := WORST.match(line):
                    if found[1] == mode and found[2] == corner and found[4] == check:
                        slacks[found[3]] = float(found[5])
                elif found := LOSS.match(line):
                    loss = (float(found[3]), found[4])
            if set(slacks) != {"nofill", "fill"} or loss is None:
                print(f"fill timing: FAIL {name}: {log} lacks a worst slack or the largest loss")
                failures += 1
                continue
            verdict = "PASS" if slacks["fill"] >= 0 else "FAIL"
            failures += verdict == "FAIL"
            print(f"fill timing: {verdict} {name}: {slacks['nofill']:+.4f} ns without fill, "
                  f"{slacks['fill']:+.4f} ns with it, largest endpoint loss {loss[0]:+.4f} ns at {loss[1]}")
    print(f"fill timing: {'all met' if failures == 0 else f'{failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
