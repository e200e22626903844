# Before global routing

# TopMetal1 with its full capacity in the routing stage
# Floorplan sets 0.15 on Metal4 to TopMetal1 (flow/fastroute.tcl), and placement reads it. At
# 0.15 the global router left no TopMetal1 track over u_map_hi, and the spi_sclk pad net ran
# about 800 um round the SRAM through the channel west of it (0.14 pF of wire) instead of
# 330 um straight over it; with 0 on TopMetal1 the same database routed it straight over the
# SRAM on TopMetal1 (run clean-14, first attempts). TopMetal1 carried 0.1% of the demand.
set_global_routing_layer_adjustment $::env(MAX_ROUTING_LAYER) 0

# The clock pads' core nets on TopMetal1 from the pad to the core
# The clk and spi_sclk pads stand above the map SRAMs, and their core pins (Metal2 and Metal3)
# lie 109 um above the core's edge, beyond the core ring. Left free, the global router took
# the pad nets down that gap on Metal4 and up to TopMetal1 only at the SRAM's edge; on
# spi_sclk's the Metal4 run carried 18.5 fF of the 40.6 fF of wire against 14.6 fF on 230 um
# of TopMetal1 (run clean-14), which put u_pad_spi_sclk/p2c at 0.155 ns at the typical corner.
# The vertical layers below TopMetal1, Metal2 and Metal4, get no capacity in a strip 12 um
# wide under each of the two pins, from the core's edge up to 5 um short of the pin, so the
# nets climb to TopMetal1 at the pin and keep it to the SRAM's far side. Horizontal layers keep
# their capacity there, and the next pad's pin stands 80 um away.
set ::clock_pad_strips {}
proc ::clock_pad_strip {pad_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pad [$block findInst $pad_name]
  if {$pad eq "NULL"} {
    error "clock pad strip: no pad $pad_name"
  }
  set term [$pad findITerm p2c]
  set box [$term getBBox]
  set core [$block getCoreArea]
  if {[$box yMin] < [$core yMax]} {
    error "clock pad strip: $pad_name/p2c is not above the core"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set region [list [expr {$x - 6.0}] [expr {[$core yMax] / double($dbu)}] \
                   [expr {$x + 6.0}] [expr {[$box yMin] / double($dbu) - 5.0}]]
  foreach layer {Metal2 Metal4} {
    set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
  }
  lappend ::clock_pad_strips $pad_name $region
  puts [format "clock pad strip: %s, Metal2 and Metal4 closed in {%.2f %.2f %.2f %.2f} um" \
    $pad_name {*}$region]
}
foreach pad_name {u_pad_clk u_pad_spi_sclk} {
  ::clock_pad_strip $pad_name
}

# Antenna diodes at the SRAMs
source $::env(FLOW_DIR_PROJECT)/macro_antenna.tcl
