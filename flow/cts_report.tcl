# Clock tree report

set corner $::env(CTS_REPORT_CORNER)
set odb $::env(CTS_REPORT_ODB)
if {![file exists $odb]} {
  error "cts report: no database $odb"
}
if {$corner ni {slow typ fast}} {
  error "cts report: corner $corner is none of slow, typ and fast"
}
source $::env(FLOW_DIR_PROJECT)/clock_tree.tcl

# Load one corner only, so that generated clocks keep their own corner's latency
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $odb
::clock_tree::wire_rc $corner
read_sdc $::env(CONSTRAINTS_DIR)/alcove_fpe_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts report: $odb, corner $corner, func constraints, placement parasitics"

set block [ord::get_db_block]
set sink_count [::clock_tree::walk]
if {$sink_count == 0} {
  error "cts report: no clock tree pins found"
}

proc late {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc stats {values} {
  if {![llength $values]} {
    return [list 0 - - -]
  }
  set sum 0.0
  foreach v $values {
    set sum [expr {$sum + $v}]
  }
  set n [llength $values]
  return [list $n [tcl::mathfunc::min {*}$values] [expr {$sum / $n}] [tcl::mathfunc::max {*}$values]]
}

proc stat_line {label values} {
  lassign [stats $values] n low mean high
  if {$n == 0} {
    return [format "  %-34s %6d" $label 0]
  }
  return [format "  %-34s %6d  %7.3f %7.3f %7.3f" $label $n $low $mean $high]
}

# Sort the register and macro clock pins by clock and by the gate above them
# The spare flops are left out: they have no timing path, and the tree edits hang them on the
# nearest tree buffer, trunk or leaf
set register_pins {}
set macro_pins {}
set spare_pins 0
foreach name [::clock_tree::clock_pins] {
  set inst [$block findInst [file dirname $name]]
  if {[string match spare_*_flop [$inst getName]]} {
    incr spare_pins
  } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macro_pins $name
  } else {
    lappend register_pins $name
  }
}
puts "cts report: [llength $register_pins] register and [llength $macro_pins] macro clock pins, $spare_pins spare flops left out"

# Levels: clock cells from the pad to each sink
puts "\nlevels (clock cells between pad and register or macro clock pin)"
array set levels {}
foreach name [concat $register_pins $macro_pins] {
  lassign $::clock_tree::sinks($name) clock depth gate
  set clocks [get_property [get_pins $name] clocks]
  set clock [expr {[llength $clocks] ? [get_full_name [lindex $clocks 0]] : "none"}]
  incr levels($clock,$depth)
}
foreach key [lsort -dictionary [array names levels]] {
  lassign [split $key ,] clock depth
  puts [format "  %-10s %3d levels %6d sinks" $clock $depth $levels($key)]
}

# Buffers by cell
puts "\nclock cells by master"
array set masters {}
foreach name [array names ::clock_tree::cells] {
  lassign $::clock_tree::cells($name) clock kind depth gate
  if {$kind eq "pad"} {
    continue
  }
  incr masters([[[$block findInst $name] getMaster] getName])
}
set total 0
foreach master [lsort -dictionary [array names masters]] {
  puts [format "  %-24s %6d" $master $masters($master)]
  incr total $masters($master)
}
puts [format "  %-24s %6d" total $total]

# Insertion delay below each clock gate
puts "\ninsertion below each clock gate (ns, late rise)"
puts [format "  %-52s %-8s %5s %7s %7s %7s %7s" gate class sinks gate_clk sink_min sink_max below]
array set under {}
foreach name [concat $register_pins $macro_pins] {
  lassign $::clock_tree::sinks($name) clock depth gate
  lappend under($gate) [late $name]
}
set gate_counts {unit 0 bank 0 macro 0 capture 0 other 0}
foreach name [lsort -dictionary [array names ::clock_tree::cells]] {
  lassign $::clock_tree::cells($name) clock kind depth gate
  if {$kind ne "gate"} {
    continue
  }
  set class [::clock_tree::gate_class $name]
  dict incr gate_counts $class
  set gate_clk [late $name/CLK]
  if {![info exists under($name)]} {
    puts [format "  %-52s %-8s %5d" $name $class 0]
    continue
  }
  lassign [stats $under($name)] n low mean high
  puts [format "  %-52s %-8s %5d %7.3f %7.3f %7.3f %7.3f" $name $class $n $gate_clk $low $high [expr {$high - $gate_clk}]]
}
puts "  gates found: [join [lmap {k v} $gate_counts {list $k $v}] {, }]"

