#!/usr/bin/env bash
# Register activity of the RTL workload run
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?usage: power_activity.sh NETLIST [OUT]}
out=${2:-build/power}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
io=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
mkdir -p "$out"
export TMPDIR=/tmp
[ -f "$netlist" ] || { echo "power_activity: FAIL no netlist $netlist"; exit 1; }

# Write the busy monitor for the netlist's unit-gated registers
echo "power_activity: busy monitor"
python3 scripts/power_busy.py --netlist "$netlist" --plan scripts/power_plan.tsv \
  --arrays scripts/power_arrays.txt > "$out/power_top.sv" || exit 1

# Build the bench with toggle coverage under the monitor
echo "power_activity: building"
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -Wno-ASSIGNIN -DFUNCTIONAL --coverage-toggle --coverage-max-width 1024 \
    --top-module power_top -Itb -Mdir "$out/obj" \
    "$io" tests/unit/common/kit_cells.sv "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "${rtl[@]}" tb/alcove_fpe_tb.sv "$out/power_top.sv" > "$out/build.log" 2>&1; then
  grep -m 5 "%Error" "$out/build.log"
  echo "power_activity: FAIL build, see $out/build.log"
  exit 1
fi

# Run the workload
echo "power_activity: workload run"
"$out/obj/Vpower_top" +test=workload +period_ns=10 +verilator+coverage+file+"$out/coverage.dat" \
  > "$out/workload.log" 2>&1
if ! grep -qx "BENCH PASS" "$out/workload.log" || grep -qx "BENCH FAIL" "$out/workload.log"; then
  echo "power_activity: FAIL the workload run did not pass, see $out/workload.log"
  exit 1
fi
grep "^BUSY " "$out/workload.log" > "$out/busy.txt"
[ -s "$out/busy.txt" ] || { echo "power_activity: FAIL no busy counts"; exit 1; }
python3 scripts/power_activity.py "$out/coverage.dat" > "$out/activity.tsv" || exit 1
cat "$out/busy.txt"
echo "power_activity: PASS"
