# Clock slew repair on the routed design
#
# Clock tree synthesis sizes the tree against placement estimates of the wires. On the routed
# wires at the slow corner the trunk of the SRAM gates' tree and a few leaves break the 150 ps
# clock-pin limit (77 pins in func mode, worst 0.355 ns at a leaf input below a buf_8 that
# drives 2,240 um; run gated-2 before its timing ECO). Each buffer of the clock trees whose
# net has a pin over the target is resized one step up, sg13g2_buf_4 to sg13g2_buf_8 to
# sg13g2_buf_16, with the routed parasitics kept, until no pin is over or the buffer is at
# sg13g2_buf_16. The driven wires are unchanged, so the extracted parasitics stay valid for
# the judgement; the ECO then reroutes each resized buffer's nets as it does every changed net.
#
# A buffer already at sg13g2_buf_16 whose far loads stay over the target drives them through a
# repeater each: the macro tree's trunk buffers drive four or five leaves up to 1,300 um away in
# a star, where the wire's own delay leaves 0.16 to 0.24 ns at the far leaves after resizing.
# The repeaters, sg13g2_buf_8, stand evenly on the line from the driver to the load, as many as
# keep each segment within 450 um, and at least one. With one halfway repeater per far load, the
# trial tree's farthest leaf (1,293 um from its trunk buffer) still saw 0.154 ns at its repeater's
# input (run gated-2). The new nets have no extracted parasitics, so they are judged on the final
# layout by make clock-slew.
#
# The ECO reroutes the nets of every resized or repeated buffer, and the rerouted wires come
# out with more capacitance than the tree's own: one trunk net went from 0.168 to 0.251 pF, and
# its five leaves from 0.117 to 0.130 ns, judged on the old wires, to 0.155 to 0.192 ns (run
# clean-12). Pins on those nets are therefore held to a lower target, rerouted_target, and the
# far loads of a buffer at the largest size are chosen against it.
#
# A clock mux cannot be resized, and the ADC clock mux drove its two loads 66 to 140 um away at
# 0.167 ns on the routed wires (run clean-12). Its loads move onto one sg13g2_buf_8 placed beside
# it, so that the mux drives a single short net.
#
# The pins on a clock pad's core net are left alone: the pad cell drives the net, and its
# core-side fall at the slow corner is 208 ps at 24 fF, its Liberty's smallest load, and 168 ps at
# none by the table's slope, so the pad's own pin stays over 150 ps there whatever the net's
# buffers; a larger buffer on the net would only load the pad more.
#
# Needs ::clock_tree (flow/clock_tree.tcl), the helpers of flow/clock_balance.tcl, a propagated
# clock and parasitics of the slow corner.

# The longest wire that one repeater drives
set ::eco_clock_segment 450.0

