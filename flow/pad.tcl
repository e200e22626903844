# Pad ring

set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# Connect pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Build the pad rows
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# West, south to north
place_pads -row IO_WEST \
  u_pad_iovdd_w0 u_pad_iovss_w0 \
  u_pad_adc_data_0 u_pad_adc_data_1 u_pad_adc_data_2 u_pad_adc_data_3 \
  u_pad_adc_data_4 u_pad_adc_data_5 u_pad_adc_data_6 u_pad_adc_data_7 \
  u_pad_adc_data_8 u_pad_adc_data_9 u_pad_adc_data_10 u_pad_adc_data_11 \
  u_pad_adc_data_12 u_pad_adc_data_13 u_pad_adc_frame u_pad_adc_dco \
  u_pad_iovdd_w1 u_pad_iovss_w1

# East, south to north
place_pads -row IO_EAST \
  u_pad_iovdd_e0 u_pad_iovss_e0 \
  u_pad_res_data_0 u_pad_res_data_1 u_pad_res_data_2 u_pad_res_data_3 \
  u_pad_iovdd_e1 u_pad_iovss_e1 \
  u_pad_res_data_4 u_pad_res_data_5 u_pad_res_data_6 u_pad_res_data_7 \
  u_pad_res_valid u_pad_res_clk \
  u_pad_vdd_e0 u_pad_vss_e0 \
  u_pad_iovdd_e2 u_pad_iovss_e2

# North, west to east
place_pads -row IO_NORTH \
  u_pad_iovdd_n0 u_pad_iovss_n0 \
  u_pad_clk u_pad_rst_n u_pad_sweep_trig \
  u_pad_vdd_n0 u_pad_vss_n0 \
  u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso \
  u_pad_vdd_n1 u_pad_vss_n1 \
  u_pad_irq u_pad_test_mode u_pad_scan_en \
  u_pad_iovdd_n1 u_pad_iovss_n1

# South, west to east
place_pads -row IO_SOUTH \
  u_pad_vdd_s0 u_pad_vss_s0 u_pad_vdd_s1 u_pad_vss_s1 \
  u_pad_vdd_s2 u_pad_vss_s2 u_pad_vdd_s3 u_pad_vss_s3

place_corners sg13g2_Corner

# Fill the gaps
# Every neighbour pair stands apart by at least one filler, since some supply pads break the
# kit's rules where they abut another pad.
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

connect_by_abutment

# Place bond pads
set bond_offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset $bond_offset [get_cells u_pad_*]

# Move signal terminals down to TopMetal1
# The bond pad carries its pin on every metal. Signals stop at TopMetal1, the top signal layer,
# and only the supplies keep their TopMetal2 terminals.
set block [ord::get_db_block]
set top_signal [[$block getTech] findLayer TopMetal1]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set rect [lindex [$bpin getBoxes] 0]
    set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    odb::dbBox_create $moved $top_signal {*}$box
    $moved setPlacementStatus FIRM
  }
}

remove_io_rows
