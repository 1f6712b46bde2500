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
  lassign [split $pin_name /] inst_name term_name
  lassign [[$block findInst $inst_name] getLocation] x y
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
