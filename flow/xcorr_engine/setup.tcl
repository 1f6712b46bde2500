# =============================================================================
# setup.tcl : xcorr_engine flow settings
# =============================================================================

# Design
set design                xcorr_engine
set macro_lefs            [sram_lefs]
set macro_libs            {}
set flow_sdc              {constraints/xcorr_engine/flow.sdc}
set scan_sdc              {}
# The test modes' constraints, as sign-off reads them (modes.tcl)
set test_mode_sdc         [dict create \
  shift   {constraints/xcorr_engine/shift.sdc} \
  capture {constraints/xcorr_engine/capture.sdc}]

# Floorplan
set core_utilization      0.52
set core_width            760.0
set core_margin_x         4.80
set core_margin_y         3.78
set macro_halo            10.0
set macro_orientations    {R0 MX}
set corridor_blockage     hard

# Power grid
set strap_width           2.20
set strap_pitch           37.80
set sram_strap_width      1.80
set sram_strap_pitch      9.00
set metal5_strap_width    1.80
set metal5_strap_rows     10
set metal5_clearance      1.00

# Pins
set pin_layers_vertical   Metal4
set pin_layers_horizontal Metal3
set pin_distance          2.0

# Placement
set place_density         0.62
set setup_margin          0.10
set place_timing_driven   0
set remove_rebuffers      0

# Spare cells
# A cluster of twenty gates and two flops stands within 150 um of every
# register, centred on the registers of each tile.
set spare_pitch           210.0
set spare_reach           150.0
set spare_half            {18.0 12.0}
set spare_macro_margin    $macro_halo
set spare_clock_margin    20.0
set spare_clock_cells     {}

# Clock tree and repair
# Sign-off's extraction at slow and fast RC left 0.08 ns of setup and hold
# below the flow's nominal figures on the first routed engine.
set hold_margin           0.12
# Hold in the test modes is repaired by delay cells alone (modes.tcl).
set test_mode_hold_margin 0.05
set route_setup_margin    0.15

# Routing
set min_signal_layer      Metal2
set max_signal_layer      Metal5
# Input ports get diodes of their own (diodes.tcl), since the top's wires
# join them.
set guard_input_ports     1

# Scan
# Chain i runs from port scan_in[i] to port scan_out[i].
proc scan_ends {} {
  set block [ord::get_db_block]
  set heads {}
  set tails {}
  foreach name [lsort -dictionary [port_names {^scan_in}]] {
    regexp {\[(\d+)\]} $name -> chain
    lappend heads [[$block findBTerm $name] getNet]
    lappend tails [list [$block findBTerm "scan_out\[$chain\]"]]
  }
  return [list $heads $tails]
}
