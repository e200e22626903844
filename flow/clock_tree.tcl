# Clock tree walk

namespace eval clock_tree {
  variable roots {clk u_pad_clk adc_dco u_pad_adc_dco spi_sclk u_pad_spi_sclk}
}

# Name the role of a cell on a clock net
proc ::clock_tree::kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match PAD* [$master getType]]} {
    return pad
  }
  switch -glob -- $name {
    sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { return buffer }
    sg13g2_slgcp_* - sg13g2_lgcp_* { return gate }
    sg13g2_mux2_* { return mux }
  }
  return sink
}

proc ::clock_tree::output {inst} {
  foreach term [$inst getITerms] {
    if {[$term getIoType] eq "OUTPUT" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
      if {[$term getNet] ne "NULL"} {
        return $term
      }
    }
  }
  return "NULL"
}

proc ::clock_tree::pin_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Sort a gate by its place in the design
proc ::clock_tree::gate_class {name} {
  if {[regexp {^u_core\.(g_lane\\?\[\d+\\?\]\.)?u_cg_[A-Za-z0-9_]+\.} $name]} {
    return unit
  }
  if {[string match *.u_cg_* $name]} {
    return bank
  }
  if {[string match *.u_macro_gate.* $name]} {
    return macro
  }
  if {[string match *.u_capture_gate.* $name]} {
    return capture
  }
  return other
}

# Walk every clock tree from its pad
# Fills ::clock_tree::cells (instance name -> clock kind depth gate) and ::clock_tree::sinks
# (pin name -> clock depth gate, gate being the nearest clock gate above the pin or "none").
proc ::clock_tree::walk {} {
  variable roots
  variable cells
  variable sinks
  array unset cells
  array unset sinks
  set block [ord::get_db_block]
  foreach {clock pad_name} $roots {
    set pad [$block findInst $pad_name]
    if {$pad eq "NULL"} {
      error "clock tree: no pad $pad_name for clock $clock"
    }
    set start [::clock_tree::output $pad]
    if {$start eq "NULL"} {
      error "clock tree: pad $pad_name drives no net"
    }
    set cells($pad_name) [list $clock pad 0 none]
    set queue [list [list [$start getNet] 0 none]]
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item net depth gate
      foreach term [$net getITerms] {
        if {[$term getIoType] ne "INPUT"} {
          continue
        }
        set inst [$term getInst]
        set name [$inst getName]
        set kind [::clock_tree::kind $inst]
        if {$kind eq "sink" || $kind eq "pad"} {
          set sinks([::clock_tree::pin_name $term]) [list $clock $depth $gate]
          continue
        }
        # A mux is reached from both of its clocks: keep the first walk through it
        set sinks([::clock_tree::pin_name $term]) [list $clock $depth $gate]
        if {[info exists cells($name)]} {
          continue
        }
        set below $gate
        if {$kind eq "gate"} {
          set below $name
        }
        set cells($name) [list $clock $kind [expr {$depth + 1}] $gate]
        set out [::clock_tree::output $inst]
        if {$out ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$depth + 1}] $below]
        }
      }
    }
  }
  return [array size sinks]
}

# Every pin of the walked trees: inputs and outputs of clock cells, and the sinks' pins
proc ::clock_tree::pins {} {
  variable cells
  variable sinks
  set block [ord::get_db_block]
  set names [array names sinks]
  foreach name [array names cells] {
    set out [::clock_tree::output [$block findInst $name]]
    if {$out ne "NULL"} {
      lappend names [::clock_tree::pin_name $out]
    }
  }
  return [lsort -unique $names]
}

# Register and macro clock pins only
proc ::clock_tree::clock_pins {} {
  variable sinks
  set block [ord::get_db_block]
  set pins {}
  foreach name [array names sinks] {
    set cell [$block findInst [file dirname $name]]
    if {$cell ne "NULL" && [::clock_tree::kind $cell] eq "sink"} {
      lappend pins $name
    }
  }
  return $pins
}

# Set the platform's wire estimates, scaled as sign-off extracts the corner
proc ::clock_tree::wire_rc {corner} {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*-capacitance\s+)(\S+)(.*)$} $line -> command head capacitance tail]} {
      {*}$command {*}$head [expr {$capacitance * $scale}] {*}$tail
    } elseif {[regexp {^\s*set_layer_rc} $line]} {
      {*}$line
    }
  }
  close $file
}
