# =============================================================================
# run_route.tcl : global and detailed routing with the scripted fixes
# =============================================================================

source $::env(FLOW_DIR)/lib/stage.tcl

open_stage $build_dir/4_cts.odb
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_signal_layers $min_signal_layer $max_signal_layer

# Global route
# Metal2 carries most pin access, so it keeps the least of its capacity.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$max_signal_layer 0.15
global_route -congestion_report_file $build_dir/5_route_congestion.rpt
estimate_parasitics -global_routing
repair_antennas -iterations 5 -ratio_margin 30

# Fixes on the routed layout
source $level_dir/eco.tcl

# Detailed route
detailed_route -output_drc $build_dir/5_route_drc.rpt -droute_end_iter 64
check_supplies 1
save_stage 5_route
