#!/bin/bash
# Build and run the front end and timestamper testbench
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-build/fe/unit_front_end}
mkdir -p "$build"
build=$(cd "$build" && pwd)
seed=${2:-1}
gaps=${3:-5}
mkdir -p "$build"

echo "generating vectors (seed $seed)"
python3 "$here/gen_vectors.py" "$build/vectors" "$seed"

files=("$root/tests/unit/common/kit_cells.sv" "$root/rtl/clock_gate.sv" "$root/rtl/front_end.sv" "$root/rtl/fringe_timestamper.sv" "$here/front_end_tb.sv")

# Verilator by default, Icarus with SIM=icarus
if [ "${SIM:-verilator}" = icarus ]; then
  echo "building with Icarus"
  iverilog -g2012 -s front_end_tb -o "$build/front_end_tb.vvp" "${files[@]}" > "$build/build.log" 2>&1 \
    || { grep -v sorry "$build/build.log" | tail -30; exit 1; }
  run=(vvp "$build/front_end_tb.vvp")
else
  echo "building with Verilator"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module front_end_tb \
    -Mdir "$build/obj" -o front_end_tb "${files[@]}" > "$build/build.log" 2>&1 \
    || { tail -30 "$build/build.log"; exit 1; }
  run=("$build/obj/front_end_tb" +verilator+seed+"$seed")
fi

echo "running (seed $seed)"
"${run[@]}" +dir="$build/vectors" +seed="$seed" +gaps="$gaps" | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"
