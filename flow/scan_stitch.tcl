# Scan chain stitching

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  return [$net getFirstOutput]
}

# Follow a net back through plain buffers, which placement adds on the test-mode select
proc scan_root {net} {
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc scan_pad_net {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst eq "NULL"} {
    error "scan: pad $pad not found"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "scan: $pad/$pin is not connected"
  }
  return $net
}

proc scan_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc scan_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc scan_output {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return -
  }
  return [string map {\\ ""} [$net getName]]
}

# Tell a synchronizer's first stage by its register name, on the cell or on its output
proc scan_first_stage {inst} {
  return [regexp {(^|[. ])stage1_q\M} "[scan_name $inst] [scan_output $inst]"]
}

# Find the cell behind a net, through buffers
proc scan_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set cell [$driver getInst]
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      return $cell
    }
    set net [[$cell findITerm A] getNet]
  }
  return NULL
}

# Follow the clock pin back through buffers, inverters, clock gates and clock muxes and
# count the inversions. Synthesis builds a falling-edge flop as a rising one behind an
# inverter, which is all that this kit offers.
proc scan_clock_falls {net} {
  set falls 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    switch -glob $master {
      sg13g2_inv_* {
        set falls [expr {!$falls}]
        set input A
      }
      sg13g2_buf_* - sg13g2_dlygate* {
        set input A
      }
      sg13g2_mux2_* {
        set input A1
      }
      sg13g2_*lgcp_* {
        set input CLK
      }
      default {
        break
      }
    }
    set net [[$cell findITerm $input] getNet]
  }
  return $falls
}

# Find the first chain flop behind a net, searching back through a few levels of logic
proc scan_register_behind {net falling} {
  set nets [list $net]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      set driver [scan_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      set cell [$driver getInst]
      if {[dict exists $falling $cell]} {
        return $cell
      }
      if {[[$cell getMaster] isBlock] || [[$cell getMaster] findMTerm CLK] ne "NULL"} {
        continue
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return NULL
}

# Order units by nearest neighbour, sweeping west to east in bins of the given width.
# A unit is {entry_x entry_y exit_x exit_y flops}.
proc scan_order {units x y bin} {
  set bins [dict create]
  foreach unit $units {
    dict lappend bins [expr {[lindex $unit 0] / $bin}] $unit
  }
  set keys [lsort -integer [dict keys $bins]]
  set order {}
  for {set index 0} {$index < [llength $keys]} {incr index} {
    set here [dict get $bins [lindex $keys $index]]
    set next {}
    if {$index + 1 < [llength $keys]} {
      set next [dict get $bins [lindex $keys [expr {$index + 1}]]]
    }
    while {[llength $here] > 0} {
      set best -1
      set best_distance 0
      set pool [concat $here $next]
      for {set candidate 0} {$candidate < [llength $pool]} {incr candidate} {
        set unit [lindex $pool $candidate]
        set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      set unit [lindex $pool $best]
      if {$best < [llength $here]} {
        set here [lreplace $here $best $best]
      } else {
        set taken [expr {$best - [llength $here]}]
        set next [lreplace $next $taken $taken]
      }
      lappend order $unit
      set x [lindex $unit 2]
      set y [lindex $unit 3]
    }
    if {$index + 1 < [llength $keys]} {
      dict set bins [lindex $keys [expr {$index + 1}]] $next
    }
  }
  return $order
}

set block [ord::get_db_block]
set chain_count 8

# Find the flops. Those whose D pin a macro drives are the bare capture registers, which
# stay out of the chains.
set members {}
set excluded {}
set captures 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} {
    continue
  }
  set scan [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
  set source [scan_source [[$inst findITerm D] getNet]]
  if {$source ne "NULL" && [[$source getMaster] isBlock]} {
    incr captures
    if {$scan} {
      lappend excluded $inst
    }
  } elseif {$scan} {
    lappend members $inst
  } else {
    lappend unscanned [scan_name $inst]
  }
}
if {[llength $members] < $chain_count} {
  error "scan: only [llength $members] scan flops found, run scan_replace first"
}
if {[llength $unscanned] > 0} {
  puts "scan: WARNING [llength $unscanned] flops are not scan flops: [lrange $unscanned 0 9]"
}
foreach inst $members {
  if {![$inst isPlaced]} {
    error "scan: [scan_name $inst] is not placed, stitch after global placement"
  }
}
puts "scan: [llength $members] scan flops, $captures capture register flops kept off the chains"

# Put back plain flops for capture registers that scan_replace converted
set restored 0
foreach inst $excluded {
  set plain [[ord::get_db] findMaster [regsub {^sg13g2_sdf} [[$inst getMaster] getName] sg13g2_df]]
  if {$plain eq "NULL"} {
    error "scan: no plain twin for [scan_name $inst]"
  }
  set name [$inst getName]
  set copy [odb::dbInst_create $block $plain "${name}_plain"]
  foreach iterm [$inst getITerms] {
    set pin [$copy findITerm [[$iterm getMTerm] getName]]
    if {[$iterm getNet] ne "NULL" && $pin ne "NULL"} {
      $pin connect [$iterm getNet]
    }
  }
  $copy setOrient [$inst getOrient]
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  $copy rename $name
  incr restored
}
if {$restored > 0} {
  puts "scan: $restored capture registers put back to plain flops"
}

# Classify clock edges, once per clock net
set falling [dict create]
set net_falls [dict create]
foreach inst $members {
  set clock [[$inst findITerm CLK] getNet]
  if {![dict exists $net_falls $clock]} {
    dict set net_falls $clock [scan_clock_falls $clock]
  }
  dict set falling $inst [dict get $net_falls $clock]
}

# Pair each synchronizer first stage with the flop it feeds, so that no chain ends on it
set follower [dict create]
set paired [dict create]
foreach inst $members {
  if {![scan_first_stage $inst]} {
    continue
  }
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $falling $load]
        && ![dict exists $paired $load]
        && [dict get $falling $load] == [dict get $falling $inst]} {
      dict set follower $inst $load
      dict set paired $load 1
      break
    }
  }
}

