#!/usr/bin/env bash
# Control group synthesis and timing out of context
set -euo pipefail
cd "$(dirname "$0")/../../.."

build="$(realpath -m "${CTL_BUILD_DIR:-build/unit/ctl}")/timing"
kit="${PDK_ROOT:?PDK_ROOT not set}/ihp-sg13g2/libs.ref"
platform="${FLOW_HOME:?FLOW_HOME not set}/platforms/ihp-sg13g2"
lib="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
export TMPDIR=/tmp
mkdir -p "$build"

macro_libs=""
for size in 1024x64 512x32 512x64 256x64; do
  macro_libs+="read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib; "
done

# synthesize one unit: name, top, parameter overrides, sources
synthesize() {
  local name=$1 top=$2 params=$3
  shift 3
  echo "timing: synthesizing $name"
  yosys -q -l "$build/$name.yosys.log" -p "
    read_liberty -lib $lib
    $macro_libs
    read_slang --ignore-assertions $params $* --top $top
    synth -flatten -top $top
    dfflibmap -liberty $lib
    abc -D 10000 -liberty $lib
    opt_clean -purge
    tee -o $build/$name.stat.txt stat -liberty $lib
    write_verilog -noattr $build/$name.v
  " > /dev/null
  awk '/Chip area/ {area=$NF} / cells$/ && !cells {cells=$1} END {printf "timing: %-20s %6d cells %10.1f um2\n", "'"$name"'", cells, area}' "$build/$name.stat.txt"
}

synthesize reg_file reg_file "" rtl/reg_file.sv rtl/sync_bit.sv
synthesize spi_slave spi_slave "" rtl/spi_slave.sv
synthesize bist_controller bist_controller "" rtl/bist_controller.sv
synthesize bist_collar_1024x64 bist_collar "-G ADDR_BITS=10 -G DATA_BITS=64" rtl/bist_collar.sv
synthesize bist_collar_512x32 bist_collar "-G ADDR_BITS=9 -G DATA_BITS=32" rtl/bist_collar.sv
synthesize bist_collar_512x64 bist_collar "-G ADDR_BITS=9 -G DATA_BITS=64" rtl/bist_collar.sv
synthesize bist_collar_256x64 bist_collar "-G ADDR_BITS=8 -G DATA_BITS=64" rtl/bist_collar.sv
for size in 1024x64 512x32 512x64 256x64; do
  synthesize sram_$size sram_$size "" rtl/sram_$size.sv rtl/clock_gate.sv rtl/test_point_parity.sv
done
synthesize clock_reset clock_reset "" rtl/clock_reset.sv rtl/sync_reset.sv rtl/clock_mux.sv

# Time one unit at 10 ns. The synthesized netlist has no buffering (the reset alone drives
# several hundred pins), so the unit is first placed and its high-fanout nets buffered as
# the flow does, and OpenSTA then reads the buffered netlist with placement parasitics.
check_timing() {
  local name=$1 top=$2
  echo "timing: checking $name at 10 ns"
  cat > "$build/$name.sdc" <<SDC
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_input_delay 2.0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 2.0 -clock clk [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [delete_from_list [all_inputs] [get_ports clk]]
set_load 0.02 [all_outputs]
SDC

  # place and buffer
  cat > "$build/$name.place.tcl" <<TCL
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $lib
read_verilog $build/$name.v
link_design $top
read_sdc $build/$name.sdc
source $platform/setRC.tcl
initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 10 -site CoreSite
source $platform/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density 0.6 -skip_io
estimate_parasitics -placement
puts "placed unbuffered setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
buffer_ports -inputs
repair_design
detailed_placement
estimate_parasitics -placement -spef_file $build/${name}_placed.spef
write_verilog $build/${name}_placed.v
TCL
  openroad -no_init -threads 2 -exit "$build/$name.place.tcl" > "$build/$name.place.log" 2>&1 || {
    tail -20 "$build/$name.place.log"
    echo "timing: FAIL ($name placement)"
    exit 1
  }
  grep -E "^placed unbuffered|RSZ-0038" "$build/$name.place.log" | sed "s/^/timing: $name /"

  # report
  cat > "$build/$name.sta.tcl" <<TCL
read_liberty $lib
read_verilog $build/${name}_placed.v
link_design $top
read_sdc $build/$name.sdc
read_spef $build/${name}_placed.spef
report_checks -path_delay max -fields {fanout cap slew}
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -fields {fanout cap slew}
report_checks -path_delay min
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "hold slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
set register_path [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] -path_delay max]
puts "register to register setup slack [format %.3f [get_property \$register_path slack]]"
TCL
  sta -no_init -exit "$build/$name.sta.tcl" > "$build/$name.sta.txt" 2>&1
  grep -E "^(setup|hold|register to register setup) slack" "$build/$name.sta.txt" | sed "s/^/timing: $name /"
  local slack
  slack=$(awk '/^setup slack/ {print $3}' "$build/$name.sta.txt")
  if [ -z "$slack" ] || awk -v s="$slack" 'BEGIN {exit !(s < 0)}'; then
    echo "timing: FAIL ($name)"
    exit 1
  fi
}

check_timing reg_file reg_file
check_timing bist_controller bist_controller
check_timing bist_collar_1024x64 bist_collar
check_timing bist_collar_512x32 bist_collar

# time the bare capture register behind each macro, clocks ideal
for size in 1024x64 512x32 512x64 256x64; do
  name=sram_$size
  echo "timing: checking the $name capture path at 10 ns"
  cat > "$build/$name.sta.tcl" <<TCL
read_liberty $lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $build/$name.v
link_design $name
set_wire_load_model -name 5k
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
report_checks -path_delay max -through [get_pins u_macro/A_DOUT*] -fields {fanout cap slew}
set capture_path [find_timing_paths -through [get_pins u_macro/A_DOUT*] -path_delay max]
puts "capture setup slack [format %.3f [get_property \$capture_path slack]]"
TCL
  sta -no_init -exit "$build/$name.sta.tcl" > "$build/$name.sta.txt" 2>&1
  grep -E "^capture setup slack" "$build/$name.sta.txt" | sed "s/^/timing: $name /"
  slack=$(awk '/^capture setup slack/ {print $4}' "$build/$name.sta.txt")
  if [ -z "$slack" ] || awk -v s="$slack" 'BEGIN {exit !(s < 0)}'; then
    echo "timing: FAIL ($name capture path)"
    exit 1
  fi
done

echo "timing: PASS"
