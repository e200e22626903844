# Abstract view

read_db $::env(HANDOFF_ODB)

puts "writing $::env(HANDOFF_OUT)"
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
