# Timing with and without the metal fill, one corner and mode

set corner $::env(FILL_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(FILL_ODB)
set ::clock_tree_built 1

# Load one extraction at the corner's capacitance scale
proc fill_timing_load {spef scale} {
  set file [open $spef]
  set text [read $file]
  close $file
  set scaled $::env(FILL_WORK)/scaled.spef
  set file [open $scaled w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $file
  read_spef $scaled
  file delete $scaled
}

# Constrain the mode as sign-off does
source $::env(FILL_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set check [expr {$corner eq "fast" ? "min" : "max"}]

# Compare the worst endpoints with and without the fill
foreach variant {nofill fill} {
  fill_timing_load $::env(FILL_SPEF_DIR)/$variant.spef $::env(FILL_SCALE)
  set worst [sta::worst_slack_cmd $check]
  set slacks($variant) {}
  foreach endpoint [sta::endpoints] {
    set slack [get_property $endpoint slack_$check]
    if {$slack ne "" && $slack < 1e29} {
      lappend slacks($variant) [list [get_full_name $endpoint] [expr {$slack * 1e-9}]]
    }
  }
  puts "fill timing: [llength $slacks($variant)] timed endpoints"
  puts [format "fill timing: %s %s %s worst %s slack %.4f ns" $::env(FILL_MODE) $corner $variant $check [expr {$worst * 1e9}]]
  if {$variant eq "fill"} {
    report_checks -path_delay $check -format full_clock_expanded -digits 3
  }
}

# Report the endpoints that the fill moves most
set before [dict create]
foreach entry $slacks(nofill) {
  dict set before [lindex $entry 0] [lindex $entry 1]
}
set changes {}
foreach entry $slacks(fill) {
  lassign $entry name slack
  if {[dict exists $before $name]} {
    lappend changes [list $name [dict get $before $name] $slack [expr {$slack - [dict get $before $name]}]]
  }
}
set worst_endpoints [lrange [lsort -real -index 2 $changes] 0 9]
set largest_loss [lindex [lsort -real -index 3 $changes] 0]
foreach entry $worst_endpoints {
  lassign $entry name old new delta
  puts [format "fill timing: endpoint %-60s %8.4f -> %8.4f ns (%+.4f)" $name [expr {$old * 1e9}] [expr {$new * 1e9}] [expr {$delta * 1e9}]]
}
lassign $largest_loss name old new delta
puts [format "fill timing: %s %s largest loss %+.4f ns at %s (%.4f -> %.4f ns)" $::env(FILL_MODE) $corner \
  [expr {$delta * 1e9}] $name [expr {$old * 1e9}] [expr {$new * 1e9}]]
