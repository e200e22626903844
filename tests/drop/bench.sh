#!/usr/bin/env bash
# Drop counter runs on the RTL

set -uo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

usage() {
  echo "usage: tests/drop/bench.sh [-o OUT] [-j JOBS] [-p] [-r REG_FILE] [-x] RUN..." >&2
  echo "  -p builds with the RTL preload of the drop counters, -r takes another reg_file.sv," >&2
  echo "  -x expects every run to fail, the ID run on ID and the others on DROP_COUNT" >&2
  exit 2
}

out=build/drop/bench
jobs=4
preload=no
reg_file=""
expect=pass
while getopts "o:j:pr:x" option; do
  case $option in
    o) out=$OPTARG ;;
    j) jobs=$OPTARG ;;
    p) preload=yes ;;
    r) reg_file=$OPTARG ;;
    x) expect=fail ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -gt 0 ] || usage

say() {
  echo "drop-bench: $*"
}

# check the inputs
[ -s design.json ] || { say "FAIL design.json not found"; exit 1; }
[ -z "$reg_file" ] || [ -s "$reg_file" ] || { say "FAIL $reg_file not found"; exit 1; }
[ -n "${PDK_ROOT:-}" ] || { say "FAIL PDK_ROOT is not set"; exit 1; }
command -v verilator > /dev/null || { say "FAIL verilator not found"; exit 1; }
mapfile -t rtl < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" design.json)
[ "${#rtl[@]}" -gt 1 ] || { say "FAIL no RTL files in design.json"; exit 1; }
if [ -n "$reg_file" ]; then
  replaced=0
  for index in "${!rtl[@]}"; do
    if [[ ${rtl[$index]} == */reg_file.sv ]]; then
      rtl[$index]=$reg_file
      replaced=$((replaced + 1))
    fi
  done
  [ "$replaced" -eq 1 ] || { say "FAIL design.json names reg_file.sv $replaced times, not once"; exit 1; }
  say "reg_file.sv taken from $reg_file"
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
io=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
defines=()
[ "$preload" = yes ] && defines=('-DDROP_PRELOAD="alcove_fpe_preload_rtl.svh"')

# build once for this set of inputs
mkdir -p "$out"
stamp=$( (cat "${rtl[@]}" tb/*.sv tb/*.svh; echo "$preload") | sha1sum | cut -c1-40)
if [ -x "$out/obj/Valcove_fpe_tb" ] && [ "$(cat "$out/stamp" 2> /dev/null)" = "$stamp" ]; then
  say "reusing the build in $out"
else
  rm -rf "$out/obj" "$out/stamp"
  say "building alcove_fpe_tb in $out, preload $preload"
  if ! verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-SPECIFYIGN -Wno-ASSIGNIN -DFUNCTIONAL "${defines[@]}" --top-module alcove_fpe_tb \
      -Itb -Mdir "$out/obj" \
      "$io" tests/unit/common/kit_cells.sv "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
      "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
      "${rtl[@]}" tb/alcove_fpe_tb.sv > "$out/build.log" 2>&1; then
    say "FAIL build, see $out/build.log"
    exit 1
  fi
  echo "$stamp" > "$out/stamp"
fi

# run each argument as one run, side by side
run_one() {
  local plusargs=$1 log started=$SECONDS code last seconds
  log=$out/$(echo "$plusargs" | tr -d '+' | tr ' =' ',-').log
  # shellcheck disable=SC2086
  timeout 3600 "$out/obj/Valcove_fpe_tb" $plusargs +period_ns=10 > "$log" 2>&1
  code=$?
  last=$(grep -v -E '^(- |$)' "$log" | tail -1)
  seconds=$((SECONDS - started))
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error" "$log"; then
    [ "$expect" = pass ] && { say "PASS $plusargs ($seconds s)"; return 0; }
    say "FAIL $plusargs passed where it must fail ($seconds s)"
    return 1
  fi
  if [ "$expect" = fail ]; then
    # The ID run must fail on the ID and every other run on a DROP_COUNT read. A run stopped by
    # the time-out or a crash has no such line, so it fails here.
    local reason="ERROR .*DROP_COUNT"
    [[ $plusargs == *chip_id* ]] && reason="ERROR .*ID .*register 0x00 reads"
    if [ $code -ne 124 ] && grep -q -E "$reason" "$log"; then
      say "PASS $plusargs failed as it must ($seconds s): $(grep -m1 -E "$reason" "$log" | cut -c1-200)"
      return 0
    fi
    say "FAIL $plusargs failed for another reason (exit $code), see $log"
    grep -m3 ERROR "$log" | cut -c1-200
    return 1
  fi
  say "FAIL $plusargs (exit $code, $seconds s), see $log"
  grep -m4 ERROR "$log" | cut -c1-200
  return 1
}

say "$# runs, $jobs at a time, each expected to $expect"
pids=()
for plusargs in "$@"; do
  run_one "$plusargs" &
  pids+=($!)
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    sleep 1
  done
done
failed=0
for pid in "${pids[@]}"; do
  wait "$pid" || failed=$((failed + 1))
done
say "$(($# - failed)) of $# passed"
[ "$failed" -eq 0 ]
