#!/bin/bash
# Integration unit benches and the full-chip smoke run
#
# Usage: tests/unit/int/run.sh [case[:+plusarg...] ...]
# Cases default to workload, "none" skips the chip run. Plusargs: +bist, +ppm=N,
# +dp_reset_at=SAMPLE, +tolerance (wavelength within 2000 fm).
# Environment: FIT_LANES (default 2), BUILD_DIR (default build/unit/int)

set -u
cd "$(dirname "$0")/../../.."
build=${BUILD_DIR:-build/unit/int}
lanes=${FIT_LANES:-2}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
io=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
mkdir -p "$build"
passed=0
failed=0

# build one bench with Verilator and run it
run_bench() {
  local top=$1
  shift
  local args=()
  while [ "$1" != "--" ]; do
    args+=("$1")
    shift
  done
  shift
  echo "building $top"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ASSIGNIN \
      -DFUNCTIONAL --top-module "$top" -Mdir "$build/$top" "${args[@]}" > "$build/$top.build.log" 2>&1; then
    echo "FAIL $top: build failed, see $build/$top.build.log"
    failed=$((failed + 1))
    return
  fi
  for plusargs in "$@"; do
    local log
    log=${top}_$(echo "${plusargs:-run}" | sed 's|+case=tests/cases/||' | tr -c 'A-Za-z0-9_\n' '_').log
    echo "running $top $plusargs"
    # shellcheck disable=SC2086
    "$build/$top/V$top" $plusargs > "$build/$log" 2>&1
    grep -E "^(frame|PASS|FAIL|ERROR|MISMATCH|largest|BIST)" "$build/$log" | head -40
    if grep -q "^PASS" "$build/$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
}

run_bench framer_tb tests/unit/int/framer_tb.sv rtl/result_fifo.sv rtl/output_framer.sv -- ""
run_bench mem_arb_tb tests/unit/int/mem_arb_tb.sv rtl/mem_arb.sv rtl/int_bank_mux.sv -- ""
run_bench sweep_ctrl_tb tests/unit/int/sweep_ctrl_tb.sv rtl/sweep_ctrl.sv -- ""

# full chip on the requested cases
cases=("$@")
[ ${#cases[@]} -eq 0 ] && cases=(workload)
if [ "${cases[0]}" != "none" ]; then
  mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
  runs=()
  for spec in "${cases[@]}"; do
    name=${spec%%:*}
    extra=""
    [ "$spec" != "$name" ] && extra=" ${spec#*:}"
    runs+=("+case=tests/cases/$name${extra//:/ }")
  done
  run_bench chip_smoke_tb -GFIT_LANES="$lanes" "$io" tests/unit/common/kit_cells.sv \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "${rtl[@]}" tests/unit/int/chip_smoke_tb.sv -- "${runs[@]}"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
