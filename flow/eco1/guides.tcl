# Global routes of the patched design

read_db $::env(ECO1_PATCHED)
set_thread_count $::env(ECO1_CORES)
source $::env(FLOW_DIR_PROJECT)/fastroute.tcl
global_route -allow_congestion
write_guides $::env(ECO1_GUIDES)
