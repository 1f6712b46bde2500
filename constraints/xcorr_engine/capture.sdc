# =============================================================================
# capture.sdc : xcorr_engine scan capture mode
# =============================================================================

# Clock
create_clock -name core_clk -period 20.0 [get_ports core_clk]

# Mode pins
# Capture holds test_mode high and scan_en low; both change only while the clocks are stopped.
set_case_analysis 1 [get_ports test_mode]
# Capture selects the functional D inputs of every scan flop.
set_case_analysis 0 [get_ports scan_en]

source constraints/xcorr_engine/interface.sdc
