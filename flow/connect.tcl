# Supply connections for new cells

# Connect the supply pins of the cells that repair and buffering have added since the grid was built
global_connect

# Connect the kept cells by hand
# global_connect passes over dont_touch instances, and odb refuses to connect them, so lift the
# mark for the connection only.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  $inst setDoNotTouch 0
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type eq "POWER" && [$term getNet] eq "NULL"} {
      $term connect [$block findNet VDD]
    } elseif {$type eq "GROUND" && [$term getNet] eq "NULL"} {
      $term connect [$block findNet VSS]
    }
  }
  $inst setDoNotTouch 1
}
