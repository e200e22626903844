# Forwarded clock branch
#
# The nine result output registers and the res_clk buffer share one clock branch (design review
# R6): two leaf buffers, both fed from the net that feeds the leaf of the
# middle register, each driving half of the registers by position along the pads. The res_clk
# buffer hangs on the second leaf through a delay cell that stands for the flops' clock-to-output
# and the test-mode mux, so that the forwarded edge and the data leave from one point of the tree.
# Run cts-1 left the registers on five leaves, 0.33 ns apart, and missed setup by 0.12 ns.

set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.res_(data_q\\\[[0-7]\\\]|valid_q)} [$inst getName]]
      && [$inst findITerm CLK] ne "NULL"} {
    lappend registers $inst
  }
}
set forward [$block findInst u_core.u_res_clk_buf.u_buf]
if {[llength $registers] != 9 || $forward eq "NULL"} {
  error "res_clk branch: found [llength $registers] result registers and forward buffer $forward"
}

# Move the pad drivers and the result registers to the core's edge beside their pads
# Placed by wire length alone, the result muxes drove up to 0.09 pF of wire into their pads, and
# the slow input slew added 0.58 ns to a data pad against the res_clk pad.
proc ::beside_pad {inst pad inset} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$pad getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Drive each result pad from a strong buffer
# Pads res_data[0] to res_data[2] face the SRAM in the south-east corner, so their muxes sit above
# it and drive up to 240 um of wire into the pad.
set dbu [[$block getTech] getDbUnitsPerMicron]
set pad_buffer [[ord::get_db] findMaster sg13g2_buf_8]
foreach register $registers {
  regexp {res_(data_q\\\[([0-7])\\\]|valid_q)} [$register getName] -> kind bit
  set pad [$block findInst [expr {$kind eq "valid_q" ? "u_pad_res_valid" : "u_pad_res_data_$bit"}]]
  set pad_net [[$pad findITerm c2p] getNet]
  set output [$pad_net getFirstOutput]
  set mux [$output getInst]
  set name "res_pad_buffer_[expr {$kind eq "valid_q" ? "valid" : $bit}]"
  set buffer [odb::dbInst_create $block $pad_buffer $name]
  set mux_net [odb::dbNet_create $block "${name}_in"]
  set kept [$mux isDoNotTouch]
  $mux setDoNotTouch 0
  $output disconnect
  $output connect $mux_net
  $mux setDoNotTouch $kept
  [$buffer findITerm A] connect $mux_net
  [$buffer findITerm X] connect $pad_net
  ::beside_pad $buffer $pad [expr {8 * $dbu}]
  ::beside_pad $mux $pad [expr {16 * $dbu}]
  ::beside_pad $register $pad [expr {28 * $dbu}]
}
::beside_pad $forward [$block findInst u_pad_res_clk] [expr {12 * $dbu}]

# The delay cell beside the forwarded clock's buffer
set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] res_clk_match_delay]
$delay setLocation {*}[$forward getLocation]
$delay setPlacementStatus PLACED
set matched [odb::dbNet_create $block res_clk_matched]
$forward setDoNotTouch 0
[$forward findITerm A] disconnect
[$delay findITerm X] connect $matched
[$forward findITerm A] connect $matched
$forward setDoNotTouch 1

# Loads of the branch in order along the pads
set loads {}
foreach inst [concat $registers [list $delay]] {
  set pin [expr {$inst eq $delay ? "A" : "CLK"}]
  lappend loads [list [$inst findITerm $pin] [lindex [$inst getLocation] 1]]
}
set loads [lmap load [lsort -integer -index 1 $loads] {lindex $load 0}]

# Feed: the input of the leaf buffer that clocks the middle register
set middle [lindex [lsort -integer -index 1 [lmap r $registers {list $r [lindex [$r getLocation] 1]}]] 4 0]
set leaf_driver [[[[$middle findITerm CLK] getNet] getFirstOutput] getInst]
set feed [[$leaf_driver findITerm A] getNet]
# The two leaves run along nine pads, so they take a buf_8 whatever the tree's leaves are
set master [[ord::get_db] findMaster sg13g2_buf_8]

set half [expr {([llength $loads] + 1) / 2}]
foreach k {0 1} group [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
  set xs 0
  set ys 0
  foreach term $group {
    lassign [[$term getInst] getLocation] x y
    incr xs $x
    incr ys $y
  }
  set buffer [odb::dbInst_create $block $master res_clk_leaf_$k]
  set net [odb::dbNet_create $block res_clk_leaf_net_$k]
  $net setSigType CLOCK
  $buffer setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
  $buffer setPlacementStatus PLACED
  foreach term $group {
    if {[$term getNet] ne "NULL"} {
      $term disconnect
    }
    $term connect $net
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
}
$delay setDoNotTouch 1
puts "res_clk branch: nine result registers and [$forward getName] on res_clk_leaf_0/1 from [$feed getName] ([$master getName])"
