# Clock tree edits after the tree builder, for the 150 ps clock-pin slew and for the unit gates
#
# Sourced by flow/cts.tcl. Four edits, each found by query:
# - clock_pad_buffers: a buffer beside each clock pad's core pin. The pads' core pins drove 700 to 930 um of wire to the tree root and the clock muxes
#   (0.55 to 0.71 ns of slew at the slow corner with placement parasitics on the gated design).
#   Each pad net first reaches a small buffer on the row nearest the pad's core pin
#   (clock_pad_row_point gives the reason).
# - clock_spare_flops: each spare flop's clock pin moves to the nearest buffer of the register
#   tree that has room under the fanout limit. The tree builder hung 40 spare flops on trunk buffers
#   150 to 600 um away (up to 0.40 ns of slew), since each stands alone on the spare grid.
# - clock_res_clk_feed: one buffer between the net that feeds the two res_clk leaves and the two
#   leaves, beside them, as both the result registers and the res_clk buffer hang below it.
# - clock_unit_gates: each unit gate's clock pin is fed from early in its tree by a chain of
#   buffers, so that the mean arrival of the registers below the gate equals that of the
#   ungated clk registers. The tree builder left them on leaves of the macro tree, which put
#   the gated units' registers 1.08 ns after the ungated ones on average (run cts-g1).

set ::clock_balance_dbu [[[ord::get_db_block] getTech] getDbUnitsPerMicron]

proc ::clock_balance_um {value} {
  return [expr {int($value * $::clock_balance_dbu)}]
}

proc ::clock_balance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::clock_balance_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Clamp a point into the core, inset by the given distance
proc ::clock_balance_clamp {point inset} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $point x y
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  return [list $x $y]
}

proc ::clock_balance_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "INPUT"} {
      lappend loads $term
    }
  }
  return $loads
}

proc ::clock_balance_driver {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return $term
    }
  }
  return "NULL"
}

proc ::clock_balance_move {term net} {
  set inst [$term getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $term disconnect
  $term connect $net
  $inst setDoNotTouch $kept
}

# One clock buffer at a point, its input on net_in; returns its output net
proc ::clock_balance_buffer {name master_name point net_in} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType CLOCK
  $buffer setLocation {*}[::clock_balance_clamp $point [::clock_balance_um 4]]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net_in
  [$buffer findITerm X] connect $out
  return $out
}

# A chain of buffers from point a to point b, spaced at most step um apart, the first at a and
# the last at b; returns the last output net
proc ::clock_balance_chain {prefix master_name a b net_in step {minimum 1}} {
  set length [expr {[::clock_balance_distance $a $b] / double($::clock_balance_dbu)}]
  set count [expr {max($minimum, int(ceil($length / $step)) + 1)}]
  set net $net_in
  for {set k 0} {$k < $count} {incr k} {
    set f [expr {$count == 1 ? 1.0 : double($k) / ($count - 1)}]
    set point [list [expr {int([lindex $a 0] + $f * ([lindex $b 0] - [lindex $a 0]))}] \
                    [expr {int([lindex $a 1] + $f * ([lindex $b 1] - [lindex $a 1]))}]]
    set net [::clock_balance_buffer "${prefix}_$k" $master_name $point $net]
  }
  return [list $net $count]
}

