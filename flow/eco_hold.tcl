# Hold repair on the timing ECO's result, judged with its extracted parasitics
#
# The timing ECO repairs hold against placement estimates of the wires, which misjudge the long
# clock wires of the macro tree. Run clean-11 signed off its result with 4 hold misses at the
# extracted parasitics, up to 0.119 ns: scan paths from register file flops into the map
# builder (u_cg_map's tree reaches them 0.26 ns after the register file's leaf at the fast
# corner), the scan input of chain 7's head flop from adc_data[7], and one BIST address pin
# of u_sweep0. This stage reads the ECO's database with its final extraction, scaled for the
# slow and fast corners as sign-off reads them, finds in every mode each endpoint whose hold
# slack is under the margin, and puts a delay cell in front of that pin alone, beside it. An
# endpoint whose setup slack is under 1 ns in any mode is reported and left, since the cell
# would cost it setup; the sign-off slack check then fails on it. Only the changed nets are
# rerouted, as in the timing ECO.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR_PROJECT)/corner_rc.tcl
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set margin 0.03
set setup_floor 1.0
set delay_cell sg13g2_dlygate4sd1_1

# Scale the final extraction to each corner, as sign-off reads it
set spef_file [open $::env(ECO_SPEF)]
set spef_text [read $spef_file]
close $spef_file
if {![regexp {\*C_UNIT 1 PF} $spef_text]} {
  error "eco hold: $::env(ECO_SPEF) has no *C_UNIT 1 PF line"
}
foreach {corner scale} $corner_rc_scales {
  set spef_file [open $::env(RESULTS_DIR)/6_hold_$corner.spef w]
  puts -nonewline $spef_file [regsub {\*C_UNIT 1 PF} $spef_text "*C_UNIT $scale PF"]
  close $spef_file
}
unset spef_text

# A pin by its full name, whose brackets get_pins would read as a pattern
proc pin_of {name} {
  set pin [get_pins -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq ""} {
    error "eco hold: no pin $name"
  }
  return $pin
}

proc load_mode {mode} {
  sta::clear_sta
  read_sdc $::env(CONSTRAINTS_DIR)/alcove_fpe_$mode.sdc
  set_propagated_clock [all_clocks]
  foreach {corner scale} $::corner_rc_scales {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_hold_$corner.spef
  }
}

# Endpoints under the hold margin in any mode, with their worst slack
array set hold {}
foreach mode {func shift bist capture} {
  load_mode $mode
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    set pin [get_full_name [$path_end pin]]
    # the path end gives its slack in seconds
    set slack [expr {[$path_end slack] * 1e9}]
    # An output port's hold is the result window's, which the ECO leaves to the tree
    if {[string first / $pin] < 0} {
      continue
    }
    if {![info exists hold($pin)] || $slack < [lindex $hold($pin) 0]} {
      set hold($pin) [list $slack $mode]
    }
  }
  puts "eco hold: $mode, [array size hold] endpoints under $margin ns so far"
}
if {![array size hold]} {
  puts "eco hold: no endpoint under $margin ns, the database stays as it is"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# Setup slack of those endpoints in every mode
array set setup {}
foreach mode {func shift bist capture} {
  load_mode $mode
  foreach pin [array names hold] {
    set worst [get_property [pin_of $pin] slack_max]
    if {$worst eq "INF" || $worst eq ""} {
      continue
    }
    if {![info exists setup($pin)] || $worst < $setup($pin)} {
      set setup($pin) $worst
    }
  }
}

# Delay cells in front of the endpoints, with the routed design open for incremental routing
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]/[[[$term getInst] getMaster] getName]"
  }
  return [lsort $pins]
}
remove_fillers
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
set movable {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend movable $inst
  }
}
global_route -start_incremental
set added 0
set left 0
foreach pin [lsort [array names hold]] {
  lassign $hold($pin) slack mode
  set setup_slack [expr {[info exists setup($pin)] ? $setup($pin) : "none"}]
  if {$setup_slack ne "none" && $setup_slack < $setup_floor} {
    puts [format "eco hold: left %s, hold %.4f ns (%s), setup %.4f ns" $pin $slack $mode $setup_slack]
    incr left
    continue
  }
  set cell_name [get_full_name [get_cells -of_objects [pin_of $pin]]]
  set cell [$block findInst $cell_name]
  if {$cell eq "NULL"} {
    set cell [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $cell_name]]
  }
  if {$cell eq "NULL"} {
    error "eco hold: no instance $cell_name in the database"
  }
  set box [$cell getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $delay_cell -load_pins [pin_of $pin] -location [list $x $y] \
    -buffer_name eco_hold_delay_$added -net_name eco_hold_net_$added
  puts [format "eco hold: %s before %s, hold %.4f ns (%s), setup %s" $delay_cell $pin $slack $mode $setup_slack]
  incr added
}
puts "eco hold: $added delay cells added, $left endpoints left"

# Place the new cells among the locked ones, reroute every changed net and fill again
foreach inst $movable {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $movable {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco hold: $changed nets to route"
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_hold_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas
filler_placement $::env(FILL_CELLS)
check_placement -verbose
source $::env(FLOW_DIR_PROJECT)/connect.tcl
write_db $::env(RESULTS_DIR)/6_1_fill.odb
