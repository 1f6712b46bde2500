# =============================================================================
# shift.sdc : xcorr_top scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The tester staggers the five shift clocks by 4 ns against the scan data
# flow, so each link between groups captures before it launches.
create_clock -name scan_clk_top     -period 20.0 -waveform {0.0 10.0}  [get_ports scan_clk_top]
create_clock -name scan_clk_engine4 -period 20.0 -waveform {4.0 14.0}  [get_ports scan_clk_engine4]
create_clock -name scan_clk_engine3 -period 20.0 -waveform {8.0 18.0}  [get_ports scan_clk_engine3]
create_clock -name scan_clk_engine2 -period 20.0 -waveform {12.0 22.0} [get_ports scan_clk_engine2]
create_clock -name scan_clk_engine1 -period 20.0 -waveform {16.0 26.0} [get_ports scan_clk_engine1]
set_clock_uncertainty -setup 0.600 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# The tester holds the functional clocks low while shifting.
set_case_analysis 0 [get_ports {core_clk pix_clk}]
# Shift holds scan_en and test_mode high.
set_case_analysis 1 [get_ports {scan_en test_mode}]
# The tester holds both resets released while shifting: test_mode bypasses
# the synchronizers, so a reset would clear the chains.
set_case_analysis 1 [get_ports {core_rst_n pix_rst_n}]

source constraints/xcorr_top/margins.sdc

# -----------------------------------------------------------------------------
# Ports, against the pins
# -----------------------------------------------------------------------------

# Scan data enters at u_engine1 and leaves from the top's own group.
set_input_delay  -clock scan_clk_engine1 -max 8.0 [get_ports scan_in*]
set_input_delay  -clock scan_clk_engine1 -min 0.0 [get_ports scan_in*]
set_output_delay -clock scan_clk_top     -max 8.0 [get_ports scan_out*]
set_output_delay -clock scan_clk_top     -min 0.0 [get_ports scan_out*]

# Every other pin meets a register of the top's group.
set inputs  [get_ports -filter {direction == input} {m_axi_* m_axis_* s_axil_* pix_in_*}]
set outputs [get_ports -filter {direction == output && name != s_axil_aclk} \
  {m_axi_* m_axis_* s_axil_* pix_out_*}]

set_input_delay  -clock scan_clk_top -max 8.0 $inputs
set_input_delay  -clock scan_clk_top -min 0.0 $inputs
set_output_delay -clock scan_clk_top -max 8.0 $outputs
set_output_delay -clock scan_clk_top -min 0.0 $outputs

# scan_en is held high, so no scan flop takes its D pin and every clock gate
# passes the clock whatever its GATE pin holds. The functional inputs reach
# those pins as asynchronous inputs: bounded by one shift period, with no
# hold relation. scripts/check_scan_select.py proves the structure on both
# netlists.
set scan_flops  [get_cells -filter {ref_name =~ sg13g2_sdf*}]
set clock_gates [get_cells -filter {ref_name =~ sg13g2_slgcp*}]
set data_pins   [concat [get_pins -of_objects $scan_flops -filter {lib_pin_name == D}] \
  [get_pins -of_objects $clock_gates -filter {lib_pin_name == GATE}]]
set_max_delay 20.0 -ignore_clock_latency -from $inputs -to $data_pins
# The same paths have no hold relation while scan_en is high.
set_false_path -hold -from $inputs -to $data_pins
