# Grid check on the floorplan

# The floorplan holds the pads, macros, rows and grid before any cell leaves its row
set design $::env(CI_ODB)
puts "checking $design"
read_db $design

set failed 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/ci_grid_$net.rpt} message]} {
    puts "FAIL grid/$net: $message"
    incr failed
  } else {
    puts "PASS grid/$net: every shape and supply pin of $net reaches the pads"
  }
}
if {$failed} {
  exit 1
}
