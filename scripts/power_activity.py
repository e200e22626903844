#!/usr/bin/env python3
# Register changes in the RTL workload run

import argparse
import re
import sys
from collections import defaultdict

FIELD = re.compile("\x01([a-z]+)\x02([^\x01']*)")


def fail(text):
    print(f"power_activity: FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("coverage", help="coverage.dat of a toggle-coverage build's workload run")
    parser.add_argument("--bench", default="power_top.tb", help="the bench's instance path")
    args = parser.parse_args()

    # Sum toggles by bit, then by register
    bits = defaultdict(int)
    seen = 0
    try:
        handle = open(args.coverage, encoding="latin-1")
    except OSError as error:
        fail(str(error))
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("C "):
                if line.startswith("#") or not line.strip():
                    continue
                fail(f"{args.coverage}:{number}: unparsed line")
            match = re.match(r"C '(.*)' (\d+)\s*$", line)
            if not match:
                fail(f"{args.coverage}:{number}: unparsed coverage point")
            fields = dict(FIELD.findall(match.group(1)))
            if not fields.get("page", "").startswith("v_toggle"):
                continue
            if "h" not in fields or "o" not in fields:
                fail(f"{args.coverage}:{number}: toggle point without hierarchy or name")
            seen += 1
            name = fields["o"].split(":")[0]
            # A register declared in a generate block (g_lane[0].lane_active_q) keeps the block's
            # scope in its name. A struct member (ring_q[2].base) belongs to its register.
            scope = re.match(r"(g_\w+\[\d+\])\.(.*)$", name)
            if scope:
                register = scope.group(1) + "." + re.split(r"[.\[]", scope.group(2))[0]
            else:
                register = re.split(r"[.\[]", name)[0]
            bits[(f"{fields['h']}.{register}", name)] += int(match.group(2))
    if not seen:
        fail(f"{args.coverage}: no toggle points")

    clock = [count for (register, _), count in bits.items() if register == args.bench + ".clk"]
    if not clock:
        fail(f"{args.coverage}: no toggles of {args.bench}.clk")
    cycles = clock[0] // 2
    print(f"cycles {cycles}")

    registers = defaultdict(lambda: [0, 0, 0])
    for (register, _), count in bits.items():
        prefix = args.bench + ".dut."
        if not register.startswith(prefix):
            continue
        entry = registers[register[len(prefix):]]
        entry[0] += 1
        entry[1] += count
        entry[2] = max(entry[2], count)
    print("# register, bits, changes, changes of its busiest bit")
    for register in sorted(registers):
        bit_count, changes, busiest = registers[register]
        print(f"{register} {bit_count} {changes} {busiest}")


if __name__ == "__main__":
    main()
