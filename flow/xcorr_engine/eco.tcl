# =============================================================================
# eco.tcl : xcorr_engine repair on the global route's parasitics
# =============================================================================

# Slew, capacitance and fanout first, then setup, hold, and hold in the test
# modes (modes.tcl); only new and resized cells move. Every corner carries
# sign-off's capacitance scaling (kit.tcl), so the margins cover only what
# the router's detours add.
repair_design -slew_margin 10 -cap_margin 10
upsize_clock_drivers 0.200
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_test_modes $test_mode_hold_margin $route_setup_margin [expr {[array exists ::before] ? 3 : 2}]
detailed_placement
global_connect
