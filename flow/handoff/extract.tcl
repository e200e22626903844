# Parasitics of the routed design

read_db $::env(HANDOFF_ODB)

# Refuse a database without detailed routing
# Extraction would otherwise write a SPEF with pin loads only.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "ERROR: $::env(HANDOFF_ODB) has no routed signal net"
  exit 1
}
puts "$routed routed signal nets"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

puts "writing $::env(HANDOFF_OUT)"
write_spef $::env(HANDOFF_OUT)
file delete $::env(DESIGN_NAME).totCap
