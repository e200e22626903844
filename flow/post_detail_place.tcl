# After detailed placement

# Fix the spare cells where legalization put them
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
source $::env(FLOW_DIR_PROJECT)/connect.tcl
