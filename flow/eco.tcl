# Timing ECO on the routed design
#
# The flow repairs hold in one SDC, in which clk stops at the SCLK and ADC clock muxes, so the
# scan paths that shift mode clocks through those muxes reach detailed routing with small hold
# misses (up to 0.055 ns at the fast corner in run route-1). It also mends any SRAM pin that
# still breaks its slew or load limit on the routed wires at each corner's extraction, and
# reroutes only what it changed.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR_PROJECT)/corner_rc.tcl
set block [ord::get_db_block]

# Shift-mode constraints with the routed parasitics
read_sdc $::env(CONSTRAINTS_DIR)/alcove_fpe_shift.sdc
set_propagated_clock [all_clocks]

# Scale the routed capacitance to each corner's extraction, as sign-off reads it
set spef_file [open $::env(ECO_SPEF)]
set spef_text [read $spef_file]
close $spef_file
foreach {corner scale} $corner_rc_scales {
  set corner_spef $::env(RESULTS_DIR)/6_final_$corner.spef
  set spef_file [open $corner_spef w]
  puts -nonewline $spef_file [regsub {\*C_UNIT 1 PF} $spef_text "*C_UNIT $scale PF"]
  close $spef_file
  read_spef -corner $corner $corner_spef
}
unset spef_text

# Judge hold at the scan inputs and the synchronizers' first stages only
# A hold buffer on another data pin would cost setup in func mode, which this mode does not
# time at the functional period. A first stage's input is an asynchronous crossing in func mode,
# bounded only by a 10 ns maximum delay.
set functional_pins {}
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {![string match */SCD $name] && ![string match *sync*stage1_q*/D $name]} {
    lappend functional_pins $pin
  }
}
set_false_path -hold -to $functional_pins
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Record each net's pins, to find the nets that the repair changes
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]/[[[$term getInst] getMaster] getName]"
  }
  return [lsort $pins]
}
remove_fillers
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
set movable {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend movable $inst
    set master_before($inst) [$inst getMaster]
  }
}

# Keep the SRAM read data bare
# Each read data pin drives its capture register alone. Run eco-2 buffered three of them.
set read_data {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
      lappend read_data [$term getNet]
      [$term getNet] setDoNotTouch 1
    }
  }
}

# Buffer SRAM input pins and move capture registers by the routed wires
source $::env(FLOW_DIR_PROJECT)/eco_macro_pins.tcl

# Repair slew, capacitance and hold, then place only the new cells
# Repair sizes against placement estimates of the wires, since it cannot read the extracted
# ones. The first ECO round (run eco-1), sized against pin loads alone, left 0.89 ns of slew at
# an SRAM pin.
global_route -start_incremental

# Repair the clock slew on the routed wires first, so that the repairs below time the new tree
# (flow/eco_clock_slew.tcl gives the reasons). It runs after the incremental global route has
# started, so that the router sees its new nets: run clean-11 called it before, and 4 of its 9
# repeater nets got no route guide and stayed open.
source $::env(FLOW_DIR_PROJECT)/clock_tree.tcl
source $::env(FLOW_DIR_PROJECT)/clock_balance.tcl
source $::env(FLOW_DIR_PROJECT)/eco_clock_slew.tcl
::eco_clock_slew 0.140 0.105

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.1 -verbose

# Delay the data into each synchronizer's first stage
# With both corners loaded, the clock that shift mode passes through the SCLK mux arrives late
# at the fast corner, and repair missed 0.028 ns of hold that sign-off found at these pins (run
# eco-2). The delay costs nothing in func mode, where these inputs are asynchronous.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set delayed 0
foreach inst [$block getInsts] {
  if {![string match *sync*stage1_q* [$inst getName]] || [$inst findITerm D] eq "NULL"} {
    continue
  }
  set load [$inst findITerm D]
  set net [$load getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} {
    continue
  }
  set delay [odb::dbInst_create $block $delay_master "eco_sync_delay_$delayed"]
  set delayed_net [odb::dbNet_create $block "eco_sync_delay_net_$delayed"]
  $delay setLocation {*}[$inst getLocation]
  $delay setPlacementStatus PLACED
  $load disconnect
  $load connect $delayed_net
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delayed_net
  incr delayed
}
puts "eco: $delayed synchronizer inputs delayed"

