#!/usr/bin/env python3
# Text edits of a source file

import argparse
import re
import sys
from pathlib import Path


def read_edits(listing):
    edits = {}
    problems = []
    for number, line in enumerate(Path(listing).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split(" | ")]
        if len(fields) != 3 or not all(fields) or not re.fullmatch(r"[a-z0-9_]+", fields[0]):
            problems.append(f"line {number} is not 'name | text | replacement'")
        elif fields[0] in edits:
            problems.append(f"line {number} repeats the name {fields[0]}")
        else:
            edits[fields[0]] = (fields[1], fields[2])
    if not edits and not problems:
        problems.append("no edit")
    return edits, problems


parser = argparse.ArgumentParser()
parser.add_argument("listing", help="lines of 'name | text | replacement'")
parser.add_argument("--names", action="store_true", help="print the names and stop")
parser.add_argument("--edit", help="apply this edit alone, else every edit")
parser.add_argument("--source")
parser.add_argument("--target")
arguments = parser.parse_args()

# check the list
edits, problems = read_edits(arguments.listing)
if problems:
    for problem in problems:
        print(f"edit: FAIL {arguments.listing}: {problem}")
    sys.exit(1)
if arguments.names:
    print("\n".join(edits))
    sys.exit(0)
if not arguments.source or not arguments.target:
    parser.error("--source and --target are needed to apply edits")

# apply the edits, each to text found exactly once
chosen = [arguments.edit] if arguments.edit else list(edits)
body = Path(arguments.source).read_text()
for name in chosen:
    if name not in edits:
        print(f"edit: FAIL {name} is not in {arguments.listing}")
        sys.exit(1)
    text, replacement = edits[name]
    count = body.count(text)
    if count != 1:
        print(f"edit: FAIL {name}: the text is found {count} times in {arguments.source}, not once")
        sys.exit(1)
    body = body.replace(text, replacement)
Path(arguments.target).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.target).write_text(body)
print(f"edit: {len(chosen)} of {len(edits)} edits applied to {arguments.target}")
