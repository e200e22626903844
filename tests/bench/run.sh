#!/bin/bash
# Top-level bench runs outside the sign-off list

set -u
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/bench}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
io=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
mkdir -p "$build"
export TMPDIR=/tmp

# build the bench with the kit's models, plus any Verilator options in BENCH_BUILD_FLAGS
read -ra extra <<< "${BENCH_BUILD_FLAGS:-}"
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
echo "building alcove_fpe_tb"
if ! verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -Wno-ASSIGNIN -DFUNCTIONAL "${extra[@]}" --top-module alcove_fpe_tb -Itb -Mdir "$build/obj" \
    "$io" tests/unit/common/kit_cells.sv "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "${rtl[@]}" tb/alcove_fpe_tb.sv > "$build/build.log" 2>&1; then
  echo "build failed, see $build/build.log"
  exit 1
fi

# run each argument as one run, passed when it prints BENCH PASS and no BENCH FAIL
passed=0
failed=0
for plusargs in "$@"; do
  log=$build/$(echo "$plusargs" | tr -c 'A-Za-z0-9_=\n' '_' | tr '=' '-').log
  echo "running $plusargs"
  # shellcheck disable=SC2086
  "$build/obj/Valcove_fpe_tb" $plusargs +period_ns=10 > "$log" 2>&1
  grep -E "ERROR|BENCH" "$log" | head -20
  if grep -qx "BENCH PASS" "$log" && ! grep -qx "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
