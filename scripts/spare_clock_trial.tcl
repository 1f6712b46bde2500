# =============================================================================
# spare_clock_trial.tcl : a spare flop joined to its nearest clock leaf
# =============================================================================

source $::env(FLOW_DIR)/lib/stage.tcl

set ::clock_tree_built 1
open_stage $build_dir/6_final.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Clock leaves: buffers whose net feeds register clock pins only
set leaves {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    if {[[$iterm getMTerm] getName] ne "CLK" || ![[[$iterm getInst] getMaster] isSequential]} {
      set sinks {}
      break
    }
    lappend sinks $iterm
  }
  if {[llength $sinks] && [llength $sinks] < 8} {
    lappend leaves [list $inst $net $sinks]
  }
}
puts "clock leaves with fewer than eight sinks: [llength $leaves]"

# Nearest such leaf of every spare flop
set worst ""
set worst_distance 0.0
set farthest 0.0
foreach inst [$block getInsts] {
  if {![string match $::spare_prefix* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  lassign [centre $inst] x y
  set best ""
  set best_distance 1e9
  foreach leaf $leaves {
    lassign [centre [lindex $leaf 0]] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best_distance > $farthest} {
    set farthest $best_distance
    set worst [list $inst $best]
  }
}
if {$worst eq ""} {
  error "spare_clock_trial: no spare flop with a clock leaf"
}
puts [format "farthest spare flop from a leaf with room: %.1f um" $farthest]

proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    lappend values [get_property [get_pins $pin] arrival_max_rise]
  }
  return $values
}

proc register_window {} {
  set values {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend values $arrival
    }
  }
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values end]]
}

# Join the worst placed flop to its leaf, with the reset of the leaf's first sink
lassign $worst flop leaf
lassign $leaf driver net sinks
set sink_pins [lmap iterm $sinks {format %s/CLK [[$iterm getInst] getName]}]
set before [arrivals $sink_pins]
lassign [register_window] early late

set reset_net [[[[lindex $sinks 0] getInst] findITerm RESET_B] getNet]
foreach pin {CLK RESET_B} {
  [$flop findITerm $pin] disconnect
}
[$flop findITerm CLK] connect $net
[$flop findITerm RESET_B] connect $reset_net
estimate_parasitics -placement

set after [arrivals $sink_pins]
set flop_arrival [lindex [arrivals [list [$flop getName]/CLK]] 0]
lassign [register_window] early_after late_after
set shift 0.0
foreach old $before new $after {
  set shift [expr {max($shift, $new - $old)}]
}

set out [open $::env(OUT) w]
puts $out "spare flop          [$flop getName]"
puts $out "leaf buffer         [$driver getName] ([[$driver getMaster] getName], [llength $sinks] sinks)"
puts $out [format "distance            %.1f um" $farthest]
puts $out [format "leaf sinks later by %.1f ps at most" [expr {$shift * 1000.0}]]
puts $out [format "new flop arrival    %.3f ns, leaf sinks %.3f to %.3f ns" $flop_arrival \
  [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
puts $out [format "register window     %.3f to %.3f ns before, %.3f to %.3f ns after" $early $late $early_after $late_after]
close $out