# End each chain on the output register of its result pad, so that the scan-out path
# through the test-mode mux times like the functional one
set test_mode [scan_pad_net u_pad_test_mode p2c]
set tails [dict create]
set tail_flops [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [scan_pad_net u_pad_res_data_$chain c2p]
  set driver [scan_driver $start]
  if {$driver ne "NULL"} {
    set cell [$driver getInst]
    if {[string match sg13g2_mux2_* [[$cell getMaster] getName]] && [scan_root [[$cell findITerm S] getNet]] eq $test_mode} {
      set start [[$cell findITerm A0] getNet]
    }
  }
  set register [scan_register_behind $start $falling]
  if {$register eq "NULL" || [dict get $falling $register] || [dict exists $tail_flops $register]
      || [dict exists $paired $register] || [dict exists $follower $register]} {
    puts "scan: WARNING no output register found behind u_pad_res_data_$chain"
    continue
  }
  dict set tails $chain $register
  dict set tail_flops $register $chain
}

# Build the units
set units {}
set first_stages 0
foreach inst $members {
  if {[dict exists $paired $inst] || [dict exists $tail_flops $inst]} {
    continue
  }
  set entry [scan_center $inst]
  set flops [list $inst]
  set exit $entry
  if {[dict exists $follower $inst]} {
    set second [dict get $follower $inst]
    lappend flops $second
    set exit [scan_center $second]
    incr first_stages
  }
  lappend units [list {*}$entry {*}$exit $flops]
}
puts "scan: [dict size $falling] flops classified, [llength [lsearch -all [dict values $falling] 1]] on the falling edge, $first_stages synchronizer pairs kept together"

