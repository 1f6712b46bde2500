# =============================================================================
# func.sdc : xcorr_top functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 7.518 [get_ports core_clk]
create_clock -name pix_clk  -period 8.0   [get_ports pix_clk]
set_clock_uncertainty -setup 0.226 [get_clocks core_clk]
set_clock_uncertainty -setup 0.240 [get_clocks pix_clk]

# The gate passes every second core_clk pulse, so its output rises on edges 1
# and 5 of core_clk and falls on edge 2.
create_generated_clock -name axil_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins u_clock_reset.u_axil_gate.u_cell/GCLK]
# Forwarded on s_axil_aclk; the AXI4-Lite budgets count from this pin.
create_generated_clock -name s_axil_aclk -source [get_pins u_clock_reset.u_axil_gate.u_cell/GCLK] \
  -divide_by 1 [get_ports s_axil_aclk]
set_clock_uncertainty -setup 0.452 [get_clocks {axil_clk s_axil_aclk}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# The shift clocks are tied low on the board outside shift mode.
set_case_analysis 0 [get_ports scan_clk_*]
# Functional mode holds scan_en and test_mode low.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/xcorr_top/margins.sdc

# -----------------------------------------------------------------------------
# AXI4 read master and AXI4-Stream, core_clk
# -----------------------------------------------------------------------------

set core [at_mean_arrival core_clk]

set_input_delay  {*}$core -max 3.0 [get_ports -filter {direction == input} m_axi_*]
set_input_delay  {*}$core -min 0.0 [get_ports -filter {direction == input} m_axi_*]
set_output_delay {*}$core -max 3.0 [get_ports -filter {direction == output} m_axi_*]
set_output_delay {*}$core -min 0.0 [get_ports -filter {direction == output} m_axi_*]

set_input_delay  {*}$core -max 2.6 [get_ports m_axis_tready]
set_input_delay  {*}$core -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 2.6 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core -min 0.0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

# -----------------------------------------------------------------------------
# AXI4-Lite, against the forwarded clock
# -----------------------------------------------------------------------------

set_input_delay  -clock s_axil_aclk -max 6.75 [get_ports -filter {direction == input} s_axil_*]
set_input_delay  -clock s_axil_aclk -min 0.0  [get_ports -filter {direction == input} s_axil_*]
set_output_delay -clock s_axil_aclk -max 6.75 [get_ports -filter {direction == output && name != s_axil_aclk} s_axil_*]
set_output_delay -clock s_axil_aclk -min 0.0  [get_ports -filter {direction == output && name != s_axil_aclk} s_axil_*]

# -----------------------------------------------------------------------------
# Pass-through, pix_clk
# -----------------------------------------------------------------------------

set pix [at_mean_arrival pix_clk]

set_input_delay  {*}$pix -max 3.6 [get_ports {pix_in_data* pix_in_valid}]
set_input_delay  {*}$pix -min 0.0 [get_ports {pix_in_data* pix_in_valid}]
set_output_delay {*}$pix -max 3.6 [get_ports {pix_out_data* pix_out_valid}]
set_output_delay {*}$pix -min 0.0 [get_ports {pix_out_data* pix_out_valid}]

# -----------------------------------------------------------------------------
# Scan input
# -----------------------------------------------------------------------------

# The board holds the chains' inputs steady in functional mode, but the kit's
# Liberty times the SI pins whatever scan_en is.
set_input_delay  {*}$core -max 1.0 [get_ports scan_in*]
set_input_delay  {*}$core -min 0.0 [get_ports scan_in*]
# scan_en is held low, so every scan flop takes D and no register captures
# scan_in; the chain entries carry the hold delay that shift mode needs.
# scripts/check_scan_select.py proves the structure on both netlists.
set_false_path -setup -from [get_ports scan_in*]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# Both resets are asynchronous and reach only their synchronizers here, whose
# release is bounded by one period of their clock.
set_max_delay 7.518 -ignore_clock_latency -from [get_ports core_rst_n]
# No hold relation exists to an asynchronous reset.
set_false_path -hold -from [get_ports core_rst_n]
# The pass-through reset is bounded by one pix_clk period.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports pix_rst_n]
# No hold relation exists to an asynchronous reset.
set_false_path -hold -from [get_ports pix_rst_n]

# Each engine releases its reset through a synchronizer of its own. With
# test_mode held low an engine's core_rst_n pin reaches nothing but that
# synchronizer's clears (scripts/check_scan_select.py), while the engine's
# timing view, written with test_mode free, times the pin through the bypass
# to every register: -0.348 ns in sign-off run 4, where flat timing through
# the engine's netlist found every path met. The release into the
# synchronizer is bounded by one period.
set engine_resets [get_pins u_engine*/core_rst_n]
set_max_delay 7.518 -ignore_clock_latency -to $engine_resets
# No hold relation exists to an asynchronous reset.
set_false_path -hold -to $engine_resets
