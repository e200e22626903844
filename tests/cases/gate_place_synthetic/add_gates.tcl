# Synthetic clock gates

# Put unit gates over the map builder and lane 0 and a bank gate over a threshold register, all
# at the core's lower left corner, far from their sinks. The names carry the escaped brackets
# of a flattened generate block.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_slgcp_1]
set core [$block getCoreArea]
foreach {gate pattern} {
  u_core.u_cg_map.u_gate {^u_core\.u_map_builder\.}
  u_core.g_lane\\\[0\\\].u_cg_lane.u_gate {^u_core\.g_lane\\\[0\\\]\.u_fit_lane\.}
  u_core.u_reg_file.g_thresh\\\[0\\\].u_cg_thresh.u_gate {^u_core\.u_reg_file\.thresh\\\[([0-9]|1[0-3])\\\]}
} {
  set flops {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {[regexp $pattern [$inst getName]] && $clock ne "NULL" && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {![llength $flops]} {
    error "gate place case: no flop matches $pattern"
  }
  set source [[[lindex $flops 0] findITerm CLK] getNet]
  set cell [odb::dbInst_create $block $master $gate]
  set gated [odb::dbNet_create $block "${gate}_gclk"]
  [$cell findITerm CLK] connect $source
  [$cell findITerm GCLK] connect $gated
  foreach flop $flops {
    set term [$flop findITerm CLK]
    $term disconnect
    $term connect $gated
  }
  $cell setLocation [$core xMin] [$core yMin]
  $cell setPlacementStatus PLACED
  puts "gate place case: $gate over [llength $flops] flops"
}
write_db $::env(CASE_OUT)
