# Timing repair after the tree

# Keep the forwarded clock's buffer out of repair again, on its planned branch
set_dont_touch [get_cells -hierarchical *u_res_clk_buf.u_buf]
source $::env(FLOW_DIR_PROJECT)/res_clk_branch.tcl

# Split the pad-driven nets and clock nets above the library's fanout limit
source $::env(FLOW_DIR_PROJECT)/fanout_fix.tcl
fanout_fix
source $::env(FLOW_DIR_PROJECT)/connect.tcl

# Read the constraints again so that the forwarded clock and the ports follow the built tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_DIR)/alcove_fpe_flow.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR_PROJECT)/corner_rc.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
