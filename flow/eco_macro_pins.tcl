# SRAM pin slew and read-data load, mended on the routed database

# Buffer or move what the flow left near the SRAM limits
# Sourced after global routing and by eco.tcl with the routed parasitics loaded at each
# corner's extraction, before the ECO's general repair. An input pin whose slow-corner slew reaches ECO_MACRO_SLEW_NS gets a
# buffer of its own beside the pin, so that the long wire ends at a standard cell's input. A
# read-data pin whose net reaches ECO_MACRO_CAP_FF stays bare, as the capture rule wants, and
# its capture register moves beside the pin instead. The defaults keep 8% below the SRAMs'
# 0.595 ns and 64 fF limits for the reroute. Sets ::eco_moved (instances that detailed placement
# may move) and ::eco_unroute (nets whose wires must go although their pins stay the same).
set macro_slew_ns [expr {[info exists ::env(ECO_MACRO_SLEW_NS)] ? $::env(ECO_MACRO_SLEW_NS) : 0.55}]
set macro_cap_ff [expr {[info exists ::env(ECO_MACRO_CAP_FF)] ? $::env(ECO_MACRO_CAP_FF) : 59.0}]
set macro_pin_prefix [expr {[info exists ::macro_pin_prefix] ? $::macro_pin_prefix : "eco_macro_pin"}]
set macro_buffer [expr {[info exists ::env(ECO_MACRO_BUFFER)] ? $::env(ECO_MACRO_BUFFER) : "sg13g2_buf_4"}]
# Distance of a new cell from the macro's edge, outside the macro's halo
set macro_gap_um 6.0

set ::eco_moved {}
set ::eco_unroute {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Where a cell beside a macro pin goes: at the pin's x, just outside the macro's nearer edge
proc beside_macro_pin {term gap_dbu} {
  set inst [$term getInst]
  set box [$inst getBBox]
  set pin [$term getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - $gap_dbu}]
  } else {
    set y [expr {[$box yMax] + $gap_dbu}]
  }
  return [list $x $y]
}

set gap [expr {int($macro_gap_um * $dbu)}]
set buffered 0
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set name "[$inst getName]/[[$term getMTerm] getName]"
    set pin [get_pins $name]

    if {[$term getIoType] eq "INPUT"} {
      if {[get_property $pin is_clock]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew < $macro_slew_ns} {
        continue
      }
      set location [beside_macro_pin $term $gap]
      set x [expr {[lindex $location 0] / double($dbu)}]
      set y [expr {[lindex $location 1] / double($dbu)}]
      # Hang the macro's test-point input on the buffered net too, so that it still observes the
      # net into the pin
      set wrapper [string range [$inst getName] 0 end-[string length .u_macro]]
      set load_pins [list $pin]
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        if {[string match $wrapper.g_test_point* [get_full_name [get_cells -of_objects $load]]]} {
          lappend load_pins $load
        }
      }
      insert_buffer -buffer_cell $macro_buffer -load_pins $load_pins -location [list $x $y] \
        -buffer_name ${macro_pin_prefix}_buf_$buffered -net_name ${macro_pin_prefix}_net_$buffered
      puts [format "macro pins: %s slew %.3f ns, buffered beside the pin at (%.1f, %.1f) with %d test-point input" \
              $name $slew $x $y [expr {[llength $load_pins] - 1}]]
      incr buffered
    } elseif {[$term getIoType] eq "OUTPUT"} {
      set sta_net [get_nets -of_objects $pin]
      set cap_ff [expr {[$sta_net capacitance [sta::cmd_scene] max] * 1e15}]
      set loads [get_pins -quiet -of_objects $sta_net -filter "direction == input"]
      set registers {}
      foreach load $loads {
        if {[get_property $load lib_pin_name] eq "D"} {
          lappend registers [sta::sta_to_db_inst [get_cells -of_objects $load]]
        }
      }
      if {$cap_ff < $macro_cap_ff || [llength $registers] != 1} {
        continue
      }
      set register [lindex $registers 0]
      set location [beside_macro_pin $term $gap]
      $register setLocation {*}$location
      $register setPlacementStatus PLACED
      lappend ::eco_moved $register
      foreach register_term [$register getITerms] {
        set register_net [$register_term getNet]
        if {$register_net ne "NULL" && ![$register_net isSpecial]} {
          lappend ::eco_unroute $register_net
        }
      }
      puts [format "macro pins: %s drives %.1f fF, capture register %s moved beside the pin" \
              $name $cap_ff [$register getName]]
      incr moved
    }
  }
}
puts "macro pins: $buffered macro input pins buffered, $moved capture registers moved"
