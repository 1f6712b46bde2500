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
# carry the engine's own port diodes. A diode is named after its pin and is
# placed 1 um outside the block's nearest edge, at the gate, or inside the
# core at the port, for the stage's detailed_placement to set beside it. A
# pin keeps its diode while the two share a net, so the check can follow
# each repair that adds cells: a new buffer can take a pin's net from its
# diode. Returns the number added.
proc guard_pin_diodes {ports} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set engine [expr {[$master getName] eq "xcorr_engine"}]
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[$iterm getIoType] eq "INPUT" && !$engine} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          error "guard_pin_diodes: no shape for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr count [pin_diode $net [outside_point $box $x $y $dbu] [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {[$iterm getIoType] eq "OUTPUT" && $engine} {
        foreach load [$net getITerms] {
          set other [$load getInst]
          if {[$load getIoType] ne "INPUT" || [[$other getMaster] getType] ne "CORE"} continue
          if {[[$other getMaster] getName] eq "sg13g2_antennanp"} continue
          incr count [pin_diode $net [$other getLocation] [$other getName]/[[$load getMTerm] getName]]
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
      incr count [pin_diode $net [list $x $y] port/[$bterm getName]]
    }
  }
  puts "guard_pin_diodes: $count diodes"
  return $count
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

# The pin's diode on its net, placed at the point if it has none there.
# Returns 1 for a new diode.
proc pin_diode {net place pin} {
  set block [ord::get_db_block]
  regsub -all {[^A-Za-z0-9_]} $pin _ base
  set name ${base}_pin_diode
  set serial 1
  while {[set diode [$block findInst $name]] ne "NULL"} {
    if {[[$diode findITerm A] getNet] eq $net} {
      return 0
    }
    set name ${base}_pin_diode_[incr serial]
  }
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  $diode setLocation {*}$place
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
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
