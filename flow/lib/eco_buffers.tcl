# =============================================================================
# eco_buffers.tcl : buffers that the ECO stage adds and sizes
# =============================================================================

# A routed stage's database with its own extraction, which the test modes'
# sessions read too (modes.tcl), for the repairs of the stage named next
proc open_routed_stage {source next} {
  open_stage $::build_dir/$source.odb
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_constraints [concat $::flow_sdc $::scan_sdc]
  set_signal_layers $::min_signal_layer $::max_signal_layer
  read_corner_spef $::build_dir/$source.spef $::build_dir/parasitics
  set ::mode_spef $::build_dir/$source.spef
  report_clock_slack $::build_dir/${next}_before_timing.txt
}

# Cells as they stand on the routed database, before the repairs of an ECO
# or fix stage
proc record_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set ::before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

# Nets whose pins were added, moved or resized since record_cells are routed
# again: their wires go, the global route takes them in, and fill, detailed
# route and the antenna rounds follow before the stage is saved. A net that
# still breaks the ratio after a round gets a wider margin.
proc route_changes {stage} {
  lassign [unroute_changed_nets] changed touched
  puts "$stage: $changed cells added, moved or resized, $touched nets routed again"
  global_route -end_incremental -congestion_report_file $::build_dir/${stage}_congestion.rpt
  filler_placement $::fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $::build_dir/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
  repair_antenna_rounds $stage {30 45 60 75 80}
  if {[catch {check_supplies 1; save_stage $stage} message]} {
    puts $::errorInfo
    error $message
  }
}

# Nets whose pins were added, moved or resized since record_cells lose their
# wires. Returns the number of such cells and of nets.
proc unroute_changed_nets {} {
  set touched {}
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[info exists ::before($name)] && $::before($name) eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [list $changed [dict size $touched]]
}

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

# repair_timing -hold delays the first driver on the worst hold path whose
# loads miss the margin, and a load there carries the worst slack behind it,
# so a stem that branches further on takes the delay on every branch. In the
# ECO stage of the build of commit bf6be01 a sg13g2_dlygate4sd3_1 between
# m_axi_arready and its input buffer served the m_axi_arvalid register alone
# and put 0.725 ns on sign-off's worst setup path (+0.143 ns, into the AR skid
# buffer's clock gate). Each new cell whose stem reaches two or more
# endpoints is taken out and put back in front of the branches that then miss
# the margin, or where it was if any endpoint of the stem would lose hold or
# setup by the move. A stem that an input port or a macro drives, through
# buffers and inverters, or that ends at a macro pin keeps its cell: this
# session times such paths against the top's own budgets and the engines'
# timing views, and flat timing differs there. On the trial build of commit
# f1b4087 the cell that the step took off the m_axi_arready stem left
# u_tile_fetch.u_request.ar_skid_valid at hold -0.225 ns (func, slow) in flat
# timing, whose port budgets count from the mean clock arrival over the
# engines' registers too, while sign-off read +0.047 ns at worst.
proc move_hold_delay_to_branches {unrepaired margin} {
  set known [dict create]
  foreach name $unrepaired {
    dict set known $name 1
  }
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $known [$inst getName]]} {
      lappend cells [$inst getName]
    }
  }
  set moved 0
  set removed 0
  set kept 0
  set boundary 0
  foreach name $cells {
    set cell [get_cells -quiet $name]
    if {![llength $cell] || ![get_property [get_lib_cells -of_objects $cell] is_buffer]} continue
    set master [get_property $cell ref_name]
    set location [cell_location $cell]
    set input_net [get_full_name [get_nets -of_objects [get_pins $name/A]]]
    set output_net [get_full_name [get_nets -of_objects [get_pins $name/X]]]
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"]

    # Endpoints behind the cell
    set ::stem_ends [dict create]
    set ::stem_through [dict create]
    if {[catch {stem_endpoints $loads 0} ends] || [llength $ends] < 2} continue
    if {[stem_at_boundary $name $ends]} {
      incr boundary
      continue
    }
    set hold_before [endpoint_slacks $ends slack_min]
    set setup_before [tcl::mathfunc::min {*}[dict values [endpoint_slacks $ends slack_max]]]

    remove_buffers $name
    if {[llength [get_cells -quiet $name]]} continue
    set short {}
    set bare [endpoint_slacks $ends slack_min]
    dict for {end slack} $bare {
      if {$slack < $margin} {
        lappend short $end
      }
    }

    # Delay in front of the first pins whose endpoints all miss
    set groups [dict create]
    set pending [lmap load $loads {get_full_name $load}]
    if {[llength $short] == [llength $ends]} {
      set pending {}
    }
    while {[llength $pending]} {
      set pin [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set below [dict get $::stem_ends $pin]
      set missing 0
      foreach end $below {
        if {$end in $short} {
          incr missing
        }
      }
      if {!$missing} continue
      if {$missing == [llength $below]} {
        dict lappend groups [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
        continue
      }
      foreach output [dict get $::stem_through $pin] {
        foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $output]] -filter "direction == input"] {
          lappend pending [get_full_name $load]
        }
      }
    }
    set added {}
    set index 0
    dict for {net pins} $groups {
      set branch ${name}_branch_[incr index]
      set buffer [insert_buffer -buffer_cell $master -net [get_nets -of_objects [get_pins [lindex $pins 0]]] \
        -load_pins [get_pins $pins] -location [cell_location [get_cells -of_objects [get_pins [lindex $pins 0]]]] \
        -buffer_name $branch -net_name ${branch}_net]
      lappend added [get_full_name $buffer]
    }

    # Back onto the stem if any endpoint loses by the move
    set worse [expr {[llength $short] == [llength $ends]}]
    dict for {end slack} [endpoint_slacks $ends slack_min] {
      if {$slack < min($margin, [dict get $hold_before $end])} {
        set worse 1
      }
    }
    if {[tcl::mathfunc::min {*}[dict values [endpoint_slacks $ends slack_max]]] < $setup_before} {
      set worse 1
    }
    if {$worse} {
      # remove_buffers with a name that matches nothing strips every buffer.
      if {[llength $added]} {
        if {[llength [get_cells -quiet $added]] != [llength $added]} {
          error "move_hold_delay_to_branches: lost track of $added"
        }
        remove_buffers {*}$added
      }
      insert_buffer -buffer_cell $master -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
        -location $location -buffer_name $name -net_name $output_net
      incr kept
      continue
    }
    if {[llength $added]} {
      incr moved
    } else {
      incr removed
    }
    puts [format "move_hold_delay_to_branches: %s on %s now serves %d of %d endpoints, worst hold %.3f ns without it" \
      $name $input_net [llength $short] [llength $ends] [tcl::mathfunc::min {*}[dict values $bare]]]
  }
  puts "move_hold_delay_to_branches: $moved cells moved onto branches, $removed taken out, $kept kept on their stems, $boundary left on stems at a port or macro"
}

