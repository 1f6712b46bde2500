# =============================================================================
# capture.sdc : xcorr_top scan capture mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period 20.0 [get_ports core_clk]
create_clock -name pix_clk  -period 20.0 [get_ports pix_clk]
set_clock_uncertainty -setup 0.600 [get_clocks {core_clk pix_clk}]

# The gate passes every second core_clk pulse, so its output rises on edges 1
# and 5 of core_clk and falls on edge 2.
create_generated_clock -name axil_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins u_clock_reset.u_axil_gate.u_cell/GCLK]
# Forwarded on s_axil_aclk; the AXI4-Lite budgets count from this pin.
create_generated_clock -name s_axil_aclk -source [get_pins u_clock_reset.u_axil_gate.u_cell/GCLK] \
  -divide_by 1 [get_ports s_axil_aclk]
set_clock_uncertainty -setup 1.200 [get_clocks {axil_clk s_axil_aclk}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# The shift clocks are tied low on the board outside shift mode.
set_case_analysis 0 [get_ports scan_clk_*]
# Capture holds test_mode high.
set_case_analysis 1 [get_ports test_mode]
# Capture selects the functional D inputs of every scan flop.
set_case_analysis 0 [get_ports scan_en]

source constraints/xcorr_top/margins.sdc

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

set core [at_mean_arrival core_clk]
set pix  [at_mean_arrival pix_clk]

# The resets bypass their synchronizers in test mode and are driven by the
# tester like data.
set core_inputs [get_ports -filter {direction == input} {m_axi_* m_axis_* scan_in* core_rst_n}]
set core_outputs [get_ports -filter {direction == output} {m_axi_* m_axis_* scan_out*}]

set_input_delay  {*}$core -max 8.0 $core_inputs
set_input_delay  {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 8.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

set_input_delay  -clock s_axil_aclk -max 8.0 [get_ports -filter {direction == input} s_axil_*]
set_input_delay  -clock s_axil_aclk -min 0.0 [get_ports -filter {direction == input} s_axil_*]
set_output_delay -clock s_axil_aclk -max 8.0 [get_ports -filter {direction == output && name != s_axil_aclk} s_axil_*]
set_output_delay -clock s_axil_aclk -min 0.0 [get_ports -filter {direction == output && name != s_axil_aclk} s_axil_*]

set_input_delay  {*}$pix -max 8.0 [get_ports {pix_in_* pix_rst_n}]
set_input_delay  {*}$pix -min 0.0 [get_ports {pix_in_* pix_rst_n}]
set_output_delay {*}$pix -max 8.0 [get_ports pix_out_*]
set_output_delay {*}$pix -min 0.0 [get_ports pix_out_*]
