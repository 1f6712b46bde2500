# =============================================================================
# run_abstract.tcl : engine LEF and one corner's timing view
# =============================================================================

source $::env(FLOW_DIR)/lib/stage.tcl

set view     $::env(VIEW)
set view_dir $build_dir/abstract

# Physical view
if {$view eq "lef"} {
  read_views $macro_lefs $macro_libs {slow}
  read_db $::env(SOURCE_DB)
  # Every layer that the engine uses is blocked whole. With its shapes alone
  # the top's router threaded 27 nets through gaps in the engine, one of
  # which shorted, and sign-off checks the engine as a black box.
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

# Timing view, one corner to a session
# With several corners loaded every view would get the slow clock-to-output.
read_views $macro_lefs $macro_libs [list $view]
read_db $::env(SOURCE_DB)
set_kit_rc
set routed [expr {[routed_nets] > 0}]
set ::clock_tree_built $routed

# The constraints are read without their driving cells, which the model would
# otherwise count into every arc from the clock pin.
rename ::set_driving_cell ::flow_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints $flow_sdc
rename ::set_driving_cell {}
rename ::flow_set_driving_cell ::set_driving_cell

# A routed database is extracted and timed with its tree; a placed one, used
# while the engine is not yet routed, gets the placement estimate.
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_routed $view_dir/${design}_$view.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib
