# alcove-fpe implementation constraints

# The flow runs a copy of this file from its results folder, so it names this folder itself
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
} else {
  set constraints_dir [file dirname [info script]]
}
set clk_period 10.0
source [file join $constraints_dir alcove_fpe_core.sdc]

# Clock slew of 150 ps at every clock pin, res_clk left out for its 8 pF board load
set_max_transition 0.15 -clock_path [get_clocks {clk adc_dco spi_sclk}]

# Crossings after scan replacement
# scan_replace rebuilds every register, which would leave exceptions on deleted objects, so the
# crossings wait until the registers are scan flops. The scan hook reads them right after.
set scan_flops [get_cells -quiet -hierarchical *u_cdc_fifo.wr_gray_q* -filter "ref_name =~ sg13g2_sdf*"]
if {[llength $scan_flops]} {
  source [file join $constraints_dir alcove_fpe_crossings.sdc]
}

# Test clock paths
# test_mode is left free here so that shift paths get hold repair. Stop clk at the ADC and SCLK
# clock muxes, where it only stands in for the functional clock in test mode, to avoid timing
# each domain against a clock that the mux never passes together with it.
set clock_muxes [get_pins -hierarchical {*u_adc_clock_mux.u_mux/X *u_sclk_mux.u_mux/X}]
set_sense -type clock -stop_propagation -clocks [get_clocks clk] $clock_muxes

# Test inputs
# test_mode and scan_en are static within each mode, so bound them like the other asynchronous inputs.
set test_inputs [get_ports {test_mode scan_en}]
set_max_delay 10.0 -ignore_clock_latency -from $test_inputs
set_false_path -hold -from $test_inputs

# Forwarded clock before the tree
# Until the tree is built res_clk is ideal and lacks its buffer and pad delay, which the data
# carry. Give it the slow-corner estimate of that delay, 4.8 ns into 8 pF, so that placement
# sees the result window as it will be. Sign-off measures the latency instead.
# After the tree, the flow loads both corners at once and times the window with slow data
# against a fast res_clk latency (about -4 ns either way), so its repair would pad the result
# paths for nothing. Leave the window out of the flow's repair there; the res_clk branch is
# balanced by flow/res_clk_branch.tcl and the window is judged one corner at a time at sign-off.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  unset_clock_latency -source [get_clocks res_clk]
  set_false_path -to [get_ports {res_data[*] res_valid}]
} else {
  set_clock_latency -source 4.8 [get_clocks res_clk]
}
