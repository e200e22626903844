# Drive the SRAM gates from buf_8 leaves
# The macro tree clusters the 14 SRAM gates four at a time over up to 1,600 um. From buf_4
# leaves the u_sweep1 gates saw 0.45 ns of slew at the slow corner and their macro clock came
# only 0.12 ns ahead of the flops, where the read paths need about 0.3 ns. buf_16 leaves gave
# 0.41 to 0.55 ns, buf_8 leaves 0.34 to 0.50 ns, as release 1.2's tree.
set strong [[ord::get_db] findMaster sg13g2_buf_8]
set upsized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^sg13g2_buf_[124]$} [[$inst getMaster] getName]]} {
    continue
  }
  set out [$inst findITerm X]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} {
    continue
  }
  foreach term [[$out getNet] getITerms] {
    if {[regexp {\.u_(macro|capture)_gate\.u_gate$} [[$term getInst] getName]] && [[$term getMTerm] getName] eq "CLK"} {
      $inst swapMaster $strong
      incr upsized
      break
    }
  }
}
puts "cts: $upsized buffers that drive SRAM gates set to [$strong getName]"

# Keep the forwarded clock's buffer out of repair again, on its planned branch
set_dont_touch [get_cells -hierarchical *u_res_clk_buf.u_buf]
source $::env(FLOW_DIR_PROJECT)/res_clk_branch.tcl

# Pad buffers, spare flops and the res_clk feed (flow/clock_balance.tcl gives the reasons)
source $::env(FLOW_DIR_PROJECT)/clock_tree.tcl
source $::env(FLOW_DIR_PROJECT)/clock_balance.tcl
::clock_pad_buffers
::clock_spare_flops
::clock_res_clk_feed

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

# Unit gates fed from early in the tree, timed with the placement parasitics
::clock_unit_gates
source $::env(FLOW_DIR_PROJECT)/connect.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
