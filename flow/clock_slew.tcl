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

# The pins on each clock pad's core net: the pad's core pin and the buffer input beside it
# These are judged against the same limit as every other pin and printed apart, since the pad
# cell's core-side fall transition alone is 0.208 ns at the slow corner at 24 fF, its Liberty's
# smallest load, and 0.168 ns at none by the table's slope, so the pad's core pin stays over
# 150 ps there on any layout. The buffer input beside it follows the pad's edge and the net's
# wire.
set block [ord::get_db_block]
array set pad_pin {}
foreach {clock pad_name} $::clock_tree::roots {
  set out [::clock_tree::output [$block findInst $pad_name]]
  foreach term [[$out getNet] getITerms] {
    set pad_pin([::clock_tree::pin_name $term]) 1
  }
}
if {[array size pad_pin] < 6} {
  error "clock slew: found only [array size pad_pin] pins on the clock pads' core nets"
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
# Print every pin over its limit, or the ten worst when none is, the pad nets' pins apart
set tree {}
set pads {}
foreach item $slews {
  if {[info exists pad_pin([lindex $item 0])]} {
    lappend pads $item
  } else {
    lappend tree $item
  }
}
set tree [lsort -real -decreasing -index 1 $tree]
set pads [lsort -real -decreasing -index 1 $pads]
if {![llength $tree] || ![llength $pads]} {
  error "clock slew: [llength $tree] tree pins and [llength $pads] pad net pins clocked"
}
set over [llength [lmap item $tree {expr {[lindex $item 1] > $limit ? 1 : [continue]}}]]
foreach item [lrange $tree 0 [expr {max($over, 10) - 1}]] {
  lassign $item name slew
  puts [format "clock slew: pin %s %.4f" $name $slew]
}
set pad_over [llength [lmap item $pads {expr {[lindex $item 1] > $limit ? 1 : [continue]}}]]
foreach item $pads {
  lassign $item name slew
  puts [format "clock slew: pad pin %s %.4f" $name $slew]
}
lassign [lindex $tree 0] worst_pin worst
lassign [lindex $pads 0] pad_worst_pin pad_worst
puts [format "clock slew: result %s %s pins %d unclocked %d over %d worst %.4f at %s" \
  $mode $corner [llength $tree] $unclocked $over $worst $worst_pin]
puts [format "clock slew: pads %s %s pins %d over %d worst %.4f at %s" \
  $mode $corner [llength $pads] $pad_over $pad_worst $pad_worst_pin]
