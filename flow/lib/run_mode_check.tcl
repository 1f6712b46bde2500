# =============================================================================
# run_mode_check.tcl : hold misses of one test mode at one corner
# =============================================================================

source $::env(FLOW_DIR)/lib/stage.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set out    $::env(OUT)

read_views $macro_lefs $macro_libs [list $corner]
read_db $::env(SOURCE_DB)
set_kit_rc
set ::clock_tree_built 1
read_constraints [dict get $test_mode_sdc $mode]
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne ""} {
  read_corner_spef $::env(SPEF) [file rootname $out]_parasitics [list $corner]
} else {
  estimate_parasitics -placement
}

# Endpoints within the margin
set handle [open $out.new w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(MARGIN)] {
  puts $handle [format "hold %s %.4f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  incr count
}

# Shift branches: the midpoint of each branch's register arrivals, and the
# delay of one clock buffer of the tree's own balancing chains
if {$mode eq "shift" && $corner eq "slow" && $::env(BRANCHES)} {
  source $::env(FLOW_DIR)/lib/clocks.tcl
  set groups [clock_sinks_by_root]
  set reference [dict get $shift_branches reference]
  puts $handle [format "reference %s %.4f" $reference [mid_arrival [dict get $groups $reference]]]
  foreach gate [dict get $shift_branches gates] {
    puts $handle [format "branch %s %.4f" $gate [mid_arrival [dict get $groups $gate]]]
  }
  set delays {}
  foreach cell [get_cells -quiet -filter {ref_name == sg13g2_buf_4} *_balance_*] {
    set input  [get_property [get_pins [get_full_name $cell]/A] arrival_max_rise]
    set output [get_property [get_pins [get_full_name $cell]/X] arrival_max_rise]
    # A buffer that shift mode leaves unclocked reads an infinite arrival.
    if {[finite_time $input] && [finite_time $output]} {
      lappend delays [expr {$output - $input}]
    }
  }
  if {![llength $delays]} {
    error "run_mode_check: no timed balancing buffer to measure a stage by"
  }
  set delays [lsort -real $delays]
  puts $handle [format "stage sg13g2_buf_4 %.4f" [lindex $delays [expr {[llength $delays] / 2}]]]
}
puts $handle "end $count"
close $handle
file rename -force $out.new $out
