# =============================================================================
# run_finish.tcl : final database, netlist, DEF and parasitics
# =============================================================================

source $::env(FLOW_DIR)/lib/stage.tcl

# The port budgets follow the built tree, as in every stage after it.
set ::clock_tree_built 1
# The stage that the final database comes from: the fix stage where the
# level has one (Makefile, FIX_LEVELS), else the ECO stage.
open_stage $build_dir/$::env(FINISH_FROM).odb

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final
write_verilog -remove_cells $fill_cells $build_dir/6_final.v
write_def $build_dir/6_final.def

# The nominal extraction is written, and read back at each corner's scale.
extract_routed $build_dir/6_final.spef
set_propagated_clock [all_clocks]
report_clock_slack $build_dir/6_final_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  > $build_dir/6_final_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
  > $build_dir/6_final_hold_paths.txt
