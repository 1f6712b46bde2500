# =============================================================================
# shift.sdc : xcorr_engine scan shift mode
# =============================================================================

# Clock
# The engine's core_clk pin carries its own shift clock in this mode.
create_clock -name core_clk -period 20.0 [get_ports core_clk]

# Mode pins
# Shift holds scan_en and test_mode high; both change only while the clocks are stopped.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/xcorr_engine/interface.sdc
