# =============================================================================
# clocks.tcl : clock branch tracing and balancing chains
# =============================================================================

# Register clock pins whose clock passes an instance: each pin's clock net
# is followed back through buffers and clock gates to the first other cell.
proc clock_root {pin} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_buf_* $master]} {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    } elseif {[string match sg13g2_slgcp* $master]} {
      set pin [get_pins [get_full_name $cell]/CLK]
    } else {
      return [get_full_name $cell]
    }
  }
  return ""
}

# Register clock pins grouped by their clock's root instance
proc clock_sinks_by_root {} {
  set groups {}
  foreach pin [all_registers -clock_pins] {
    dict lappend groups [clock_root $pin] $pin
  }
  return $groups
}

proc clock_sinks {inst_name} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {[clock_root $pin] eq $inst_name} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Mean slow-corner clock arrival over pins
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "mean_arrival: no pin has an arrival"
  }
  return [expr {$total / $count}]
}

# Hang a pin straight on the nearest net of the tree that feeds other
# branches too: the buffers that fed the pin alone go, with the dummy loads
# that the builder hung on their nets.
proc detach_branch {pin_name} {
  set block [ord::get_db_block]
  lassign [split $pin_name /] inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  set pin_iterm $iterm
  set doomed {}
  while 1 {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set loads {}
    set shared 0
    foreach other [$net getITerms] {
      if {$other eq $driver || $other eq $iterm} continue
      if {[string match clkload* [[$other getInst] getName]]} {
        lappend loads [$other getInst]
      } else {
        set shared 1
      }
    }
    if {$shared || [$net getBTerms] ne ""} break
    lappend doomed $inst {*}$loads
    set iterm [$inst findITerm A]
  }
  if {![llength $doomed]} {
    puts "detach_branch: $pin_name already hangs on a shared net"
    return
  }
  set root [$iterm getNet]
  set nets {}
  $pin_iterm disconnect
  foreach inst $doomed {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && $net ne $root} {
        dict set nets [$net getName] $net
      }
      $pin disconnect
    }
    odb::dbInst_destroy $inst
  }
  foreach net [dict values $nets] {
    odb::dbNet_destroy $net
  }
  $pin_iterm connect $root
  puts "detach_branch: [llength $doomed] cells taken out in front of $pin_name, which now hangs on [$root getName]"
}

# Put count buffers of a cell in a chain in front of a pin, at the pin's cell.
proc insert_clock_chain {pin_name cell count tag} {
  set block [ord::get_db_block]
  # The database keeps bus brackets escaped in flattened names, so the cell
  # is found through the timer.
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  for {set i 0} {$i < $count} {incr i} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    set name ${tag}_[incr ::clock_chain_serial]
    # Named here: the command crashes when it has to make the names itself.
    insert_buffer -buffer_cell $cell -net $net -load_pins [get_pins $pin_name] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
  }
}

# Put count buffers of a cell in a chain behind a driver pin, ahead of all
# its loads, at the driver's cell.
proc insert_driver_chain {pin_name cell count tag} {
  set block [ord::get_db_block]
  lassign [split $pin_name /] inst_name term_name
  lassign [[$block findInst $inst_name] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  for {set i 0} {$i < $count} {incr i} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set name ${tag}_[incr ::clock_chain_serial]
    insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
  }
}
set ::clock_chain_serial 0

# Bring the mean arrival of a branch's sinks to a target by a chain that the
# insert command puts in; one buffer measures the stage delay. With origin
# pins, each side's arrival counts from its own origin.
proc balance_branch {label insert sinks reference cell tag {sink_origin ""} {reference_origin ""}} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set target [expr {[mean_arrival $reference] - [origin_arrival $reference_origin]}]
  set gap [expr {$target - [mean_arrival $sinks] + [origin_arrival $sink_origin]}]
  set stages 0
  if {$gap > 0.0} {
    {*}$insert $cell 1 $tag
    estimate_parasitics -placement
    set left [expr {$target - [mean_arrival $sinks] + [origin_arrival $sink_origin]}]
    set stage [expr {$gap - $left}]
    if {$stage <= 0.01} {
      error "balance_branch: a $cell stage adds [format %.3f $stage] ns at $label"
    }
    set more [expr {max(0, int(round($left / $stage)))}]
    {*}$insert $cell $more $tag
    set stages [expr {$more + 1}]
    estimate_parasitics -placement
  }
  puts [format "balance_branch: %s %.3f ns early without a chain, %d stages of %s, %.3f ns early now" \
    $label $gap $stages $cell [expr {$target - [mean_arrival $sinks] + [origin_arrival $sink_origin]}]]
}

