# xcorr_top: tile fetch, fit, result queue, registers, pass-through
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.226]

[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = ["axil_clk*", "s_axil_aclk"]
modes = ["func"]
period_ns = 15.036
uncertainty_ns = [0.05, 0.452]

[[timing.clock]]
name = ["axil_clk*", "s_axil_aclk"]
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = ["pix_in_*"]
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["pix_out_*"]
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 6.75]
output_ns = [0.0, 6.75]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "lane_cycles_per_window"
value = "bench_cycles_per_window * bench_lanes"
max = 272000

# Outline 3,243.36 x 2,162.16 um, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 7013000
