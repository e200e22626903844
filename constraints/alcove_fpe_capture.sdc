# alcove-fpe scan capture mode
#
# The capture cycle between two shifts: test mode on, scan_en low for one clk pulse. The shift
# mode already times the functional D pins with scan_en held at 1. This mode times what the
# tester does differently around the capture pulse: scan_en itself, in its window while clk is
# low, and every functional input in the tester's window.

# Clocks
# In test mode clk replaces the ADC and SCLK roots at their clock muxes, so clk is the only
# clock that reaches a register. The tester's 25 MHz clock shifts and captures.
set clk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
create_generated_clock -name res_clk -source [get_ports clk] -divide_by 1 [get_ports res_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Clock slew of 150 ps at every clock pin. res_clk is left out, because its only pin is the
# pad's board side with the 8 pF load.
set_max_transition 0.15 -clock_path [get_clocks clk]

# Capture mode: test mode on, scan_en timed as an input
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board drive and load
set_input_transition 0.5 [all_inputs]
set_load 8.0 [all_outputs]

# Scan enable
# The tester changes scan_en only while clk is low, 2 to 10 ns after a falling edge. It then
# settles before the next rising edge at every rising-edge flop and clock gate, and stays still
# through the falling edge before it, at which the 32 falling-edge SPI output flops shift or
# capture. Setup is checked at the next edge of each flop, hold at the falling edge it follows.
set_input_delay -clock clk -clock_fall -min 2.0 [get_ports scan_en]
set_input_delay -clock clk -clock_fall -max 10.0 [get_ports scan_en]

# ADC and trigger inputs, and SPI data in
# The tester drives every functional input afresh for each pattern, 2 to 10 ns after a rising
# edge, and the capture pulse samples them. adc_data[*] are also the scan inputs.
set tester_inputs [get_ports {adc_data[*] adc_frame spi_mosi sweep_trig}]
set_input_delay -clock clk -min 2.0 $tester_inputs
set_input_delay -clock clk -max 10.0 $tester_inputs

# Result outputs
# The scan outputs and res_valid, strobed in the last 10 ns before a rising edge.
set tester_outputs [get_ports {res_data[*] res_valid}]
set_output_delay -clock clk -min 0.0 $tester_outputs
set_output_delay -clock clk -max 10.0 $tester_outputs

# Static pins
# rst_n: the tester holds it high from before entry to test mode until it has left, and pulses
# it only with the clocks stopped, so it is bounded to one functional clk period without a hold
# check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# spi_cs_n: the tester lowers it after test_mode rises and raises it before test_mode falls,
# with the clocks stopped both times, so it is still through every shift and capture; the same
# bound.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports spi_cs_n]
set_false_path -hold -from [get_ports spi_cs_n]
# spi_miso: the output stage shifts on falling edges and is observed through chain 3, so the
# tester does not strobe the pin; the same bound.
set_max_delay 10.0 -ignore_clock_latency -to [get_ports spi_miso]
set_false_path -hold -to [get_ports spi_miso]
# irq: level output of a register that is in a chain, so the tester reads it at scan-out and
# does not strobe the pin; the same bound.
set_max_delay 10.0 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# Crossings
# None is excepted: in test mode every domain runs on clk, so the crossings that are
# asynchronous in operation are synchronous here and are timed for setup and hold.
