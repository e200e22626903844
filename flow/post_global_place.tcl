# After global placement

# Stitch the scan chains by placement
source $::env(FLOW_DIR_PROJECT)/scan_stitch.tcl

# Place the clock gates among their sinks
source $::env(FLOW_DIR_PROJECT)/gate_place.tcl

# Pull the read-data capture registers to their pins and add the spare cells
source $::env(FLOW_DIR_PROJECT)/capture_place.tcl
source $::env(FLOW_DIR_PROJECT)/spares.tcl

# Connect the supplies of every new cell
source $::env(FLOW_DIR_PROJECT)/connect.tcl
