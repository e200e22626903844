# Before global routing

# TopMetal1 with its full capacity in the routing stage
# Floorplan sets 0.15 on Metal4 to TopMetal1 (flow/fastroute.tcl), and placement reads it. At
# 0.15 the global router left no TopMetal1 track over u_map_hi, and the spi_sclk pad net ran
# about 800 um round the SRAM through the channel west of it (0.14 pF of wire) instead of
# 330 um straight over it; with 0 on TopMetal1 the same database routed it straight over the
# SRAM on TopMetal1 (run clean-14, first attempts). TopMetal1 carried 0.1% of the demand.
set_global_routing_layer_adjustment $::env(MAX_ROUTING_LAYER) 0

# Antenna diodes at the SRAMs
source $::env(FLOW_DIR_PROJECT)/macro_antenna.tcl
