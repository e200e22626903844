#!/bin/bash
# Main bench runs from random initial values

set -u
cd "$(dirname "$0")/../.."
export LC_ALL=C
build=${BUILD_DIR:-build/random_reset}
jobs=${RESET_JOBS:-4}
timeout_s=${RESET_TIMEOUT:-300}
mode=${1:-matrix}
start=$EPOCHREALTIME

# The bad-start mode runs seed 1 with the reset pins asserted from time zero, which must fail
case $mode in
  matrix)
    read -ra seeds <<< "${RESET_SEEDS:-1 2 3 4 5}"
    extra=""
    ;;
  --bad-start)
    seeds=(1)
    extra="+reset_held"
    ;;
  *)
    echo "usage: $0 [--bad-start]"
    exit 2
    ;;
esac

if ! [[ $jobs =~ ^[1-9][0-9]*$ ]]; then
  echo "RESET_JOBS must be a positive count, not '$jobs'"
  exit 2
fi

# read the runs from the design description
if ! mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))") ||
    [ "${#runs[@]}" -eq 0 ] || [ -z "${runs[0]}" ]; then
  echo "no bench runs found in design.json"
  exit 1
fi

# build once with random initial values, through run.sh with no runs
echo "random reset: building for random initial values in $build"
mkdir -p "$build"
if ! BUILD_DIR=$build BENCH_BUILD_FLAGS="--x-assign unique --x-initial unique" bash tests/bench/run.sh > "$build/run.log" 2>&1; then
  cat "$build/run.log"
  echo "random reset: build failed"
  exit 1
fi
bench=$build/obj/Valcove_fpe_tb
if [ ! -x "$bench" ]; then
  echo "random reset: $bench missing after the build"
  exit 1
fi
mkdir -p "$build/logs" "$build/verdicts"
rm -f "$build/verdicts/"*

# Run one bench run on one seed. The verdict is PASS only for a clean exit with BENCH PASS,
# FAIL when the bench reports a failure, and BROKEN when it gives no verdict at all (crash,
# time-out or missing output).
run_one() {
  local key=$1 seed=$2 plusargs=$3
  local log=$build/logs/$key.log
  local began=$EPOCHREALTIME verdict cause status
  # shellcheck disable=SC2086
  timeout "$timeout_s" "$bench" $plusargs $extra +period_ns=10 \
    +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
  status=$?
  if [ "$status" -eq 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    verdict=PASS
  elif grep -q "BENCH FAIL\|%Error" "$log"; then
    verdict=FAIL
  else
    verdict=BROKEN
  fi
  [ "$status" -eq 124 ] && verdict=BROKEN
  cause=$(grep -m1 "ERROR\|%Error" "$log" | cut -c1-160)
  [ "$status" -eq 124 ] && cause="time-out after $timeout_s s"
  [ "$verdict" = BROKEN ] && [ -z "$cause" ] && cause="exit status $status without a verdict"
  printf '%s\t%s\t%s\t%.1f\t%s\n' "$verdict" "$seed" "$plusargs" \
    "$(awk "BEGIN { print $EPOCHREALTIME - $began }")" "$cause" > "$build/verdicts/$key"
}

# list every seed and run
keys=()
for seed in "${seeds[@]}"; do
  for plusargs in "${runs[@]}"; do
    keys+=("seed${seed}_$(echo "$plusargs" | tr -c 'A-Za-z0-9_=\n' '_' | tr '=' '-')")
  done
done
total=${#keys[@]}
echo "random reset: ${#runs[@]} runs on seeds ${seeds[*]}${extra:+ with $extra}, $total in all, $jobs at a time"

# run them in parallel and report each as it ends
done_count=0
report() {
  local key=$1 verdict seed plusargs elapsed cause
  done_count=$((done_count + 1))
  if [ -f "$build/verdicts/$key" ]; then
    IFS=$'\t' read -r verdict seed plusargs elapsed cause < "$build/verdicts/$key"
  else
    verdict=BROKEN seed=? plusargs=$key elapsed=0 cause="no verdict written"
    printf '%s\t?\t%s\t0\t%s\n' "$verdict" "$key" "$cause" > "$build/verdicts/$key"
  fi
  printf '[%3d/%d] seed %-3s %-22s %-6s %6.1f s  %s\n' "$done_count" "$total" "$seed" "$plusargs" \
    "$verdict" "$elapsed" "$cause"
}

declare -A running=()
index=0
for seed in "${seeds[@]}"; do
  for plusargs in "${runs[@]}"; do
    while [ "${#running[@]}" -ge "$jobs" ]; do
      wait -n -p finished
      report "${running[$finished]}"
      unset "running[$finished]"
    done
    run_one "${keys[$index]}" "$seed" "$plusargs" &
    running[$!]=${keys[$index]}
    index=$((index + 1))
  done
done
while [ "${#running[@]}" -gt 0 ]; do
  wait -n -p finished
  report "${running[$finished]}"
  unset "running[$finished]"
done

# tally the verdicts
passed=$(cat "$build/verdicts/"* | grep -c "^PASS")
failed=$(cat "$build/verdicts/"* | grep -c "^FAIL")
broken=$(cat "$build/verdicts/"* | grep -c "^BROKEN")
counted=$(cat "$build/verdicts/"* | wc -l)
wall=$(awk "BEGIN { print $EPOCHREALTIME - $start }")
if [ "$counted" -ne "$total" ]; then
  echo "random reset: $counted verdicts for $total runs"
  broken=$((broken + total - counted))
fi
if [ "$failed" -gt 0 ] || [ "$broken" -gt 0 ]; then
  echo "random reset: misses"
  grep -hv "^PASS" "$build/verdicts/"* | sort -t$'\t' -k2,2n -k3,3 |
    awk -F'\t' '{ printf "  seed %s %s: %s, %s\n", $2, $3, $1, $5 }'
fi
printf 'random reset: %d passed, %d failed, %d without a verdict, %.0f s wall time\n' \
  "$passed" "$failed" "$broken" "$wall"

# A run without a verdict never counts, in either mode
if [ "$broken" -gt 0 ]; then
  exit 1
fi
if [ "$mode" = --bad-start ]; then
  if [ "$failed" -eq 0 ]; then
    echo "random reset: the reset pins asserted from time zero went unnoticed"
    exit 1
  fi
  echo "random reset: the reset pins asserted from time zero were caught in $failed of $total runs"
  exit 0
fi
[ "$failed" -eq 0 ]
