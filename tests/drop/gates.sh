#!/usr/bin/env bash
# Drop counter runs on a gate netlist

set -uo pipefail
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

usage() {
  echo "usage: tests/drop/gates.sh [-o OUT] [-j JOBS] [-w] NETLIST RUN..." >&2
  echo "  -w expects each run to take the preload and then fail at the limit (a netlist that wraps)" >&2
  exit 2
}

out=build/drop/gates/netlist
jobs=4
expect=pass
while getopts "o:j:w" option; do
  case $option in
    o) out=$OPTARG ;;
    j) jobs=$OPTARG ;;
    w) expect=wrap ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 2 ] || usage
netlist=$1
shift

say() {
  echo "drop-gates: $*"
}

stop() {
  say "FAIL $*"
  exit 1
}

# check the inputs
[ -n "${FLOW_HOME:-}" ] && [ -n "${PDK_ROOT:-}" ] || stop "FLOW_HOME and PDK_ROOT must be set"
[ -s "$netlist" ] || stop "netlist $netlist not found"
for tool in yosys verilator make python3; do
  command -v $tool > /dev/null || stop "$tool not found"
done
libs=$FLOW_HOME/platforms/ihp-sg13g2/lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
macros="RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# The kit's flops are primitives that Verilator does not simulate faithfully, so Yosys rebuilds
# every cell from Liberty. The clock gate's latch is a state table there, so it gets a model.
cat > "$out/clock_gate_cell.v" << 'EOF'
module sg13g2_slgcp_1 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

stamp=$( (sha1sum "$netlist" tb/*.sv tb/*.svh tests/drop/preload_names.py "$0") | sha1sum | cut -c1-40)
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
  grep -E "^ +[0-9]+ +cells$" "$out/flatten.log" | sed 's/^ */  /'

  # name the counter flops for the preload
  python3 tests/drop/preload_names.py "$out/netlist.v" "$out/alcove_fpe_preload_netlist.svh" || stop "no preload for $netlist"

  # build the bench around it
  say "building the bench"
  # --x-initial-edge: a reset net that powers up at 0 falls from X, as an event-driven simulator
  # and the level-sensitive reset of the silicon take it. Without it, a flop behind a clock gate that
  # is closed through reset sees neither a reset edge nor a clock edge and keeps its random start.
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    -Wno-ZERODLY -DFUNCTIONAL '-DDROP_PRELOAD="alcove_fpe_preload_netlist.svh"' --cc --main --exe --prefix Vbench \
    --top-module alcove_fpe_tb -o bench --x-initial unique --x-initial-edge --x-assign unique --output-split-cfuncs 1000 \
    --Mdir "$out/obj" -I"$out" -Itb \
    "$out/netlist.v" "$out/clock_gate_cell.v" "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    $(for macro in $macros; do echo "$sram/verilog/$macro.v"; done) tb/alcove_fpe_tb.sv \
    > "$out/build.log" 2>&1 || stop "Verilator could not build the bench, see $out/build.log"
  make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/compile.log" 2>&1 \
    || stop "the bench did not compile, see $out/compile.log"
  echo "$stamp" > "$out/stamp"
fi

# run one case from a random start and judge its log
run_one() {
  local number=$1 args=$2 started=$SECONDS code last log
  log="$out/runs/$(echo "$args" | tr -d '+' | tr ' =' ',-').log"
  # shellcheck disable=SC2086
  timeout 3600 "$out/obj/bench" +verilator+rand+reset+2 +verilator+seed+$((number + 1)) $args +period_ns=10 > "$log" 2>&1
  code=$?
  last=$(grep -v -E '^(- |$)' "$log" | tail -1)

  # a netlist that wraps must read the preloaded counts back and then fail on a later read
  if [ "$expect" = wrap ]; then
    local later
    later=$(grep -E "ERROR .*DROP_COUNT" "$log" | grep -v ": start: " | head -1 | cut -c1-160)
    if ! grep -q -E ": start: DROP_COUNT 0x" "$log"; then
      say "FAIL $args: the preloaded counts were not read back, see $log"
      return 1
    elif [ $code -ne 124 ] && [ -n "$later" ]; then
      say "PASS $args took the preload and failed after it ($((SECONDS - started)) s): $later"
      return 0
    fi
    say "FAIL $args did not fail after the preload (exit $code), see $log"
    return 1
  fi

  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error" "$log"; then
    say "PASS $args ($((SECONDS - started)) s)"
  else
    say "FAIL $args (exit $code, $((SECONDS - started)) s), see $log"
    grep -m4 ERROR "$log" | cut -c1-200
    return 1
  fi
}

say "$# runs on $netlist, $jobs at a time"
mkdir -p "$out/runs"
failed=0
pids=()
number=0
for args in "$@"; do
  run_one "$number" "$args" &
  pids+=($!)
  number=$((number + 1))
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    sleep 1
  done
done
for pid in "${pids[@]}"; do
  wait "$pid" || failed=$((failed + 1))
done
say "$(($# - failed)) of $# passed"
[ "$failed" -eq 0 ]