# Whether a delay cell's stem starts at an input port or a macro output,
# through buffers and inverters, or ends at a macro pin
proc stem_at_boundary {name ends} {
  foreach end $ends {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects [get_pins $end]]] getMaster] isBlock]} {
      return 1
    }
  }
  set pin [get_pins $name/A]
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net -filter "direction == input"]]} {
      return 1
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return 0
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      return 1
    }
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer] && \
        ![string match sg13g2_inv_* [get_property $cell ref_name]]} {
      return 0
    }
    set pin [get_pins [get_full_name $cell]/A]
  }
  return 0
}

# Endpoints behind load pins, through combinational arcs only. A stem that
# runs deeper than six cells or reaches more than 32 endpoints, a clock
# pin, an output port or a pin that is both checked and passed through (a
# register's reset) is left alone.
proc stem_endpoints {loads depth} {
  set ends {}
  foreach load $loads {
    set name [get_full_name $load]
    set cell [get_full_name [get_cells -of_objects $load]]
    if {[get_property $load is_clock]} {
      error "stem reaches clock pin $name"
    }
    set checked 0
    foreach edge [get_timing_edges -to $load] {
      if {[get_full_name [get_cells -of_objects [get_property $edge from_pin]]] eq $cell} {
        set checked 1
      }
    }
    set through {}
    foreach output [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
      if {[llength [get_timing_edges -from $load -to $output]]} {
        lappend through [get_full_name $output]
      }
    }
    if {$checked && [llength $through]} {
      error "stem passes through checked pin $name"
    }
    if {[llength $through] && $depth >= 6} {
      error "stem deeper than $depth cells"
    }
    set below {}
    if {$checked} {
      set below [list $name]
    }
    foreach output $through {
      set net [get_nets -of_objects [get_pins $output]]
      if {[llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        error "stem reaches an output port"
      }
      lappend below {*}[stem_endpoints [get_pins -of_objects $net -filter "direction == input"] [expr {$depth + 1}]]
    }
    dict set ::stem_ends $name [lsort -unique $below]
    dict set ::stem_through $name $through
    lappend ends {*}$below
  }
  set ends [lsort -unique $ends]
  if {[llength $ends] > 32} {
    error "stem reaches [llength $ends] endpoints"
  }
  return $ends
}

proc endpoint_slacks {ends property} {
  set slacks [dict create]
  foreach end $ends {
    set slack [get_property [get_pins $end] $property]
    dict set slacks $end [expr {$slack eq "" ? 1.0e3 : $slack}]
  }
  return $slacks
}

proc cell_location {cell} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
