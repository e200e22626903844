#!/bin/bash
# Build and run the ADC capture and input FIFO testbench
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-build/fe/unit_cdc_fifo}
mkdir -p "$build"
build=$(cd "$build" && pwd)
seed=${2:-1}
mkdir -p "$build"

files=("$root/tests/unit/common/kit_cells.sv" "$root/rtl/sync_bit.sv" "$root/rtl/sync_reset.sv" "$root/rtl/clock_gate.sv" \
       "$root/rtl/adc_capture.sv" "$root/rtl/cdc_fifo.sv" "$here/cdc_fifo_tb.sv")

# Verilator by default, Icarus with SIM=icarus
if [ "${SIM:-verilator}" = icarus ]; then
  echo "building with Icarus"
  iverilog -g2012 -s cdc_fifo_tb -o "$build/cdc_fifo_tb.vvp" "${files[@]}" > "$build/build.log" 2>&1 \
    || { grep -v sorry "$build/build.log" | tail -30; exit 1; }
  run=(vvp "$build/cdc_fifo_tb.vvp")
else
  echo "building with Verilator"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module cdc_fifo_tb \
    -Mdir "$build/obj" -o cdc_fifo_tb "${files[@]}" > "$build/build.log" 2>&1 \
    || { tail -30 "$build/build.log"; exit 1; }
  run=("$build/obj/cdc_fifo_tb" +verilator+seed+"$seed")
fi

echo "running (seed $seed)"
"${run[@]}" | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"
