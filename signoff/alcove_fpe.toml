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
