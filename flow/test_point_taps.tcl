# Test-point taps

# Move each test-point input onto the net into its macro pin
# Repair buffers long nets, which leaves a test-point parity cell on the net before a buffer or
# inverter while the macro pin hangs on the net after it, so a stuck-at there went unseen (270
# of 469 pins after placement in run clean-5). For each functional input pin without a
# test-point load of its own wrapper, walk back through buffers and inverters, search the
# buffer tree below each net on the way, and move the first such load onto the pin's net. An
# inverter on the way flips that input's parity bit, which the chains capture as it is.
# Sourced after placement, after the repair at global routing and in the ECO. Where no repair
# follows (::test_point_buffer names a cell), the load hangs on a new buffer beside the pin
# instead: moved onto the pin's net directly after the ECO's repairs, a far parity cell left
# two SRAM inputs at 1.3 ns of slew (run clean-7).
set block [ord::get_db_block]
set moved 0
set kept 0

proc test_point_load {net wrapper} {
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [string match $wrapper.g_test_point* [[$load getInst] getName]]} {
      return $load
    }
  }
  return ""
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# Find a test-point load on a net or anywhere in the buffer tree below it
proc test_point_in_tree {net wrapper} {
  set nets [list $net]
  for {set level 0} {$level < 8 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach tree_net $nets {
      set load [test_point_load $tree_net $wrapper]
      if {$load ne ""} {
        return $load
      }
      foreach term [$tree_net getITerms] {
        if {[$term isInputSignal] && [is_repeater [$term getInst]]} {
          set output [[$term getInst] findITerm X]
          if {$output eq "NULL"} {
            set output [[$term getInst] findITerm Y]
          }
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match *.u_macro [$inst getName]]} {
    continue
  }
  set wrapper [string range [$inst getName] 0 end-[string length .u_macro]]
  foreach term [$inst getITerms] {
    if {![regexp {^A_(ADDR|DIN|MEN|WEN|REN)(\[|$)} [[$term getMTerm] getName]]} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [test_point_load $net $wrapper] ne ""} {
      incr kept
      continue
    }

    # walk back through buffers and inverters, searching each net's buffer tree
    set upstream $net
    set load ""
    for {set level 0} {$level < 8 && $load eq ""} {incr level} {
      set driver [$upstream getFirstOutput]
      if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set upstream [$input getNet]
      set load [test_point_in_tree $upstream $wrapper]
    }
    if {$load eq ""} {
      continue
    }
    $load disconnect
    if {[info exists ::test_point_buffer]} {
      set name "${::test_point_prefix}_$moved"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::test_point_buffer] ${name}_buf]
      set tap_net [odb::dbNet_create $block ${name}_net]
      $buffer setLocation {*}[beside_macro_pin $term $gap]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $tap_net
      $load connect $tap_net
    } else {
      $load connect $net
    }
    incr moved
  }
}
puts "test points: $moved inputs moved onto their macro pin's net, $kept already there"