proc ::eco_clock_slew {target rerouted_target} {
  set block [ord::get_db_block]
  set steps {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set resized {}
  array unset far
  array unset rerouted
  array unset isolated
  set isolated_count 0
  for {set round 1} {$round <= 4} {incr round} {
    ::clock_tree::walk
    # the pins on each clock pad's core net
    array unset pad_pin
    foreach {clock pad_name} $::clock_tree::roots {
      set out [::clock_tree::output [$block findInst $pad_name]]
      foreach term [[$out getNet] getITerms] {
        set pad_pin([::clock_tree::pin_name $term]) 1
      }
    }
    # the drivers of every net with a pin over the target
    array unset drivers
    set over 0
    foreach name [::clock_tree::pins] {
      if {[info exists pad_pin($name)]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew eq ""} {
        continue
      }
      set inst [$block findInst [file dirname $name]]
      set term [$inst findITerm [file tail $name]]
      set driver_term [::clock_balance_driver [$term getNet]]
      if {$driver_term eq "NULL"} {
        continue
      }
      set driver [[$driver_term getInst] getName]
      set limit [expr {[info exists rerouted($driver)] ? $rerouted_target : $target}]
      if {$slew <= $limit} {
        continue
      }
      incr over
      if {![info exists drivers($driver)] || $drivers($driver) < $slew} {
        set drivers($driver) $slew
      }
    }
    puts "eco clock slew: round $round, $over clock pins over $target ns ($rerouted_target ns on nets to be rerouted), [array size drivers] drivers"
    if {!$over} {
      break
    }
    set changed 0
    foreach name [lsort [array names drivers]] {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set index [lsearch -exact $steps $master]
      if {[::clock_tree::kind $inst] eq "buffer" && $index == [llength $steps] - 1} {
        set far($name) 1
        continue
      }
      # Give a clock mux one buffer beside it that takes over all its loads
      if {[::clock_tree::kind $inst] eq "mux" && ![info exists isolated($name)]} {
        set net [[::clock_tree::output $inst] getNet]
        set loads [::clock_balance_loads $net]
        set out [::clock_balance_buffer "eco_clock_isolate_$isolated_count" sg13g2_buf_8 \
                   [::clock_balance_center $inst] $net]
        foreach term $loads {
          ::clock_balance_move $term $out
        }
        lappend resized [$block findInst "eco_clock_isolate_$isolated_count"]
        puts [format "eco clock slew: %s (%s) drives its %d loads through sg13g2_buf_8 beside it, worst load pin %.3f ns" \
          $name $master [llength $loads] $drivers($name)]
        set isolated($name) 1
        incr isolated_count
        incr changed
        continue
      }
      if {[::clock_tree::kind $inst] ne "buffer" || $index < 0} {
        puts [format "eco clock slew: %s (%s) cannot be resized, worst load pin %.3f ns" $name $master $drivers($name)]
        continue
      }
      set bigger [lindex $steps [expr {$index + 1}]]
      replace_cell [get_cells $name] $bigger
      set rerouted($name) 1
      puts [format "eco clock slew: %s %s -> %s, worst pin %.3f ns" $name $master $bigger $drivers($name)]
      lappend resized $inst
      incr changed
    }
    if {!$changed} {
      break
    }
  }
  # Repeaters for the far loads of the buffers at the largest size
  # The loads are chosen before any is moved, since a moved pin leaves its net's extracted
  # parasitics behind.
  set far_loads {}
  foreach name [lsort [array names far]] {
    set inst [$block findInst $name]
    foreach term [::clock_balance_loads [[$inst findITerm X] getNet]] {
      set pin [get_pins -quiet [::clock_tree::pin_name $term]]
      if {$pin ne "" && [get_property $pin slew_max] > $rerouted_target} {
        lappend far_loads [list $name $term [get_property $pin slew_max]]
      }
    }
  }
  set repeaters 0
  foreach item $far_loads {
    lassign $item name term slew
    set inst [$block findInst $name]
    set net [[$inst findITerm X] getNet]
    set from [::clock_balance_center $inst]
    set to [::clock_balance_center [$term getInst]]
    set length [expr {[::clock_balance_distance $from $to] / double($::clock_balance_dbu)}]
    set count [expr {max(1, int(ceil($length / $::eco_clock_segment)) - 1)}]
    for {set k 1} {$k <= $count} {incr k} {
      set f [expr {double($k) / ($count + 1)}]
      set point [list [expr {int([lindex $from 0] + $f * ([lindex $to 0] - [lindex $from 0]))}] \
                      [expr {int([lindex $from 1] + $f * ([lindex $to 1] - [lindex $from 1]))}]]
      set net [::clock_balance_buffer "eco_clock_repeater_$repeaters" sg13g2_buf_8 $point $net]
      lappend resized [$block findInst "eco_clock_repeater_$repeaters"]
      incr repeaters
    }
    ::clock_balance_move $term $net
    puts [format "eco clock slew: %d repeaters over %.0f um for %s from %s, %.3f ns before" \
      $count $length [::clock_tree::pin_name $term] $name $slew]
  }
  puts "eco clock slew: [llength [lsort -unique $resized]] buffers resized or added, $repeaters of them repeaters"
  return [lsort -unique $resized]
}
