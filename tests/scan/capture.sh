#!/usr/bin/env bash
# Scan capture tests on a stitched netlist
set -uo pipefail
cd "$(dirname "$0")/../.."

if [ $# -lt 2 ]; then
  echo "usage: $0 NETLIST CHAINS [TOP]"
  exit 2
fi
netlist=$1
chains=$2
top=${3:-alcove_fpe}
build="${SCAN_CAPTURE_BUILD:-build/dft/capture}"
mkdir -p "$build"
export TMPDIR=/tmp
passed=0
failed=0

pass() {
  echo "scan-capture: PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "scan-capture: FAIL $1"
  failed=$((failed + 1))
}

capture() {
  local log=$1
  shift
  local begin=$SECONDS
  python3 scripts/scan_capture_sim.py --top "$top" --chains "$chains" --netlist "$netlist" --build "$build/sim" "$@" \
    > "$log" 2>&1
  local status=$?
  echo "scan-capture: $(basename "$log" .log) took $((SECONDS - begin)) s"
  return $status
}

# Every item on the netlist as the tester runs it
echo "scan-capture: items c1, c2 and c4 on $netlist"
if capture "$build/good.log"; then
  grep -E 'scan_capture_sim: (PASS|FAIL) ' "$build/good.log"
  pass "capture, test points and test-mode exit"
else
  grep -E 'scan_capture_sim: (PASS|FAIL) |functional macro|  (macro|u_core|all) ' "$build/good.log" || tail -20 "$build/good.log"
  fail "capture, test points and test-mode exit, see $build/good.log"
fi

# Each item must fail on its bad input, for the reason given
expect_failure() {
  local name=$1
  local reason=$2
  shift 2
  echo "scan-capture: $name"
  if capture "$build/$name.log" "$@"; then
    fail "$name was accepted"
  elif grep -qE "$reason" "$build/$name.log"; then
    grep -E "$reason" "$build/$name.log" | cut -c1-240
    pass "$name rejected"
  else
    grep -E 'FAIL' "$build/$name.log" | cut -c1-240 || tail -5 "$build/$name.log"
    fail "$name failed for another reason than '$reason'"
  fi
}

expect_failure scan_en_rising_window 'FAIL c1/unload: .* [1-9][0-9]* differ' --tests c1 --scan-en-window rise
expect_failure test_points_cut 'FAIL c2/u_core\..*, 0 scan-out bits changed' --tests c2 --cut-test-points
expect_failure old_exit_sequence 'FAIL c4/reset-values' --tests c4 --exit-sequence old

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