# Split into bands from south to north, balanced to one flop
set units [lsort -integer -index 1 $units]
set total [llength $members]
set bands {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set target [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  if {[dict exists $tails $chain]} {
    incr target -1
  }
  set band {}
  set count 0
  while {$count < $target && [llength $units] > 0} {
    set pick 0
    if {[llength [lindex $units 0 4]] > $target - $count} {
      for {set pick 0} {$pick < [llength $units]} {incr pick} {
        if {[llength [lindex $units $pick 4]] == 1} {
          break
        }
      }
      if {$pick == [llength $units]} {
        set pick 0
      }
    }
    set unit [lindex $units $pick]
    set units [lreplace $units $pick $pick]
    lappend band $unit
    incr count [llength [lindex $unit 4]]
  }
  lappend bands $band
}
if {[llength $units] > 0} {
  set last [lindex $bands end]
  lappend last {*}$units
  lset bands end $last
}

set scan_enable [scan_pad_net u_pad_scan_en p2c]
set mux_master [[ord::get_db] findMaster sg13g2_mux2_1]
set results .
if {[info exists ::env(RESULTS_DIR)]} {
  set results $::env(RESULTS_DIR)
}
set chain_file $results/scan_chains.txt
set listing [open $chain_file w]
puts $listing "# chain scan_in scan_out length, then chain position edge instance output"
puts $listing "scan_enable scan_en"
puts $listing "test_mode test_mode"
set lengths {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [scan_pad_net u_pad_adc_data_$chain p2c]
  lassign [scan_center [$block findInst u_pad_adc_data_$chain]] x y

  # Order falling-edge flops first, then the rest from the west end
  set band [lindex $bands $chain]
  set fall_units {}
  set rise_units {}
  set height 0
  set low [lindex $band 0 1]
  foreach unit $band {
    if {[dict get $falling [lindex $unit 4 0]]} {
      lappend fall_units $unit
    } else {
      lappend rise_units $unit
    }
    set height [expr {max($height, abs([lindex $unit 1] - $low))}]
  }
  set bin [expr {max($height, 20 * [$block getDbUnitsPerMicron])}]
  set order [concat [scan_order $fall_units $x $y $bin] [scan_order $rise_units $x $y $bin]]
  if {[dict exists $tails $chain]} {
    set tail [dict get $tails $chain]
    lappend order [list {*}[scan_center $tail] {*}[scan_center $tail] [list $tail]]
  }

  # Keep an unpaired first stage off the end of the chain
  if {[scan_first_stage [lindex $order end 4 end]] && [llength $order] > 1
      && ![dict get $falling [lindex $order end-1 4 0]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  # Stitch SCD to the previous Q and SCE to scan_en
  set flops {}
  foreach unit $order {
    lappend flops {*}[lindex $unit 4]
  }
  set previous $scan_in
  set wire 0
  lassign [list $x $y] last_x last_y
  foreach inst $flops {
    scan_connect $inst SCD $previous
    scan_connect $inst SCE $scan_enable
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $previous
    }
    lassign [scan_center $inst] here_x here_y
    incr wire [expr {abs($here_x - $last_x) + abs($here_y - $last_y)}]
    lassign [list $here_x $here_y] last_x last_y
  }

  # Drive the scan-out input of the test-mode mux in front of the result pad
  set pad_net [scan_pad_net u_pad_res_data_$chain c2p]
  set driver [scan_driver $pad_net]
  set mux NULL
  if {$driver ne "NULL"} {
    set mux [$driver getInst]
    if {![string match sg13g2_mux2_* [[$mux getMaster] getName]]
        || [scan_root [[$mux findITerm S] getNet]] ne $test_mode} {
      set mux NULL
    }
  }
  if {$mux eq "NULL"} {
    # The netlist has lost the mux, so one is added in front of the pad
    puts "scan: WARNING no test-mode mux drives u_pad_res_data_$chain, adding one"
    set mux [odb::dbInst_create $block $mux_master "scan_out_mux_$chain"]
    set place [$block findInst u_pad_res_data_$chain]
    if {$driver ne "NULL"} {
      set place [$driver getInst]
    }
    $mux setLocation {*}[$place getLocation]
    $mux setPlacementStatus PLACED
    set mux_net [odb::dbNet_create $block "scan_out_pad_$chain"]
    [[$block findInst u_pad_res_data_$chain] findITerm c2p] disconnect
    [[$block findInst u_pad_res_data_$chain] findITerm c2p] connect $mux_net
    [$mux findITerm X] connect $mux_net
    [$mux findITerm A0] connect $pad_net
    [$mux findITerm S] connect $test_mode
  }

  # Drop the placeholder's tie cell and buffers once nothing else uses them
  set placeholder [[$mux findITerm A1] getNet]
  scan_connect $mux A1 $previous
  while {$placeholder ne "NULL" && [llength [$placeholder getITerms]] == 1 && [llength [$placeholder getBTerms]] == 0} {
    set driver [lindex [$placeholder getITerms] 0]
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![$driver isOutputSignal] || (![string match sg13g2_tielo* $master] && ![string match sg13g2_buf_* $master])} {
      break
    }
    set upstream NULL
    if {[string match sg13g2_buf_* $master]} {
      set upstream [[$cell findITerm A] getNet]
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $placeholder
    set placeholder $upstream
  }
  lassign [scan_center [$block findInst u_pad_res_data_$chain]] pad_x pad_y
  incr wire [expr {abs($pad_x - $last_x) + abs($pad_y - $last_y)}]

  # List the chain
  set length [llength $flops]
  lappend lengths $length
  puts $listing "chain $chain adc_data\[$chain\] res_data\[$chain\] $length"
  set position 0
  set heads 0
  foreach inst $flops {
    set edge rise
    if {[dict get $falling $inst]} {
      set edge fall
      incr heads
    }
    puts $listing "$chain $position $edge [scan_name $inst] [scan_output $inst]"
    incr position
  }
  puts [format "scan: chain %d  %5d flops  %3d falling-edge at the head  %8.0f um of wire  ends on %s" \
    $chain $length $heads [expr {double($wire) / [$block getDbUnitsPerMicron]}] [scan_name [lindex $flops end]]]
}
close $listing

# Connect the supplies of new cells
global_connect

set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
puts "scan: $chain_count chains, lengths $lengths, spread $spread, list in $chain_file"
if {$spread > 1} {
  error "scan: chains differ by $spread flops"
}
