#!/usr/bin/env bash
# Drop counter mutants of the register file

set -uo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

usage() {
  echo "usage: tests/drop/mutants.sh [-l LIST] [-o OUT] [-m MUTANTS] [-j JOBS] RUN..." >&2
  echo "  LIST holds 'name | text | replacement' lines for rtl/reg_file.sv; MUTANTS are built" >&2
  echo "  side by side, each with JOBS compiler jobs" >&2
  exit 2
}

list=tests/cases/drop_mutants/mutants.txt
out=build/drop/mutants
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
  echo "drop-mutants: $*"
}

source_file=rtl/reg_file.sv
[ -s "$list" ] || { say "FAIL $list not found"; exit 1; }
[ -s "$source_file" ] || { say "FAIL $source_file not found"; exit 1; }
mapfile -t names < <(python3 tests/drop/edit.py "$list" --names)
if [ "${#names[@]}" -eq 0 ] || [[ ${names[0]} == "edit: FAIL"* ]]; then
  printf '%s\n' "${names[@]}"
  say "FAIL $list can't be read"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# check that the unmutated register file passes every run
if ! bash tests/drop/bench.sh -p -j "$jobs" -o "$out/unmutated" "$@" > "$out/unmutated.log" 2>&1; then
  cat "$out/unmutated.log"
  say "FAIL the unmutated register file does not pass the runs"
  exit 1
fi
say "the unmutated register file passed $# of $# runs"

# write one mutant, build it, run it and judge it
run_mutant() {
  local name=$1 folder=$out/$1 log status failing
  shift
  if ! python3 tests/drop/edit.py "$list" --edit "$name" --source "$source_file" \
      --target "$folder/reg_file.sv" > "$folder.edit.log" 2>&1; then
    say "FAIL $name: not applied, $(grep -m1 "edit: FAIL" "$folder.edit.log" | sed 's/^edit: FAIL //')"
    return 1
  fi
  log=$folder/bench.log
  bash tests/drop/bench.sh -p -r "$folder/reg_file.sv" -j "$jobs" -o "$folder/bench" "$@" > "$log" 2>&1
  status=$?
  if grep -q "^drop-bench: FAIL build" "$log"; then
    say "FAIL $name: the mutant does not build, see $log"
    return 1
  fi
  failing=$(grep -c "^drop-bench: FAIL +" "$log")
  if [ "$status" -ne 0 ] && [ "$failing" -gt 0 ]; then
    say "CAUGHT $name: $failing of $# runs failed, first $(grep -m1 "^drop-bench: FAIL +" "$log" | sed 's/^drop-bench: FAIL //' | cut -c1-60)"
    return 0
  fi
  if [ "$status" -eq 0 ] && grep -q "^drop-bench: $# of $# passed" "$log"; then
    say "SURVIVED $name: every run passed"
    return 1
  fi
  say "FAIL $name: the bench gave status $status and no result that can be read, see $log"
  return 1
}

say "${#names[@]} mutants from $list, $at_once at a time"
started=$SECONDS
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

# report in list order, where every mutant must have a result line
caught=0
for name in "${names[@]}"; do
  if [ -s "$out/$name.result" ]; then
    cat "$out/$name.result"
    grep -q "^drop-mutants: CAUGHT $name:" "$out/$name.result" && caught=$((caught + 1))
  else
    say "FAIL $name: no result"
  fi
done
say "$caught of ${#names[@]} caught in $((SECONDS - started)) s"
[ "$caught" -eq "${#names[@]}" ]
