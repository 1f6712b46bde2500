# =============================================================================
# eco.tcl : xcorr_engine repair on the global route's parasitics
# =============================================================================

# Slew, capacitance and fanout first, then setup, hold, and hold in the test
# modes (modes.tcl); only new and resized cells move. Every corner carries
# sign-off's capacitance scaling (kit.tcl), so the margins cover only what
# the router's detours add.
repair_design -slew_margin 10 -cap_margin 10
upsize_clock_drivers 0.200

# Early registers
# On the build of commit 12ed3b8 the result registers behind u_result_gate
# clocked at 1.917 ns at sign-off's slow corner, 0.18 ns before the tree
# stage's estimate, and the search write data 0.27 ns after it (behind the
# far-sink buffers above): a spread of 0.639 ns against the flat limit of
# 0.6 ns. Early registers get chains on the routed parasitics, ahead of the
# repairs, which then time against the evened tree.
source $::env(FLOW_DIR)/lib/clocks.tcl
balance_early_registers [all_registers -clock_pins] 0.48 sg13g2_buf_2 early_balance $build_dir/5_eco_early.txt
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_test_modes $test_mode_hold_margin $route_setup_margin [expr {[array exists ::before] ? 3 : 2}]
detailed_placement
global_connect
