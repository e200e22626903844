# After detailed placement

# Fix the spare cells where legalization put them
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
source $::env(FLOW_DIR_PROJECT)/connect.tcl

# Put the test points back on the macro pins' nets after the placement repair
source $::env(FLOW_DIR_PROJECT)/test_point_taps.tcl
