# Constraints of one mode on the final netlist

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

read_sdc $::env(HANDOFF_SDC)

# Propagate the built clock tree
set_propagated_clock [all_clocks]

puts "writing $::env(HANDOFF_OUT)"
write_sdc -no_timestamp $::env(HANDOFF_OUT)
