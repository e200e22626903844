# Broken floorplan

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Swap two ADC data pads
set first [$block findInst u_pad_adc_data_0]
set second [$block findInst u_pad_adc_data_1]
set first_location [$first getLocation]
foreach pad [list $first $second] {
  $pad setPlacementStatus PLACED
}
$first setLocation {*}[$second getLocation]
$second setLocation {*}$first_location
foreach pad [list $first $second] {
  $pad setPlacementStatus FIRM
}

# Turn a south macro so that its pins face the core edge
foreach inst [$block getInsts] {
  if {[string match *u_sweep0*u_macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# Move a map SRAM up to the core's north edge, above the rows for the clock pads' buffers
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[string match *u_map_hi*u_macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [[$inst getBBox] xMin] [expr {[$core yMax] - [[$inst getMaster] getHeight]}]
    $inst setPlacementStatus FIRM
  }
}

write_db $::env(CASE_OUT)
