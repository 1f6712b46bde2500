# =============================================================================
# floorplan.tcl : xcorr_engine outline, SRAM stack, pins and grid
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Width: the 596.48 um search SRAM with a logic strip of about 50 um on each
# side. Height: cells (scan flops included) and SRAMs at the starting
# utilization.
set row_height  3.78
set core_width  [expr {floor($core_width / 0.48) * 0.48}]
lassign [netlist_area] cell_area macro_area
set core_height [expr {ceil(($cell_area + $macro_area) / $core_utilization / $core_width / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
                   [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
set_kit_routing $min_signal_layer $max_signal_layer

# -----------------------------------------------------------------------------
# SRAM stack
# -----------------------------------------------------------------------------

set plane    [find_macro {u_plane\.}]
set search_a [find_macro {g_bank\\?\[0\\?\]\.u_search\.}]
set search_b [find_macro {g_bank\\?\[1\\?\]\.u_search\.}]
set base     [find_macro {u_base\.}]

set core_bottom $core_margin_y
set core_top    [expr {$core_margin_y + $core_height}]
set centre      [expr {$core_margin_x + $core_width / 2}]
set sram_height [expr {[[$plane getMaster] getHeight] / double($dbu)}]

proc sram_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
}

# Heights of the logic bands, north to south
# Signals stop at Metal5, and an SRAM blocks Metal1 to Metal4, so no wire
# crosses an SRAM from north to south. The two search SRAMs therefore stand
# back to back with their pins facing outward: search A's toward the band
# above it, search B's toward the row shifters below it. No logic is walled
# in between them, and the search reads and writes that pass the pair go
# through the side corridors.
# The band above the plane holds control, tile write and the peak finder,
# about a quarter of the free height. The pocket between the plane and search
# A holds search A's registers and opens to the band beside the narrower
# plane.
set pocket_height 60.0
set free_height   [expr {$core_height - 4 * $sram_height - 2 * $macro_halo - $pocket_height}]
set band_height   [expr {0.25 * $free_height}]

set plane_y    [expr {$core_top - $band_height - $sram_height}]
set search_a_y [expr {$plane_y - $pocket_height - $sram_height}]
set search_b_y [expr {$search_a_y - 2 * $macro_halo - $sram_height}]

# Pins of the plane and of search A face north, those of search B south, and
# the base SRAM sits on the south edge with its pins facing the lanes.
place_sram $plane    [expr {$centre - [sram_width $plane] / 2}]    $plane_y    MX
place_sram $search_a [expr {$centre - [sram_width $search_a] / 2}] $search_a_y MX
place_sram $search_b [expr {$centre - [sram_width $search_b] / 2}] $search_b_y R0
place_sram $base     [expr {$centre - [sram_width $base] / 2}]     $core_bottom MX

foreach inst [list $plane $search_a $search_b $base] {
  $inst setPlacementStatus FIRM
}

# Keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10.0

# Side corridors
# Every net between the band above the search SRAMs and the lanes below them
# passes beside the pair. Their side strips, from search B's foot to search
# A's head, are kept free of cells for those wires.
set corridor_bottom [expr {$search_b_y - $macro_halo}]
set corridor_top    [expr {$search_a_y + $sram_height + $macro_halo}]
set search_left     [expr {$centre - [sram_width $search_a] / 2 - $macro_halo}]
set search_right    [expr {$centre + [sram_width $search_a] / 2 + $macro_halo}]
set core_right      [expr {$core_margin_x + $core_width}]
foreach {left right} [list $core_margin_x $search_left $search_right $core_right] {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($corridor_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($corridor_top * $dbu)}]]
  if {$corridor_blockage eq "soft"} {
    $blockage setSoft
  }
}

# Broadcast register
# The base SRAM's output register drives every lane's multiplier input in one
# cycle, so its flops are fixed in rows of eight at the centre of the SRAM's
# pin edge, just outside the halo.
set base_top [expr {[[$base getBBox] yMax] / double($dbu)}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= round(($base_top + $macro_halo) * $dbu) &&
      [$box xMin] <= round($centre * $dbu) && [$box xMax] >= round($centre * $dbu)} {
    lappend rows [list [$box yMin] $row]
  }
}
set rows      [lsort -integer -index 0 $rows]
set broadcast {}
foreach inst [macro_loads $base A_DOUT*] {
  lappend broadcast [list [$inst getName] $inst]
}
set broadcast [lmap pair [lsort -dictionary -index 0 $broadcast] {lindex $pair 1}]
set per_row   8
set site      480
for {set index 0} {$index < [llength $broadcast]} {incr index} {
  set inst   [lindex $broadcast $index]
  set row    [lindex $rows [expr {$index / $per_row}] 1]
  set width  [[$inst getMaster] getWidth]
  set origin [[$row getBBox] xMin]
  set x      [expr {round($centre * $dbu) - $per_row * $width / 2 + ($index % $per_row) * $width}]
  set x      [expr {$origin + (($x - $origin) / $site) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Functional, clock and test pins face the top's band to the north, where the
# placer orders them. Scan data enters from the previous engine on the west and
# leaves east, chain i at the same height on both edges, so that a link between
# two engines crosses its channel straight.
set north_pins [port_names {^(?!scan_in|scan_out)}]
set_io_pin_constraint -pin_names $north_pins -region top:*

set scan_pitch 20.0
set chains     [llength [port_names {^scan_in}]]
set scan_first [expr {$die_height / 2 - ($chains - 1) * $scan_pitch / 2}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set y [expr {$scan_first + $chain * $scan_pitch}]
  place_pin -pin_name scan_in\[$chain\]  -layer $pin_layers_horizontal -location [list 0.0 $y] \
    -pin_size {0.8 0.4} -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer $pin_layers_horizontal -location [list $die_width $y] \
    -pin_size {0.8 0.4} -force_to_die_boundary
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

# Cell rows and TopMetal1 straps, which are the block's supply pins, with
# via stacks at every crossing
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs
# Their supply pins run upright on Metal4, so Metal5 straps cross them and
# join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Metal5 straps
# Metal5 runs along the rails, which pdngen cannot join to a parallel layer,
# so the straps are laid here. Each one covers a rail of its own net, every
# tenth row boundary for each net, and meets pdngen's stacks to the TopMetal1
# straps of that net. A stack of its own at each crossing of the other net's
# TopMetal1 straps joins it to its rail there too. Near an SRAM the strap
# stops short of the SRAM grid's Metal5.
set tech       [[$block getDataBase] getTech]
set metal5     [$tech findLayer Metal5]
set rail_pitch [expr {round($row_height * $dbu)}]
set core_y     [expr {round($core_margin_y * $dbu)}]
set strap_half [expr {round($metal5_strap_width * $dbu / 2)}]
set clearance  [expr {round($metal5_clearance * $dbu)}]
set pad_half   [expr {round(1.2 * $dbu)}]
set stack_vias [lmap name {via1_2_2200_440_1_5_410_410 via2_3_2200_440_1_5_410_410
                           via3_4_2200_440_1_5_410_410 via4_5_2200_440_1_5_410_410} {
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    error "via $name of the rail stacks not found"
  }
  set via
}]

proc special_boxes {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set nets  [list [$block findNet VDD] [$block findNet VSS]]
set laid  0
set joins 0
foreach net $nets other [lreverse $nets] first {1 6} {
  set swire      [odb::dbSWire_create $net ROUTED]
  set obstacles  [special_boxes $other Metal5]
  set crossings  [lmap box [special_boxes $other TopMetal1] {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]
  foreach rail [special_boxes $net Metal1] {
    lassign $rail x0 y0 x1 y1
    set centre [expr {($y0 + $y1) / 2}]
    set index  [expr {round(double($centre - $core_y) / $rail_pitch)}]
    if {$index % $metal5_strap_rows != $first} continue

    foreach box $obstacles {
      lassign $box bx0 by0 bx1 by1
      if {$by1 + $clearance <= $centre - $strap_half || $by0 - $clearance >= $centre + $strap_half} continue
      if {$bx1 + $clearance <= $x0 || $bx0 - $clearance >= $x1} continue
      if {$bx0 + $bx1 < $x0 + $x1} {
        set x0 [expr {max($x0, $bx1 + $clearance)}]
      } else {
        set x1 [expr {min($x1, $bx0 - $clearance)}]
      }
    }
    if {$x1 - $x0 < 2 * $pad_half} continue

    odb::dbSBox_create $swire $metal5 $x0 [expr {$centre - $strap_half}] $x1 [expr {$centre + $strap_half}] STRIPE
    incr laid
    foreach x $crossings {
      if {$x - $pad_half < $x0 || $x + $pad_half > $x1} continue
      foreach via $stack_vias {
        odb::dbSBox_create $swire $via $x $centre STRIPE
      }
      incr joins
    }
  }
}
puts "Metal5 straps: $laid laid, $joins stacks to their rails at the other net's crossings"
