# =============================================================================
# floorplan.tcl : xcorr_top outline, band, engine row, pins and grid
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set engines {}
foreach index {1 2 3 4} {
  lappend engines [$block findInst u_engine$index]
}
set engine_master [[lindex $engines 0] getMaster]
set engine_width  [expr {[$engine_master getWidth] / double($dbu)}]
set engine_height [expr {[$engine_master getHeight] / double($dbu)}]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The band along the north edge holds the top's cells and SRAMs at the band
# utilization, plus the pass-through corridor. With the die 1.5 times as wide
# as tall, H = c + A / (u * 1.5 * H), where c is the height below the band's
# cells and A the area to hold.
set row_height 3.78
lassign [netlist_area] cell_area macro_area
set top_area   [expr {$cell_area + $macro_area - 4 * $engine_width * $engine_height}]
set fixed      [expr {2 * $core_margin_y + $engine_height + $band_gap + $corridor_height}]
set die_height [expr {($fixed + sqrt($fixed * $fixed + 4 * $top_area / ($band_utilization * $aspect_ratio))) / 2}]
set row_width  [expr {4 * $engine_width + 3 * $channel_width}]
if {$aspect_ratio * $die_height < $row_width + 2 * $core_margin_x} {
  set die_height [expr {($row_width + 2 * $core_margin_x) / $aspect_ratio}]
}
set die_height [expr {ceil(($die_height - 2 * $core_margin_y) / $row_height) * $row_height + 2 * $core_margin_y}]
set die_width  [expr {ceil($aspect_ratio * $die_height / 0.48) * 0.48}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
set_kit_routing $min_signal_layer $max_signal_layer

set core_top    [expr {$die_height - $core_margin_y}]
set centre      [expr {$die_width / 2}]
set band_bottom [expr {$core_margin_y + $engine_height + $band_gap}]

# -----------------------------------------------------------------------------
# Engines
# -----------------------------------------------------------------------------

# West to east u_engine1 to u_engine4, all R0, on the core's south edge, so
# that every engine's north pins face the band.
# The channel is a whole number of sites, so all three come out equal.
set row_left [expr {round(($centre - $row_width / 2) / 0.48) * 0.48}]
foreach engine $engines index {0 1 2 3} {
  set x [expr {$row_left + $index * ($engine_width + $channel_width)}]
  place_macro -macro_name [$engine getName] -location [list $x $core_margin_y] -orientation R0
  $engine setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Band
# -----------------------------------------------------------------------------

# Both SRAMs sit on the north edge with their pins facing the band's logic:
# the predictor west of the centre beside the sequencer and fit, the result
# queue east of it toward the stream pins.
set predictor [find_macro {u_predictor\.}]
set queue     [find_macro {u_result_queue\.}]
set sram_top  [expr {$core_top - [[$predictor getMaster] getHeight] / double($dbu)}]
place_sram $predictor [expr {$centre - 100.0 - [[$predictor getMaster] getWidth] / double($dbu)}] $sram_top R0
place_sram $queue     [expr {$centre + 100.0}] $sram_top R0
$predictor setPlacementStatus FIRM
$queue setPlacementStatus FIRM

# Keep-outs: the channels stay plain, since the halo covers them whole.
cut_rows -halo_width_x [expr {$channel_width / 2}] -halo_width_y $macro_halo -row_min_width 10.0

# Pass-through corridor
# A strip across the band's middle is kept to 30% cells, so that the 257 wires
# on Metal3 and Metal5 keep their tracks and only the stages and repeaters
# stand in it.
set corridor_bottom [expr {($band_bottom + $sram_top - $corridor_height) / 2}]
set corridor_top    [expr {$corridor_bottom + $corridor_height}]
set corridor [odb::dbBlockage_create $block \
  [expr {round($core_margin_x * $dbu)}] [expr {round($corridor_bottom * $dbu)}] \
  [expr {round(($die_width - $core_margin_x) * $dbu)}] [expr {round($corridor_top * $dbu)}]]
$corridor setMaxDensity 30.0

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set north_pins [port_names {^(m_axi_|m_axis_|s_axil_|core_clk$|core_rst_n$)}]
set west_pins  [port_names {^(pix_in_|pix_clk$|pix_rst_n$)}]
set east_pins  [port_names {^pix_out_}]
set south_pins [port_names {^(scan_|test_mode$)}]

# The pass-through enters and leaves at the corridor's height.
set side_region [list [expr {$corridor_bottom - $corridor_height}] [expr {$corridor_top + $corridor_height}]]
set_io_pin_constraint -pin_names $north_pins -region top:*
set_io_pin_constraint -pin_names $west_pins  -region left:[join $side_region -]
set_io_pin_constraint -pin_names $east_pins  -region right:[join $side_region -]

# South pins stand at the channels' mouths, since the engines are blocked on
# every layer they use: chain inputs in the first channel, test controls in
# the second, chain outputs in the third.
set channel_pins [list \
  [port_names {^(scan_in\[|scan_clk_engine1$)}] \
  [port_names {^(scan_en$|test_mode$|scan_clk_engine2$|scan_clk_engine3$)}] \
  [port_names {^(scan_out\[|scan_clk_engine4$|scan_clk_top$)}]]
if {[lsort [concat {*}$channel_pins]] ne [lsort $south_pins]} {
  error "floorplan: the channel groups do not hold the south pins"
}
foreach pins $channel_pins channel {1 2 3} {
  set east [expr {$row_left + $channel * ($engine_width + $channel_width)}]
  set west [expr {$east - $channel_width}]
  set_io_pin_constraint -pin_names $pins -region bottom:[expr {$west + 2.0}]-[expr {$east - 2.0}]
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance $pin_distance

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows, channel trunks and straps on TopMetal1, and the TopMetal2 mesh,
# whose first and last pairs lie along the north and south edges
set core_height [expr {$die_height - 2 * $core_margin_y}]
set pair_height [expr {2 * $mesh_width + $mesh_spacing}]
set mesh_pairs  [expr {int(($core_height - $pair_height) / $mesh_pitch)}]
set mesh_step   [expr {floor(($core_height - $pair_height - 2.0) / $mesh_pairs * 100.0) / 100.0}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Channel trunks from edge to edge, a VDD and a VSS one in each channel. They
# are laid ahead of the band's straps, which pdngen then drops where they
# would crowd a trunk: laid after them, with both nets in one stripe, the
# three channels got one trunk each, VSS only one in all, and VSS dropped
# twice as much as VDD. A stripe's offset gives its centre line.
set trunk_half [expr {($trunk_width + $trunk_spacing) / 2}]
foreach channel {1 2 3} {
  set middle [expr {$row_left + $channel * ($engine_width + $channel_width) - $channel_width / 2 - $core_margin_x}]
  add_pdn_stripe -grid core -layer TopMetal1 -nets VDD -width $trunk_width -pitch $die_width \
    -offset [expr {$middle - $trunk_half}] -number_of_straps 1
  add_pdn_stripe -grid core -layer TopMetal1 -nets VSS -width $trunk_width -pitch $die_width \
    -offset [expr {$middle + $trunk_half}] -number_of_straps 1
}

add_pdn_stripe -grid core -layer TopMetal1 -width $rail_strap_width -pitch $rail_strap_pitch -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_step -offset 1.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.80 -pitch 9.00 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Engines: their TopMetal1 supply pins meet the mesh
define_pdn_grid -name engine -macro -cells xcorr_engine -grid_over_boundary
add_pdn_connect -grid engine -layers {TopMetal1 TopMetal2}

pdngen

# Each channel must hold both trunks the whole height.
foreach net_name {VDD VSS} {
  set found 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {abs([$box getDX] - round($trunk_width * $dbu)) > 1} continue
      if {[$box yMin] > round(($core_margin_y + 30.0) * $dbu) || [$box yMax] < round(($die_height - $core_margin_y - 30.0) * $dbu)} continue
      incr found
    }
  }
  if {$found != 3} {
    error "floorplan: $found full-height $net_name trunks, not 3"
  }
}

# Supply taps
# Six per rail, on the mesh pairs along the north and south edges at the
# quarter points of the die.
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set lowest {}
  set highest {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {$lowest eq "" || [$box yMin] < [$lowest yMin]} {
        set lowest $box
      }
      if {$highest eq "" || [$box yMax] > [$highest yMax]} {
        set highest $box
      }
    }
  }
  foreach edge [list $lowest $highest] {
    foreach quarter {0.25 0.5 0.75} {
      set x [expr {round($quarter * $die_width * $dbu)}]
      set half [expr {round($tap_width * $dbu / 2)}]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$edge getTechLayer] [expr {$x - $half}] [$edge yMin] [expr {$x + $half}] [$edge yMax]
      $pin setPlacementStatus FIRM
    }
  }
}
