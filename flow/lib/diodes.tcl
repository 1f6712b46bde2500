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
