# Extraction with the metal fill

read_db $::env(FILL_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Add the fill as grounded metal
# The fill floats in silicon. Grounding it in the extraction gives the most capacitance that it
# can add to a route, so the timing that follows is a bound on its effect.
if {$::env(FILL_SHAPES) ne ""} {
  set fill_net [odb::dbNet_create $block FILL]
  $fill_net setSpecial
  $fill_net setSigType GROUND
  set fill_wire [odb::dbSWire_create $fill_net ROUTED]
  set shapes [open $::env(FILL_SHAPES)]
  set count 0
  while {[gets $shapes line] >= 0} {
    lassign $line name x1 y1 x2 y2
    if {![info exists layer($name)]} {
      set layer($name) [$tech findLayer $name]
    }
    odb::dbSBox_create $fill_wire $layer($name) $x1 $y1 $x2 $y2 FILLWIRE
    incr count
  }
  close $shapes
  puts "fill extract: $count fill boxes added"
}

# Extract with the kit's rules, as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_RULES)
write_spef $::env(FILL_SPEF)
puts "fill extract: wrote $::env(FILL_SPEF)"
