# xcorr_engine: one correlation engine per separation (hardened partition)
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.226]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Outline 769.44 x 1,440.18 um, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 1108200
