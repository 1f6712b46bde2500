# =============================================================================
# run_eco.tcl : repair on the routed database, with its extracted parasitics
# =============================================================================
#
# The last misses are repaired where the detailed wires are known: the
# routed database's extracted parasitics are read, fill is taken out, the level's repairs run
# (eco.tcl), and only the nets of new, moved or resized cells lose their
# wires and are routed again. Fill and the antenna check follow.

source $::env(FLOW_DIR)/lib/stage.tcl
set stage 5_eco
source $::env(FLOW_DIR)/lib/antenna.tcl
source $::env(FLOW_DIR)/lib/diodes.tcl

# Register clock pins over limit ns at the slow corner whose net comes a long
# way (round an SRAM, say) get a buffer of their own beside them.
proc buffer_far_clock_sinks {limit} {
  set groups {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew <= $limit} continue
    # An SRAM's clock is left alone: a buffer there delays it behind the
    # data pins' hold repair, which in this session sees no parasitics on
    # the new net (sign-off then read -0.20 ns at its data pins).
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach name [dict keys $groups] {
    # Far pins of one net can lie on both sides of an SRAM, so each group
    # within 60 um of its first pin gets a buffer of its own.
    set places {}
    foreach pin [dict get $groups $name] {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      lappend places [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    while {[llength $places]} {
      lassign [lindex $places 0] - first_x first_y
      set pins {}
      set rest {}
      set sum_x 0.0
      set sum_y 0.0
      foreach place $places {
        lassign $place pin x y
        if {abs($x - $first_x) + abs($y - $first_y) <= 60.0} {
          lappend pins $pin
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        } else {
          lappend rest $place
        }
      }
      set places $rest
      set x [expr {$sum_x / [llength $pins]}]
      set y [expr {$sum_y / [llength $pins]}]
      # Named here: the command crashes when it has to make the names itself.
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] -load_pins $pins -location [list $x $y] \
        -buffer_name eco_clock_buffer_$index -net_name eco_clock_net_$index
      incr index
    }
  }
  puts "buffer_far_clock_sinks: [dict size $groups] clock nets split by $index buffers"
}

# Drivers of macro input pins over limit ns at the slow corner take a
# stronger buffer.
proc upsize_macro_pin_drivers {limit} {
  set count 0
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [get_cells [$inst getName]]
    }
  }
  if {![llength $macros]} {
    error "upsize_macro_pin_drivers: no macro found"
  }
  foreach inst $macros {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      set slew [get_property $pin slew_max_rise]
      if {$slew eq "" || $slew <= $limit} continue
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell ref_name] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
          replace_cell $cell sg13g2_buf_8
          incr count
        }
      }
    }
  }
  puts "upsize_macro_pin_drivers: $count drivers upsized"
}


# Whole-level global route of an ECO stage
# An incremental global route of a few thousand touched nets stops on
# congestion (GRT-0232) at both levels where the route stage's full global
# route has no overflow. So the incremental mode is ended before the
# repairs, and its closing call instead takes every net's wires off and
# routes the whole level globally again, with the route stage's layer
# adjustments; detailed routing then rebuilds every net. Overflow that the
# global router leaves goes to the detailed router, whose violations the
# routing and drc checks read.
proc route_whole_level_in_eco {} {
  if {[catch {global_route -end_incremental} message]} {
    puts "eco global route: the incremental route of the first changes stopped ($message)"
  }
  rename ::global_route ::eco_global_route
  proc ::global_route {args} {
    if {"-end_incremental" ni $args} {
      return [::eco_global_route {*}$args]
    }
    set count 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    puts "eco global route: the wires of $count nets taken off for a full global route"
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.50
    set_global_routing_layer_adjustment Metal4-$::max_signal_layer 0.15
    if {[catch {::eco_global_route -congestion_report_file $::build_dir/5_eco_congestion.rpt} message]} {
      puts "eco global route: $message; routed again with the congestion allowed"
      ::eco_global_route -allow_congestion -congestion_report_file $::build_dir/5_eco_congestion.rpt
    }
  }
}

source $::env(FLOW_DIR)/lib/eco_buffers.tcl
open_routed_stage 5_route 5_eco

# Cells as routed
record_cells

remove_fillers
global_route -start_incremental
route_whole_level_in_eco

# The repair holds output loads to 250 fF against the kit's 300 fF, for the
# nets that it routes again, whose wires it sees only as estimates.
set_max_capacitance 0.250 [current_design]
# Transitions are held to 1.0 ns against the kit's 2.507 ns at the slow
# corner: in sign-off run 5 a 1.39 ns transition at a register's D pin cost
# 0.62 ns of setup time on the engine's mbist_run input, and two nets that
# stood under the kit's limit here went over it at sign-off (2.56 ns).
set_max_transition 1.0 [current_design]

# What only the routed wires show: register clock pins fed round an SRAM get
# a buffer beside them, and slow macro pins a stronger driver (sign-off holds
# clock pins to 150 ps at the typical corner, about 200 ps at the slow one,
# and the SRAM pins to 0.595 ns at the slow corner; a first ECO at 200 ps and
# 0.45 ns left 154 ps and 0.628 ns at sign-off, one at 180 ps left 162 ps).
# They come ahead of the level's repairs, whose hold repair must see the new
# clock buffers.
buffer_far_clock_sinks 0.160
upsize_macro_pin_drivers 0.400

# SRAM outputs over their load limit get a buffer ahead of the repairs. On
# the engine's build of commit 46110a0, the first with sign-off's scaled
# capacitance in the flow, a search SRAM output drove 69 fF against 64.
buffer_sram_outputs 0.040

source $level_dir/eco.tcl

# Every buffer that the repairs put in, sized for its net's half-perimeter:
# on the same build a sg13g2_buf_1 on the engine's mbist_run input drove
# 255 fF with a 1.6 ns transition once routed, and the path read -0.001 ns.
size_new_buffers
# Diodes at the edges of hardened blocks, for nets that the repairs changed
guard_pin_diodes $guard_input_ports
detailed_placement
global_connect

# Nets whose pins were added, moved or resized are routed again, then fill,
# detailed route and antenna rounds (eco_buffers.tcl).
route_changes 5_eco
