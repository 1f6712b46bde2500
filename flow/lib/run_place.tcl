# =============================================================================
# run_place.tcl : global placement, electrical repair, legal placement
# =============================================================================

source $::env(FLOW_DIR)/lib/stage.tcl

open_stage $build_dir/2_floorplan.odb 0
set_signal_layers $min_signal_layer $max_signal_layer

# Global placement
# Timing-driven placement stays off, as scan insertion on this kit requires.
global_placement -skip_io -density $place_density

# Scan chains, ordered by the first placement
source $::env(FLOW_DIR)/lib/scan.tcl
lassign [scan_ends] heads tails
set chains [stitch_scan_chains $heads $tails [[ord::get_db_block] findNet scan_en]]
write_scan_report $build_dir/3_place_scan.txt $chains
read_constraints $scan_sdc

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance $pin_distance

# Spare cells
# The clusters are fixed on legal sites ahead of the second placement, which
# then places the logic round them. Set after it on the build of commit
# 95878b9, their legalization pushed the top's request logic aside, and the
# route stage read -0.489 ns where the build without spares read -0.318.
source $::env(FLOW_DIR)/lib/spares.tcl
set spare_keepouts [spare_keepouts $spare_macro_margin $spare_clock_margin $spare_clock_cells]
set spare_centres  [spare_centres [spare_registers] $spare_pitch $spare_reach $spare_half $spare_keepouts]
insert_spares $spare_centres $spare_keepouts
global_connect
protect_spares

# Diodes beside the SRAMs' inputs (diodes.tcl)
source $::env(FLOW_DIR)/lib/diodes.tcl
fix_pin_diodes 1 0
global_connect

set placement_modes {-routability_driven}
if {$place_timing_driven} {
  lappend placement_modes -timing_driven
}
global_placement -density $place_density {*}$placement_modes

# Registers that the second placement took out of reach get clusters of their own.
set spare_registers [spare_registers]
set spare_extra     [spare_extra_centres $spare_registers $spare_centres $spare_reach $spare_half $spare_keepouts]
insert_spares $spare_extra $spare_keepouts
lappend spare_centres {*}$spare_extra
global_connect
protect_spares
puts "spares: [llength $spare_centres] clusters, [llength $spare_extra] after the second placement"

# Electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin

# Setup repair can string rebuffer chains on side paths (40 in a row at the
# top); where the level asks, take them out and repair by sizing alone.
set rebuffers [lmap inst [get_cells -quiet rebuffer*] {get_name $inst}]
if {$remove_rebuffers && [llength $rebuffers]} {
  remove_buffers {*}$rebuffers
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -skip_buffering
}

# Diodes beside the input ports, on the nets that the port buffers left them
fix_pin_diodes 0 $guard_input_ports
global_connect

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_spares $spare_registers $spare_centres $spare_reach $spare_keepouts $build_dir/3_place_spares.txt
fix_spares

# Supplies of the repair buffers
global_connect

# Checks
check_macros $macro_orientations
check_supplies 1
check_constrained

save_stage 3_place

# Reports
estimate_parasitics -placement
report_clock_slack    $build_dir/3_place_timing.txt
report_utilization    $build_dir/3_place_utilization.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  > $build_dir/3_place_paths.txt
save_picture          $build_dir/3_place.png
