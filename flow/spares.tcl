# Spare cells

# Spread spare groups over the core outside the macro halos, for a later metal-only change
# Each group holds an inverter, NAND, NOR, mux, buffer and flop with every input on one of two
# tie-low cells, so that no tie drives more than the fanout limit of 8. The flop hangs on the
# core clock so that the tree reaches it, and is held in reset.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_columns 13
set spare_rows 9
set spare_keepout [expr {int(30.0 * $dbu)}]
set spare_clock [$block findNet core_clk]
if {$spare_clock eq "NULL"} {
  error "spares: net core_clk not found"
}

proc spare_cell {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "spares: cannot create $name ($master)"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc spare_tie {block inst pins net} {
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
}

# Collect the grid points clear of every macro
set points {}
set step_x [expr {([$core xMax] - [$core xMin]) / $spare_columns}]
set step_y [expr {([$core yMax] - [$core yMin]) / $spare_rows}]
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {[$core xMin] + $step_x / 2 + $column * $step_x}]
    set y [expr {[$core yMin] + $step_y / 2 + $row * $step_y}]
    set clear 1
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {$x > [$box xMin] - $spare_keepout && $x < [$box xMax] + $spare_keepout
          && $y > [$box yMin] - $spare_keepout && $y < [$box yMax] + $spare_keepout} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend points [list $x $y]
    }
  }
}

# Place one group at each point
set group 0
foreach point $points {
  lassign $point x y
  set prefix "spare_$group"
  set low_a [odb::dbNet_create $block "${prefix}_low_a"]
  set low_b [odb::dbNet_create $block "${prefix}_low_b"]
  set offset [expr {int(8.0 * $dbu)}]
  set tie_a [spare_cell $block sg13g2_tielo ${prefix}_tie_a $x $y]
  set tie_b [spare_cell $block sg13g2_tielo ${prefix}_tie_b [expr {$x + $offset}] $y]
  spare_tie $block $tie_a L_LO $low_a
  spare_tie $block $tie_b L_LO $low_b
  set gates [list $tie_a $tie_b]
  foreach {master name pins net} [list \
      sg13g2_inv_2 inv A $low_a \
      sg13g2_buf_2 buf A $low_a \
      sg13g2_nand2_2 nand {A B} $low_a \
      sg13g2_nor2_2 nor {A B} $low_a \
      sg13g2_mux2_1 mux {A0 A1 S} $low_b] {
    set gate [spare_cell $block $master ${prefix}_$name [expr {$x + (2 + [llength $gates] - 2) * $offset}] $y]
    spare_tie $block $gate $pins $net
    lappend gates $gate
  }
  set flop [spare_cell $block sg13g2_dfrbpq_1 ${prefix}_flop [expr {$x + 7 * $offset}] $y]
  spare_tie $block $flop {D RESET_B} $low_b
  [$flop findITerm CLK] connect $spare_clock
  foreach gate $gates {
    $gate setDoNotTouch 1
  }
  incr group
}
puts "spares: [expr {$group * 6}] spare cells in $group groups"
