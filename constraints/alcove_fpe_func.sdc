# alcove-fpe functional mode

set clk_period 10.0
source [file join [file dirname [info script]] alcove_fpe_core.sdc]
source [file join [file dirname [info script]] alcove_fpe_crossings.sdc]

# Clock slew
# Every clock pin is held to 150 ps. res_clk is left out, because its only pin is the pad's
# board side, which drives the 8 pF load in about 3 ns and is held to the pad's own tables.
# OpenSTA applies a -clock_path limit to ideal clocks only, so make clock-slew measures the
# propagated tree.
set_max_transition 0.15 -clock_path [get_clocks {clk adc_dco spi_sclk}]

# Functional mode: no test mode, no scan shift, so the ADC and SCLK roots come from their pads
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
