include = "signoff/alcove_fpe.limits.toml"
design = "design.json"
patience = 4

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

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# The board load is above the output pads' own capacitance limit but inside their delay tables
[[timing.macro_pin]]
name = ["u_pad_res_data_*/pad", "u_pad_res_valid/pad", "u_pad_res_clk/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "8 pF board load on every output pad, above the pad's 2.1 pF Liberty limit and inside its delay tables"

# Scan is stitched after placement: compare the functional mode only
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan replacement and chain stitching are added by the flow after synthesis"
