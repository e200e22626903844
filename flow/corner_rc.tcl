# Wire estimates per corner

# Scale the platform's wire capacitance as sign-off extracts each corner
# Sign-off reads the slow corner with 12% more capacitance than the nominal extraction and the
# fast corner with 12% less, with the same resistance. The platform's estimates are nominal, so
# repair at the slow corner passed SRAM input slews that sign-off then failed (run eco-3).
set corner_rc_scales {slow 1.12 fast 0.88}
set corner_rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set corner_rc_lines [split [read $corner_rc_file] "\n"]
close $corner_rc_file

foreach {corner scale} $corner_rc_scales {
  foreach line $corner_rc_lines {
    if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*-capacitance\s+)(\S+)(.*)$} $line -> command head capacitance tail]} {
      set scaled [expr {$capacitance * $scale}]
      {*}$command {*}$head $scaled {*}$tail -corner $corner
    }
  }
}
puts "corner rc: wire capacitance scaled by $corner_rc_scales"
