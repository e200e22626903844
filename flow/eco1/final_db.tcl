# Read the spliced design back into a database

foreach lef $::env(ECO1_LEFS) {
  read_lef $lef
}
read_def $::env(ECO1_FINAL_DEF)
check_antennas -report_file $::env(ECO1_OUT)/antenna.rpt
write_db $::env(ECO1_FINAL_ODB)
