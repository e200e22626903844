include = "signoff/alcove_fpe.limits.toml"
design = "design.json"
patience = 4

# The routed design after the timing ECO, and its sealed and filled GDS
[vars]
synth = "build/flow/results/ihp-sg13g2/alcove_fpe/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/alcove_fpe/eco/6_final.odb"
gds = "build/flow/handoff/alcove_fpe.gds"

[files]
synth = "$synth"
odb = "$odb"
gds = "$gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/alcove_fpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alcove_fpe_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/alcove_fpe_bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/alcove_fpe_capture.sdc"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The tester changes scan_en only while clk is low, 2 to 10 ns after a falling edge
[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [2.0, 10.0]

# The board load is above the output pads' own capacitance limit but inside their delay tables
[[timing.macro_pin]]
name = ["u_pad_res_data_*/pad", "u_pad_res_valid/pad", "u_pad_res_clk/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "8 pF board load on every output pad, above the pad's 2.1 pF Liberty limit and inside its delay tables"

# One fault at a time in each of the seven macros, found by BIST and read in BIST_RESULT
[[extra_bench]]
top = "bist_fault_tb"
files = ["tb/bist_fault_site.sv", "tb/bist_fault_tb.sv"]
plusargs = ["+test=bist_fault +fault=stuck +seed=1", "+test=bist_fault +fault=alias +seed=2", "+test=bist_fault +fault=bridge +seed=3"]

# Two BIST runs with a stuck cell moved between them, reading BIST_RESULT while each runs
[[extra_bench]]
top = "bist_rerun_tb"
files = ["tb/bist_fault_site.sv", "tb/bist_rerun_tb.sv"]
plusargs = ["+test=bist_rerun +seed=1"]

# Scan is stitched after placement: compare the functional mode only
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan replacement and chain stitching are added by the flow after synthesis"

# Clock domain crossings, as the specification's section on clocks and crossings describes them
[[crossing]]
scheme = "synchroniser"
from = ["sweep_trig"]
reason = "outside pin, two flops in adc_dco"

# In test mode every domain's reset follows rst_n past its synchronizer, and spi_cs_n still
# resets the SPI frame flops, which then run on clk
[[crossing]]
scheme = "other"
from = ["rst_n", "spi_cs_n"]
modes = ["capture"]
reason = "test mode: the tester holds rst_n high and spi_cs_n low through every shift and capture and changes them only with the clocks stopped"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_reg_file.adc_reset_req"]
modes = ["func", "bist"]
reason = "chip reset pin and the ADC-side reset request, each released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cdc_fifo.wr_gray_q", "u_core.u_cdc_fifo.wr_bin_q[5]", "u_core.u_cdc_fifo.rd_gray_q", "u_core.u_cdc_fifo.rd_bin_q[5]", "u_core.u_cdc_fifo.overflow_q"]
reason = "input FIFO Gray pointers (synthesis shares each pointer's top bit with its binary count, on either side) and the overflow flag, held until the next sweep's first word is written, each bit through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.wr_toggle", "u_core.u_spi_slave.rd_toggle"]
reason = "SPI write and read request toggles, two flops in clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cdc_fifo.mem_q"]
to = ["u_core.u_cdc_fifo.rd_word"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.wr_data", "u_core.u_spi_slave.wr_addr", "u_core.u_spi_slave.rd_addr"]
reason = "SPI hold flops, taken by the register file on the synchronized request toggle's change"

[[crossing]]
scheme = "other"
from = ["u_core.u_reg_file.rd_data"]
to = ["u_core.u_spi_slave.miso_shift_q"]
reason = "read-hold register, loaded within four clk cycles of the read request and taken by spi_sclk 800 ns later at the falling edge that starts the data phase; SCLK stops between frames, so the frame protocol qualifies it"

[[crossing]]
scheme = "other"
from = ["u_core.u_clock_reset.u_chip_reset_sync.stage2_q"]
to = ["u_core.u_spi_slave.wr_data", "u_core.u_spi_slave.wr_addr", "u_core.u_spi_slave.rd_addr", "u_core.u_spi_slave.wr_toggle", "u_core.u_spi_slave.rd_toggle"]
reason = "chip reset of the SPI hold flops, released on clk; they load only in a frame that the frame enable took at its first SCLK edge, so the release comes seven or more SCLK periods before any edge at which they load, and at every other edge they hold their reset value"

[[crossing]]
scheme = "other"
from = ["u_core.u_clock_reset.u_chip_reset_sync.stage2_q"]
to = ["u_core.u_spi_slave.frame_enable_q"]
reason = "chip reset of the SPI frame enable, released on clk; the enable loads only at a frame's first SCLK edge, where a release in the same window leaves the frame either taken or ignored whole, both right for a frame that starts as the reset ends, and it is first read seven SCLK periods later"

# Runs beyond the main bench's twelve, with adc_dco far off frequency or two triggers one frame apart
[[extra_bench]]
top = "alcove_fpe_tb"
files = ["tb/alcove_fpe_tb.sv"]
plusargs = ["+test=ppm_overrun", "+test=ppm_underrun", "+test=ppm_burst", "+test=ppm_overrun_sustained", "+test=trig_double"]

# Gaussian fits whose delta is limited, which take the centroid
[[extra_bench]]
top = "repair_fit_tb"
files = ["tests/repair/fit_tb.sv"]
plusargs = ["+case=repair_fit"]

# Triggers inside frames that the FIFO's drop rule removes, and a sweep dropped by an overrun
# after it lost FIFO words
[[extra_bench]]
top = "repair_sweep_tb"
files = ["tests/repair/sweep_tb.sv"]
plusargs = ["+test=drop_marker", "+test=drop_flags"]

# SPI frames that overlap a chip reset, and frames that begin as it ends
[[extra_bench]]
top = "repair_spi_tb"
files = ["tests/repair/spi_tb.sv"]
plusargs = ["+test=reset_write", "+test=reset_read", "+test=reset_data", "+test=after_reset"]
