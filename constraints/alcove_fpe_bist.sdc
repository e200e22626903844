# alcove-fpe memory BIST mode

source [file join [file dirname [info script]] alcove_fpe_func.sdc]

# Clock slew as in the functional mode, res_clk left out for its board load
set_max_transition 0.15 -clock_path [get_clocks {clk adc_dco spi_sclk}]

# BIST owns all seven macros: hold the collars' enable register on, which idles the
# functional macro pins and opens the BIST pins to the collars. Synthesis keeps one register
# for the seven equal collar enables.
set_case_analysis 1 [get_pins -hierarchical {*u_collar_*.bist_en*/Q}]
