#!/usr/bin/env bash
# Excepted endpoint breakdown tests
set -uo pipefail
cd "$(dirname "$0")/../.."

build="${EXCEPTIONS_BUILD_DIR:-build/exceptions/tests}"
rm -rf "$build"
mkdir -p "$build"
passed=0
failed=0

pass() {
  echo "exceptions: PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "exceptions: FAIL $1"
  failed=$((failed + 1))
}

# Write a sign-off folder with one exception pair per mode and the given recorded total
signoff_folder() {
  local folder=$1 recorded=$2 mode
  for mode in func bist shift capture; do
    mkdir -p "$folder/timing/$mode/slow_1p08V_125C"
    printf 'covers\tset_max_delay\t/any/constraints/alcove_fpe_core.sdc:57\t17\ncovers\tset_false_path\t/any/constraints/alcove_fpe_core.sdc:58\t17\nend\n' \
      > "$folder/timing/$mode/slow_1p08V_125C/audit.tsv"
  done
  printf '{"figures": {"excepted_endpoints": %s}}\n' "$recorded" > "$folder/report.json"
}

run() {
  local name=$1 expect=$2 reason=$3
  echo "exceptions: running $name"
  if python3 scripts/exception_endpoints.py "$build/$name" > "$build/$name.log" 2>&1; then
    status=pass
  else
    status=fail
  fi
  if [ "$status" = "$expect" ] && grep -qE "$reason" "$build/$name.log"; then
    grep -E "$reason" "$build/$name.log" | head -2
    pass "$name gives $expect"
  else
    tail -5 "$build/$name.log"
    fail "$name should $expect with '$reason', see $build/$name.log"
  fi
}

signoff_folder "$build/good" 136
run good pass 'PASS total: 136 counted'

signoff_folder "$build/wrong_total" 102
run wrong_total fail 'FAIL total: 136 counted, 102 recorded'

signoff_folder "$build/unfinished" 136
sed -i '/^end$/d' "$build/unfinished/timing/shift/slow_1p08V_125C/audit.tsv"
run unfinished fail 'FAIL inputs/shift: .*did not finish'

signoff_folder "$build/missing_mode" 136
rm -r "$build/missing_mode/timing/bist"
run missing_mode fail 'FAIL inputs/bist: .*does not exist'

# A run made before the capture mode, with its three-mode total
signoff_folder "$build/missing_capture" 102
rm -r "$build/missing_capture/timing/capture"
run missing_capture fail 'FAIL inputs/capture: .*does not exist'

signoff_folder "$build/unrecorded" 136
rm "$build/unrecorded/report.json"
run unrecorded fail 'FAIL total: 136 counted, no .*report.json'

signoff_folder "$build/unreadable" 136
printf 'covers\tset_max_delay\tno line number\t3\nend\n' > "$build/unreadable/timing/func/slow_1p08V_125C/audit.tsv"
run unreadable fail 'FAIL inputs/func: .*cannot read'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
