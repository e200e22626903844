# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.48 * $dbu)}]
set track_pitch [expr {round(0.42 * $dbu)}]

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [[$inst getMaster] getWidth]
}

proc place_at {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts "Place [$inst getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orientation"
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -orientation $orientation -exact
}

# South row: mirrored so that the pin edge faces north into the channel
set south {}
foreach pattern {*u_fringe0*u_macro *u_fringe1*u_macro *u_sweep0*u_macro *u_sweep1*u_macro} {
  lappend south [find_macro $pattern]
}
set used 0
foreach inst $south {
  incr used [macro_width $inst]
}
set free [expr {[$core dx] - $used}]
set gap [expr {($free / 3) / $site_width * $site_width}]
set x [$core xMin]
set y [$core yMin]
foreach inst $south {
  if {$inst eq [lindex $south end]} {
    set x [expr {([$core xMax] - [macro_width $inst]) / $site_width * $site_width}]
  }
  place_at $inst $x $y MX
  set x [expr {$x + [macro_width $inst] + $gap}]
}

# North row: pin edge faces south, with the clock and control entry gap west of the result RAM
set map_lo [find_macro *u_map_lo*u_macro]
set map_hi [find_macro *u_map_hi*u_macro]
set result_ram [find_macro *u_result_ram*u_macro]
set channel [expr {round(40.0 * $dbu) / $site_width * $site_width}]
foreach inst [list $map_lo $map_hi $result_ram] {
  set height($inst) [[$inst getMaster] getHeight]
  set top($inst) [expr {([$core yMax] - $height($inst)) / $track_pitch * $track_pitch}]
}
# The map SRAMs stand 40 um below the core's north edge, so that rows run above them under the
# clk and spi_sclk pads: a pad's core net then reaches its first buffer in about 120 um, where
# flush with the edge it crossed the SRAM to the first row below it, 330 um (run padnet-1)
set drop [expr {round(40.0 * $dbu) / $track_pitch * $track_pitch}]
foreach inst [list $map_lo $map_hi] {
  set top($inst) [expr {$top($inst) - $drop}]
}
place_at $map_lo [$core xMin] $top($map_lo) R0
place_at $map_hi [expr {[$core xMin] + [macro_width $map_lo] + $channel}] $top($map_hi) R0
set x [expr {([$core xMax] - [macro_width $result_ram]) / $site_width * $site_width}]
place_at $result_ram $x $top($result_ram) R0
puts "North entry gap [expr {($x - [$core xMin] - [macro_width $map_lo] - $channel - [macro_width $map_hi]) / double($dbu)}] um"

# Fix them for the rest of the flow
foreach inst [concat $south [list $map_lo $map_hi $result_ram]] {
  $inst setPlacementStatus FIRM
}
