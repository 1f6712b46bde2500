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
