# Clock leaf downsized

# Swap the first register-tree leaf buffer, by name, to the smallest buffer
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_core_clk_regs [$inst getName]]} {
    lappend leaves [$inst getName]
  }
}
if {![llength $leaves]} {
  error "clock slew case: no leaf buffer of core_clk_regs in $::env(CASE_IN)"
}
set leaf [$block findInst [lindex [lsort -dictionary $leaves] 0]]
set before [[$leaf getMaster] getName]
$leaf swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
set loads [expr {[llength [[[$leaf findITerm X] getNet] getITerms]] - 1}]
puts "clock slew case: [$leaf getName] from $before to sg13g2_buf_1, $loads loads"
write_db $::env(CASE_OUT)
set file [open $::env(CASE_OUT).leaf w]
puts $file [$leaf getName]
close $file
