# After global routing

# Repair slew and fanout once more at each corner's extraction
# The stage's repair splits the shared BIST data nets for fanout with sg13g2_buf_1 cells and
# does not look at their slew again, and 56 SRAM inputs stood over the 0.595 ns limit at the
# slow corner after it (run grt-3). A second pass mends all but single-load nets whose driver
# has no larger size, and those get a buffer beside the pin.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
set ::macro_pin_prefix grt_macro_pin
source $::env(FLOW_DIR_PROJECT)/eco_macro_pins.tcl
set ::test_point_buffer sg13g2_buf_4
set ::test_point_prefix grt_test_point
source $::env(FLOW_DIR_PROJECT)/test_point_taps.tcl
detailed_placement
check_placement -verbose
# The incremental route has no rounds of its own to clear overflow. Where it ends congested (7
# gcells over by 1 or 2 tracks after 19 repair buffers and 45 macro pin buffers, run clean-14's
# first attempt), every net is routed again with the stage's congestion rounds, and the antennas
# are repaired again, as the jumpers of the stage's repair go with the old routes. A reroute
# that still ends congested stops the stage.
if {[catch {global_route -end_incremental} message]} {
  if {![string match "*GRT-0116*" $message]} {
    error $message
  }
  puts "post global route: the incremental route ended congested; routing every net again"
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hook.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
  check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post_hook.log
}
source $::env(FLOW_DIR_PROJECT)/connect.tcl
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

# Write the guides again, since the stage wrote them before this hook
write_guides $::env(RESULTS_DIR)/route.guide

# Report the routes of the clock pads' core nets: guide length on each layer from the pad
proc ::clock_pad_guides {pad_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[[$block findInst $pad_name] findITerm p2c] getNet]
  set lengths [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set length [expr {max([$box dx], [$box dy]) / double($dbu)}]
    if {![dict exists $lengths $layer]} {
      dict set lengths $layer 0.0
    }
    dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
  }
  set parts {}
  dict for {layer length} $lengths {
    lappend parts [format "%s %.0f" $layer $length]
  }
  puts "clock pad guides: $pad_name [$net getName]: [join $parts {, }] um"
}
foreach pad_name {u_pad_clk u_pad_spi_sclk u_pad_adc_dco} {
  ::clock_pad_guides $pad_name
}
