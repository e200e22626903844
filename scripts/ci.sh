#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/ci
mkdir -p "$results"
passed=0
failed=0
failures=()

# run one step, keep its log, and go on to the next whatever happens
step() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@" > "$results/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED, last lines of $results/$name.log:"
    tail -n 25 "$results/$name.log"
  fi
}

placed=build/flow/results/ihp-sg13g2/alcove_fpe/base/3_place.odb

step model python3 model/test_model.py
step function signoff run signoff/alcove_fpe.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
step fifo_overflow_repeat bash tests/bench/run.sh +test=ppm_overrun_sustained
step trig_double bash tests/bench/run.sh +test=trig_double
step scan_tests bash tests/scan/run.sh
step pad_list bash tests/pads/run.sh
step exception_endpoints bash tests/exceptions/run.sh
step flow make ci-flow
# legalize, so that the floorplan check sees cells clear of the macro keep-outs
step place make place
step own_checks bash tests/own/run.sh
step early signoff run signoff/alcove_fpe.toml --early "$placed" --out build/signoff/ci_early
step crossings signoff run signoff/alcove_fpe.toml -D odb="$placed" --only crossings --out build/signoff/ci_crossings
step floorplan make check-floorplan PLACED_ODB="$placed"
step floorplan_bad make check-floorplan-bad PLACED_ODB="$placed"

if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
