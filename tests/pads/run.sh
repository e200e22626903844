#!/usr/bin/env bash
# Pad list tests
set -uo pipefail
cd "$(dirname "$0")/../.."

build="${PADS_BUILD_DIR:-build/pads/tests}"
cases=tests/cases/pad_list
rm -rf "$build"
mkdir -p "$build"
passed=0
failed=0

pass() {
  echo "pads: PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "pads: FAIL $1"
  failed=$((failed + 1))
}

# A bad input must fail, and for the planted reason
expect_fail() {
  local name=$1 reason=$2
  shift 2
  echo "pads: running $name"
  if "$@" > "$build/$name.log" 2>&1; then
    fail "$name was accepted, see $build/$name.log"
  elif grep -qE "$reason" "$build/$name.log"; then
    grep -E "$reason" "$build/$name.log" | head -2
    pass "$name rejected"
  else
    tail -5 "$build/$name.log"
    fail "$name failed for another reason than '$reason', see $build/$name.log"
  fi
}

# The pads of run fill-2 against the interface document
echo "pads: running good"
if python3 scripts/pad_list.py --pads "$cases/pads.csv" --out "$build/pads.csv" > "$build/good.log" 2>&1; then
  grep -E 'PASS order' "$build/good.log"
  pass "good pad list passes"
else
  grep -E 'FAIL' "$build/good.log" || tail -5 "$build/good.log"
  fail "good pad list should pass, see $build/good.log"
fi

# Swapped, dropped and missing expectations
expect_fail swapped 'FAIL order/east: .*position 13: res_valid \(document: res_clk\)' \
  python3 scripts/pad_list.py --pads "$cases/pads.csv" --interface "$cases/swapped.rst"
grep -v ',adc_frame,' "$cases/pads.csv" > "$build/dropped.csv"
expect_fail dropped 'FAIL pads/count' \
  python3 scripts/pad_list.py --pads "$build/dropped.csv"
sed 's/^Pads$/Pad ring/' doc/interface.rst > "$build/no_pads_section.rst"
expect_fail no_section 'FAIL inputs/interface: .*no Pads section' \
  python3 scripts/pad_list.py --pads "$cases/pads.csv" --interface "$build/no_pads_section.rst"
expect_fail no_layout 'FAIL inputs' \
  python3 scripts/pad_list.py --pads "$build/missing.csv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
