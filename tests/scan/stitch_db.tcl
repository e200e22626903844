# Stitch a copy of a placed database

read_db $::env(SCAN_DB_IN)
source [file dirname [info script]]/../../flow/scan_stitch.tcl
write_verilog $::env(RESULTS_DIR)/scan_stitched.v
write_db $::env(RESULTS_DIR)/scan_stitched.odb
