# alcove-fpe scan shift mode

# Clocks
# In test mode clk replaces the ADC and SCLK roots at their clock muxes, so clk is the only
# clock that reaches a register.
set clk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
create_generated_clock -name res_clk -source [get_ports clk] -divide_by 1 [get_ports res_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Clock slew of 150 ps at every clock pin. res_clk is left out, because its only pin is the
# pad's board side with the 8 pF load.
set_max_transition 0.15 -clock_path [get_clocks clk]

# Shift mode: test mode with the scan enable held on
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board drive and load
set_input_transition 0.5 [all_inputs]
set_load 8.0 [all_outputs]

# Scan inputs on the ADC data pads
set scan_inputs [get_ports {adc_data[*]}]
set_input_delay -clock clk -min 2.0 $scan_inputs
set_input_delay -clock clk -max 10.0 $scan_inputs

# Scan outputs on the result pads
set scan_outputs [get_ports {res_data[*] res_valid}]
set_output_delay -clock clk -min 0.0 $scan_outputs
set_output_delay -clock clk -max 10.0 $scan_outputs

# Static pins
# The tester holds the functional inputs still while it shifts and ignores SPI and irq, so
# each gets a bounded delay of one functional clk period and no hold check.
set static_inputs [get_ports {adc_frame rst_n sweep_trig spi_cs_n spi_mosi}]
set_max_delay 10.0 -ignore_clock_latency -from $static_inputs
set_false_path -hold -from $static_inputs
set static_outputs [get_ports {spi_miso irq}]
set_max_delay 10.0 -ignore_clock_latency -to $static_outputs
set_false_path -hold -to $static_outputs
