# =============================================================================
# diodes.tcl : diodes beside the fix stage's new buffers and their far loads
# =============================================================================

# The engine's abstract carries no diffusion on its outputs, and an input
# port none either, so such a net is protected only by what stands at its
# loads; and a driver protects a far load only through wires on the layer in
# question or below. On the routed database the fix stage's repair_design put
# sg13g2_buf_4 wire30957 on engine_scan_out[70], sg13g2_buf_8 wire30979 on
# scan_in[14], and a new buffer 100 um and more from the output port buffer
# output23363. The router's diode repair on those routed nets left Metal2,
# Metal4 and Metal3 ratios of 374.6, 409.8 and 502.9 against 200 through five
# rounds, with the ratios unchanged from round to round: its diodes joined the
# nets elsewhere. A diode placed before the nets are routed is a pin of their
# trees instead. So each buffer or hold delay cell that the stage adds
# (absent from record_cells) gets a diode beside it ahead of legalization if
# its input net spans more than span um and is driven by an engine output or
# an input port, or if it is a hold delay cell; and each load of its output
# net that lies more than span um from it gets a diode beside the load. A
# diode already on the net within near um counts. The ECO stage does the
# first part for engine outputs in the top's eco.tcl.
proc guard_new_buffers {span near} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$span * $dbu}]
  set near [expr {$near * $dbu}]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists ::before($name)]} continue
    set cell_name [[$inst getMaster] getName]
    set delay [string match sg13g2_dlygate* $cell_name]
    if {!$delay && ![string match sg13g2_buf_* $cell_name]} continue
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && ($delay || [undiffused_driver $input])
        && [net_extent $input] > $span && ![diode_near $input $inst $near]} {
      incr count [add_diode $input $inst]
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set output [$iterm getNet]
      foreach load [$output getITerms] {
        set other [$load getInst]
        if {![$load isInputSignal] || [[$other getMaster] getType] ne "CORE"} continue
        if {[[$other getMaster] getName] eq "sg13g2_antennanp"} continue
        if {[distance $inst $other] <= $span || [diode_near $output $other $near]} continue
        incr count [add_diode $output $other]
      }
    }
  }
  puts "guard_new_buffers: $count diodes"
  return $count
}

# An engine output or an input port drives the net
proc undiffused_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "xcorr_engine"} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

# Half-perimeter of the net's cells and ports, in database units
proc net_extent {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc distance {a b} {
  lassign [$a getLocation] xa ya
  lassign [$b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# A diode on the net within near database units of the cell
proc diode_near {net inst near} {
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {[[$other getMaster] getName] eq "sg13g2_antennanp" && [distance $other $inst] <= $near} {
      return 1
    }
  }
  return 0
}

# A diode on the net, placed on the cell for legalization to set beside it
proc add_diode {net inst} {
  set block [ord::get_db_block]
  set name [$inst getName]_diode
  set serial 1
  while {[$block findInst $name] ne "NULL"} {
    set name [$inst getName]_diode_[incr serial]
  }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  $diode setLocation {*}[$inst getLocation]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  return 1
}

# Gate area of each input pin of the kit's cells, from the cell LEF:
# a dict of MASTER/PIN to um2
proc lef_gate_areas {} {
  set areas {}
  set file [open $::cell_lef]
  set macro ""
  set pin ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^MACRO (\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s+PIN (\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {ANTENNAGATEAREA ([0-9.]+)} $line -> area]} {
      dict set areas $macro/$pin $area
    }
  }
  close $file
  return $areas
}

# Each gate that an antenna report still names takes the smallest cell of
# its function and pin whose gate area brings the worst cumulative ratio
# 10% under its limit: on the build of commit 3857d24 the new sg13g2_buf_4
# wire30957 on engine_scan_out[70] kept a Metal2 ratio of 374.64 against
# 200 through five rounds, since each round's diode was legalized away from
# it, and sg13g2_buf_8 has 2.3 times its gate area. A gate with no such cell
# stops the stage. Returns the number of cells sized.
proc upsize_antenna_gates {report} {
  set areas [lef_gate_areas]
  set needs {}
  set pin ""
  set ratio 0.0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> inst term master]} {
      set pin [list $inst $term $master]
    } elseif {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {$pin ne "" && [regexp {Required ratio:\s+([0-9.]+) \(Cumulative area\) \(VIOLATED\)} $line -> limit]} {
      set need [expr {1.1 * $ratio / $limit}]
      if {![dict exists $needs $pin] || [dict get $needs $pin] < $need} {
        dict set needs $pin $need
      }
    }
  }
  close $file
  set sized 0
  dict for {pin need} $needs {
    lassign $pin inst term master
    if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master -> function size]} {
      error "upsize_antenna_gates: $inst/$term ($master) has no larger cell"
    }
    set area [dict get $areas $master/$term]
    set choice ""
    foreach candidate [lsort -integer [lmap key [dict keys $areas ${function}_*/$term] {
        regsub {^.*_(\d+)/.*$} $key {\1}}]] {
      if {$candidate <= $size || "${function}_$candidate" in $::dont_use_cells} continue
      if {[dict get $areas ${function}_$candidate/$term] >= $need * $area} {
        set choice ${function}_$candidate
        break
      }
    }
    if {$choice eq ""} {
      error "upsize_antenna_gates: no cell of $function gives $inst/$term [format %.2f $need] times its gate area"
    }
    set cell [get_cells -quiet [string map {\\ {}} $inst]]
    if {![llength $cell]} {
      set cell [get_cells $inst]
    }
    replace_cell $cell $choice
    puts "upsize_antenna_gates: $inst $master -> $choice"
    incr sized
  }
  return $sized
}

