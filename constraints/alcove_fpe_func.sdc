# alcove-fpe functional mode

set clk_period 10.0
source [file join [file dirname [info script]] alcove_fpe_core.sdc]
source [file join [file dirname [info script]] alcove_fpe_crossings.sdc]

# Functional mode: no test mode, no scan shift, so the ADC and SCLK roots come from their pads
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
