# =============================================================================
# diodes.tcl : diodes beside the fix stage's new buffers, and antenna rounds
# that route a violating net again whole
# =============================================================================

# The engine's abstract carries no diffusion on its outputs, and an input
# port none either, so such a net is protected only by what stands at its
# loads. On the routed database the fix stage's repair_design put
# sg13g2_buf_4 wire30957 on engine_scan_out[70], and the router's diode
# repair, whose legalization set each diode away from that gate, left a
# Metal2 ratio of 374.6 against 200 through five rounds. Every cell that the
# stage adds (absent from record_cells) whose input net spans more than span
# um gets a diode beside it ahead of legalization if it is a hold delay cell,
# or a buffer on a net that an engine output or an input port drives. A
# diode already on the net counts only within near um of the cell. The ECO
# stage does the same in the top's eco.tcl for engine outputs.
proc guard_new_buffers {span near} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists ::before($name)]} continue
    set cell_name [[$inst getMaster] getName]
    set delay [string match sg13g2_dlygate* $cell_name]
    if {!$delay && ![string match sg13g2_buf_* $cell_name]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] x0 y0
    set undiffused 0
    set guarded 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      set other_master [[$other getMaster] getName]
      lassign [$other getLocation] x y
      if {$other_master eq "sg13g2_antennanp" && abs($x - $x0) + abs($y - $y0) <= $near * $dbu} {
        set guarded 1
      }
      if {$other_master eq "xcorr_engine" && [$iterm isOutputSignal]} {
        set undiffused 1
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set undiffused 1
      }
    }
    if {$guarded || !($delay || $undiffused)} continue
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$extent <= $span * $dbu} continue
    set diode_name ${name}_diode
    set serial 1
    while {[$block findInst $diode_name] ne "NULL"} {
      set diode_name ${name}_diode_[incr serial]
    }
    set diode [odb::dbInst_create $block $master $diode_name]
    $diode setLocation $x0 $y0
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr count
  }
  puts "guard_new_buffers: $count diodes"
  return $count
}

# Nets named in an antenna report (check_antennas -report_file)
proc antenna_report_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^Net: (\S+)} $line -> name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      close $file
      error "antenna_report_nets: no net $name in the database"
    }
    lappend nets $net
  }
  close $file
  return $nets
}

# The router's diode repair on a routed net adds the diode where legalization
# puts it, and the detailed route then joins it to the nearest part of the
# old wires, often on a higher metal than the one that breaks the ratio: in
# the fix stage of 19bf535 three nets (engine_scan_out[70], scan_in[14] and
# an output port's net) kept their ratios through five rounds. Here each
# round's violating nets lose their wires after the diodes are placed and are
# routed again whole, so that their trees take in the diodes as pins. The
# stage stops if any violation is left.
proc repair_antenna_rounds_rerouted {stage margins} {
  set report $::build_dir/${stage}_antenna.rpt
  set round 0
  foreach margin $margins {
    if {[check_antennas -report_file $report] == 0} break
    incr round
    set nets [antenna_report_nets $report]
    remove_fillers
    global_route -start_incremental
    repair_antennas -iterations 1 -ratio_margin $margin
    check_placement -verbose
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "repair_antenna_rounds_rerouted: round $round, [llength $nets] nets routed again"
    global_route -end_incremental -congestion_report_file $::build_dir/${stage}_antenna_congestion.rpt
    filler_placement $::fill_cells
    global_connect
    detailed_route -output_drc $::build_dir/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
  }
  if {[check_antennas -report_file $report] != 0} {
    error "antenna violations left after $round rounds of repair"
  }
}