# The fix stage's antenna rounds: the router's rounds (antenna.tcl), then,
# for what they leave, the gates are sized up, the cells that this moves or
# resizes have their nets routed again, and the stage stops if any violation
# is left.
proc repair_antenna_rounds_sized {stage margins} {
  if {![catch {router_antenna_rounds $stage $margins} message]} {
    return
  }
  if {![string match "antenna violations left*" $message]} {
    error $message
  }
  set report $::build_dir/${stage}_antenna.rpt
  record_cells
  remove_fillers
  global_route -start_incremental
  set sized [upsize_antenna_gates $report]
  detailed_placement
  lassign [unroute_changed_nets] changed touched
  puts "repair_antenna_rounds_sized: $sized gates sized up, $changed cells changed, $touched nets routed again"
  global_route -end_incremental -congestion_report_file $::build_dir/${stage}_antenna_congestion.rpt
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $::build_dir/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
  if {[check_antennas -report_file $report] != 0} {
    error "antenna violations left after $sized gates were sized up"
  }
}

# Diodes at the edges of hardened blocks
# Neither the SRAMs' LEFs nor OpenROAD's abstract of the engine show the
# router's antenna check the metal and gates inside them, and a diode or
# driver protects a gate only through the layers that join them, so a net
# that crosses such an edge can break the kit's ratio in the GDS while
# check_antennas passes. An SRAM's own wire takes up to 41% of the limit.
# So every input pin of an SRAM gets a diode of its own; in a level that is
# hardened itself (ports 1) so does every input port, from the inside; and
# in the top so does every gate that an engine drives. The engine's inputs
# carry the engine's own port diodes. A diode is named after its pin, and a
# pin keeps its diode while the two share a net.

# Pins that need a diode, as {net x y pin}: the point lies 1 um outside the
# SRAM's nearest edge, at the gate, or inside the core at the port
proc pin_diode_targets {srams ports loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set targets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set engine [expr {[$master getName] eq "xcorr_engine"}]
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {$srams && !$engine && [$iterm getIoType] eq "INPUT"} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "pin_diode_targets: no shape for $pin"
        }
        lappend targets [list $net {*}[outside_point $box $x $y $dbu] $pin]
      } elseif {$loads && $engine && [$iterm getIoType] eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set other [$load getInst]
          if {[$load getIoType] ne "INPUT" || [[$other getMaster] getType] ne "CORE"} continue
          if {[[$other getMaster] getName] eq "sg13g2_antennanp"} continue
          lappend targets [list $net {*}[$other getLocation] [$other getName]/[[$load getMTerm] getName]]
        }
      }
    }
  }
  if {$ports} {
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set pin_box [$bterm getBBox]
      set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $dbu)}]
      set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 4 * $dbu)}]
      lappend targets [list $net $x $y port/[$bterm getName]]
    }
  }
  return $targets
}

# Diodes for the pins that have none, placed at the target point for the
# stage's detailed_placement to set beside it. The check follows each repair
# that adds cells, since a new buffer can take a pin's net from its diode.
# Returns the number of diodes added or joined again.
proc guard_pin_diodes {ports} {
  set count 0
  set ::pin_diodes_rejoined 0
  foreach target [pin_diode_targets 1 $ports 1] {
    lassign $target net x y pin
    set diode [pin_diode $net $pin]
    if {$diode eq ""} continue
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr count
  }
  puts "guard_pin_diodes: $count diodes, $::pin_diodes_rejoined joined to their pins' nets again"
  return [expr {$count + $::pin_diodes_rejoined}]
}

# The point 1 um outside the box's edge nearest to x y
proc outside_point {box x y dbu} {
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                 [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { return [list [expr {[$box xMin] - 3 * $dbu}] $y] }
    1 { return [list [expr {[$box xMax] + $dbu}] $y] }
    2 { return [list $x [expr {[$box yMin] - 5 * $dbu}]] }
    3 { return [list $x [expr {[$box yMax] + $dbu}]] }
  }
}

