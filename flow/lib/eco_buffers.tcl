# =============================================================================
# eco_buffers.tcl : buffers that the ECO stage adds and sizes
# =============================================================================

# On the routed database a net that repair makes has no parasitics, so a new
# buffer is sized for its pins alone: a sg13g2_buf_1 so chosen drove 375 fF
# at sign-off. In the ECO stage each new buffer is sized again for its net's
# half-perimeter at the kit's wire capacitance.
proc size_new_buffers {} {
  if {![array exists ::before]} {
    return
  }
  set wire_cap 0.173e-3
  set pin_cap  5.0e-3
  set limits   {1 0.050 2 0.100 4 0.200}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {[info exists ::before([$inst getName])]} continue
    if {![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size] || $size > 4} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    set loads 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend xs $x
      lappend ys $y
      incr loads
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set load [expr {1.2 * $span * $wire_cap + ($loads - 1) * $pin_cap}]
    set needed 8
    foreach {strength limit} $limits {
      if {$load <= $limit} {
        set needed $strength
        break
      }
    }
    if {$needed > $size} {
      replace_cell [get_cells [$inst getName]] sg13g2_buf_$needed
      incr count
    }
  }
  puts "size_new_buffers: $count buffers sized up"
}

# An SRAM's outputs may drive 64 fF, and repair left three of the result
# queue's at 72 to 76 fF in sign-off run 2. In the ECO stage each output
# whose net's estimate comes over 40 fF gets a buffer beside its pin, which
# size_new_buffers then sizes for the wire behind it.
proc buffer_sram_outputs {limit} {
  if {![array exists ::before]} {
    return
  }
  set wire_cap 0.173e-3
  set pin_cap  5.0e-3
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      set box [$inst getBBox]
      set side [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? -2.0 : 2.0}]
      set xs [list $pin_x]
      set ys [list $pin_y]
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        lassign [[$load getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
      if {![llength $loads]} continue
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
      set load [expr {1.2 * $span * $wire_cap + [llength $loads] * $pin_cap}]
      if {$load <= $limit} continue
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] -load_pins $loads \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu + $side}]] \
        -buffer_name sram_output_buffer_$count -net_name sram_output_net_$count
      incr count
    }
  }
  puts "buffer_sram_outputs: $count outputs buffered"
}
