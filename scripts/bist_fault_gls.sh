#!/usr/bin/env bash
# BIST fault runs on a gate netlist
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

usage() {
  echo "usage: scripts/bist_fault_gls.sh [-o OUT] [-r RUNS] [-j JOBS] NETLIST" >&2
  exit 2
}

out=/tmp/bist_fault_gls
runs_file=""
jobs=3
while getopts "o:r:j:" option; do
  case $option in
    o) out=$OPTARG ;;
    r) runs_file=$OPTARG ;;
    j) jobs=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 1 ] || usage
netlist=$1

say() {
  echo "bist_fault_gls: $*"
}

stop() {
  say "FAIL $*"
  exit 1
}

[ -n "${FLOW_HOME:-}" ] && [ -n "${PDK_ROOT:-}" ] || stop "inputs: FLOW_HOME and PDK_ROOT must be set"
libs=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
macros="RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"
bench_files="tb/bist_fault_site.sv tb/bist_fault_tb.sv"

# check the inputs
[ -s "$netlist" ] || stop "inputs: netlist $netlist not found"
for file in "$libs/sg13g2_stdcell_typ_1p20V_25C.lib" "$libs/sg13g2_io_typ_1p2V_3p3V_25C.lib" \
    "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" $bench_files; do
  [ -s "$file" ] || stop "inputs: $file not found"
done
for macro in $macros; do
  [ -s "$sram/lib/${macro}_typ_1p20V_25C.lib" ] && [ -s "$sram/verilog/$macro.v" ] || stop "inputs: kit views of $macro not found"
done
for tool in yosys verilator make python3; do
  command -v $tool > /dev/null || stop "inputs: $tool not found"
done

# take the runs from the extra bench, with a clean run first
runs=()
if [ -n "$runs_file" ]; then
  [ -s "$runs_file" ] || stop "inputs: run list $runs_file not found"
  while IFS= read -r line; do
    [[ -z "$line" || "$line" == \#* ]] || runs+=("$line")
  done < "$runs_file"
else
  runs+=("+test=bist_fault +fault=none")
  while IFS= read -r line; do
    runs+=("$line")
  done < <(python3 -c '
import tomllib
config = tomllib.load(open("signoff/alcove_fpe.toml", "rb"))
for bench in config.get("extra_bench", []):
    if bench["top"] == "bist_fault_tb":
        print("\n".join(bench["plusargs"]))')
fi
[ ${#runs[@]} -gt 0 ] || stop "inputs: no runs"

mkdir -p "$out"
out=$(cd "$out" && pwd)

# The kit's cell models build their flip-flops from primitives that Verilator does not simulate
# faithfully. Yosys rebuilds the cells from Liberty instead, except the clock gate, whose latch
# Liberty gives as a state table.
cat > "$out/clock_gate_cell.v" << 'EOF'
module sg13g2_slgcp_1 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

stamp=$( (sha1sum "$netlist" $bench_files "$out/clock_gate_cell.v" "$0") | sha1sum | cut -c1-40)
if [ -x "$out/obj/bench" ] && [ "$(cat "$out/stamp" 2> /dev/null)" = "$stamp" ]; then
  say "reusing the build in $out"
else
  rm -rf "$out/obj" "$out/stamp"

  # flatten the netlist into Liberty cell functions
  say "flattening $netlist"
  {
    echo "read_liberty -ignore_miss_func $libs/sg13g2_stdcell_typ_1p20V_25C.lib"
    echo "read_liberty -ignore_miss_func $libs/sg13g2_io_typ_1p2V_3p3V_25C.lib"
    for macro in $macros; do
      echo "read_liberty -lib $sram/lib/${macro}_typ_1p20V_25C.lib"
    done
    echo "read_verilog -sv -lib -overwrite $out/clock_gate_cell.v"
    echo "read_verilog $netlist"
    echo "hierarchy -top alcove_fpe"
    echo "flatten"
    echo "opt_clean"
    echo "stat"
    echo "write_verilog -noattr $out/netlist.v"
  } > "$out/flatten.ys"
  yosys -q -l "$out/flatten.log" -s "$out/flatten.ys" > /dev/null 2>&1 || stop "yosys could not flatten the netlist, see $out/flatten.log"
  grep -E "^ +[0-9]+ +(cells|RM_IHPSG13_\w+|sg13g2_slgcp_1)$" "$out/flatten.log" | sed 's/^ */  /'

  # build the bench around it
  say "building the bench"
  # --x-initial-edge: a reset net that powers up at 0 falls from X, as an event-driven simulator
  # and the level-sensitive reset of the silicon take it. Without it, a flop behind a clock gate that
  # is closed through reset sees neither a reset edge nor a clock edge and keeps its random start.
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    -Wno-ZERODLY -DFUNCTIONAL --cc --main --exe --prefix Vbench --top-module bist_fault_tb -o bench \
    --x-initial unique --x-initial-edge --x-assign unique --output-split-cfuncs 1000 --Mdir "$out/obj" \
    "$out/netlist.v" "$out/clock_gate_cell.v" "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    $(for macro in $macros; do echo "$sram/verilog/$macro.v"; done) $bench_files > "$out/build.log" 2>&1 \
    || stop "Verilator could not build the bench, see $out/build.log"
  make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/compile.log" 2>&1 \
    || stop "the bench did not compile, see $out/compile.log"
  echo "$stamp" > "$out/stamp"
fi

# run one case from a start of random or all-one values, and judge its log
run_one() {
  local number=$1 start=$2 args=$3 started=$SECONDS code last
  local log="$out/runs/$(echo "$args" | tr -d '+' | tr ' ' ','),$start.log"
  local fill="+verilator+rand+reset+2 +verilator+seed+$((number + 1))"
  [ "$start" = ones ] && fill="+verilator+rand+reset+1"
  # shellcheck disable=SC2086
  timeout 1800 "$out/obj/bench" $fill $args +period_ns=10 > "$log" 2>&1
  code=$?
  last=$(grep -v -E '^(- |$)' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error" "$log"; then
    say "PASS $args, $start start ($((SECONDS - started)) s)"
  else
    say "FAIL $args, $start start (exit $code, see $log)"
    grep -E "ERROR" "$log" | head -4 | sed 's/^/  /'
    return 1
  fi
}

say "${#runs[@]} plusargs entries on $netlist, each from a random start and from all ones"
mkdir -p "$out/runs"
failed=0
total=0
pids=()
for index in "${!runs[@]}"; do
  for start in random ones; do
    run_one "$total" "$start" "${runs[$index]}" &
    pids+=($!)
    total=$((total + 1))
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      sleep 1
    done
  done
done
for pid in "${pids[@]}"; do
  wait "$pid" || failed=$((failed + 1))
done

say "$((total - failed)) of $total runs passed"
[ $failed -eq 0 ] || exit 1
say "PASS"
