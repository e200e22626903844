# alcove-fpe clock-domain crossings

# Input FIFO crossings
# The Gray pointers and the overflow flag enter two-flop synchronizers, and the storage is
# read only after its pointer has crossed. Each path is bounded to one period with no hold check.
set fifo_to_clk [get_pins -hierarchical {*u_cdc_fifo.g_sync*u_wr_ptr_sync.stage1_q*/D *u_cdc_fifo.u_overflow_sync.stage1_q*/D *u_cdc_fifo.rd_word*/D}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks adc_dco] -to $fifo_to_clk
set_false_path -hold -from [get_clocks adc_dco] -to $fifo_to_clk
set fifo_to_adc [get_pins -hierarchical {*u_cdc_fifo.g_sync*u_rd_ptr_sync.stage1_q*/D}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to $fifo_to_adc
set_false_path -hold -from [get_clocks clk] -to $fifo_to_adc

# SPI crossings
# The request toggles enter synchronizers, and the address and data hold flops are sampled
# only after their toggle has crossed. The read-hold register is stable for the whole dummy
# byte before the SCLK domain loads it. Each path is bounded with no hold check.
set spi_hold_flops [get_cells -hierarchical {*u_spi_slave.wr_toggle* *u_spi_slave.rd_toggle* *u_spi_slave.wr_addr* *u_spi_slave.wr_data* *u_spi_slave.rd_addr*}]
set_max_delay 10.0 -ignore_clock_latency -from $spi_hold_flops -to [get_clocks clk]
set_false_path -hold -from $spi_hold_flops -to [get_clocks clk]
set read_hold_flops [get_cells -hierarchical {*u_reg_file.rd_data*}]
set_max_delay 10.0 -ignore_clock_latency -from $read_hold_flops -to [get_clocks spi_sclk]
set_false_path -hold -from $read_hold_flops -to [get_clocks spi_sclk]

# Reset crossings
# Resets assert asynchronously in the domain they enter and are released there through a
# synchronizer. SCLK idles between frames, so the chip reset reaches the SPI flops released on
# clk instead: the frame enable may leave it at a frame's first edge, where either value is
# right, and the hold flops load only in a frame that it enabled, seven or more SCLK periods
# after the release. Each path is bounded with no hold check.
set reset_sources [get_cells -hierarchical {*u_clock_reset.u_chip_reset_sync.stage2_q* *u_reg_file.adc_reset*}]
set_max_delay 10.0 -ignore_clock_latency -from $reset_sources -to [get_clocks {adc_dco spi_sclk}]
set_false_path -hold -from $reset_sources -to [get_clocks {adc_dco spi_sclk}]
