# Place the small scan design and stitch its chains

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results $::env(RESULTS_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
read_verilog $results/scan_mini_synth.v
link_design scan_mini

initialize_floorplan -die_area {0 0 1400 1000} -core_area {250 250 1150 750} -site CoreSite
make_tracks

proc place_fixed {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus FIRM
}

# Place the macro on the south edge and the pads around the core
place_fixed u_core.u_macro 300 260 MX
set step 0
foreach pad {adc_dco adc_data_0 adc_data_1 adc_data_2 adc_data_3 adc_data_4 adc_data_5 adc_data_6 adc_data_7} {
  place_fixed u_pad_$pad 0 [expr {200 + 80 * $step}] R270
  incr step
}
set step 0
foreach pad {res_data_0 res_data_1 res_data_2 res_data_3 res_data_4 res_data_5 res_data_6 res_data_7 spi_miso} {
  place_fixed u_pad_$pad 1220 [expr {200 + 80 * $step}] R90
  incr step
}
set step 0
foreach pad {clk rst_n spi_sclk spi_cs_n spi_mosi test_mode scan_en} {
  place_fixed u_pad_$pad [expr {250 + 120 * $step}] 820 R180
  incr step
}

# Swap in scan flops and place
scan_replace
global_placement -skip_io -density 0.6

# Stitch and write the results
source $::env(SCAN_STITCH)
write_verilog $results/scan_mini.v
write_db $results/scan_mini.odb
