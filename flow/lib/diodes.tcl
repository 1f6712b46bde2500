# =============================================================================
# diodes.tcl : diodes beside the fix stage's new buffers
# =============================================================================

# The engine's abstract carries no diffusion on its outputs, so a top net
# that an engine drives is protected only by what stands at its loads. On the
# routed database the fix stage's repair_design put sg13g2_buf_4 wire30957 on
# engine_scan_out[70], and the router's diode repair, whose legalization set
# each diode away from that gate, left a Metal2 ratio of 374.6 against 200
# through five rounds. Every cell that the stage adds (absent from
# record_cells) whose input net spans more than span um gets a diode beside
# it ahead of legalization if it is a hold delay cell, or a buffer on a net
# that an engine drives. A diode already on the net counts only within
# near um of the cell. The ECO stage does the same in the top's eco.tcl.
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
    set from_engine 0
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
        set from_engine 1
      }
      lappend xs $x
      lappend ys $y
    }
    if {$guarded || !($delay || $from_engine)} continue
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