# Delay the SPI hold flops' data into the register file
# In shift mode the SPI flops' clock passes the SCLK mux on a short tree and reaches them ahead
# of the register file's flops. Sign-off found 11 hold misses of up to 0.020 ns at write_data_q
# in the fast corner after the ECO (run clean-2), which the repair above cannot see with both
# corners loaded. In func mode these paths are the qualified SPI crossing, bounded only by a
# 10 ns maximum delay, so the delay costs nothing there.
proc is_flop {inst} {
  expr {[$inst findITerm CLK] ne "NULL"}
}
set spi_sources {u_core.u_spi_slave.wr_data u_core.u_spi_slave.wr_addr u_core.u_spi_slave.rd_addr}
set crossing_ends {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set source 0
  foreach prefix $spi_sources {
    if {[string first $prefix $name] == 0} {
      set source 1
    }
  }
  if {!$source || ![is_flop $inst] || [$inst findITerm Q] eq "NULL" || [[$inst findITerm Q] getNet] eq "NULL"} {
    continue
  }

  # take the D pins behind the Q net, up to three gates deep
  set nets [list [[$inst findITerm Q] getNet]]
  for {set level 0} {$level < 4 && [llength $nets] > 0} {incr level} {
    set next_nets {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {[$load isOutputSignal] || [string first u_core.u_spi_slave. [$cell getName]] == 0} {
          continue
        }
        if {[is_flop $cell]} {
          if {[[$load getMTerm] getName] eq "D" && [lsearch -exact $crossing_ends $load] < 0} {
            lappend crossing_ends $load
          }
        } else {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_nets [$output getNet]
            }
          }
        }
      }
    }
    set nets [lsort -unique $next_nets]
  }
}
# Use the longest delay cell here: with the 4sd1 cell these paths kept only 8 ps of hold at
# the fast corner in shift and capture (run capture-1), and a longer delay still costs nothing.
set spi_delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set spi_delayed 0
foreach load $crossing_ends {
  set inst [$load getInst]
  set net [$load getNet]
  set delay [odb::dbInst_create $block $spi_delay_master "eco_spi_delay_$spi_delayed"]
  set delayed_net [odb::dbNet_create $block "eco_spi_delay_net_$spi_delayed"]
  $delay setLocation {*}[$inst getLocation]
  $delay setPlacementStatus PLACED
  $load disconnect
  $load connect $delayed_net
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delayed_net
  incr spi_delayed
}
puts "eco: $spi_delayed register file inputs from the SPI hold flops delayed"

# Repair hold in capture mode
# Capture times what shift leaves out: scan_en in its window while clk is low, the tester's
# inputs from 2 ns, and the crossings, which are synchronous in test mode. Inside one domain its
# hold is that of func mode, so a small margin keeps repair off the functional paths.
# The scan_en tree is under case analysis in every other mode, so its slew and load are
# repaired here: one of its buffers drove 337 fF against 300 at the slow corner (run clean-7).
sta::clear_sta
read_sdc $::env(CONSTRAINTS_DIR)/alcove_fpe_capture.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
report_worst_slack -min
repair_timing -hold -hold_margin 0.02 -verbose
report_worst_slack -min

# Put the test points back on the macro pins' nets after the repairs
set ::test_point_buffer sg13g2_buf_4
set ::test_point_prefix eco_test_point
source $::env(FLOW_DIR_PROJECT)/test_point_taps.tcl

foreach net $read_data {
  $net setDoNotTouch 0
}
# Lock every cell that kept its place and size
# A cell that repair resized can overlap its neighbour, so it must stay free to move: two
# resized cells overlapped locked neighbours in the first rebuild of the wide-filler flow.
foreach inst $movable {
  if {[lsearch -exact $::eco_moved $inst] < 0 && [$inst getMaster] eq $master_before($inst)} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $movable {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute every net whose pins changed
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]
      && [lsearch -exact $::eco_unroute $net] < 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets to route"
global_route -end_incremental

# Reroute, repair antennas on the rerouted nets, and fill
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Repair antennas only while the check finds any
# repair_antennas reports success with nothing to repair, and the loop on its result rerouted
# twice more after a clean check (runs eco-3 and eco-4).
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas
filler_placement $::env(FILL_CELLS)
check_placement -verbose
source $::env(FLOW_DIR_PROJECT)/connect.tcl

write_db $::env(RESULTS_DIR)/6_1_fill.odb