# A new diode on the net for the pin, or "" if the pin has one. A pin's
# diode that a repair left on the driver's side of a new buffer joins the
# pin's net again where it stands, and both nets lose their wires: the
# driver's side then holds only cells that the router's check sees whole.
proc pin_diode {net pin} {
  set block [ord::get_db_block]
  regsub -all {[^A-Za-z0-9_]} $pin _ base
  set diode [$block findInst ${base}_pin_diode]
  if {$diode eq "NULL"} {
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] ${base}_pin_diode]
    [$diode findITerm A] connect $net
    return $diode
  }
  set old [[$diode findITerm A] getNet]
  if {$old ne $net} {
    foreach changed [list $old $net] {
      if {$changed ne "NULL" && [$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
      }
    }
    [$diode findITerm A] disconnect
    [$diode findITerm A] connect $net
    incr ::pin_diodes_rejoined
  }
  return ""
}

# Diodes fixed on free sites nearest their target points, clear of fixed
# cells and hard blockages, so that the placement that follows sets the
# logic round them. Legalized among placed logic, diodes of an SRAM's dense
# pin edge spread up to 70 um from it. Each diode's site joins the spare
# cells' record, which later clusters keep clear of.
proc fix_pin_diodes {srams ports} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]

  # Rows, fixed cells and hard blockages
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0.0} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Clock nets wait for the route stage, since a diode on one stops the tree
  # builder (a crash in its latency balancing).
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports port/[get_full_name $source]
    }
  }

  set count 0
  set farthest 0
  foreach target [pin_diode_targets $srams $ports 0] {
    lassign $target net x y pin
    if {[string match *CLK $pin] || $pin in $clock_ports} continue
    set ::pin_diodes_rejoined 0
    set diode [pin_diode $net $pin]
    if {$diode eq ""} continue
    set best ""
    foreach row [lsort -integer -index 0 [lmap row $rows {list [expr {abs([lindex $row 0] - $y)}] {*}$row}]] {
      lassign $row dy row_y row_x0 row_x1 orient site
      if {$best ne "" && $dy >= [lindex $best 0]} break
      set start [expr {$row_x0 + round(double(min(max($x, $row_x0), $row_x1 - $width) - $row_x0) / $site) * $site}]
      for {set step 0} {$start - $step >= $row_x0 || $start + $step + $width <= $row_x1} {incr step $site} {
        if {$best ne "" && $dy + $step >= [lindex $best 0]} break
        foreach left [list [expr {$start - $step}] [expr {$start + $step}]] {
          if {$left < $row_x0 || $left + $width > $row_x1} continue
          if {![site_free $taken $blocked $row_y $left [expr {$left + $width}] [expr {$row_y + [$master getHeight]}]]} continue
          set distance [expr {$dy + abs($left - $x)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row_y $left $orient]
          }
        }
      }
    }
    if {$best eq ""} {
      error "fix_pin_diodes: no free site for the diode of $pin"
    }
    lassign $best distance row_y left orient
    $diode setOrient $orient
    $diode setLocation $left $row_y
    $diode setPlacementStatus FIRM
    dict lappend taken $row_y [list $left [expr {$left + $width}]]
    lappend ::spare_sites($row_y) [list $left [expr {$left + $width}]]
    set farthest [expr {max($farthest, $distance)}]
    incr count
  }
  puts "fix_pin_diodes: $count diodes, farthest [format %.1f [expr {$farthest / double($dbu)}]] um from its point"
  return $count
}

proc site_free {taken blocked row_y x0 x1 y1} {
  if {[dict exists $taken $row_y]} {
    foreach interval [dict get $taken $row_y] {
      lassign $interval a b
      if {$x0 < $b && $a < $x1} {
        return 0
      }
    }
  }
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $row_y < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# Pin diodes as placed: how many, and how far each lies from its port, or
# from the nearest gate or block edge that it guards
proc report_pin_diodes {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set distances {}
  foreach diode [$block getInsts] {
    if {![string match *_pin_diode* [$diode getName]]} continue
    lassign [$diode getLocation] x y
    set net [[$diode findITerm A] getNet]
    set boxes [lmap bterm [$net getBTerms] {$bterm getBBox}]
    if {![string match port_* [$diode getName]]} {
      set boxes {}
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other ne $diode && [$iterm getIoType] eq "INPUT"} {
          lappend boxes [$other getBBox]
        }
      }
    }
    set best ""
    foreach box $boxes {
      set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
      set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
      set distance [expr {($dx + $dy) / double($dbu)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
      }
    }
    if {$best eq ""} {
      error "report_pin_diodes: [$diode getName] guards nothing"
    }
    lappend distances $best
  }
  set distances [lsort -real $distances]
  set count [llength $distances]
  set handle [open $file w]
  puts $handle [format "%-34s %10s" item value]
  puts $handle [format "%-34s %10d" "pin diodes" $count]
  if {$count} {
    puts $handle [format "%-34s %10.1f" "median distance (um)" [lindex $distances [expr {$count / 2}]]]
    puts $handle [format "%-34s %10.1f" "largest distance (um)" [lindex $distances end]]
    set far [llength [lmap distance $distances {expr {$distance > 25.0 ? 1 : [continue]}}]]
    puts $handle [format "%-34s %10d" "farther than 25 um" $far]
  }
  close $handle
}
