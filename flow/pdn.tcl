# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and stripes
# TopMetal2 lines wider than 5 um need 5 um to a parallel neighbour, so the ring keeps 5 um
# between its lines and the TopMetal2 stripes stay at 5 um wide.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 5.0 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 60.0 \
  -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5.0 -spacing 5.0 -pitch 60.0 \
  -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Macro straps
# Metal5 straps cross the macros' upright Metal4 supply pins. A 30 um pitch from 10 um puts a
# strap within the short periphery VDD! pins at whichever edge they lie.
define_pdn_grid -name macro_grid -macro -cells {RM_IHPSG13_1P_*} -voltage_domains CORE \
  -halo {5.0 5.0 5.0 5.0} -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer Metal5 -width 2.0 -spacing 2.0 -pitch 30.0 -offset 10.0
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}
