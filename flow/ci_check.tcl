# Flow checks after global placement

set failed {}
proc fail {item detail} {
  global failed
  lappend failed $item
  puts "FAIL $item: $detail"
}
proc pass {item detail} {
  puts "PASS $item: $detail"
}

# Load the placed design without its constraints
set design $::env(CI_ODB)
puts "checking $design"
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $design
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Read the constraints and catch every name that matches nothing
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*(?:not found|matches nothing|no valid).*$} $sdc_log]
if {[llength $unmatched]} {
  fail sdc/matches "[llength $unmatched] names match nothing: [lrange $unmatched 0 4]"
} else {
  pass sdc/matches "every name in $::env(SDC_FILE) matches"
}

# Find endpoints without a setup bound
# Scan pins that scan_replace left open are allowed until the chains are stitched.
puts "checking endpoints"
proc driven {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return 1
    }
  }
  return [llength [$net getBTerms]]
}
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_log [sta::redirect_string_end]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set section ""
set open_scan 0
set loose {}
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[string match "unconstrained endpoint*" $section]} {
    if {$name in $clock_ports} {
      continue
    }
    if {[regexp {^(.*)/(SCD|SCE)$} $name -> inst_name pin_name]} {
      # The database keeps the brackets of bus bits escaped
      set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $inst_name]]
      if {$inst ne "NULL"} {
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL" || ![driven $net]} {
          incr open_scan
          continue
        }
      }
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin ne "" && [get_property $pin slack_max] ne "INF"} {
      continue
    }
  }
  lappend loose "$section: $name"
}
if {[llength $loose]} {
  fail sdc/constrained "[llength $loose] unconstrained items: [lrange $loose 0 9]"
} else {
  pass sdc/constrained "every endpoint has a setup bound ($open_scan open scan pins await stitching)"
}

# Check the macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend illegal "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getName] > $name && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
if {[llength $macros] != 7 || [llength $illegal]} {
  fail macros/legal "[llength $macros] macros: $illegal"
} else {
  pass macros/legal "7 macros fixed inside the core, on grid, apart"
}

# Check every supply pin and the grid
set open_supply {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supply "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
if {[llength $open_supply]} {
  fail grid/pins "[llength $open_supply] supply pins on no supply net: [lrange $open_supply 0 4]"
} else {
  pass grid/pins "every supply pin is on a supply net"
}

if {[llength $failed]} {
  puts "[llength $failed] flow checks failed: $failed"
  exit 1
}
puts "all flow checks passed"
