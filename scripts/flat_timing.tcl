# =============================================================================
# flat_timing.tcl : both levels timed flat, with the group clock windows
# =============================================================================
#
# Usage: MODE=func|shift|capture CORNER=slow|fast OUT=FILE ENGINE_DIR=DIR TOP_DIR=DIR \
#          sta -no_init -exit scripts/flat_timing.tcl
#
# Reads the final netlists of the top and of the engine from their build
# folders (build/xcorr_top, or an ECO's build/xcorr_top-NAME), links
# the engines as their own netlist under the top, annotates each level's
# extracted parasitics (the engine's at each of its four places), reads the
# top's sign-off constraints of the mode, and propagates the clocks at one
# corner.
# It writes to OUT:
#   slack    the worst setup and hold slack over the whole hierarchy,
#   window   for each clock group (top, u_engine1 to u_engine4), the earliest
#            rising clock arrival at its registers (early, with the derates)
#            and the latest (late), and the group's skew: the spread of the
#            late arrivals over its registers, or of the early ones where
#            that is wider, within each functional clock (axil_clk counts
#            with core_clk, from which it is gated),
#   gap      in shift mode, the gap between the windows of each adjacent
#            pair of groups in the shift order, the wrap-around pair too.
# Any file it cannot read, or a group with no register, stops it with an
# error, so make fails; a figure is never left out.

source $::env(FLOW_DIR)/lib/kit.tcl

foreach name {MODE CORNER OUT ENGINE_DIR TOP_DIR} {
  if {![info exists ::env($name)]} {
    error "flat_timing: $name is not set"
  }
}
set mode       $::env(MODE)
set corner     $::env(CORNER)
set out        $::env(OUT)
set engine_dir $::env(ENGINE_DIR)
set top_dir    $::env(TOP_DIR)

set inputs [list $engine_dir/6_final.v $engine_dir/6_final.spef \
                 $top_dir/6_final.v $top_dir/6_final.spef \
                 constraints/xcorr_top/$mode.sdc constraints/xcorr_top/scan_links.sdc]
foreach file $inputs {
  if {![file readable $file]} {
    error "flat_timing: cannot read $file"
  }
}

# Views of one corner; the engine is linked from its netlist, not its model.
# This runs in sta, since OpenROAD's link flattens the engines away and the
# engine's parasitics then have no instance to go to.
read_liberty [cell_lib $corner]
foreach file [sram_libs $corner] {
  read_liberty $file
}
read_verilog $engine_dir/6_final.v
read_verilog $top_dir/6_final.v
link_design xcorr_top

# Each level's extraction is read at the corner's scale, as sign-off reads
# it (kit.tcl).
set spef_dir [file rootname $out]_parasitics
read_corner_spef $top_dir/6_final.spef $spef_dir/xcorr_top [list $corner]
set engines {u_engine1 u_engine2 u_engine3 u_engine4}
foreach engine $engines {
  read_corner_spef $engine_dir/6_final.spef $spef_dir/xcorr_engine [list $corner] -path $engine
}

set ::clock_tree_built 1
source constraints/xcorr_top/$mode.sdc
source constraints/xcorr_top/scan_links.sdc
set_propagated_clock [all_clocks]

# Linked flat, an engine's input pins are hierarchical, so the shift
# exceptions that end at them find no endpoint; they are given again
# through those pins to the registers behind them.
if {$mode eq "shift"} {
  set shift_period [get_property [get_clocks scan_clk_top] period]
  set_max_delay $shift_period -ignore_clock_latency -from [get_clocks scan_clk_top] -through $engine_inputs
  set_false_path -hold -from [get_clocks scan_clk_top] -through $engine_inputs
}

set handle [open $out w]
puts $handle "# flat timing, mode $mode, corner $corner"

# Drivers whose nets the SPEF files leave without wires. An output that
# drives nothing (a tree's dummy load, an unused Q_N, an unread input port)
# has no wire to annotate and is counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat_timing: no annotation counts in '$annotation'"
}
set unannotated {}
set partly {}
set unloaded 0
set section ""
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found \d+ partially unannotated drivers} $name]} {
    set section partial
    continue
  }
  if {[regexp {^Found \d+ unannotated drivers} $name]} {
    set section unannotated
    continue
  }
  if {$name eq ""} continue
  if {$section eq ""} {
    error "flat_timing: unparsed annotation line '$name'"
  }
  # A partial driver stands one space in, its unreached loads two.
  if {$section eq "partial"} {
    if {[regexp {^ \S} $line]} {
      lappend partly $name
    } elseif {![regexp {^  \S} $line]} {
      error "flat_timing: unparsed annotation line '$line'"
    }
    continue
  }
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "flat_timing: unannotated driver $name is neither pin nor port"
  }
  set loads {}
  set outputs {}
  if {[llength $net] && $net ne "NULL"} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  }
  if {[llength $loads] + [llength $outputs]} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
