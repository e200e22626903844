#!/usr/bin/env bash
# Own sign-off script tests
set -uo pipefail
cd "$(dirname "$0")/../.."

build="${OWN_BUILD_DIR:-build/own/tests}"
mkdir -p "$build"
build=$(cd "$build" && pwd)
python_exe="${PYTHON_EXE:-python3}"
export TMPDIR=/tmp
rm -rf "$build"
mkdir -p "$build/inputs"
passed=0
failed=0

pass() {
  echo "own: PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "own: FAIL $1"
  failed=$((failed + 1))
}

# A good input must pass
expect_pass() {
  local name=$1
  shift
  echo "own: running $name"
  if "$@" > "$build/$name.log" 2>&1; then
    grep -E ': (PASS|FAIL) ' "$build/$name.log" | tail -3
    pass "$name passes"
  else
    grep -E ': FAIL ' "$build/$name.log" | head -5 || tail -5 "$build/$name.log"
    fail "$name should pass, see $build/$name.log"
  fi
}

# A bad input must fail, and for the planted reason
expect_fail() {
  local name=$1 reason=$2
  shift 2
  echo "own: running $name"
  if "$@" > "$build/$name.log" 2>&1; then
    fail "$name was accepted, see $build/$name.log"
  elif grep -qE "$reason" "$build/$name.log"; then
    grep -E "$reason" "$build/$name.log" | head -2
    pass "$name rejected"
  else
    grep -E ': FAIL ' "$build/$name.log" | head -3 || tail -5 "$build/$name.log"
    fail "$name failed for another reason than '$reason', see $build/$name.log"
  fi
}

# Copy the newest layout of the flow, so that a running flow cannot change it under the tests
layout() {
  local stage
  for folder in build/flow/results/ihp-sg13g2/alcove_fpe/base; do
    for stage in "$@"; do
      if [ -s "$folder/$stage" ]; then
        cp "$folder/$stage" "$build/inputs/$stage"
        echo "$build/inputs/$stage"
        return 0
      fi
    done
  done
  return 1
}

# reset_xcheck
expect_pass reset_xcheck_good python3 scripts/reset_xcheck.py --build "$build/reset_xcheck_good"

echo "own: making an RTL copy without the res_valid output register's reset"
bad_rtl="$build/reset_xcheck_bad"
mkdir -p "$bad_rtl"
cp -r design.json rtl "$bad_rtl/"
sed -i "/^ *res_valid_q <= 1'b0;$/d" "$bad_rtl/rtl/fpe_core.sv"
if [ "$(diff rtl/fpe_core.sv "$bad_rtl/rtl/fpe_core.sv" | grep -c '^<')" -eq 1 ]; then
  expect_fail reset_xcheck_bad 'FAIL held/res_valid' \
    python3 scripts/reset_xcheck.py --design "$bad_rtl/design.json" --build "$bad_rtl/run"
else
  fail "reset_xcheck_bad: the reset of res_valid_q was not found in rtl/fpe_core.sv"
fi

sed 's/^Resets$/Reset sequence/' doc/specification.rst > "$build/spec_without_resets.rst"
expect_fail reset_xcheck_no_spec_section 'FAIL inputs/minimum_length' \
  python3 scripts/reset_xcheck.py --spec "$build/spec_without_resets.rst" --build "$build/reset_xcheck_no_spec"
expect_fail reset_xcheck_no_design 'FAIL inputs' \
  python3 scripts/reset_xcheck.py --design "$build/missing/design.json" --build "$build/reset_xcheck_no_design"

# tm2_spacing
"$python_exe" tests/own/make_tm2_gds.py "$build/tm2_gds"
for case in bad_wide_3um bad_one_wide; do
  expect_fail "tm2_spacing_$case" 'FAIL TM2.bR' \
    "$python_exe" scripts/tm2_spacing.py "$build/tm2_gds/$case.gds" --build "$build/tm2_$case"
done
for case in good_wide_6um good_narrow_3um good_short_run; do
  expect_pass "tm2_spacing_$case" "$python_exe" scripts/tm2_spacing.py "$build/tm2_gds/$case.gds" --build "$build/tm2_$case"
