# =============================================================================
# run_cts.tcl : clock tree, then timing repair against the built tree
# =============================================================================

source $::env(FLOW_DIR)/lib/stage.tcl
set stage 4_cts

open_stage $build_dir/3_place.odb
set_signal_layers $min_signal_layer $max_signal_layer
estimate_parasitics -placement

# Tree
# The tree builder places its buffers as if wires crossed the SRAMs; nets
# that must wire round them are buffered again.
source $level_dir/clock.tcl
repair_clock_nets
set_propagated_clock [all_clocks]

# Port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints [concat $flow_sdc $scan_sdc]
estimate_parasitics -placement

# Repair: slew and fanout, setup, hold, then hold in the test modes
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_test_modes $test_mode_hold_margin 0.0 2
detailed_placement
global_connect
check_placement -verbose

check_supplies 1
check_constrained
save_stage 4_cts

estimate_parasitics -placement
report_clock_slack $build_dir/4_cts_timing.txt
report_clock_skew > $build_dir/4_cts_skew.txt
