# Fanout repair after the tree
#
# The cell library allows a fanout of 8. Two kinds of net exceed it once the tree is built, and
# the flow's repair leaves both: nets driven by an input pad's core-side pin, which repair_design
# passes over, and the small clock trees whose sink clustering stops above the limit (the SCLK
# tree's first level drove 16 sinks in run grt-1). Both are split here by location: a pad net
# gets one buffer for each cluster of at most eight loads, a clock buffer gets a clone beside
# each extra cluster, fed from its own input net, so that the tree keeps its depth.

set ::fanout_limit 8

proc ::fanout_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::fanout_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term getIoType] ne "OUTPUT"} {
      lappend loads $term
    }
  }
  return $loads
}

proc ::fanout_driver {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return $term
    }
  }
  return "NULL"
}

# Split loads by recursive bisection across the longer side of their bounding box
proc ::fanout_clusters {loads {limit 0}} {
  if {$limit == 0} {
    set limit $::fanout_limit
  }
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set points {}
  foreach term $loads {
    lappend points [list $term {*}[::fanout_center [$term getInst]]]
  }
  set xs [lmap p $points {lindex $p 1}]
  set ys [lmap p $points {lindex $p 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lmap p [lsort -integer -index $index $points] {lindex $p 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [::fanout_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [::fanout_clusters [lrange $sorted $half end] $limit]]
}

proc ::fanout_centroid {terms} {
  set sx 0
  set sy 0
  foreach term $terms {
    lassign [::fanout_center [$term getInst]] x y
    incr sx $x
    incr sy $y
  }
  set n [llength $terms]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc ::fanout_move {terms net} {
  foreach term $terms {
    set inst [$term getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $term disconnect
    $term connect $net
    $inst setDoNotTouch $kept
  }
}

# A net from an input pad: one buffer for each cluster of loads
proc ::fanout_buffer_pad_net {net master_name {limit 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set k 0
  foreach cluster [::fanout_clusters [::fanout_loads $net] $limit] {
    set name "fanout_[$net getName]_$k"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $buffer setLocation {*}[::fanout_centroid $cluster]
    $buffer setPlacementStatus PLACED
    ::fanout_move $cluster $branch
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    incr k
  }
  puts "fanout: [$net getName] split over $k buffers"
}

# A clock net: clone its buffer for each cluster after the first
proc ::fanout_clone_clock_buffer {net} {
  set block [ord::get_db_block]
  set driver [[::fanout_driver $net] getInst]
  set input [[$driver findITerm A] getNet]
  set clusters [::fanout_clusters [::fanout_loads $net]]
  $driver setLocation {*}[::fanout_centroid [lindex $clusters 0]]
  set k 1
  foreach cluster [lrange $clusters 1 end] {
    set name "[$driver getName]_split$k"
    set clone [odb::dbInst_create $block [$driver getMaster] $name]
    set branch [odb::dbNet_create $block "[$net getName]_split$k"]
    $branch setSigType CLOCK
    $clone setLocation {*}[::fanout_centroid $cluster]
    $clone setPlacementStatus PLACED
    ::fanout_move $cluster $branch
    [$clone findITerm A] connect $input
    [$clone findITerm X] connect $branch
    incr k
  }
  puts "fanout: clock net [$net getName] split over $k buffers"
}

proc ::fanout_fix {} {
  set block [ord::get_db_block]
  set pad_nets {}
  set clock_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [::fanout_loads $net]] <= $::fanout_limit} {
      continue
    }
    set driver [::fanout_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set type [[$inst getMaster] getType]
    if {[string match PAD* $type]} {
      lappend pad_nets $net
    } elseif {[$net getSigType] eq "CLOCK" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend clock_nets $net
    }
  }
  foreach net $pad_nets {
    ::fanout_buffer_pad_net $net sg13g2_buf_8
  }

  # Drive the static and asynchronous control inputs from a buffer beside their pads
  # The pads' core pins give the router no diffusion, so after routing it hung 25 diodes on the
  # test_mode pad net (run route-1), and the diodes count against the fanout limit. A buffer at
  # the pad takes the long wires, and its loads are kept to six, which leaves room for diodes.
  # The buffers are kept, since timing repair at global route removed them in run grt-1.
  foreach pad {u_pad_test_mode u_pad_scan_en u_pad_rst_n} {
    set net [[[$block findInst $pad] findITerm p2c] getNet]
    set loads [::fanout_loads $net]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "${pad}_buffer"]
    set buffered [odb::dbNet_create $block "[$net getName]_buffered"]
    ::fanout_move $loads $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    ::beside_pad $buffer [$block findInst $pad] [expr {8 * [[$block getTech] getDbUnitsPerMicron]}]
    if {[llength $loads] > 6} {
      ::fanout_buffer_pad_net $buffered sg13g2_buf_8 6
    }
    $buffer setDoNotTouch 1
    foreach term [::fanout_loads $buffered] {
      if {[string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} {
        [$term getInst] setDoNotTouch 1
      }
    }
    puts "fanout: [$net getName] buffered at its pad, [llength [::fanout_loads $buffered]] loads kept"
  }
  foreach net $clock_nets {
    ::fanout_clone_clock_buffer $net
  }
}
