# Clock gate placement

set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

# Find the functional gates: sg13g2_slgcp_1 below a u_cg_ instance
# The SRAM wrappers' u_macro_gate and u_capture_gate are placed by the placer and stay there.
set unit_gates {}
set bank_gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || ![string match *u_cg_* $name]} {
    continue
  }
  if {[regexp {^u_core\.(g_lane\\?\[\d+\\?\]\.)?u_cg_[A-Za-z0-9_]+\.} $name]} {
    lappend unit_gates $inst
  } else {
    lappend bank_gates $inst
  }
}
puts "gate place: found [llength $unit_gates] unit gates and [llength $bank_gates] bank gates"

# Count the gates that the RTL instantiates, so that a renamed cell or hierarchy cannot pass
set written 0
foreach file $::env(GATE_PLACE_SOURCES) {
  set handle [open $file]
  set written [expr {$written + [regexp -all -line {^\s*clock_gate\s+(#\(.*\)\s*)?u_cg_\w+} [read $handle]]}]
  close $handle
}
if {$written > 0 && [llength $unit_gates] + [llength $bank_gates] == 0} {
  error "gate place: the RTL instantiates $written u_cg_ clock gates, but no sg13g2_slgcp_1 below u_cg_ is in the design"
}

# Collect the register and macro clock pins below a gate, through buffers and inverters
proc ::gate_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} {
        continue
      }
      set inst [$term getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

# Move each gate to the centre of its sinks
# A unit gate lands in the middle of its unit and a bank gate in the middle of its bank's flops,
# which puts it beside them. Detailed placement legalizes the spot.
set moved 0
set unplaced {}
foreach gate [concat $unit_gates $bank_gates] {
  set sinks [::gate_sinks $gate]
  if {![llength $sinks]} {
    lappend unplaced [$gate getName]
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    set box [$sink getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set box [$gate getBBox]
  set x [expr {$sum_x / [llength $sinks] - [$box getDX] / 2}]
  set y [expr {$sum_y / [llength $sinks] - [$box getDY] / 2}]
  lassign [$gate getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) > $dbu} {
    incr moved
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
if {[llength $unplaced]} {
  error "gate place: [llength $unplaced] gates drive no register: [lrange $unplaced 0 4]"
}
puts "gate place: moved $moved of [expr {[llength $unit_gates] + [llength $bank_gates]}] gates to the centre of their sinks"
