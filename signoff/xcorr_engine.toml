# =============================================================================
# xcorr_engine.toml : sign-off configuration of the correlation engine
# =============================================================================

include = "signoff/xcorr_engine.limits.toml"
design  = "designs/xcorr_engine.json"
patience = 2

[files]
synth = "build/xcorr_engine/1_synth.v"
odb   = "build/xcorr_engine/6_final.odb"
gds   = "build/xcorr_engine/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/xcorr_engine/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xcorr_engine/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/xcorr_engine/capture.sdc"]

# Port budgets
# Every engine input and output is registered at its pin, so the top gets
# 60% of the period for its wire across the channel and its register slice.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = ["*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The top's result queue, which the bench around this engine instantiates
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
