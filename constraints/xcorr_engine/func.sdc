# =============================================================================
# func.sdc : xcorr_engine functional mode
# =============================================================================

# Clock
create_clock -name core_clk -period 7.518 [get_ports core_clk]

# Mode pins
# Functional mode holds scan_en and test_mode low; both change only while the clocks are stopped.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/xcorr_engine/interface.sdc