done
if grid=$(layout 3_place.odb 3_3_place_gp.odb 2_4_floorplan_pdn.odb); then
  expect_pass tm2_spacing_layout "$python_exe" scripts/tm2_spacing.py "$grid" --build "$build/tm2_layout"
  echo "own: adding a strap 3 um beside a wide TopMetal2 stripe"
  if openroad -python -no_init -no_splash -threads 1 -exit tests/own/tm2_close_strap.py "$grid" "$build/inputs/tm2_close.odb" \
      > "$build/tm2_close_strap.log" 2>&1; then
    grep '^tm2_close_strap' "$build/tm2_close_strap.log"
    expect_fail tm2_spacing_close_strap 'FAIL TM2.bR' \
      "$python_exe" scripts/tm2_spacing.py "$build/inputs/tm2_close.odb" --build "$build/tm2_close"
  else
    fail "tm2_spacing_close_strap: the strap could not be added, see $build/tm2_close_strap.log"
  fi
else
  fail "tm2_spacing_layout: no placed or floorplan database found"
fi
expect_fail tm2_spacing_no_layout 'FAIL inputs' \
  "$python_exe" scripts/tm2_spacing.py "$build/missing.odb" --build "$build/tm2_missing"

# spi_input_edges
if placed=$(layout 3_place.odb 3_3_place_gp.odb); then
  expect_pass spi_input_edges_placed python3 scripts/spi_input_edges.py --odb "$placed" --build "$build/spi_edges_placed"
  echo "own: making a constraint copy with spi_mosi timed from the rising edge"
  mkdir -p "$build/spi_rising"
  cp constraints/*.sdc "$build/spi_rising/"
  sed -i 's/-clock spi_sclk -clock_fall /-clock spi_sclk /' "$build/spi_rising/alcove_fpe_core.sdc"
  if cmp -s constraints/alcove_fpe_core.sdc "$build/spi_rising/alcove_fpe_core.sdc"; then
    fail "spi_input_edges_rising: no falling-edge input delay found in constraints/alcove_fpe_core.sdc"
  else
    expect_fail spi_input_edges_rising 'FAIL func/spi_mosi: launched on the rise edge' \
      python3 scripts/spi_input_edges.py --odb "$placed" --constraints "$build/spi_rising" --build "$build/spi_edges_rising"
  fi
else
  fail "spi_input_edges_placed: no placed database found"
fi
expect_fail spi_input_edges_no_layout 'FAIL inputs' \
  python3 scripts/spi_input_edges.py --odb "$build/missing.odb" --build "$build/spi_edges_missing"

# macro_read_paths
if placed=$(layout 3_place.odb 3_3_place_gp.odb); then
  expect_pass macro_read_paths_placed python3 scripts/macro_read_paths.py --odb "$placed" --build "$build/read_paths_placed"
  echo "own: inserting a buffer on one A_DOUT net"
  printf 'print-slow-libs:\n\t@echo $(SLOW_LIB_FILES)\n' > "$build/print.mk"
  if BUFFER_LIBS="$(make -s -f flow/config.mk -f "$build/print.mk" print-slow-libs)" BUFFER_IN="$placed" \
      BUFFER_OUT="$build/inputs/buffered_dout.odb" \
      openroad -no_init -no_splash -threads 2 -exit tests/own/buffer_dout.tcl > "$build/buffer_dout.log" 2>&1 \
      && [ -s "$build/inputs/buffered_dout.odb" ]; then
    grep '^buffer_dout' "$build/buffer_dout.log"
    expect_fail macro_read_paths_buffered 'FAIL u_sweep0/capture: .*drives test_dout_buffer' \
      python3 scripts/macro_read_paths.py --odb "$build/inputs/buffered_dout.odb" --build "$build/read_paths_buffered"
  else
    fail "macro_read_paths_buffered: the buffer could not be inserted, see $build/buffer_dout.log"
  fi
else
  fail "macro_read_paths_placed: no placed database found"
fi
expect_fail macro_read_paths_no_sdc 'FAIL inputs' \
  python3 scripts/macro_read_paths.py --odb "$build/missing.odb" --sdc "$build/missing.sdc" --build "$build/read_paths_missing"

# current_density
cases=tests/cases/current_density
expect_pass current_density_good python3 scripts/current_density.py --shapes "$cases/shapes.txt" "$cases/good/VDD.current.csv"
expect_fail current_density_bad_wire 'FAIL VDD/Metal1' \
  python3 scripts/current_density.py --shapes "$cases/shapes.txt" "$cases/bad_wire/VDD.current.csv"
expect_fail current_density_bad_via 'FAIL VDD/Via1' \
  python3 scripts/current_density.py --shapes "$cases/shapes.txt" "$cases/bad_via/VDD.current.csv"
mkdir -p "$build/current_columns"
sed '1s/,Current$/,Current density/' "$cases/good/VDD.current.csv" > "$build/current_columns/VDD.current.csv"
expect_fail current_density_columns 'FAIL VDD/columns' \
  python3 scripts/current_density.py --shapes "$cases/shapes.txt" --ir "$build/current_columns"
expect_fail current_density_no_lef 'FAIL inputs' \
  python3 scripts/current_density.py --shapes "$cases/shapes.txt" --lef "$build/missing.lef" "$cases/good/VDD.current.csv"

# fill_timing_check
cases=tests/cases/fill_timing
expect_pass fill_timing_good python3 scripts/fill_timing_check.py "$cases/good"
expect_fail fill_timing_negative 'FAIL func slow setup' python3 scripts/fill_timing_check.py "$cases/negative"
expect_fail fill_timing_missing 'FAIL bist fast hold: .* is missing' python3 scripts/fill_timing_check.py "$cases/missing"

# power_units
cases=tests/cases/power_units
power_units() {
  local folder=$1
  python3 scripts/power_units.py --signoff "$folder/signoff" --netlist "$folder/netlist.v" \
    --activity "$folder/activity.tsv" --plan scripts/power_plan.tsv --busy "$folder/busy.txt" --window-cycles 11 --gates 2
}
expect_pass power_units_good power_units "$cases"
echo "own: making power inputs with an unparsed line, no report and a register without activity"
for case in unparsed no_report no_activity; do
  rm -rf "$build/power_$case"
  cp -r "$cases" "$build/power_$case"
done
sed -i '3s/4e-6/four/' "$build/power_unparsed/signoff/power/instances.tsv"
rm "$build/power_no_report/signoff/report.json"
sed -i '/ring_q/d' "$build/power_no_activity/activity.tsv"
expect_fail power_units_unparsed 'FAIL .*instances.tsv:3: unparsed power figures' power_units "$build/power_unparsed"
expect_fail power_units_no_report 'FAIL .*report.json: no power figures' power_units "$build/power_no_report"
expect_fail power_units_no_activity 'FAIL 1 registers of the netlist not in the RTL activity: u_core.u_front_end.ring_q' \
  power_units "$build/power_no_activity"

# gate_open: open fractions from the power check's activity table
expect_pass gate_open_good python3 scripts/gate_open.py tests/cases/gate_open/good.tcl --expect 2
expect_fail gate_open_missing_gclk 'FAIL u_core.g_lane\[0\].u_cg_lane.u_gate: no activity of GCLK' \
  python3 scripts/gate_open.py tests/cases/gate_open/missing_gclk.tcl --expect 2
expect_fail gate_open_count 'FAIL 2 clock gates in the activity, expected 99' \
  python3 scripts/gate_open.py tests/cases/gate_open/good.tcl --expect 99

# bist_fault_gls
gate_netlist=""
for candidate in build/flow/results/ihp-sg13g2/alcove_fpe/eco/6_final.v build/flow/results/ihp-sg13g2/alcove_fpe/base/6_final.v \
    build/flow/results/ihp-sg13g2/alcove_fpe/base/1_2_yosys.v; do
  if [ -s "$candidate" ]; then
    gate_netlist=$candidate
    break
  fi
done
if [ -n "$gate_netlist" ]; then
  expect_pass bist_fault_gls bash scripts/bist_fault_gls.sh -o "$build/bist_fault_gls" "$gate_netlist"
  expect_fail bist_fault_gls_wrong_macro 'fail bits 0x04, expected 0x08' \
    bash scripts/bist_fault_gls.sh -o "$build/bist_fault_gls" -r tests/cases/bist_fault_wrong_macro/runs.txt "$gate_netlist"
else
  fail "bist_fault_gls: no gate netlist found"
fi
expect_fail bist_fault_gls_no_netlist 'FAIL inputs' \
  bash scripts/bist_fault_gls.sh -o "$build/bist_fault_gls_missing" "$build/missing.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
