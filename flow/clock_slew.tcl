# Clock slew of one mode and corner

set mode $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
set limit $::env(SLEW_LIMIT)
foreach file [concat $::env(SLEW_ODB) $::env(SLEW_SPEF) $::env(SLEW_SDC) $::env(SLEW_LIBS)] {
  if {![file exists $file]} {
    error "clock slew: missing $file"
  }
}
source $::env(SLEW_TREE_TCL)

# Load the layout with this corner's views and parasitics only
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_db $::env(SLEW_ODB)
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)

# Find every pin of the clock trees
set pin_count [::clock_tree::walk]
set names [::clock_tree::pins]
puts "clock slew: $mode $corner, [llength $names] pins on the clock trees"
if {$pin_count == 0 || ![llength $names]} {
  error "clock slew: no clock tree pins found"
}

# Measure each pin that a clock of this mode reaches
# A pin that no clock reaches in this mode (the ADC root behind its mux in shift, for example)
# carries no clock edge, so it is counted apart and not judged.
set slews {}
set unclocked 0
foreach name $names {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "clock slew: OpenSTA has no pin $name"
  }
  if {![llength [get_property $pin clocks]]} {
    incr unclocked
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "clock slew: no slew at $name"
  }
  lappend slews [list $name $slew]
}
if {![llength $slews]} {
  error "clock slew: no clocked pin"
}
# Print every pin over the limit, or the ten worst when none is
set slews [lsort -real -decreasing -index 1 $slews]
set over [llength [lmap item $slews {expr {[lindex $item 1] > $limit ? 1 : [continue]}}]]
foreach item [lrange $slews 0 [expr {max($over, 10) - 1}]] {
  lassign $item name slew
  puts [format "clock slew: pin %s %.4f" $name $slew]
}
lassign [lindex $slews 0] worst_pin worst
puts [format "clock slew: result %s %s pins %d unclocked %d over %d worst %.4f at %s" \
  $mode $corner [llength $slews] $unclocked $over $worst $worst_pin]
