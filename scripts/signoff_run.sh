#!/usr/bin/env bash
# Sign-off run
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/alcove_fpe.toml
out=${SIGNOFF_OUT:-build/signoff/alcove_fpe}
final=build/flow/results/ihp-sg13g2/alcove_fpe/eco
handoff=build/flow/handoff
jobs=${SIGNOFF_JOBS:-12}
times=$out.times
mkdir -p "$(dirname "$out")"
: > "$times"

# Run one stage and record its wall time
stage() {
  local name=$1 start status
  shift
  start=$(date +%s)
  echo "signoff_run: $name started at $(date -u '+%Y-%m-%d %H:%M:%S') UTC"
  "$@"
  status=$?
  printf '%-18s %6d s  exit %d\n' "$name" $(($(date +%s) - start)) "$status" | tee -a "$times"
  return "$status"
}

# Build the routed layout, its timing ECO and its hand-off set
stage flow make --no-print-directory finish || exit 1
stage eco make --no-print-directory eco || exit 1
stage handoff make --no-print-directory handoff || exit 1
make --no-print-directory orfs-elapsed > "$out.flow_elapsed" 2>&1
make --no-print-directory orfs-elapsed FLOW_VARIANT=eco >> "$out.flow_elapsed" 2>&1

# Run the sign-off command and the own checks that don't need its results side by side
stage signoff_command signoff run "$config" -j "$jobs" --record --out "$out" \
  > "$out.log" 2>&1 &
command_job=$!
checks=(floorplan scan_shift scan_capture scan_chains reset_xcheck tm2_spacing macro_read_paths spi_input_edges
  fill_timing drop_gates drop_gates_final clock_slew)
stage own_checks env SIGNOFF_OUT="$out" FINAL_CHECKS_OUT="build/own/final" FINAL_RESULTS="$final" \
  HANDOFF_DIR="$handoff" bash scripts/final_checks.sh "${checks[@]}"
own=$?
wait "$command_job"
status=$?
tail -n 60 "$out.log"

# Check the supply current density on the sign-off command's IR results
stage own_current env SIGNOFF_OUT="$out" FINAL_CHECKS_OUT="build/own/final_current" \
  FINAL_RESULTS="$final" HANDOFF_DIR="$handoff" bash scripts/final_checks.sh current_density
current=$?

echo "signoff_run: stage times"
cat "$times"
[ "$status" -eq 0 ] && [ "$own" -eq 0 ] && [ "$current" -eq 0 ]