proc origin_arrival {pin} {
  if {$pin eq ""} {
    return 0.0
  }
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$arrival eq ""} {
    error "origin_arrival: $pin has no arrival"
  }
  return $arrival
}

# A time that the timer reports, neither empty nor infinite
proc finite_time {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1.0e6}]
}

# Midpoint of the earliest and latest late arrival over pins
proc mid_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[finite_time $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    error "mid_arrival: no pin has an arrival"
  }
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

# The input pin of a cell that a port reaches through buffers alone
proc input_from_port {inst_name port} {
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 20} {incr depth} {
      if {[llength [get_ports -quiet -of_objects $net]] && [get_name [get_ports -of_objects $net]] eq $port} {
        return [get_full_name $pin]
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {![llength $driver] || ![string match sg13g2_buf_* [get_property [get_cells -of_objects $driver] ref_name]]} {
        break
      }
      set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]
    }
  }
  error "input_from_port: $port reaches no input of $inst_name"
}

# -----------------------------------------------------------------------------
# Gated branches
# -----------------------------------------------------------------------------

# The clock gate nearest in front of a register clock pin, through buffers
# alone; empty where the pin hangs on the free tree.
proc nearest_gate {pin} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_buf_* $master]} {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    } elseif {[string match sg13g2_slgcp* $master]} {
      return [get_full_name $cell]
    } else {
      return ""
    }
  }
  return ""
}

# Late arrivals of pins, as a list of finite values
proc late_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[finite_time $arrival]} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

