# Instance list of a routed database

import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Exit through os._exit, because openroad -python drops the status of sys.exit
if not os.path.isfile(args.odb):
    print(f"start_instances: ERROR: no database {args.odb}", flush=True)
    os._exit(1)

database = odb.dbDatabase.create()
odb.read_db(database, args.odb)
block = database.getChip().getBlock()
if block is None:
    print(f"start_instances: ERROR: no block in {args.odb}", flush=True)
    os._exit(1)

# Write one line per instance, sorted by name, with coordinates in database units
lines = []
for inst in block.getInsts():
    x, y = inst.getLocation()
    lines.append(f"{inst.getName()} {inst.getMaster().getName()} {x} {y} "
                 f"{inst.getOrient()} {inst.getPlacementStatus()}")
lines.sort()
with open(args.out, "w") as out:
    out.write(f"dbu {block.getDbUnitsPerMicron()}\n")
    out.write("\n".join(lines) + "\n")
print(f"start_instances: {len(lines)} instances of {args.odb} written to {args.out}", flush=True)
sys.stdout.flush()
os._exit(0)
