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
source $::env(FLOW_DIR)/lib/diodes.tcl
# The shared route_changes runs this stage's antenna rounds, which size up
# the gates that the router's rounds leave (diodes.tcl).
rename repair_antenna_rounds router_antenna_rounds
rename repair_antenna_rounds_sized repair_antenna_rounds
# The level's own steps (flow/LEVEL/fix.tcl)
source $level_dir/fix.tcl

source $::env(FLOW_DIR)/lib/upsize.tcl

open_routed_stage 5_eco 5_fix

# Cells as routed
set block [ord::get_db_block]
record_cells

remove_fillers
global_route -start_incremental

# The ECO stage's load and transition limits (run_eco.tcl)
set_max_capacitance 0.250 [current_design]
set_max_transition 1.0 [current_design]

# Setup, by sizing and new buffers: no buffer is taken out, since the hold
# buffers of the ECO stage stand on these paths' side branches, and no gate
# is cloned.
# Setup is not timed here from scan_en and test_mode. Sign-off holds both
# pins by case analysis in every mode (func, shift and capture), so no
# sign-off check reads a path from them, and the scan-select check proves
# that scan_en reaches only scan-enable pins. In the flow's view their
# paths into the engines' static pins missed by up to 0.55 ns on the build
# of 2d48e89 (the engine's timing view asks 3.42 ns of setup at scan_en), and
# they made up most of the 275 endpoints under the margin: repair_timing,
# which starts from the worst endpoint, spent its passes on them. Hold from
# both pins stays timed.
set static_ports {scan_en test_mode}
set_false_path -setup -from [get_ports $static_ports]
repair_design -slew_margin 10 -cap_margin 10
upsize_path_drivers $fix_setup_margin 0.30 $static_ports
repair_timing -setup -setup_margin $fix_setup_margin -skip_buffer_removal -skip_gate_cloning
size_new_buffers

# The level's shift clock balance (fix.tcl)
balance_shift_core_branch

# Hold, functional modes, then the level's delay at the endpoints that flat
# timing's port reference asks for (fix.tcl), then the test modes in
# sessions of their own
set unrepaired [lmap inst [$block getInsts] {$inst getName}]
repair_timing -hold -hold_margin $fix_hold_margin
move_hold_delay_to_branches $unrepaired $fix_hold_margin
delay_flat_port_endpoints $fix_hold_margin $fix_setup_margin
repair_test_modes $test_mode_hold_margin $fix_setup_margin 1
guard_new_buffers 100.0 5.0
guard_pin_diodes $guard_input_ports

detailed_placement
global_connect

# Nets whose pins were added, moved or resized are routed again, then fill,
# detailed route and antenna rounds (eco_buffers.tcl).
route_changes 5_fix
