# alcove-fpe memory BIST mode

source [file join [file dirname [info script]] alcove_fpe_func.sdc]

# BIST owns all seven macros: hold the collars' enable register on, which idles the
# functional macro pins and opens the BIST pins to the collars. Synthesis keeps one register
# for the seven equal collar enables.
set_case_analysis 1 [get_pins -hierarchical {*u_collar_*.bist_en*/Q}]
