# Read-data capture registers beside their SRAM pins

# Move each register that a read-data pin drives alone to the pin, outside the macro's halo
# Global placement pulls these registers toward the logic behind them, and the long read-data
# wire then broke the SRAMs' 64 fF output limit at u_result_ram (run eco-3). Detailed placement
# legalizes them where they land.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set capture_gap [expr {int(6.0 * $dbu)}]
set captured 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if {[$load getInst] ne $inst} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      continue
    }
    set register [[lindex $loads 0] getInst]
    set pin [$term getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$register getMaster] getWidth] / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $capture_gap - [[$register getMaster] getHeight]}]
    } else {
      set y [expr {[$box yMax] + $capture_gap}]
    }
    $register setLocation $x $y
    incr captured
  }
}
puts "capture place: $captured read-data registers placed beside their pins"
