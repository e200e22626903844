# alcove-fpe functional timing

# Clocks
if {![info exists clk_period]} {
  set clk_period 10.0
}
set adc_period 10.0
set sclk_period 100.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name adc_dco -period $adc_period [get_ports adc_dco]
create_clock -name spi_sclk -period $sclk_period [get_ports spi_sclk]

# The forwarded clock is generated on its own pad, so its data count from that pin
create_generated_clock -name res_clk -source [get_ports clk] -divide_by 1 [get_ports res_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board drive and load
set_input_transition 0.5 [all_inputs]
set_load 8.0 [all_outputs]

# ADC interface
set adc_inputs [get_ports {adc_data[*] adc_frame}]
set_input_delay -clock adc_dco -min 1.0 $adc_inputs
set_input_delay -clock adc_dco -max 4.5 $adc_inputs

# Result interface
set res_outputs [get_ports {res_data[*] res_valid}]
set_output_delay -clock res_clk -min 1.0 $res_outputs
set_output_delay -clock res_clk -max -1.0 $res_outputs

# Compare each result bit with the res_clk edge launched by the same clk edge, so that the
# window is +-1.0 ns around the forwarded edge at the pads. The specification's clock structure
# section shows why this is the interface's window and not a relaxation.
set_multicycle_path -setup 0 -from [get_clocks clk] -to $res_outputs
set_multicycle_path -hold -1 -from [get_clocks clk] -to $res_outputs

# SPI interface
# In mode 0 the host changes MOSI on the falling edge, so its delay counts from that edge.
set sclk_budget [expr {0.4 * $sclk_period}]
set_input_delay -clock spi_sclk -clock_fall -min $sclk_budget [get_ports spi_mosi]
set_input_delay -clock spi_sclk -clock_fall -max $sclk_budget [get_ports spi_mosi]
set_input_delay -clock spi_sclk -min $sclk_budget [get_ports spi_cs_n]
set_input_delay -clock spi_sclk -max $sclk_budget [get_ports spi_cs_n]
set_output_delay -clock spi_sclk -min $sclk_budget [get_ports spi_miso]
set_output_delay -clock spi_sclk -max $sclk_budget [get_ports spi_miso]

# Asynchronous inputs and interrupt
# Reset and trigger are synchronized inside and irq is read by the host at any time, so each
# gets a bounded delay of one clk period and no hold check.
set async_inputs [get_ports {rst_n sweep_trig}]
set_max_delay 10.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
set_max_delay 10.0 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]