if {$unloaded + [llength $unannotated] != $listed} {
  error "flat_timing: $listed unannotated drivers reported, [expr {$unloaded + [llength $unannotated]}] read"
}
if {[llength $partly] != $partial} {
  error "flat_timing: $partial partially unannotated drivers reported, [llength $partly] read: $partly"
}
puts $handle [format "annotation unannotated %d partial %d unloaded %d %s" [llength $unannotated] $partial \
  $unloaded [join [concat [lrange $unannotated 0 4] [lrange $partly 0 4]] ,]]

# Worst slack over the hierarchy
foreach {kind delay} {setup max hold min} {
  # One path comes from each group; the worst of them is the figure.
  set paths [find_timing_paths -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    error "flat_timing: no $kind path"
  }
  set path [lindex $paths 0]
  foreach other $paths {
    if {[get_property $other slack] < [get_property $path slack]} {
      set path $other
    }
  }
  puts $handle [format "slack %-5s %8.3f %s -> %s" $kind [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Worst paths of each group, for reading beside the figures
report_checks -path_delay min_max -group_path_count 1 -format full_clock_expanded -fields {cap slew} \
  > [file rootname $out].paths

# Clock windows of the groups: the rising arrival at every register clock
# pin, edge times of the mode's waveforms included
proc group_of {pin} {
  set name [get_full_name $pin]
  foreach engine $::engines {
    if {[string match $engine/* $name]} {
      return $engine
    }
  }
  return top
}

foreach group [concat top $engines] {
  set early($group) {}
  set late($group) {}
}
set masters {axil_clk core_clk}
# Spare flops stand off the clock nets, with their clock pins tied, until a
# fix joins one to a leaf (Sabarmati-XCORR Specification, Section 13). They
# carry no clock and join no window; any other register without a clock stops
# the run.
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  set arrival_min [get_property $pin arrival_min_rise]
  set arrival_max [get_property $pin arrival_max_rise]
  if {$arrival_min eq "" || $arrival_max eq ""} continue
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    if {[regexp {(^|/)spare_[^/]*/CLK$} [get_full_name $pin]]} {
      incr spare_flops
      continue
    }
    error "flat_timing: register clock pin [get_full_name $pin] has no clock"
  }
  set group [group_of $pin]
  lappend early($group) $arrival_min
  lappend late($group) $arrival_max
  set clock [get_name [lindex $clocks 0]]
  if {[dict exists $masters $clock]} {
    set clock [dict get $masters $clock]
  }
  lappend domain_early($group,$clock) $arrival_min
  lappend domain_late($group,$clock) $arrival_max
}

puts "flat_timing: $spare_flops spare flops without a clock left out of the windows"

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

foreach group [concat top $engines] {
  if {![llength $early($group)]} {
    if {$mode eq "shift" || $mode eq "capture" || $group eq "top"} {
      error "flat_timing: no clocked register in group $group"
    }
    continue
  }
  set first($group) [tcl::mathfunc::min {*}$early($group)]
  set last($group)  [tcl::mathfunc::max {*}$late($group)]
  set skew 0.0
  foreach key [array names domain_late $group,*] {
    set skew [tcl::mathfunc::max $skew [spread $domain_late($key)] [spread $domain_early($key)]]
  }
  puts $handle [format "window %-10s %8.3f %8.3f skew %6.3f registers %d" $group \
    $first($group) $last($group) $skew [llength $early($group)]]
}

# Shift order: the top's group clocks first, u_engine1 last, and the top
# again one period later.
if {$mode eq "shift"} {
  set period [get_property [get_clocks scan_clk_top] period]
  set order {top u_engine4 u_engine3 u_engine2 u_engine1}
  for {set index 0} {$index < 5} {incr index} {
    set before [lindex $order $index]
    if {$index < 4} {
      set after [lindex $order [expr {$index + 1}]]
      set start $first($after)
    } else {
      set after top
      set start [expr {$first(top) + $period}]
    }
    puts $handle [format "gap %-10s %-10s %8.3f" $before $after [expr {$start - $last($before)}]]
  }
}
close $handle