# Arrival of gated and ungated clk sinks
puts "\nclk arrival at register clock pins (ns, late rise: count, min, mean, max)"
array set groups {}
foreach name $register_pins {
  set clocks [lmap c [get_property [get_pins $name] clocks] {get_full_name $c}]
  if {"clk" ni $clocks} {
    continue
  }
  lassign $::clock_tree::sinks($name) clock depth gate
  set class [expr {$gate eq "none" ? "ungated" : [::clock_tree::gate_class $gate]}]
  lappend groups($class) [late $name]
  lappend groups(all) [late $name]
}
foreach class {ungated unit bank capture other all} {
  if {[info exists groups($class)]} {
    puts [stat_line $class $groups($class)]
  }
}
if {![info exists groups(ungated)]} {
  error "cts report: no ungated clk register found"
}
lassign [stats $groups(ungated)] n low ungated_mean high
foreach class {unit bank capture} {
  if {[info exists groups($class)]} {
    lassign [stats $groups($class)] n class_low class_mean class_high
    puts [format "  %s against ungated: mean %+.3f ns, span %.3f ns" $class \
      [expr {$class_mean - $ungated_mean}] [expr {max($class_high, $high) - min($class_low, $low)}]]
  }
}
lassign [stats $groups(all)] n low mean high
puts [format "  skew over every clk register: %.3f ns" [expr {$high - $low}]]

# Macros against their flops
puts "\nmacro clock pins against the ungated clk registers (mean [format %.3f $ungated_mean] ns)"
foreach name [lsort -dictionary $macro_pins] {
  set arrival [late $name]
  puts [format "  %-44s %7.3f  early by %6.3f" $name $arrival [expr {$ungated_mean - $arrival}]]
}

# Result window
puts "\nresult window (res_data, res_valid against res_clk)"
set result_ports [get_ports {res_data[*] res_valid}]
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -to $result_ports -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "cts report: no $check path to the result pads"
  }
  set worst [lindex $paths 0]
  puts [format "  %-5s worst slack %7.3f ns at %s" $check [get_property $worst slack] \
    [get_full_name [get_property $worst endpoint]]]
}

# ADC capture hold (design review G3)
puts "\nhold of u_core.u_adc_capture.data_q"
set capture_d [get_pins -quiet {u_core.u_adc_capture.data_q*/D}]
if {![llength $capture_d]} {
  error "cts report: no u_core.u_adc_capture.data_q register"
}
set paths [find_timing_paths -path_delay min -to $capture_d -group_path_count 1]
puts [format "  worst hold slack %7.3f ns at %s (%s corner)" [get_property [lindex $paths 0] slack] \
  [get_full_name [get_property [lindex $paths 0] endpoint]] $corner]

# Clock-pin slew
puts "\nworst slew on the clock tree (ns)"
set slews {}
foreach name [::clock_tree::pins] {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    lappend slews [list $name [get_property $pin slew_max]]
  }
}
# every pin over the 150 ps limit, or the ten worst when none is
set slews [lsort -real -decreasing -index 1 $slews]
set over [llength [lmap item $slews {expr {[lindex $item 1] > 0.15 ? 1 : [continue]}}]]
puts "  [llength $slews] clock tree pins, $over over 0.150 ns (placement parasitics)"
foreach item [lrange $slews 0 [expr {max($over, 10) - 1}]] {
  puts [format "  %-60s %6.3f" {*}$item]
}
set sink_slews [lmap name [concat $register_pins $macro_pins] {list $name [get_property [get_pins $name] slew_max]}]
foreach item [lrange [lsort -real -decreasing -index 1 $sink_slews] 0 2] {
  puts [format "  register or macro clock pin %-32s %6.3f" {*}$item]
}

# Clock network power at the typical corner
if {$corner eq "typ"} {
  puts "\npower at the typical corner, default activity"
  report_power
}
puts "\ncts report: done"
