# =============================================================================
# setup.tcl : xcorr_top flow settings
# =============================================================================

# Design
set design                xcorr_top
set engine_dir            build/xcorr_engine/abstract
set macro_lefs            [concat [sram_lefs] [list $engine_dir/xcorr_engine.lef]]
set macro_libs            [dict create \
  slow [list $engine_dir/xcorr_engine_slow.lib] \
  fast [list $engine_dir/xcorr_engine_fast.lib] \
  typ  [list $engine_dir/xcorr_engine_typ.lib]]
set flow_sdc              {constraints/xcorr_top/flow.sdc}
set scan_sdc              {constraints/xcorr_top/scan_links.sdc}
# The test modes' constraints, as sign-off reads them (modes.tcl)
set test_mode_sdc         [dict create \
  shift   {constraints/xcorr_top/shift.sdc constraints/xcorr_top/scan_links.sdc} \
  capture {constraints/xcorr_top/capture.sdc constraints/xcorr_top/scan_links.sdc}]
# In shift mode scan_clk_top enters the group OR gates at their second
# input. The AXI4-Lite registers then miss the clock gate's delay that the
# tree stage balanced them with in functional mode, and the pass-through
# branch was balanced at the placement estimate: on the build of commit
# 8d88719 they stood 0.32 and 0.23 ns before the core registers at the slow
# corner, for a shift group skew of 0.662 ns against 0.6 ns. Clock buffers in
# front of those second inputs, which only shift mode uses, even the branches
# (modes.tcl).
set shift_branches        [dict create port scan_clk_top \
  reference u_clock_reset.u_top_core_or.u_cell \
  gates {u_clock_reset.u_top_pix_or.u_cell u_clock_reset.u_top_axil_or.u_cell}]

# Floorplan
set aspect_ratio          1.5
set band_utilization      0.52
set corridor_height       60.0
set channel_width         40.32
set core_margin_x         20.16
set core_margin_y         22.68
set band_gap              20.0
set macro_halo            10.0
set macro_orientations    {R0 MX}

# Power grid
set rail_strap_width      2.20
set rail_strap_pitch      75.60
set mesh_width            14.00
set mesh_pitch            60.00
set trunk_width           14.00
set trunk_spacing         4.00
# The mesh's straps are wider than 5 um and run side by side for more than
# 50 um, so the kit's rule TM2.bR asks 5.0 um between them.
set mesh_spacing          5.00
set tap_width             10.00

# Pins
set pin_layers_vertical   Metal4
set pin_layers_horizontal {Metal3 Metal5}
set pin_distance          1.0

# Placement
set place_density         0.62
set setup_margin          0.10
# The band is 3.2 mm wide, so the second placement, after the chains are
# stitched, weighs the nets of failing paths.
set place_timing_driven   1
set remove_rebuffers      1

# Spare cells
# A cluster of twenty gates and two flops stands within 150 um of every
# register, centred on the registers of each tile.
set spare_pitch           210.0
set spare_reach           150.0
set spare_half            {18.0 16.0}
set spare_macro_margin    $macro_halo
set spare_clock_margin    20.0
set spare_clock_cells     {u_clock_reset.*}

# Clock tree and repair
# The flow's corners carry sign-off's capacitance scaling (kit.tcl), which
# the hold margin of 0.12 ns covered while the flow read the nominal values;
# 0.08 ns is left for the flat link's differences (4 to 6 ps) and the ECO's
# unrouted nets. On the top's first route, whose nets run up to 3 mm, a path
# that the flow put at +0.013 ns read -0.649 ns at sign-off, so setup repair
# after routing keeps more.
set hold_margin           0.08
# Hold in the test modes is repaired by delay cells alone (modes.tcl), to a
# smaller margin: at the tree stage of the build of commit 8d88719, 536 chain
# links stood within 0.08 ns in shift mode at the fast corner.
set test_mode_hold_margin 0.05
set route_setup_margin    0.25
# The fix stage (run_fix.tcl) repairs on the wires that the level keeps, so
# its margins cover only the nets that it routes again.
set fix_setup_margin      0.10
set fix_hold_margin       0.05

# Routing
set min_signal_layer      Metal2
set max_signal_layer      TopMetal1
# Input ports get no diodes of their own (diodes.tcl): the integration
# joins them.
set guard_input_ports     0

# Scan
# The top's own segment of chain i is stitched between u_engine4's scan_out[i]
# and the test_mode gate that drives port scan_out[i].
proc scan_ends {} {
  set block [ord::get_db_block]
  set engine [$block findInst u_engine4]
  set heads {}
  set tails {}
  foreach iterm [$engine getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^scan_out\[(\d+)\]$} $name -> chain]} continue
    set net [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    dict set ends $chain [list $net $loads]
  }
  foreach chain [lsort -integer [dict keys $ends]] {
    lappend heads [lindex [dict get $ends $chain] 0]
    lappend tails [lindex [dict get $ends $chain] 1]
  }
  return [list $heads $tails]
}
