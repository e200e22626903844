#!/bin/sh
# Build and run the map builder unit bench
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-build/map/unit}
mkdir -p "$build"
build=$(cd "$build" && pwd)
random=${RANDOM_CASES:-24}
seed=${SEED:-1}
mkdir -p "$build"

echo "run.sh: generating vectors ($random random cases, seed $seed)"
python3 "$here/gen_vectors.py" --out "$build/cases.hex" --random "$random" --seed "$seed" > "$build/cases.txt"
tail -n 1 "$build/cases.txt"

echo "run.sh: compiling"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_map_builder -Mdir "$build/obj" -o tb_map_builder \
  "$root/rtl/map_divider.sv" "$root/rtl/map_matcher.sv" "$root/rtl/map_anchor.sv" \
  "$root/rtl/map_add.sv" "$root/rtl/map_coeff.sv" "$root/rtl/map_builder.sv" \
  "$here/tb_map_builder.sv" > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; echo "FAIL: compile"; exit 1; }

echo "run.sh: simulating"
"$build/obj/tb_map_builder" +vectors="$build/cases.hex" | tee "$build/sim.log"
grep -q "^PASS" "$build/sim.log"
