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
global_route -end_incremental
source $::env(FLOW_DIR_PROJECT)/connect.tcl
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

# Write the guides again, since the stage wrote them before this hook
write_guides $::env(RESULTS_DIR)/route.guide
