#!/usr/bin/env bash
# Control group unit tests
set -euo pipefail
cd "$(dirname "$0")/../../.."

build="${CTL_BUILD_DIR:-build/unit/ctl}"
sram="${PDK_ROOT:?PDK_ROOT not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
mkdir -p "$build"

sources=(
  tests/unit/common/kit_cells.sv
  rtl/sync_bit.sv
  rtl/sync_reset.sv
  rtl/clock_gate.sv
  rtl/test_point_parity.sv
  rtl/clock_mux.sv
  rtl/clock_reset.sv
  rtl/spi_slave.sv
  rtl/reg_file.sv
  rtl/bist_controller.sv
  rtl/bist_collar.sv
  rtl/sram_1024x64.sv
  rtl/sram_512x32.sv
  rtl/sram_512x64.sv
  rtl/sram_256x64.sv
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  tests/unit/ctl/ctl_tb.sv
)

fail() {
  echo "ctl: FAIL ($1)"
  exit 1
}

# build both simulators
echo "ctl: building with Verilator"
verilator --binary --timing --assert -j 2 -DFUNCTIONAL --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module ctl_tb -Mdir "$build/obj_dir" "${sources[@]}" > "$build/verilator_build.log" 2>&1 || {
  tail -40 "$build/verilator_build.log"
  fail "Verilator build"
}

echo "ctl: building with Icarus"
iverilog -g2012 -DFUNCTIONAL -s ctl_tb -o "$build/ctl_tb.vvp" "${sources[@]}" > "$build/icarus_build.log" 2>&1 || {
  tail -40 "$build/icarus_build.log"
  fail "Icarus build"
}

# registers, SPI, resets and BIST with injected faults
echo "ctl: running the bench on Verilator"
"$build/obj_dir/Vctl_tb" | tee "$build/verilator_run.log"
grep -q "^ctl_tb: PASS" "$build/verilator_run.log" || fail "Verilator bench"

echo "ctl: running the bench on Icarus"
vvp -n "$build/ctl_tb.vvp" > "$build/icarus_run.log" 2>&1 || true
grep -E "ERROR|^ctl_tb:" "$build/icarus_run.log" || true
grep -q "^ctl_tb: PASS" "$build/icarus_run.log" || fail "Icarus bench"

# The idle-edge assertion in the wrappers must fire when a collar never opens the clock.
echo "ctl: forcing the fringe0 clock_open low on Verilator"
if "$build/obj_dir/Vctl_tb" +break_idle_edges > "$build/verilator_violation.log" 2>&1; then
  fail "Verilator bench finished although the idle edges were missing"
fi
grep -m1 "Assertion failed in ctl_tb.u_fringe0.bist_en_idle_edges" "$build/verilator_violation.log" ||
  fail "no idle-edge assertion on Verilator"

echo "ctl: forcing the fringe0 clock_open low on Icarus"
vvp -n "$build/ctl_tb.vvp" +break_idle_edges > "$build/icarus_violation.log" 2>&1 || true
grep -m1 -B1 "Scope: ctl_tb.u_fringe0$" "$build/icarus_violation.log" ||
  fail "no idle-edge assertion on Icarus"

echo "ctl: PASS"
