#!/usr/bin/env python3
# Design description of the patched copy

import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("source", help="folder of the patched copy, relative to the project's root")
parser.add_argument("output")
arguments = parser.parse_args()

design = json.loads(Path(arguments.design).read_text())
source = arguments.source.rstrip("/")


def moved(path):
    # only the copied folders move, the rest stays in the project's root
    if path.split("/")[0] in ("rtl", "tb", "model") or path.startswith("tests/cases"):
        return f"{source}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench[key]]

missing = [path for path in design["files"] + bench["files"] + bench["data"] + [design["model"]] if not Path(path).exists()]
if missing:
    print(f"design_json: missing in the copy: {', '.join(missing)}")
    sys.exit(1)

Path(arguments.output).write_text(json.dumps(design, indent=2) + "\n")
print(f"design_json: {arguments.output} with {len(design['files'])} RTL files and {len(bench['plusargs'])} bench runs from {source}")
