# =============================================================================
# run_route.tcl : global route, repair on its parasitics, fill, detailed route
# =============================================================================

source $::env(FLOW_DIR)/lib/stage.tcl
set stage 5_route
source $::env(FLOW_DIR)/lib/antenna.tcl
source $::env(FLOW_DIR)/lib/diodes.tcl

open_stage $build_dir/4_cts.odb
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints [concat $flow_sdc $scan_sdc]
set_signal_layers $min_signal_layer $max_signal_layer

# Diodes at the edges of hardened blocks (diodes.tcl), ahead of global
# routing, so that each is a pin of its net's tree
guard_pin_diodes $guard_input_ports
detailed_placement
global_connect
check_placement -verbose
report_pin_diodes $build_dir/5_route_pin_diodes.txt
estimate_parasitics -placement

# Global route
# Metal2 carries most pin access, so it keeps the least of its capacity.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-$max_signal_layer 0.15
global_route -congestion_report_file $build_dir/5_route_congestion.rpt
estimate_parasitics -global_routing
report_clock_slack $build_dir/5_route_global_timing.txt

# Repair on the global route's parasitics, with the router following each
# moved or added cell
global_route -start_incremental
source $level_dir/eco.tcl
if {[guard_pin_diodes $guard_input_ports]} {
  detailed_placement
  global_connect
}
global_route -end_incremental -congestion_report_file $build_dir/5_route_congestion_eco.rpt

# Antennas: diodes on the nets that break the ratio, then the same update
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# Fill before detailed routing: plain fill cells only, since the kit's decap
# cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Detailed route
detailed_route -output_drc $build_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas left on the detailed wires: two rounds at the ratio margin of the
# first repair, then wider ones. On the top, one net behind a hold buffer
# kept a Metal2 ratio of 341 against 200 through three rounds at 30%.
repair_antenna_rounds 5_route {30 30 45 60 75}
check_supplies 1
save_stage 5_route

# Reports, on extracted parasitics at each corner's scale
extract_routed $build_dir/5_route_report.spef
report_clock_slack $build_dir/5_route_timing.txt
report_utilization $build_dir/5_route_utilization.txt
save_picture       $build_dir/5_route.png
