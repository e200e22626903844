#!/bin/bash
# Hand-written mutants against the runs that must catch them

# usage: tests/bench/mutants.sh [-l LIST] [-o OUT] [-m AT_ONCE] [-j JOBS]. The unmutated copy must
# pass every run that the list names. Each mutant is a copy of rtl/ with its edits, built and run
# under OUT; it is caught when its run fails. A text not found once, a build that fails or a run
# that leaves no result fails the check, as does a survivor.
set -uo pipefail
cd "$(dirname "$0")/../.."
list=tests/cases/bench_mutants/mutants.txt
out=build/bench/mutants
at_once=2
jobs=1
while getopts "l:o:m:j:" option; do
  case $option in
    l) list=$OPTARG ;;
    o) out=$OPTARG ;;
    m) at_once=$OPTARG ;;
    j) jobs=$OPTARG ;;
    *) echo "usage: tests/bench/mutants.sh [-l LIST] [-o OUT] [-m AT_ONCE] [-j JOBS]" >&2; exit 2 ;;
  esac
done

say() {
  echo "bench-mutants: $*"
}

[ -s "$list" ] || { say "FAIL $list not found"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# read the list into name and run pairs, one per mutant
python3 - "$list" > "$out/mutants.tsv" << 'PYTHON' || { say "FAIL $list cannot be read"; exit 1; }
import sys
runs = {}
for number, line in enumerate(open(sys.argv[1]), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = [field.strip() for field in line.rstrip("\n").split(" | ", 4)]
    if len(fields) != 5 or not all(fields):
        sys.exit("line %d is not 'name | run | file | text | replacement'" % number)
    if runs.setdefault(fields[0], fields[1]) != fields[1]:
        sys.exit("line %d names another run for %s" % (number, fields[0]))
for name, run in runs.items():
    print("%s\t%s" % (name, run))
PYTHON
mapfile -t names < <(cut -f1 "$out/mutants.tsv")
[ "${#names[@]}" -gt 0 ] || { say "FAIL $list holds no mutant"; exit 1; }

# one run of a build: passed, failed or no result
run_bench() {
  local binary=$1 plusargs=$2 log=$3
  # shellcheck disable=SC2086
  timeout 600 "$binary" $plusargs +period_ns=10 > "$log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ] && [ "$(grep -v -E '^(- |$)' "$log" | tail -n 1)" = "BENCH PASS" ] \
      && ! grep -q -E "BENCH FAIL|%Error" "$log"; then
    echo passed
  elif grep -qx "BENCH FAIL" "$log" || [ "$status" -eq 124 ] || grep -q "%Error" "$log"; then
    echo failed
  else
    echo "no result (exit $status)"
  fi
}

# the unmutated copy passes every named run
say "building the unmutated copy"
bash tests/bench/build.sh rtl "$out/clean" "$((jobs + 1))" > "$out/clean.log" 2>&1 \
  || { cat "$out/clean.log"; say "FAIL the unmutated copy does not build"; exit 1; }
mapfile -t runs < <(cut -f2 "$out/mutants.tsv" | sort -u)
for plusargs in "${runs[@]}"; do
  verdict=$(run_bench "$out/clean/obj/Valcove_fpe_tb" "$plusargs" "$out/clean/$(echo "$plusargs" | tr -d '+' | tr ' =' ',-').log")
  [ "$verdict" = passed ] || { say "FAIL the unmutated copy: $plusargs $verdict"; exit 1; }
  say "the unmutated copy passed $plusargs"
done

# one mutant: copy, edit, build, run, judge
mutant() {
  local name=$1 plusargs folder=$out/$1 verdict
  plusargs=$(awk -F'\t' -v name="$name" '$1 == name {print $2}' "$out/mutants.tsv")
  mkdir -p "$folder"
  cp -r rtl "$folder/rtl"
  if ! python3 - "$list" "$name" "$folder" << 'PYTHON'
import sys
listing, name, folder = sys.argv[1:]
for line in open(listing):
    fields = [field.strip() for field in line.rstrip("\n").split(" | ", 4)]
    if len(fields) != 5 or fields[0] != name:
        continue
    path = "%s/%s" % (folder, fields[2])
    text, replacement = (field.replace("\\n", "\n") for field in fields[3:])
    body = open(path).read()
    if body.count(text) != 1:
        sys.exit("%s: the text is found %d times in %s, not once" % (name, body.count(text), fields[2]))
    open(path, "w").write(body.replace(text, replacement))
PYTHON
  then
    say "FAIL $name: not applied"
    return
  fi
  if ! bash tests/bench/build.sh "$folder/rtl" "$folder" "$jobs" > "$folder/build.out" 2>&1; then
    say "FAIL $name: the mutant does not build, see $folder/build.log"
    return
  fi
  verdict=$(run_bench "$folder/obj/Valcove_fpe_tb" "$plusargs" "$folder/run.log")
  case $verdict in
    failed) say "CAUGHT $name by $plusargs: $(grep -m1 -E "ERROR|%Error" "$folder/run.log" | cut -c1-160)" ;;
    passed) say "SURVIVED $name: $plusargs passed" ;;
    *) say "FAIL $name: $plusargs gave $verdict, see $folder/run.log" ;;
  esac
  rm -rf "$folder/obj"
}

say "${#names[@]} mutants from $list, $at_once at a time"
for name in "${names[@]}"; do
  say "started $name"
  mutant "$name" > "$out/$name.result" 2>&1 &
  while [ "$(jobs -rp | wc -l)" -ge "$at_once" ]; do
    sleep 2
  done
done
wait

# report in list order
caught=0
for name in "${names[@]}"; do
  if [ -s "$out/$name.result" ]; then
    cat "$out/$name.result"
    grep -q "^bench-mutants: CAUGHT $name " "$out/$name.result" && caught=$((caught + 1))
  else
    say "FAIL $name: no result"
  fi
done
say "$caught of ${#names[@]} caught"
[ "$caught" -eq "${#names[@]}" ]
