# Centre of each unit and bank clock gate, in um, for the layout picture
read_db $::env(CASE_IN)
source [file join [file dirname [info script]] clock_tree.tcl]
set out [open $::env(CASE_OUT) w]
set dbu [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[::clock_tree::kind $inst] ne "gate"} {
    continue
  }
  set kind [::clock_tree::gate_class [$inst getName]]
  if {$kind ni {unit bank}} {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "%s %.1f %.1f" $kind [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  incr count
}
close $out
if {$count != 85} {
  error "gate marks: $count unit and bank gates, expected 85"
}
puts "gate marks: $count gates"
