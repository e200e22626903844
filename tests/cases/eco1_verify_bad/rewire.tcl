# Patched database with one bit taken out of the segment counter's all-ones term

read_db $::env(CASE_IN)
set block [ord::get_db_block]

# Move the first tree input on bit 3 over to bit 2
set bit3 [$block findNet {u_core.u_reg_file.segment_drop_count_q\[3\]}]
set bit2 [$block findNet {u_core.u_reg_file.segment_drop_count_q\[2\]}]
foreach iterm [$bit3 getITerms] {
  set inst [$iterm getInst]
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $bit2
    puts "rewire: [$inst getName]/[[$iterm getMTerm] getName] moved from bit 3 to bit 2"
    break
  }
}
write_db $::env(CASE_OUT)
