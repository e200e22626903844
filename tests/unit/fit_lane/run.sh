#!/bin/sh
# Build and run the fit lane unit bench
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-build/lane/unit}
mkdir -p "$build"
build=$(cd "$build" && pwd)
scenarios=${SCENARIOS:-40}
seed=${SEED:-1}
simulator=${SIM:-verilator}
sources="$root/rtl/mem_arb.sv $root/rtl/fit_log2_prep.sv $root/rtl/fit_mul_step.sv $root/rtl/fit_divider.sv $root/rtl/fit_lane.sv $root/rtl/fit_dispatch.sv $here/tb_fit_lane.sv"
mkdir -p "$build"

echo "run.sh: generating $scenarios scenarios (seed $seed)"
PYTHONDONTWRITEBYTECODE=1 python3 "$here/gen_vectors.py" --out "$build/vectors.txt" --scenarios "$scenarios" --seed "$seed"

echo "run.sh: compiling with $simulator"
if [ "$simulator" = iverilog ]; then
  iverilog -g2012 -o "$build/tb_fit_lane.vvp" $sources > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; echo "FAIL: compile"; exit 1; }
  run="vvp -n $build/tb_fit_lane.vvp"
else
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_fit_lane \
    -Mdir "$build/obj" -o tb_fit_lane $sources > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; echo "FAIL: compile"; exit 1; }
  run="$build/obj/tb_fit_lane"
fi

echo "run.sh: simulating"
$run +vectors="$build/vectors.txt" | tee "$build/sim.log"
grep -q "^PASS" "$build/sim.log"
