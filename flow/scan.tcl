# Scan flops

# Keep the macro capture registers plain: nothing may stand between a macro's read data and
# its bare capture register, and these registers stay out of the chains.
set capture_registers {}
foreach wrapper {u_sweep0 u_sweep1 u_fringe0 u_fringe1 u_map_lo u_map_hi u_result_ram} {
  lappend capture_registers {*}[get_cells -hierarchical *$wrapper.rdata*]
}
puts "Keeping [llength $capture_registers] capture registers out of scan"
set_dont_touch $capture_registers

# Free the test points that the floorplan kept, so that they join the chains
unset_dont_touch [get_cells -hierarchical *.tp_q*]

# Swap every other flop for its scan twin before the power grid is built, since scan_replace
# fails once the grid exists. The chains are stitched after placement.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace
unset_dont_touch $capture_registers

# Constrain the crossings on the new registers
source $::env(CONSTRAINTS_DIR)/alcove_fpe_crossings.sdc
