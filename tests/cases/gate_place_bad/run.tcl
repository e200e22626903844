# Gate placement on a database

# Run the hook as the flow does, inside a proc, and turn its error into the exit status
read_db $::env(CASE_IN)
proc run_hook {} {
  source $::env(FLOW_DIR_PROJECT)/gate_place.tcl
}
if {[catch run_hook message]} {
  puts "gate place case: error: $message"
  exit 1
}
puts "gate place case: the hook finished"
