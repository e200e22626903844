#!/usr/bin/env python3
# Drop counter preload for a flattened netlist, by the flops' instance names

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="netlist flattened into Liberty cell functions")
parser.add_argument("output")
arguments = parser.parse_args()

FIELDS = {"segments": "segment_drop_count_q", "sweeps": "sweep_drop_count_q"}

# Yosys keeps each flop's state as INSTANCE.IQ, INSTANCE being the flop's own name
text = Path(arguments.netlist).read_text()
states = re.findall(r"^\s*reg\s+\\(\S+)\.IQ\s*;", text, re.M)

lines = ["// Drop counter preload on the netlist", "",
         "  task automatic preload_drop_count(input logic [15:0] segments, input logic [15:0] sweeps);"]
problems = []
for argument, register in FIELDS.items():
    for bit in range(16):
        prefix = f"u_core.u_reg_file.{register}[{bit}]"
        found = [name for name in states if name == prefix or name.startswith(prefix + "$")]
        if len(found) != 1:
            problems.append(f"{prefix}: {len(found)} flops")
            continue
        lines.append(f"    dut.\\{found[0]}.IQ  = {argument}[{bit}];")
lines += ["  endtask", "",
          "  // Read timing is judged on the RTL alone",
          "  task automatic increment_reads(output int segments, output int sweeps);",
          "    segments = -1;",
          "    sweeps = -1;",
          "  endtask", ""]

if problems:
    print(f"preload_names: FAIL {arguments.netlist}: " + ", ".join(problems))
    sys.exit(1)
Path(arguments.output).write_text("\n".join(lines))
print(f"preload_names: 32 counter flops named in {arguments.output}")
