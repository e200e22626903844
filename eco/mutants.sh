#!/usr/bin/env bash
# Hand-written mutants of revision 1.2's change: each is one edit of the patched register file,
# and the preloaded drop counter and ID runs must fail on it. The unmutated copy must pass them
# first. A mutant whose text is not found exactly once, a build that fails or a result that
# can't be read fails the check, as does a survivor.

set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

usage() {
  echo "usage: eco/mutants.sh [-l LIST] [-o OUT] [-m MUTANTS] [-j JOBS] RUN..." >&2
  echo "  LIST holds 'name | text | replacement' lines; MUTANTS are built side by side," >&2
  echo "  each with JOBS compiler jobs" >&2
  exit 2
}

list=tests/cases/eco_mutants/mutants.txt
out=build/eco1/mutants
at_once=2
jobs=2
while getopts "l:o:m:j:" option; do
  case $option in
    l) list=$OPTARG ;;
    o) out=$OPTARG ;;
    m) at_once=$OPTARG ;;
    j) jobs=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -gt 0 ] || usage

say() {
  echo "eco-mutants: $*"
}

source_file=build/eco1/src/rtl/reg_file.sv
[ -s "$list" ] || { say "FAIL $list not found"; exit 1; }
[ -s "$source_file" ] || { say "FAIL $source_file not found, run make eco-sources"; exit 1; }

# the unmutated copy passes every run
if ! bash eco/bench.sh -p -j "$jobs" -o build/eco1/bench_preload "$@" > "$out.base.log" 2>&1; then
  cat "$out.base.log"
  say "FAIL the unmutated copy does not pass the runs"
  exit 1
fi
say "the unmutated copy passed $# of $# runs"

# read the list: every line that is not blank or a comment must have three fields
mapfile -t names < <(python3 - "$list" << 'EOF'
import re, sys
names = []
for number, line in enumerate(open(sys.argv[1]), 1):
    if not line.strip() or line.lstrip().startswith("#"):
        continue
    fields = [field.strip() for field in line.rstrip("\n").split(" | ")]
    if len(fields) != 3 or not all(fields) or not re.fullmatch(r"[a-z0-9_]+", fields[0]):
        print(f"!{number}")
        continue
    names.append(fields[0])
print("\n".join(names))
EOF
)
for name in "${names[@]}"; do
  [[ $name == !* ]] && { say "FAIL $list line ${name#!} is not 'name | text | replacement'"; exit 1; }
done
[ "${#names[@]}" -gt 0 ] || { say "FAIL $list holds no mutant"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# one mutant: write its file, build, run, and judge
run_mutant() {
  local name=$1 folder=$out/$1 log
  shift
  mkdir -p "$folder"
  if ! python3 - "$list" "$name" "$source_file" "$folder/reg_file.sv" << 'EOF'
import sys
listing, name, source, target = sys.argv[1:]
for line in open(listing):
    fields = [field.strip() for field in line.rstrip("\n").split(" | ")]
    if len(fields) == 3 and fields[0] == name:
        text, replacement = fields[1], fields[2]
        break
body = open(source).read()
count = body.count(text)
if count != 1:
    print(f"the text is found {count} times in {source}, not once")
    sys.exit(1)
open(target, "w").write(body.replace(text, replacement))
EOF
  then
    say "FAIL $name: not applied"
    return 1
  fi
  log=$folder/bench.log
  bash eco/bench.sh -p -r "$folder/reg_file.sv" -j "$jobs" -o "$folder/bench" "$@" > "$log" 2>&1
  local status=$?
  if grep -q "^eco-bench: FAIL build" "$log"; then
    say "FAIL $name: the mutant does not build, see $log"
    return 1
  fi
  local failing
  failing=$(grep -c "^eco-bench: FAIL +" "$log")
  if [ "$status" -ne 0 ] && [ "$failing" -gt 0 ]; then
    say "CAUGHT $name: $failing of $# runs failed, first $(grep -m1 "^eco-bench: FAIL +" "$log" | sed 's/^eco-bench: FAIL //' | cut -c1-60)"
    return 0
  fi
  if [ "$status" -eq 0 ] && grep -q "^eco-bench: $# of $# passed" "$log"; then
    say "SURVIVED $name: every run passed"
    return 1
  fi
  say "FAIL $name: the bench gave status $status and no result that can be read, see $log"
  return 1
}

say "${#names[@]} mutants from $list, $at_once at a time"
pids=()
for name in "${names[@]}"; do
  run_mutant "$name" "$@" > "$out/$name.result" 2>&1 &
  pids+=($!)
  while [ "$(jobs -rp | wc -l)" -ge "$at_once" ]; do
    sleep 2
  done
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# report in list order; every mutant must have a result line
caught=0
for name in "${names[@]}"; do
  if [ -s "$out/$name.result" ]; then
    cat "$out/$name.result"
    grep -q "^eco-mutants: CAUGHT $name:" "$out/$name.result" && caught=$((caught + 1))
  else
    say "FAIL $name: no result"
  fi
done
say "$caught of ${#names[@]} caught"
[ "$caught" -eq "${#names[@]}" ]
