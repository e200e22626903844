# After global placement

# Stitch the scan chains by placement, then connect the supplies of every new cell
source $::env(FLOW_DIR_PROJECT)/scan_stitch.tcl
source $::env(FLOW_DIR_PROJECT)/connect.tcl
