# Forwarded clock branch

# Hang the res_clk buffer on the clock leaf of the first result register, through a delay cell
# that stands for the flops' clock-to-output and the test-mode mux, so that the forwarded edge
# shares the tree with the data it times (design review R6).
set block [ord::get_db_block]
set register [$block findInst {u_core.res_data_q\[0\]$_DFF_PN0_}]
set forward [$block findInst u_core.u_res_clk_buf.u_buf]
if {$register eq "NULL" || $forward eq "NULL"} {
  error "res_clk branch: result register or forwarded clock buffer not found"
}
set leaf [[$register findITerm CLK] getNet]

# Place the delay cell beside the buffer and wire leaf -> delay -> buffer
set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] res_clk_match_delay]
$delay setLocation {*}[$forward getLocation]
$delay setPlacementStatus PLACED
set matched [odb::dbNet_create $block res_clk_matched]
$forward setDoNotTouch 0
[$forward findITerm A] disconnect
[$delay findITerm A] connect $leaf
[$delay findITerm X] connect $matched
[$forward findITerm A] connect $matched
$forward setDoNotTouch 1
$delay setDoNotTouch 1
puts "res_clk branch: [$forward getName] on [$leaf getName] through [$delay getName]"
