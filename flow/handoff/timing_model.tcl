# Timing model at one corner

# Load this corner's libraries only
# With several corners loaded, write_timing_model gives the fast model the slow delays,
# so every corner runs in a session of its own.
set corner $::env(HANDOFF_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# Constrain the model's mode
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Annotate the extracted parasitics, or estimate them from placement
if {$::env(HANDOFF_SPEF) ne ""} {
  read_spef $::env(HANDOFF_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

puts "writing $::env(HANDOFF_OUT)"
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(HANDOFF_CORNER_NAME) \
  -cell_name $::env(DESIGN_NAME) $::env(HANDOFF_OUT)
