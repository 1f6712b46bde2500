# =============================================================================
# modes.tcl : hold repair in the test modes
# =============================================================================
#
# The flow's own constraints (flow.sdc) time the functional clocks, so its
# hold repair never sees the shift clocks: in an ECO trial on the top at
# sign-off's capacitance, 96 chain links that the functional repair had left
# alone missed hold at the fast corner in shift mode. Here the shift and
# capture constraints that sign-off reads (the level's test_mode_sdc) are
# timed on a copy of the stage's database, each mode at each corner in an
# OpenROAD session of its own, as sign-off times them. With a test mode
# loaded beside the functional one in the stage's session, the top's
# sessions aborted in the timer (enqueueRefPinInputDelays, ORD-2018).

# Hold misses of every test mode and corner, and with branches the shift
# branches' arrivals
proc time_test_modes {margin tag branches} {
  set dir [file join $::build_dir modes]
  file mkdir $dir
  set db [file join $dir $tag.odb]
  write_db $db
  set spef [expr {[info exists ::mode_spef] ? $::mode_spef : ""}]
  set commands {}
  set outputs {}
  foreach mode [dict keys $::test_mode_sdc] {
    foreach corner {slow fast} {
      set out [file join $dir ${tag}_${mode}_$corner.txt]
      file delete $out
      lappend outputs $mode $corner $out
      append commands [format {env LEVEL=%s BUILD_DIR=%s SOURCE_DB=%s MODE=%s CORNER=%s SPEF=%s MARGIN=%s BRANCHES=%d OUT=%s openroad -no_splash -no_init -threads 1 -exit %s > %s.log 2>&1 & } \
        $::level $::build_dir $db $mode $corner $spef $margin $branches $out $::env(FLOW_DIR)/lib/run_mode_check.tcl $out]
    }
  }
  exec bash -c "$commands wait"

  set result [dict create holds {} scenes {} branches {}]
  foreach {mode corner out} $outputs {
    if {![file exists $out]} {
      error "time_test_modes: no report from $mode at $corner, log $out.log"
    }
    set handle [open $out]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    if {![regexp {^end (\d+)$} [lindex $lines end] -> count]} {
      error "time_test_modes: $out has no end line"
    }
    set worst ""
    foreach line [lrange $lines 0 end-1] {
      if {[regexp {^hold (\S+) (\S+)$} $line -> pin slack]} {
        if {![dict exists $result holds $pin] || $slack < [dict get $result holds $pin]} {
          dict set result holds $pin $slack
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      } elseif {[regexp {^(reference|branch|stage) (\S+) (\S+)$} $line -> kind name value]} {
        dict set result branches $kind $name $value
      } else {
        error "time_test_modes: unparsed line in $out: $line"
      }
    }
    dict set result scenes ${mode}_$corner [list $count $worst]
  }
  file delete $db
  return $result
}

# Delay cells in front of a pin
proc insert_delay_cells {pin count tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set name ${tag}_[incr ::mode_cell_serial]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects [get_pins $pin]] \
      -load_pins [get_pins $pin] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
  }
}

# Rounds of timing and repair in the test modes
# The first round evens the shift branches that the level names (shift
# clock chains in front of the group OR gates); later rounds put delay cells
# in front of scan inputs that miss hold, and in front of data pins whose
# functional setup slack can take them. Functional setup is repaired again
# after each round. The figures of every round go to STAGE_modes.txt.
proc repair_test_modes {hold_margin {setup_margin 0.0} {rounds 3}} {
  if {[info exists ::shift_branches]} {
    source $::env(FLOW_DIR)/lib/clocks.tcl
  }
  if {![info exists ::mode_cell_serial]} {
    set ::mode_cell_serial 0
  }
  # A delay cell adds about 0.2 ns of hold at the fast corner.
  set cell_hold 0.2
  set report [open $::build_dir/${::stage}_modes.txt w]
  puts $report [format "%-6s %-14s %8s %10s" round scene misses worst_ns]
  for {set round 1} {$round <= $rounds} {incr round} {
    set timing [time_test_modes $hold_margin ${::stage}_$round [expr {$round == 1 && [info exists ::shift_branches]}]]
    dict for {scene figures} [dict get $timing scenes] {
      lassign $figures count worst
      puts $report [format "%-6d %-14s %8d %10s" $round $scene $count [expr {$worst eq "" ? "-" : $worst}]]
    }

    # Shift branches, first round only
    set chains 0
    if {$round == 1 && [info exists ::shift_branches] && [dict size [dict get $timing branches]]} {
      set branches [dict get $timing branches]
      set reference [lindex [dict values [dict get $branches reference]] 0]
      set stage [lindex [dict values [dict get $branches stage]] 0]
      dict for {gate mid} [dict get $branches branch] {
        set gap [expr {$reference - $mid}]
        set count [expr {$gap > 0.0 ? int(round($gap / $stage)) : 0}]
        if {$count > 0} {
          set pin [input_from_port $gate [dict get $::shift_branches port]]
          insert_clock_chain $pin sg13g2_buf_4 $count shift_balance_${::stage}
          incr chains $count
        }
        puts $report [format "# %s: shift branch %.3f ns before the reference, %d buffers of %.3f ns in front of its shift input" \
          $gate $gap $count $stage]
      }
      if {$chains} {
        continue
      }
    }

    # Hold misses
    set fixed 0
    set left {}
    dict for {pin slack} [dict get $timing holds] {
      set object [get_pins -quiet $pin]
      if {![llength $object]} {
        lappend left $pin
        continue
      }
      set count [expr {max(1, int(ceil(($hold_margin - $slack) / $cell_hold)))}]
      if {[get_property $object lib_pin_name] ne "SCD"} {
        set setup [get_property $object slack_max]
        if {$setup eq "" || $setup < 0.5 + $count * 0.6} {
          lappend left $pin
          continue
        }
      }
      insert_delay_cells $pin $count hold_mode_${::stage}
      incr fixed
    }
    puts $report [format "# round %d: %d endpoints given delay cells, %d left: %s" $round $fixed \
      [llength $left] [lrange $left 0 9]]
    if {!$fixed} {
      break
    }
    repair_timing -setup -setup_margin $setup_margin
  }
  close $report
}
