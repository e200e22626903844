#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

# Thread budget
# The placement follows the flow's thread count, so CI_FLOW_CORES stays at the flow's default of 8
# unless the budget is too small for it. Every step's count must fit in CI_THREADS. The 15-thread
# default leaves room for the two slots marked "to be added" below.
budget=${CI_THREADS:-15}
flow_cores=${CI_FLOW_CORES:-8}
signoff_jobs=${CI_SIGNOFF_JOBS:-4}
drop_jobs=${CI_DROP_JOBS:-2}

# Run every tool with the counts given here, whatever make flags the caller had.
unset MAKEFLAGS MFLAGS MAKELEVEL

results=build/ci
mkdir -p "$results"
placed=build/flow/results/ihp-sg13g2/alcove_fpe/base/3_place.odb

names=()
declare -A threads needs command state started ended
problems=0

# declare one step: name, threads, prerequisites (comma-separated, or -) and command
step() {
  local name=$1 count=$2 prerequisites=$3 need
  shift 3
  names+=("$name")
  threads[$name]=$count
  needs[$name]=${prerequisites//,/ }
  [ "$prerequisites" = - ] && needs[$name]=""
  command[$name]=$(printf '%q ' "$@")
  state[$name]=waiting
  if [ "$count" -gt "$budget" ]; then
    echo "ci: $name needs $count threads, more than CI_THREADS=$budget"
    problems=$((problems + 1))
  fi
  for need in ${needs[$name]}; do
    if [ -z "${state[$need]:-}" ]; then
      echo "ci: $name needs $need, which is not listed before it"
      problems=$((problems + 1))
    fi
  done
}

# Schedule
# Steps start in the order listed as soon as their prerequisites have passed and their threads
# are free. The chain from the flow to the checks on the placed database is the longest, so it
# comes first.
step flow "$flow_cores" - make ci-global-place NUM_CORES="$flow_cores"
# legalize, so that the floorplan check sees cells clear of the macro keep-outs
step place "$flow_cores" flow make place NUM_CORES="$flow_cores"
# The flow checks only read the databases, so two threads give the same verdict as the flow's count.
step flow_checks 2 flow make ci-flow-checks NUM_CORES=2
# own_checks takes the newest layout it finds, so it waits for the placed database.
step own_checks 3 place bash tests/own/run.sh
step early 4 place signoff run signoff/alcove_fpe.toml -j 4 --early "$placed" --out build/signoff/ci_early
step crossings 2 place signoff run signoff/alcove_fpe.toml -j 2 -D odb="$placed" --only crossings \
  --out build/signoff/ci_crossings
step floorplan 1 place make check-floorplan PLACED_ODB="$placed"
step floorplan_bad 1 place make check-floorplan-bad PLACED_ODB="$placed"
# gate-level shift, capture and shift of the placed netlist
step scan_capture 4 place make scan-capture PLACED_ODB="$placed"

step model 1 - python3 model/test_model.py
step repair_cases 1 - python3 tests/repair/gen_fit_cases.py --check
step pad_list 1 - bash tests/pads/run.sh
step exception_endpoints 1 - bash tests/exceptions/run.sh
step scan_tests 2 - bash tests/scan/run.sh

step function "$signoff_jobs" - signoff run signoff/alcove_fpe.toml -j "$signoff_jobs" \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
# the twelve bench runs from random starts on five seeds, and the old reset start, which must fail
step random_reset 4 - env RESET_JOBS=4 bash tests/bench/random_reset.sh
step random_reset_bad 1 random_reset env RESET_JOBS=1 bash tests/bench/random_reset.sh --bad-start
# Each bench run builds its own model, so that the two can run side by side.
step fifo_overflow_repeat 3 - env BUILD_DIR=build/bench/fifo_overflow_repeat \
  bash tests/bench/run.sh +test=ppm_overrun_sustained
step trig_double 3 - env BUILD_DIR=build/bench/trig_double bash tests/bench/run.sh +test=trig_double
# The drop counter runs preloaded a few counts below the limit, on the RTL
step drop_bench "$drop_jobs" - make drop-bench DROP_JOBS="$drop_jobs"
# The workload run against a trace with one result byte a cycle late, which must fail
step trace_bad 1 - make bench-trace-bad

if [ "$problems" -ne 0 ]; then
  echo "ci: the schedule does not fit, nothing was run"
  exit 1
fi

clock() {
  date -d "@$1" +%T
}

duration() {
  printf '%d min %02d s' $(($1 / 60)) $(($1 % 60))
}

# Run the steps
# Each step runs in its own process group, so that an interrupt can stop its tools too.
set -m
declare -A running=()
free=$budget
passed=0
failed=0
failures=()
begin=$(date +%s)
echo "ci: $budget threads, flow NUM_CORES=$flow_cores, function signoff -j $signoff_jobs, drop runs -j $drop_jobs, logs in $results"

stop_all() {
  local pid
  for pid in "${!running[@]}"; do
    kill -TERM -- "-$pid" 2> /dev/null
  done
  echo "ci: interrupted, stopped ${running[*]:-nothing}"
  exit 1
}
trap stop_all INT TERM

launch() {
  local name=$1
  state[$name]=running
  started[$name]=$(date +%s)
  free=$((free - threads[$name]))
  local unit=threads
  [ "${threads[$name]}" -eq 1 ] && unit=thread
  echo "ci: $(clock "${started[$name]}") start $name, ${threads[$name]} $unit"
  eval "${command[$name]}" > "$results/$name.log" 2>&1 < /dev/null &
  running[$!]=$name
}

finish() {
  local name=$1 status=$2
  ended[$name]=$(date +%s)
  free=$((free + threads[$name]))
  local elapsed="after $(duration $((ended[$name] - started[$name])))"
  if [ "$status" -eq 0 ]; then
    state[$name]=passed
    passed=$((passed + 1))
    echo "ci: $(clock "${ended[$name]}") end $name passed $elapsed"
  else
    state[$name]=failed
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $(clock "${ended[$name]}") end $name FAILED (exit $status) $elapsed, last lines of $results/$name.log:"
    tail -n 25 "$results/$name.log"
  fi
}

# count a step whose prerequisite failed as failed, with a log that says so
refuse() {
  local name=$1 need=$2
  state[$name]="failed, not started"
  failed=$((failed + 1))
  failures+=("$name")
  echo "$name was not started because $need failed" > "$results/$name.log"
  echo "ci: $(date +%T) $name FAILED, not started because $need failed"
}

while :; do
  for name in "${names[@]}"; do
    [ "${state[$name]}" = waiting ] || continue
    ready=yes
    for need in ${needs[$name]}; do
      case ${state[$need]} in
        passed) ;;
        failed*)
          ready=no
          refuse "$name" "$need"
          break
          ;;
        *) ready=no ;;
      esac
    done
    if [ "$ready" = yes ] && [ "${threads[$name]}" -le "$free" ]; then
      launch "$name"
    fi
  done
  [ "${#running[@]}" -eq 0 ] && break
  wait -n -p done_pid "${!running[@]}"
  status=$?
  finish "${running[$done_pid]}" "$status"
  unset "running[$done_pid]"
done
trap - INT TERM
end=$(date +%s)

# Summary
echo
printf 'ci: %-22s %7s  %-8s  %-8s  %-11s %s\n' step threads start end elapsed result
for name in "${names[@]}"; do
  if [ -n "${started[$name]:-}" ]; then
    printf 'ci: %-22s %7s  %-8s  %-8s  %-11s %s\n' "$name" "${threads[$name]}" "$(clock "${started[$name]}")" \
      "$(clock "${ended[$name]}")" "$(duration $((ended[$name] - started[$name])))" "${state[$name]}"
  else
    printf 'ci: %-22s %7s  %-8s  %-8s  %-11s %s\n' "$name" "${threads[$name]}" - - - "${state[$name]}"
  fi
done
echo "ci: total $(duration $((end - begin))), $(clock "$begin") to $(clock "$end"), with $budget threads"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
