# =============================================================================
# xcorr_top.toml : sign-off configuration of the top level
# =============================================================================

include = "signoff/xcorr_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/xcorr_top/1_synth.v"
odb   = "build/xcorr_top/6_final.odb"
gds   = "build/xcorr_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/xcorr_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xcorr_top/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/xcorr_top/capture.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
