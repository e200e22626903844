#!/usr/bin/env bash
# Scan stitching and shift simulation tests
set -uo pipefail
cd "$(dirname "$0")/../.."

build="${SCAN_BUILD_DIR:-build/dft/tests}"
mkdir -p "$build"
build=$(cd "$build" && pwd)
platform="${FLOW_HOME:?FLOW_HOME not set}/platforms/ihp-sg13g2"
liberty="$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
export TMPDIR=/tmp
mkdir -p "$build"
rm -f "$build"/scan_chains.txt "$build"/scan_mini* "$build"/broken_* "$build"/*.log "$build"/chains_*
passed=0
failed=0

pass() {
  echo "scan: PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "scan: FAIL $1"
  failed=$((failed + 1))
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit $?
}

simulate() {
  python3 scripts/scan_shift_sim.py --top scan_mini --build "$build/sim" --chains "$1" --netlist "$2" > "$3" 2>&1
}

# Synthesize the small design
echo "scan: synthesizing tests/scan/scan_mini.sv"
cat > "$build/synth.ys" <<EOF
read_liberty -lib $liberty
read_liberty -lib $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty -lib $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
read_slang tests/scan/scan_mini.sv --top scan_mini
hierarchy -check -top scan_mini
synth -flatten -top scan_mini
splitnets
rename -wire t:\$_*DFF*
dfflibmap -liberty $liberty -dont_use sg13g2_dfrbp_2
abc -liberty $liberty -dont_use sg13g2_dfrbp_2
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
write_verilog -noattr -noexpr $build/scan_mini_synth.v
EOF
if yosys -q -l "$build/synth.log" -s "$build/synth.ys" > /dev/null 2>&1; then
  pass "synthesis"
else
  fail "synthesis, see $build/synth.log"
  finish
fi

# Place, replace and stitch
echo "scan: placing and stitching"
if RESULTS_DIR="$build" SCAN_STITCH="$PWD/flow/scan_stitch.tcl" \
    openroad -no_init -no_splash -threads 2 -exit tests/scan/place_mini.tcl > "$build/place.log" 2>&1 \
    && [ -s "$build/scan_chains.txt" ]; then
  grep '^scan:' "$build/place.log"
  pass "stitching"
else
  tail -20 "$build/place.log"
  fail "stitching, see $build/place.log"
  finish
fi

# Check the stitched layout
echo "scan: checking the chain list"
chain_count=$(grep -c '^chain ' "$build/scan_chains.txt")
falling_heads=$(awk '$3 == "fall" && $2 == 0' "$build/scan_chains.txt" | wc -l)
falling_total=$(awk '$3 == "fall"' "$build/scan_chains.txt" | wc -l)
capture_listed=$(grep -c 'rdata_q' "$build/scan_chains.txt")
if [ "$chain_count" -eq 8 ] && [ "$falling_total" -gt 0 ] && [ "$falling_heads" -ge 1 ] && [ "$capture_listed" -eq 0 ]; then
  pass "8 chains, $falling_total falling-edge flops, capture register left out"
else
  fail "chain list: $chain_count chains, $falling_heads falling-edge heads, $capture_listed capture flops listed"
fi
first_stages=$(grep -c 'stage1_q' "$build/scan_chains.txt")
followed=$(grep -A1 'stage1_q' "$build/scan_chains.txt" | grep -c 'stage2_q')
if [ "$first_stages" -ge 1 ] && [ "$followed" -eq "$first_stages" ]; then
  pass "every synchronizer first stage followed by its second stage"
else
  fail "synchronizer stages: $followed of $first_stages first stages followed by the second"
fi
tails=$(awk '$1 ~ /^[0-9]+$/ { last[$1] = $4 " " $5 } END { for (chain in last) if (last[chain] ~ "res_data_q\\[" chain "\\]") count++; print count + 0 }' "$build/scan_chains.txt")
if [ "$tails" -eq 8 ]; then
  pass "every chain ends on its pad's output register"
else
  fail "$tails of 8 chains end on their pad's output register"
fi
plain_capture=$(grep -cE '^ *sg13g2_dfrbpq_1 .u_core\.rdata_q' "$build/scan_mini.v")
if [ "$plain_capture" -eq 16 ]; then
  pass "capture register back on plain flops"
else
  fail "capture register: $plain_capture of 16 flops plain"
fi
if grep -q 'WARNING no test-mode mux drives u_pad_res_data_4' "$build/place.log" \
    && ! grep -q 'WARNING no test-mode mux drives u_pad_res_data_0' "$build/place.log"; then
  pass "scan-out through the netlist's muxes, one added where synthesis folded it"
else
  fail "scan-out mux handling"
fi

# Shift through the good chains
echo "scan: shift simulation of the stitched netlist"
if simulate "$build/scan_chains.txt" "$build/scan_mini.v" "$build/good.log"; then
  grep -E 'chain|PASS' "$build/good.log"
  pass "shift simulation"
else
  cat "$build/good.log"
  fail "shift simulation"
  finish
fi

# Every broken input must be rejected
for kind in swap drop ports edge sync cut; do
  echo "scan: shift simulation with a broken input ($kind)"
  chains="$build/scan_chains.txt"
  netlist="$build/scan_mini.v"
  if [ "$kind" = cut ]; then
    netlist="$build/broken_cut.v"
    python3 tests/scan/break_chains.py cut "$build/scan_mini.v" "$netlist" "$chains"
  else
    chains="$build/broken_$kind.txt"
    python3 tests/scan/break_chains.py "$kind" "$build/scan_chains.txt" "$chains"
  fi
  if simulate "$chains" "$netlist" "$build/broken_$kind.log"; then
    fail "broken input ($kind) was accepted"
  elif grep -qE 'scan_shift_sim: FAIL (shift mismatch|chain list does not fit)' "$build/broken_$kind.log"; then
    grep -A3 'scan_shift_sim: FAIL' "$build/broken_$kind.log"
    pass "broken input ($kind) rejected"
  else
    tail -5 "$build/broken_$kind.log"
    fail "broken input ($kind) crashed the simulation"
  fi
done

# Capture through the good chains, with scan_en in its window and then in the rising-edge one
capture() {
  python3 scripts/scan_capture_sim.py --top scan_mini --tests c1 --build "$build/capture" --scan-en-window "$1" \
    --chains "$build/scan_chains.txt" --netlist "$build/scan_mini.v" > "$2" 2>&1
}

echo "scan: capture simulation of the stitched netlist"
if capture fall "$build/capture_good.log"; then
  grep -E 'masked|PASS' "$build/capture_good.log"
  pass "capture simulation"
else
  grep -E 'FAIL' "$build/capture_good.log" || tail -5 "$build/capture_good.log"
  fail "capture simulation"
fi

echo "scan: capture simulation with scan_en changed after the rising edge"
if capture rise "$build/capture_rise.log"; then
  fail "capture with scan_en in the rising-edge window was accepted"
elif grep -qE 'FAIL c1/unload: .* [1-9][0-9]* differ' "$build/capture_rise.log"; then
  grep -E 'FAIL|  pattern' "$build/capture_rise.log" | cut -c1-200
  pass "capture with scan_en in the rising-edge window rejected"
else
  tail -5 "$build/capture_rise.log"
  fail "capture with scan_en in the rising-edge window failed for another reason"
fi

# Tester's chain description
describe() {
  python3 scripts/scan_chains.py --top scan_mini --netlist "$1" --chains "$2" --shift-log "$3" --out "$4" > "$5" 2>&1
}

echo "scan: chain description of the stitched netlist"
if describe "$build/scan_mini.v" "$build/scan_chains.txt" "$build/good.log" "$build/chains_good.txt" "$build/describe_good.log" \
    && [ "$(grep -c '^chain ' "$build/chains_good.txt")" -eq 8 ]; then
  grep -E 'PASS (netlist/links|shift/lengths)' "$build/describe_good.log"
  pass "chain description"
else
  grep 'FAIL' "$build/describe_good.log" || tail -5 "$build/describe_good.log"
  fail "chain description, see $build/describe_good.log"
fi

# Every broken netlist, list or shift result must be rejected
sed 's/^scan_shift_sim: chain 3: \([0-9]*\) flops/scan_shift_sim: chain 3: 1\1 flops/' "$build/good.log" > "$build/broken_shift.log"
for kind in relink tail swap shift; do
  echo "scan: chain description with a broken input ($kind)"
  netlist="$build/scan_mini.v"
  chains="$build/scan_chains.txt"
  shift_log="$build/good.log"
  case $kind in
    relink | tail)
      netlist="$build/broken_$kind.v"
      python3 tests/scan/break_chains.py "$kind" "$build/scan_mini.v" "$netlist" "$chains"
      reason='FAIL netlist/links'
      ;;
    swap)
      chains="$build/broken_swap.txt"
      reason='FAIL list/order: .*SCD comes from'
      ;;
    shift)
      shift_log="$build/broken_shift.log"
      reason='FAIL shift/lengths'
      ;;
  esac
  if describe "$netlist" "$chains" "$shift_log" "$build/chains_$kind.txt" "$build/describe_$kind.log"; then
    fail "broken input ($kind) was accepted by the chain description"
  elif grep -qE "$reason" "$build/describe_$kind.log" && [ ! -e "$build/chains_$kind.txt" ]; then
    grep -E "$reason" "$build/describe_$kind.log" | cut -c1-200
    pass "broken input ($kind) rejected by the chain description"
  else
    tail -5 "$build/describe_$kind.log"
    fail "broken input ($kind) failed the chain description for another reason than '$reason'"
  fi
done

finish