# The tree builder balances a clock gate's branch against the free tree
# from an estimate of the branch's own depth, which it misses by up to a few
# tenths of a nanosecond. Each gate whose registers start earlier than
# window ns before the latest register of the group, by more than 40 ps
# since one stage adds about 0.1 ns, gets a chain of clock buffers in front
# of its clock pin, as long as the latest register of the
# gate's branch stays at or before the group's latest. Gates behind a gate
# that gets a chain in the same pass wait for the next pass.
proc balance_gated_branches {sinks window cell tag report} {
  set handle [open $report w]
  puts $handle "# Gated branches of the core tree at the slow corner: registers, earliest and latest late arrival (ns)"
  for {set pass 1} {$pass <= 3} {incr pass} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set by_gate {}
    foreach pin $sinks {
      dict lappend by_gate [nearest_gate $pin] $pin
    }
    set all [late_arrivals $sinks]
    set latest [tcl::mathfunc::max {*}$all]
    set floor [expr {$latest - $window}]
    puts $handle [format "pass %d: %d registers from %.3f to %.3f ns, aiming at %.3f ns and later" \
      $pass [llength $all] [tcl::mathfunc::min {*}$all] $latest $floor]
    set chosen {}
    dict for {gate pins} $by_gate {
      if {$gate eq ""} continue
      set arrivals [late_arrivals $pins]
      if {![llength $arrivals]} {
        error "balance_gated_branches: no arrival behind $gate"
      }
      set first [tcl::mathfunc::min {*}$arrivals]
      set last  [tcl::mathfunc::max {*}$arrivals]
      puts $handle [format "  %-60s %5d %.3f %.3f" $gate [llength $arrivals] $first $last]
      if {$first < $floor - 0.04} {
        dict set chosen $gate [list [expr {$floor - $first}] [expr {$latest - $last}]]
      }
    }
    if {![dict size $chosen]} {
      break
    }
    # A gate behind another chosen gate waits.
    set outer {}
    dict for {gate need} $chosen {
      set behind 0
      set pin [get_pins $gate/CLK]
      set upper [nearest_gate $pin]
      while {$upper ne ""} {
        if {[dict exists $chosen $upper]} {
          set behind 1
          break
        }
        set upper [nearest_gate [get_pins $upper/CLK]]
      }
      if {!$behind} {
        dict set outer $gate $need
      }
    }
    dict for {gate need} $outer {
      lassign $need short room
      set pin $gate/CLK
      set before [origin_arrival $pin]
      insert_clock_chain $pin $cell 1 $tag
      estimate_parasitics -placement
      set stage [expr {[origin_arrival $pin] - $before}]
      if {$stage <= 0.01} {
        error "balance_gated_branches: a $cell stage adds [format %.3f $stage] ns in front of $pin"
      }
      # Enough stages to reach the floor, fewer where the branch's latest
      # register would pass the group's latest.
      set count [expr {max(1, int(ceil($short / $stage - 0.25)))}]
      while {$count > 1 && $count * $stage > $room} {
        incr count -1
      }
      if {$count > 1} {
        insert_clock_chain $pin $cell [expr {$count - 1}] $tag
      }
      puts $handle [format "  %s: %.3f ns short, %.3f ns of room, %d stages of %.3f ns" \
        $gate $short $room $count $stage]
      puts [format "balance_gated_branches: %s %.3f ns short, %d stages of %s" $gate $short $count $cell]
    }
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set all [late_arrivals $sinks]
  puts $handle [format "result: %d registers from %.3f to %.3f ns, a spread of %.3f ns" \
    [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  close $handle
}

# -----------------------------------------------------------------------------
# Early registers
# -----------------------------------------------------------------------------

# The clock tree builder balances on placement estimates, and the routed
# wires move single branches by up to 0.2 ns. Every register more than
# window ns before the group's latest is delayed by a chain of clock
# buffers: a clock gate whose registers all stand early takes the chain in
# front of its clock pin (unless it stands behind another gate), a clock
# buffer whose loads are all early registers in front of its input, and any
# other early register in front of its own clock pin. No chain takes a register past the group's latest.
proc clock_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {![llength $driver]} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

proc balance_early_registers {sinks window cell tag report} {
  set handle [open $report w]
  puts $handle "# Early registers of the tree at the slow corner: group, registers, earliest and latest late arrival (ns)"
  for {set pass 1} {$pass <= 3} {incr pass} {
    set arrival {}
    foreach pin $sinks {
      set value [get_property $pin arrival_max_rise]
      if {[finite_time $value]} {
        dict set arrival [get_full_name $pin] $value
      }
    }
    set all [dict values $arrival]
    set latest [tcl::mathfunc::max {*}$all]
    set floor [expr {$latest - $window}]
    puts $handle [format "pass %d: %d registers from %.3f to %.3f ns, aiming at %.3f ns and later" \
      $pass [llength $all] [tcl::mathfunc::min {*}$all] $latest $floor]
    set early {}
    dict for {pin value} $arrival {
      if {$value < $floor - 0.02} {
        dict set early $pin $value
      }
    }
    if {![dict size $early]} {
      break
    }

    # Whole gated branches
    set by_gate {}
    dict for {pin value} $arrival {
      dict lappend by_gate [nearest_gate [get_pins $pin]] $pin
    }
    set groups {}
    set placed {}
    dict for {gate pins} $by_gate {
      if {$gate eq ""} continue
      set whole 1
      foreach pin $pins {
        if {![dict exists $early $pin]} {
          set whole 0
          break
        }
      }
      if {!$whole} continue
      if {[nearest_gate [get_pins $gate/CLK]] ne ""} continue
      dict set groups $gate/CLK $pins
      foreach pin $pins {
        dict set placed $pin 1
      }
    }

    # Leaf buffers and single registers
    dict for {pin value} $early {
      if {[dict exists $placed $pin]} continue
      set driver [clock_driver [get_pins $pin]]
      set target $pin
      if {$driver ne "" && [string match sg13g2_buf_* [get_property $driver ref_name]]} {
        set loads {}
        set all_early 1
        foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == input"] {
          set name [get_full_name $load]
          if {[string match clkload* [get_name [get_cells -of_objects $load]]]} continue
          if {![dict exists $early $name] || [dict exists $placed $name]} {
            set all_early 0
            break
          }
          lappend loads $name
        }
        if {$all_early} {
          set target [get_full_name [get_pins -of_objects $driver -filter "direction == input"]]
          set pins $loads
        } else {
          set pins [list $pin]
        }
      } else {
        set pins [list $pin]
      }
      dict set groups $target $pins
      foreach member $pins {
        dict set placed $member 1
      }
    }

    # Chains, each measured by its first stage
    dict for {target pins} $groups {
      set values [lmap pin $pins {dict get $arrival $pin}]
      set first [tcl::mathfunc::min {*}$values]
      set last  [tcl::mathfunc::max {*}$values]
      set short [expr {$floor - $first}]
      set room  [expr {$latest - $last}]
      set before [origin_arrival $target]
      insert_clock_chain $target $cell 1 $tag
      set stage [expr {[origin_arrival $target] - $before}]
      if {$stage <= 0.01} {
        error "balance_early_registers: a $cell stage adds [format %.3f $stage] ns in front of $target"
      }
      set count [expr {max(1, int(ceil($short / $stage - 0.25)))}]
      while {$count > 1 && $count * $stage > $room} {
        incr count -1
      }
      if {$count > 1} {
        insert_clock_chain $target $cell [expr {$count - 1}] $tag
      }
      puts $handle [format "  %-60s %4d %.3f %.3f: %d stages of %.3f ns" $target [llength $pins] $first $last $count $stage]
    }
    puts "balance_early_registers: pass $pass, [dict size $early] early registers, [dict size $groups] chains"
  }
  set all [late_arrivals $sinks]
  puts $handle [format "result: %d registers from %.3f to %.3f ns, a spread of %.3f ns" \
    [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  close $handle
}
