# =============================================================================
# run_floorplan.tcl : netlist to floorplan with scan flops and grid
# =============================================================================

source $::env(FLOW_DIR)/lib/stage.tcl

# Netlist
read_views $macro_lefs $macro_libs
read_verilog $build_dir/1_synth.v
link_design $design
set_kit_rc
read_constraints $flow_sdc

# Ties and ABC buffers
# Each tie gets its own cell before the buffers go, since one tie may drive
# several buffers.
repair_tie_fanout -separation 2.0 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 2.0 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
remove_buffers

# Scan flops
# scan_replace stops on this kit once a power grid exists, so the flops are
# swapped ahead of the floorplan.
scan_replace

# Outline, macros, pins and grid
source $level_dir/floorplan.tcl

# Checks
check_macros $macro_orientations
check_supplies 0

save_stage 2_floorplan
report_utilization $build_dir/2_floorplan_utilization.txt