# Remove clock buffers left without loads, up the tree
proc ::clock_balance_prune {net} {
  set block [ord::get_db_block]
  set removed 0
  while {$net ne "NULL" && ![llength [::clock_balance_loads $net]]} {
    set driver [::clock_balance_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      break
    }
    set up [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $up
  }
  return $removed
}

# The point on a row nearest a pin, for a cell of the given master: its lower left corner
#
# The pad cell's core-side fall transition grows with its load by 1.7 ns per pF at the slow
# corner and 1.1 at the typical one (0.208 and 0.132 ns at 24 fF, its Liberty's smallest load),
# so the pad's core net must stay short and carry a small input. A buffer placed inside the
# macro under the pad is left to the legalizer, and the spi_sclk pad net then carried 118 fF
# against 35 fF on clk's over the same 330 um (run gated-2). The nearest row point is found here
# instead, among the rows that the macro halos left.
proc ::clock_pad_row_point {pin_point master} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign $pin_point px py
  set best {}
  set best_distance 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < 4 * $width} {
      continue
    }
    set x [expr {min(max($px - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set y [$box yMin]
    set d [::clock_balance_distance $pin_point [list [expr {$x + $width / 2}] [expr {$y + $height / 2}]]]
    if {![llength $best] || $d < $best_distance} {
      set best [list $x $y]
      set best_distance $d
    }
  }
  if {![llength $best]} {
    error "clock pad buffers: no row"
  }
  return $best
}

# Buffer each clock pad's core pin beside the pad
#
# The clk and spi_sclk pads stand above the map SRAMs, and the adc_dco pad beside u_map_lo on the
# west side; the rows above the map SRAMs are the nearest to all three core pins. Each pad net
# runs to an sg13g2_buf_2 (2.6 fF of input, against 17 fF for sg13g2_buf_16) on the row point
# nearest the core pin, and the buf_2 drives the sg13g2_buf_16 beside it, which drives the loads
# as before. The buf_2's own load is that buf_16 and a few um of wire, in about 0.09 ns at the
# slow corner. On adc_dco that stage adds its delay to the tree, whose delay the ADC window's
# hold side pays for, and the hold repair on the ADC data inputs takes it up.
proc ::clock_pad_buffers {} {
  set block [ord::get_db_block]
  set small [[ord::get_db] findMaster sg13g2_buf_2]
  foreach pad_name {u_pad_clk u_pad_adc_dco u_pad_spi_sclk} {
    set pad [$block findInst $pad_name]
    if {$pad eq "NULL"} {
      error "clock pad buffers: no pad $pad_name"
    }
    set net [[$pad findITerm p2c] getNet]
    set loads [::clock_balance_loads $net]
    if {![llength $loads]} {
      error "clock pad buffers: $pad_name drives nothing"
    }
    set sx 0
    set sy 0
    foreach term $loads {
      lassign [::clock_balance_center [$term getInst]] x y
      incr sx $x
      incr sy $y
    }
    set target [list [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]]
    regsub {^u_pad_} $pad_name {} clock
    set tail [odb::dbNet_create $block "clock_pad_${clock}_tail"]
    $tail setSigType CLOCK
    foreach term $loads {
      ::clock_balance_move $term $tail
    }
    # buf_2 on the row point nearest the pad's core pin, the buf_16 beside it
    lassign [[$pad findITerm p2c] getAvgXY] found pin_x pin_y
    if {!$found} {
      error "clock pad buffers: no location for $pad_name/p2c"
    }
    set point [::clock_pad_row_point [list $pin_x $pin_y] $small]
    set first_in [odb::dbInst_create $block $small "clock_pad_${clock}_in"]
    set in_net [odb::dbNet_create $block "clock_pad_${clock}_in_net"]
    $in_net setSigType CLOCK
    $first_in setLocation {*}$point
    $first_in setPlacementStatus PLACED
    [$first_in findITerm A] connect $net
    [$first_in findITerm X] connect $in_net
    set start [list [expr {[lindex $point 0] + [$small getWidth]}] [lindex $point 1]]
    set first_note [format ", sg13g2_buf_2 at (%.1f, %.1f) um, %.0f um from the pad's core pin" \
      [expr {[lindex $point 0] / double($::clock_balance_dbu)}] \
      [expr {[lindex $point 1] / double($::clock_balance_dbu)}] \
      [expr {[::clock_balance_distance [list $pin_x $pin_y] $point] / double($::clock_balance_dbu)}]]
    # buf_16, then buf_8 repeaters at most 1,200 um apart towards the loads. A repeater costs
    # about 0.13 ns at the slow corner, and the adc_dco tree's delay counts against the ADC
    # window's hold side, so the pads' runs of 700 to 1,100 um get none.
    set first [::clock_balance_buffer "clock_pad_${clock}_0" sg13g2_buf_16 $start $in_net]
    set length [expr {[::clock_balance_distance $start $target] / double($::clock_balance_dbu)}]
    set repeaters [expr {int(ceil($length / 1200.0)) - 1}]
    set last $first
    for {set k 1} {$k <= $repeaters} {incr k} {
      set f [expr {double($k) / ($repeaters + 1)}]
      set point [list [expr {int([lindex $start 0] + $f * ([lindex $target 0] - [lindex $start 0]))}] \
                      [expr {int([lindex $start 1] + $f * ([lindex $target 1] - [lindex $start 1]))}]]
      set last [::clock_balance_buffer "clock_pad_${clock}_$k" sg13g2_buf_8 $point $last]
    }
    # the last buffer drives the loads
    set driver [[::clock_balance_driver $last] getInst]
    [$driver findITerm X] disconnect
    [$driver findITerm X] connect $tail
    odb::dbNet_destroy $last
    puts [format "clock balance: %s buffered beside the pad%s, %d repeaters over %.0f um to %d loads" \
      $pad_name $first_note $repeaters $length [llength $loads]]
  }
}

# Move each spare flop's clock pin to the nearest buffer of the register tree, leaf or trunk, with
# room under the fanout limit. A spare flop has no path to time, so its arrival does not matter.
proc ::clock_spare_flops {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_*_core_clk_regs* [$inst getName]]} {
      lappend leaves $inst
    }
  }
  if {![llength $leaves]} {
    error "clock spare flops: no buffer of the register tree"
  }
  set moved 0
  set worst 0
  foreach inst [$block getInsts] {
    if {![string match spare_*_flop [$inst getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    set here [::clock_balance_center $inst]
    set best "NULL"
    set best_distance 0
    foreach leaf $leaves {
      set net [[$leaf findITerm X] getNet]
      if {[llength [::clock_balance_loads $net]] >= 8} {
        continue
      }
      set d [::clock_balance_distance $here [::clock_balance_center $leaf]]
      if {$best eq "NULL" || $d < $best_distance} {
        set best $leaf
        set best_distance $d
      }
    }
    if {$best eq "NULL"} {
      error "clock spare flops: no buffer with room for [$inst getName]"
    }
    set old [$pin getNet]
    if {$old eq [[$best findITerm X] getNet]} {
      continue
    }
    ::clock_balance_move $pin [[$best findITerm X] getNet]
    ::clock_balance_prune $old
    incr moved
    set worst [expr {max($worst, $best_distance)}]
  }
  puts [format "clock balance: %d spare flops moved to their nearest tree buffer, farthest %.0f um" \
    $moved [expr {$worst / double($::clock_balance_dbu)}]]
}

# One buffer between the res_clk leaves and their feed, beside the leaves
proc ::clock_res_clk_feed {} {
  set block [ord::get_db_block]
  set leaves [list [$block findInst res_clk_leaf_0] [$block findInst res_clk_leaf_1]]
  if {"NULL" in $leaves} {
    error "clock balance: res_clk leaves not found"
  }
  set feed [[[lindex $leaves 0] findITerm A] getNet]
  if {$feed ne [[[lindex $leaves 1] findITerm A] getNet]} {
    error "clock balance: the res_clk leaves have two feeds"
  }
  lassign [::clock_balance_center [lindex $leaves 0]] x0 y0
  lassign [::clock_balance_center [lindex $leaves 1]] x1 y1
  set branch [::clock_balance_buffer res_clk_feed sg13g2_buf_8 \
    [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] $feed]
  foreach leaf $leaves {
    ::clock_balance_move [$leaf findITerm A] $branch
  }
  puts "clock balance: res_clk leaves fed through res_clk_feed from [$feed getName]"
}

# Feed each unit gate from early in its tree so that its registers meet the ungated mean
proc ::clock_unit_gates {} {
  set block [ord::get_db_block]
  ::clock_tree::walk
  set ungated {}
  array set under {}
  foreach name [::clock_tree::clock_pins] {
    lassign $::clock_tree::sinks($name) clock depth gate
    if {$clock ne "clk" || [[[$block findInst [file dirname $name]] getMaster] getType] eq "BLOCK"} {
      continue
    }
    # The flow's constraints leave test_mode free, so clk reaches the adc_dco and spi_sclk
    # registers through their muxes too: count only the registers that clk alone clocks.
    set clocks [lmap c [get_property [get_pins $name] clocks] {get_full_name $c}]
    if {$clocks ne "clk"} {
      continue
    }
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$gate eq "none"} {
      lappend ungated $arrival
    } elseif {[::clock_tree::gate_class $gate] eq "unit"} {
      lappend under($gate) $arrival
    }
  }
  if {![llength $ungated] || ![array size under]} {
    error "clock balance: found [llength $ungated] ungated registers and [array size under] unit gates"
  }
  set mean [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}]
  puts [format "clock balance: ungated clk registers at %.3f ns on average (%d)" $mean [llength $ungated]]
  set k 0
  foreach gate [lsort -dictionary [array names under]] {
    set inst [$block findInst $gate]
    set pin [$inst findITerm CLK]
    set gate_pin [get_pins $gate/CLK]
    set now [get_property $gate_pin arrival_max_rise]
    set values $under($gate)
    set below [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $now}]
    set target [expr {$mean - $below}]
    # ancestors of the gate's clock pin, deepest first, with their output arrivals
    set ancestors {}
    set net [$pin getNet]
    while {1} {
      set driver [::clock_balance_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set up [$driver getInst]
      if {![regexp {^sg13g2_buf_} [[$up getMaster] getName]]} {
        break
      }
      lappend ancestors [list $up [get_property [get_pins [$up getName]/X] arrival_max_rise]]
      set net [[$up findITerm A] getNet]
    }
    # the deepest ancestor from which a chain of buffers 300 um apart, 0.13 ns each, arrives in time
    set here [::clock_balance_center $inst]
    set chosen {}
    foreach item $ancestors {
      lassign $item up arrival
      set length [expr {[::clock_balance_distance $here [::clock_balance_center $up]] / double($::clock_balance_dbu)}]
      set estimate [expr {$arrival + 0.13 * (int(ceil($length / 300.0)) + 1)}]
      set chosen $item
      if {$estimate <= $target + 0.05} {
        break
      }
    }
    if {![llength $chosen]} {
      error "clock balance: no buffer above $gate"
    }
    lassign $chosen up arrival
    set old [$pin getNet]
    set prefix "clock_unit_feed_$k"
    lassign [::clock_balance_chain $prefix sg13g2_buf_8 [::clock_balance_center $up] $here \
      [[$up findITerm X] getNet] 300.0] tail count
    ::clock_balance_move $pin $tail
    set pruned [::clock_balance_prune $old]
    estimate_parasitics -placement
    set after [get_property $gate_pin arrival_max_rise]
    # lengthen the chain beside the gate while the gate is early by more than half a stage
    set added 0
    while {$after < $target - 0.07 && $added < 12} {
      set net [$pin getNet]
      set extra [::clock_balance_buffer "${prefix}_d$added" sg13g2_buf_4 $here $net]
      ::clock_balance_move $pin $extra
      incr added
      estimate_parasitics -placement
      set after [get_property $gate_pin arrival_max_rise]
    }
    puts [format "clock balance: %s below %.3f ns, clock pin %.3f -> %.3f ns (target %.3f) from %s at %.3f ns, %d + %d buffers, %d pruned" \
      $gate $below $now $after $target [$up getName] $arrival $count $added $pruned]
    incr k
  }
}
