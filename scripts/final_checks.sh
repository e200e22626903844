#!/usr/bin/env bash
# Own checks on the final layout
set -uo pipefail
cd "$(dirname "$0")/.."

results=build/flow/results/ihp-sg13g2/alcove_fpe/base
final=${FINAL_RESULTS:-build/flow/results/ihp-sg13g2/alcove_fpe/eco}
handoff=${HANDOFF_DIR:-build/flow/handoff}
signoff_out=${SIGNOFF_OUT:-build/signoff/alcove_fpe}
out=${FINAL_CHECKS_OUT:-build/own/final}
python_exe=${PYTHON_EXE:-python3}
export TMPDIR=/tmp
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()
selected=" $* "

# Run one check, keep its log, and go on whatever happens
# Names given as arguments run only those checks, so that the ones that need the sign-off
# command's results can wait for it while the rest run beside it.
check() {
  local name=$1
  shift
  if [ "$selected" != "  " ] && [[ "$selected" != *" $name "* ]]; then
    return
  fi
  echo "final: $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "final: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "final: $name FAILED, last lines of $out/$name.log:"
  fi
  grep -E ': (PASS|FAIL) ' "$out/$name.log" | tail -n 12
}

# Floorplan, utilization, pads, macros and chains on the routed database
check floorplan openroad -python -no_splash -exit scripts/check_floorplan.py \
  --odb "$final/6_final.odb" --config flow/config.mk --chains \
  --utilization-from "$results/3_place.odb"

# Scan shift through every chain of the final netlist
check scan_shift python3 scripts/scan_shift_sim.py --chains "$results/scan_chains.txt" \
  --netlist "$final/6_final.v" --build "$out/scan_shift"

# Scan capture against a four-state reference, macro input test points and test-mode exit
check scan_capture python3 scripts/scan_capture_sim.py --chains "$results/scan_chains.txt" \
  --netlist "$final/6_final.v" --build "$out/scan_capture"

# Tester's chain description against the netlist, the stitching list and the shift
check scan_chains python3 scripts/scan_chains.py --netlist "$final/6_final.v" --chains "$results/scan_chains.txt" \
  --shift-log "$out/scan_shift.log" --out "$out/alcove_fpe_scan_chains.txt"

# Four-state reset
check reset_xcheck python3 scripts/reset_xcheck.py --design design.json --build "$out/reset_xcheck"

# TopMetal2 spacing in the streamed layout
check tm2_spacing "$python_exe" scripts/tm2_spacing.py "$handoff/alcove_fpe.gds" --top alcove_fpe \
  --build "$out/tm2_spacing"

# Supply current density from the sign-off IR run
check current_density python3 scripts/current_density.py --ir "$signoff_out/ir" \
  --odb "$final/6_final.odb" --build "$out/current_density"

# Macro read paths with extracted parasitics
check macro_read_paths python3 scripts/macro_read_paths.py --odb "$final/6_final.odb" \
  --spef "$final/6_final.spef" --build "$out/macro_read_paths"

# SPI input delays against the host's edges
check spi_input_edges python3 scripts/spi_input_edges.py --odb "$final/6_final.odb" --build "$out/spi_input_edges"

# Setup and hold with the metal fill extracted as grounded metal
check fill_timing bash -c "make --no-print-directory fill-timing HANDOFF_DIR=$handoff FINAL_RESULTS=$(cd "$final" && pwd) \
  && python3 scripts/fill_timing_check.py $handoff/fill_timing"

# Clock slew at every clock tree pin, each mode and corner on the flow's parasitics
check clock_slew env CLOCK_SLEW_OUT="$out/clock_slew" bash scripts/clock_slew_check.sh "$final/6_final.odb"

# Drop counter and ID runs, preloaded, on the synthesis and the final netlist
check drop_gates make --no-print-directory drop-gates DROP_JOBS=2 DROP_NETLIST="$results/1_2_yosys.v"
check drop_gates_final make --no-print-directory drop-gates-final DROP_JOBS=2 DROP_FINAL_NETLIST="$final/6_final.v"

if [ "$failed" -ne 0 ]; then
  echo "final: failed checks: ${failures[*]}"
fi
echo "final: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
