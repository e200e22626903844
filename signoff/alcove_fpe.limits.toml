kind = "block"
kit = "ihp-sg13g2"
# Ceiling on synthesized cells: twice the estimate of about 31,000
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 10

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 10

# The tester's 25 MHz clock shifts the chains and also clocks the capture cycle
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 40

[[timing.clock]]
name = "adc_dco"
modes = ["func", "bist"]
period_ns = 10

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 100

[[timing.clock]]
name = "res_clk"
modes = ["func", "bist"]
period_ns = 10

[[timing.port]]
name = "*"
load_ff = 8000

[[timing.port]]
name = ["adc_data*", "adc_frame"]
modes = ["func", "bist"]
input_ns = [1.0, 4.5]
against = "pin"

[[timing.port]]
name = "adc_data*"
modes = ["shift"]
input_ns = [2.0, 10.0]
against = "pin"

# In the capture cycle the tester drives every functional input afresh for each pattern
[[timing.port]]
name = ["adc_data*", "adc_frame", "spi_mosi", "sweep_trig"]
modes = ["capture"]
input_ns = [2.0, 10.0]
against = "pin"

[[timing.port]]
name = ["res_data*", "res_valid"]
modes = ["func", "bist"]
output_ns = [1.0, -1.0]
against = "pin"

[[timing.port]]
name = ["res_data*", "res_valid"]
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_pct = [40, 40]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_pct = [40, 40]
against = "pin"

[[goal]]
figure = "bench_result_latency_cycles"
max = 8000

[[goal]]
figure = "bench_bist_cycles"
max = 24000

[[goal]]
figure = "bench_results_per_sweep"
min = 72

# Outline fixed at RTL freeze: 52% core utilization in a 3,370 x 2,300 um die
[[goal]]
figure = "die_area_um2"
max = 7751000

# Revision 1.3: power on the whole sustained workload run, functional mode, typical corner.
# Release 1.2 takes 87.3 mW there; clock gating, the map builder gated from its start to map
# done and a clock buffer list sized for the slew limit give an estimate of 40 to 50 mW.
[power]
workload = "test=workload"
mode = "func"
corner = "typ_1p20V_25C"
from_ns = 0

[[goal]]
figure = "power_mw"
max = 50
