# =============================================================================
# run_fix.tcl : last setup and hold misses, mended on the routed database
# =============================================================================
#
# The top's ECO stage routes every net again after its repairs (eco.tcl), so
# those repairs were judged on the route stage's wires, not on the ones that
# the level keeps. On the build of commit 2d48e89 sign-off then read setup
# -0.450 ns in func at the slow corner, u_tile_fetch.u_request.credit[19] to
# credit[26] through an sg13g2_nand4_1 that drove 77 fF at a 1.40 ns
# transition, and fast-corner hold +0.004 ns; the flow's extraction of the
# same database read the same -0.45 ns. This stage reads the ECO stage's
# extraction, sizes and buffers the paths that still miss with a margin,
# repairs hold, and routes again only the nets whose cells were added,
# moved or resized, so that its repairs are judged on the wires it keeps.

source $::env(FLOW_DIR)/lib/stage.tcl
set stage 5_fix
source $::env(FLOW_DIR)/lib/antenna.tcl
source $::env(FLOW_DIR)/lib/eco_buffers.tcl

open_stage $build_dir/5_eco.odb
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints [concat $flow_sdc $scan_sdc]
set_signal_layers $min_signal_layer $max_signal_layer
read_corner_spef $build_dir/5_eco.spef $build_dir/parasitics
# The test modes' sessions read the same extraction (modes.tcl).
set mode_spef $build_dir/5_eco.spef
report_clock_slack $build_dir/5_fix_before_timing.txt

# Cells as routed
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# The ECO stage's load and transition limits (run_eco.tcl)
set_max_capacitance 0.250 [current_design]
set_max_transition 1.0 [current_design]

# Setup, by sizing and new buffers: no buffer is taken out, since the hold
# buffers of the ECO stage stand on these paths' side branches, and no gate
# is cloned.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $fix_setup_margin -skip_buffer_removal -skip_gate_cloning
size_new_buffers

# Hold, functional modes, then the test modes in sessions of their own
set unrepaired [lmap inst [$block getInsts] {$inst getName}]
repair_timing -hold -hold_margin $fix_hold_margin
move_hold_delay_to_branches $unrepaired $fix_hold_margin
repair_test_modes $test_mode_hold_margin $fix_setup_margin 1

detailed_placement
global_connect

# Nets whose pins were added, moved or resized lose their wires.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "run_fix: $changed cells added, moved or resized, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build_dir/5_fix_congestion.rpt

filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $build_dir/5_fix_drc.rpt -droute_end_iter 64 -verbose 1
repair_antenna_rounds 5_fix {30 45 60 75 80}
if {[catch {check_supplies 1; save_stage 5_fix} message]} {
  puts $::errorInfo
  error $message
}
