# Antenna diodes at the SRAMs, before global routing
#
# The SRAM abstracts carry no antenna values, so the router's antenna check cannot see a long
# wire that ends on an SRAM input gate, nor a gate that an SRAM output drives across the macro's
# edge. Put one sg13g2_antennanp on every signal net that enters an SRAM (beside the pin) and
# beside every gate that an SRAM output drives, then legalize and connect the supplies.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "macro antennas: sg13g2_antennanp not found"
}
set ::macro_antenna_count 0

proc ::macro_antenna_add {block master term x y} {
  set name "macro_antenna_$::macro_antenna_count"
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$term getNet]
  incr ::macro_antenna_count
}

proc ::macro_antenna_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$term getIoType] {
      INPUT {
        # A tied input has no wire to protect
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
          continue
        }
        ::macro_antenna_add $block $diode_master $term {*}[::macro_antenna_center [$term getBBox]]
      }
      OUTPUT {
        foreach load [$net getITerms] {
          if {[$load getInst] eq $inst || [$load getIoType] ne "INPUT"} {
            continue
          }
          ::macro_antenna_add $block $diode_master $load \
            {*}[::macro_antenna_center [[$load getInst] getBBox]]
        }
      }
    }
  }
}
puts "macro antennas: $::macro_antenna_count diodes at $macros macros"
if {$macros == 0} {
  error "macro antennas: no macro found"
}
detailed_placement
check_placement -verbose
global_connect

# Estimate the global routes at each corner's extraction, for the repair that follows
source $::env(FLOW_DIR_PROJECT)/corner_rc.tcl
