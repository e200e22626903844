#!/bin/bash
# Quick build of the top-level bench

# usage: tests/bench/build.sh RTL_DIR OUT [JOBS]. RTL_DIR stands in for rtl/ in design.json's
# file list, and BENCH_BUILD_FLAGS adds Verilator options. The bench's main process is one function of about 150,000 lines, which takes the
# compiler minutes at -O1, so that file alone is compiled at -O0; the design keeps -O1.
set -u
cd "$(dirname "$0")/../.."
source_dir=${1:?usage: build.sh RTL_DIR OUT [JOBS]}
out=${2:?usage: build.sh RTL_DIR OUT [JOBS]}
jobs=${3:-2}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
io=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
export TMPDIR=/tmp
mkdir -p "$out"
log=$out/build.log

# verilate
read -ra extra <<< "${BENCH_BUILD_FLAGS:-}"
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" \
  | sed "s|^rtl/|$source_dir/|")
for file in "${rtl[@]}"; do
  [ -s "$file" ] || { echo "build: $file not found"; exit 1; }
done
rm -rf "$out/obj"
if ! verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -Wno-ASSIGNIN -DFUNCTIONAL "${extra[@]}" --top-module alcove_fpe_tb -Itb \
    --output-groups 4 --output-split-cfuncs 1000 -Mdir "$out/obj" -o Valcove_fpe_tb \
    "$io" tests/unit/common/kit_cells.sv "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "${rtl[@]}" tb/alcove_fpe_tb.sv > "$log" 2>&1; then
  echo "build: verilator failed, see $log"
  exit 1
fi

# compile the bench's big file at -O0 beside the rest at -O1, then link
cd "$out/obj" || exit 1
options=(-f Valcove_fpe_tb.mk OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1)
make -s --no-print-directory "${options[@]}" Valcove_fpe_tb__pch.h.fast.gch Valcove_fpe_tb__pch.h.slow.gch >> ../build.log 2>&1 \
  || { echo "build: header failed, see $log"; exit 1; }
mapfile -t big < <(find . -maxdepth 1 -name '*.cpp' -size +4M | sed 's|^\./||')
pids=()
for file in "${big[@]}"; do
  command=$(make --no-print-directory -n -B "${options[@]}" OPT_FAST=-O0 "${file%.cpp}.o" | tail -n 1 \
            | sed 's/-include Valcove_fpe_tb__pch.h.fast /-include Valcove_fpe_tb__pch.h /')
  bash -c "$command" >> ../build.log 2>&1 &
  pids+=($!)
done
rest=()
for file in *.cpp; do
  [[ " ${big[*]} " == *" $file "* ]] || rest+=("${file%.cpp}.o")
done
make -s -j "$jobs" "${options[@]}" "${rest[@]}" >> ../build.log 2>&1 || { echo "build: compile failed, see $log"; exit 1; }
for pid in "${pids[@]}"; do
  wait "$pid" || { echo "build: compile of the bench's main file failed, see $log"; exit 1; }
done
make -s -j "$jobs" "${options[@]}" >> ../build.log 2>&1 || { echo "build: link failed, see $log"; exit 1; }
[ -x Valcove_fpe_tb ] || { echo "build: no binary in $out/obj"; exit 1; }
echo "build: $out/obj/Valcove_fpe_tb"
