# =============================================================================
# route_paths.tcl : worst routed setup paths and their placement
# =============================================================================

# In the checkout that built the level, with build/ linked to that build:
#   LEVEL=xcorr_top BUILD_DIR=build/xcorr_top FLOW_DIR=flow OUT=DIR/r12 \
#     openroad -no_splash -no_init -threads 4 -exit scripts/route_paths.tcl
# then on the other build with OUT=DIR/r11 ENDPOINTS=DIR/r12.paths SPARES=DIR/r12.spares, on the
# first again with ENDPOINTS=DIR/r11.paths, and tclsh scripts/route_paths.tcl DIR/r11.paths DIR/r12.paths

# -----------------------------------------------------------------------------
# Comparison of two tables, in plain tclsh
# -----------------------------------------------------------------------------

proc read_table {file} {
  set handle [open $file]
  set rows [dict create]
  set columns {}
  set label $file
  while {[gets $handle line] >= 0} {
    if {[regexp {^# build (.*)$} $line -> label]} continue
    if {[string match #* $line] || $line eq ""} continue
    set fields [split $line \t]
    if {![llength $columns]} {
      set columns $fields
      continue
    }
    set row [dict create]
    foreach column $columns value $fields {
      dict set row $column $value
    }
    dict set rows [list [dict get $row startpoint] [dict get $row endpoint]] $row
  }
  close $handle
  return [list $label $rows]
}

proc family {endpoint} {
  return [regsub -all {\[\d+\]} $endpoint {[*]}]
}

# Times in ns to the picosecond, lengths in um to the micron
proc figure {column value} {
  return [format [expr {$column in {length routed} ? "%+.0f" : "%+.3f"}] $value]
}

proc mean {column values} {
  return [figure $column [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
}

if {[info commands ::ord::get_db] eq ""} {
  lassign $argv before_file after_file
  lassign [read_table $before_file] before_label before
  lassign [read_table $after_file] after_label after
  set columns {slack launch capture crpr setup cells wires length routed}
  puts "before: $before_label"
  puts "after:  $after_label"

  # Each build's own worst endpoints, by family
  puts ""
  puts [format "%-60s %6s %8s %6s %8s" "family (own worst paths)" before worst after worst]
  set families [dict create]
  foreach {side rows} [list 0 $before 1 $after] {
    dict for {key row} $rows {
      if {![dict get $row listed]} continue
      dict lappend families [family [dict get $row endpoint]] [list $side [dict get $row slack]]
    }
  }
  foreach name [lsort [dict keys $families]] {
    set counts {0 0}
    set worst {- -}
    foreach item [dict get $families $name] {
      lassign $item side slack
      lset counts $side [expr {[lindex $counts $side] + 1}]
      if {[lindex $worst $side] eq "-" || $slack < [lindex $worst $side]} {
        lset worst $side $slack
      }
    }
    puts [format "%-60s %6d %8s %6d %8s" $name [lindex $counts 0] [lindex $worst 0] [lindex $counts 1] [lindex $worst 1]]
  }

  # Mean changes over the after build's own worst paths, by family
  puts ""
  puts [format "%-60s %5s %s" "family (after build's worst paths)" paths [join [lmap column $columns {format %8s $column}] " "]]
  set names {}
  dict for {key row} $after {
    if {![dict get $row listed] || ![dict exists $before $key]} continue
    set old [dict get $before $key]
    foreach name [list [family [dict get $row endpoint]] all] {
      lappend names $name
      foreach column $columns {
        lappend changes($name,$column) [expr {[dict get $row $column] - [dict get $old $column]}]
      }
    }
  }
  foreach name [lsort -unique $names] {
    set means [lmap column $columns {format %8s [mean $column $changes($name,$column)]}]
    puts [format "%-60s %5d %s" $name [llength $changes($name,slack)] [join $means " "]]
  }

  # Both builds over each build's own worst paths
  set measures {slack launch capture crpr setup cells wires stages slew_max length span routed hpwl near crossing}
  foreach {title own} [list "before build's worst paths" $before "after build's worst paths" $after] {
    set keys {}
    dict for {key row} $own {
      if {[dict get $row listed] && [dict exists $before $key] && [dict exists $after $key]} {
        lappend keys $key
      }
    }
    puts ""
    puts [format "%-14s %10s %10s   (%s, %d)" "mean over" before after $title [llength $keys]]
    foreach measure $measures {
      set line [format %-14s [expr {$measure in {near crossing} ? "$measure, sum" : $measure}]]
      foreach rows [list $before $after] {
        set values [lmap key $keys {dict get $rows $key $measure}]
        if {"-" in $values} {
          append line [format " %10s" -]
        } elseif {$measure in {near crossing}} {
          append line [format " %10d" [tcl::mathop::+ {*}$values]]
        } else {
          set digits [expr {$measure in {length span routed hpwl} ? 0 : $measure eq "stages" ? 1 : 3}]
          append line [format " %10.${digits}f" [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
        }
      }
      puts $line
    }
  }

  # Path by path, worst after first
  puts ""
  puts [format "%-48s %-44s %8s %8s  %s" endpoint startpoint before after [join [lmap column [lrange $columns 1 end] {format %8s $column}] " "]]
  set order [lsort -real -index 1 [lmap key [dict keys $after] {list $key [dict get $after $key slack]}]]
  foreach item $order {
    set key [lindex $item 0]
    lassign $key startpoint endpoint
    set row [dict get $after $key]
    if {![dict exists $before $key]} {
      puts [format "%-48s %-44s %8s %8s" $endpoint $startpoint - [dict get $row slack]]
      continue
    }
    set old [dict get $before $key]
    set differences [lmap column [lrange $columns 1 end] {format %8s [figure $column [expr {[dict get $row $column] - [dict get $old $column]}]]}]
    puts [format "%-48s %-44s %8s %8s  %s" $endpoint $startpoint [dict get $old slack] [dict get $row slack] [join $differences " "]]
  }
  exit 0
}

# -----------------------------------------------------------------------------
# Routed stage, timed as the flow times it
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/lib/stage.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_route"}]
set out   $::env(OUT)

open_stage $build_dir/$stage.odb
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_constraints [concat $flow_sdc $scan_sdc]
set_signal_layers $min_signal_layer $max_signal_layer

# The route stage reports on its own extraction; a later stage has only the
# one that run_extract.tcl writes. The scaled copies go beside the output,
# never into the build.
set spef $build_dir/${stage}_report.spef
if {![file exists $spef]} {
  set spef $build_dir/$stage.spef
}
read_corner_spef $spef $out.parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Spare clusters
# -----------------------------------------------------------------------------

# Boxes in um from the cells named spare_cNN_*. A build without spares can
# take another build's boxes (SPARES), to see what stood where they now are.
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c\d+)_} [$inst getName] -> cluster]} continue
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $clusters $cluster]} {
    lassign [dict get $clusters $cluster] x0 y0 x1 y1
    set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set clusters $cluster $corners
}
dict for {cluster corners} $clusters {
  dict set clusters $cluster [lmap value $corners {expr {double($value) / $dbu}}]
}

if {[dict size $clusters]} {
  set handle [open $out.spares w]
  dict for {cluster box} $clusters {
    puts $handle [format "%-10s %9.1f %9.1f %9.1f %9.1f" $cluster {*}$box]
  }
  close $handle
} elseif {[info exists ::env(SPARES)]} {
  set handle [open $::env(SPARES)]
  foreach line [split [string trim [read $handle]] \n] {
    dict set clusters [lindex $line 0] [lrange $line 1 4]
  }
  close $handle
}

proc cluster_distance {x y} {
  set best 1e9
  set nearest -
  dict for {cluster box} $::clusters {
    lassign $box x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
    if {$dx + $dy < $best} {
      set best [expr {$dx + $dy}]
      set nearest $cluster
    }
  }
  return [list $best $nearest]
}

# A straight line from driver to load that enters a box (Liang-Barsky clip)
proc crosses_cluster {x0 y0 x1 y1} {
  dict for {cluster box} $::clusters {
    lassign $box left bottom right top
    set low 0.0
    set high 1.0
    set inside 1
    foreach {p q} [list [expr {$x0 - $x1}] [expr {$x0 - $left}] [expr {$x1 - $x0}] [expr {$right - $x0}] \
                        [expr {$y0 - $y1}] [expr {$y0 - $bottom}] [expr {$y1 - $y0}] [expr {$top - $y0}]] {
      if {$p == 0.0} {
        if {$q < 0.0} {
          set inside 0
          break
        }
        continue
      }
      set ratio [expr {$q / $p}]
      if {$p < 0.0} {
        set low [expr {max($low, $ratio)}]
      } else {
        set high [expr {min($high, $ratio)}]
      }
      if {$low > $high} {
        set inside 0
        break
      }
    }
    if {$inside} {
      return $cluster
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Pins, nets and wires
# -----------------------------------------------------------------------------

# A pin of the report, as {odb object, x um, y um}
proc pin_place {name} {
  if {[string first / $name] < 0} {
    set bterm [$::block findBTerm $name]
    lassign [$bterm getFirstPinLocation] found x y
    return [list $bterm [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  }
  set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
  lassign [$iterm getAvgXY] found x y
  return [list $iterm [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Routed length of a net's wires in um, vias left out
proc routed_length {net} {
  if {[info exists ::wire_lengths($net)]} {
    return $::wire_lengths($net)
  }
  set total 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set walker [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} continue
        set total [expr {$total + abs([$shape getDX] - [$shape getDY])}]
      }
    }
  }
  set ::wire_lengths($net) [expr {double($total) / $::dbu}]
  return $::wire_lengths($net)
}

proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {double($width + $height) / $::dbu}]
}

# -----------------------------------------------------------------------------
# One path, from the text of report_checks
# -----------------------------------------------------------------------------

# Returns the path's figures and its lines, one per pin:
# {pin master side fanout cap slew delay}, side being out for a driver.
proc path_report {start end} {
  sta::redirect_string_begin
  report_checks -path_delay max -scenes slow -through $start -to $end \
    -fields {slew cap fanout input_pins} -digits 3
  set text [sta::redirect_string_end]

  set figures [dict create launch 0.0 capture 0.0 crpr 0.0 setup 0.0]
  set pins {}
  set part launch
  foreach line [split $text \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[regexp {clock network delay} $line]} {
      dict set figures $part [lindex $fields 0]
    } elseif {[regexp {input external delay} $line]} {
      dict set figures launch [expr {[dict get $figures launch] + [lindex $fields 0]}]
    } elseif {[regexp {data arrival time} $line]} {
      set part capture
    } elseif {[regexp {clock reconvergence pessimism} $line]} {
      dict set figures crpr [lindex $fields 0]
    } elseif {[regexp {(library setup time|output external delay)} $line]} {
      dict set figures setup [expr {-[lindex $fields 0]}]
    } elseif {$part eq "launch" && [regexp {[\^v] (\S+) \((\S+)\)$} $line -> pin master]} {
      set numbers [lrange $fields 0 end-3]
      if {[llength $numbers] == 5} {
        lassign $numbers fanout cap slew delay
        lappend pins [list $pin $master out $fanout $cap $slew $delay]
      } elseif {[llength $numbers] == 3} {
        lassign $numbers slew delay
        lappend pins [list $pin $master in - - $slew $delay]
      }
    }
  }
  return [list $figures $pins]
}

# -----------------------------------------------------------------------------
# Endpoints
# -----------------------------------------------------------------------------

set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 100}]

# A path end object goes stale at the next search, so only its pins and
# slack are kept, by start and end.
set pairs [dict create]
foreach path_end [find_timing_paths -path_delay max -scenes slow -path_group core_clk \
                    -group_path_count $count -endpoint_path_count 1] {
  set start [get_property $path_end startpoint]
  set end   [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  dict set pairs [list [get_full_name $start] [get_full_name $end]] [list $start $end $slack $slack 1]
}

# The pairs of another build's table are timed here too, start to end, so
# that each path can be set beside itself.
if {[info exists ::env(ENDPOINTS)]} {
  set handle [open $::env(ENDPOINTS)]
  set header 1
  foreach line [split [read $handle] \n] {
    if {[string match #* $line] || $line eq ""} continue
    if {$header} {
      set header 0
      continue
    }
    lassign [split $line \t] end_name listed start_name
    if {[dict exists $pairs [list $start_name $end_name]]} continue
    set start [sta::find_pin $start_name]
    set end   [sta::find_pin $end_name]
    if {$start eq "NULL" || $end eq "NULL"} {
      puts "route_paths: $start_name to $end_name is not in this build"
      continue
    }
    set path_end [lindex [find_timing_paths -path_delay max -scenes slow -through $start -to $end] 0]
    if {$path_end eq ""} {
      puts "route_paths: no path from $start_name to $end_name"
      continue
    }
    set slack [get_property $path_end slack]
    set worst [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $end] 0] slack]
    dict set pairs [list $start_name $end_name] [list $start $end $slack $worst 0]
  }
  close $handle
}

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

set near_limit 20.0
set paths  [open $out.paths w]
set stages [open $out.stages w]
puts $paths "# build [file normalize $build_dir] $stage, [file tail $spef], core_clk setup at the slow corner"
puts $paths "# near: path cells within $near_limit um of a spare cluster; crossing: driver-to-load lines through one"
puts $paths [join {endpoint listed startpoint slack worst launch capture crpr setup data cells wires stages
  slew_max worst_cell worst_delay length span routed hpwl near crossing} \t]
puts $stages [join {endpoint startpoint pin master fanout cap_pf slew_ns delay_ns x_um y_um net routed_um hpwl_um cluster_um cluster crossing} \t]

dict for {key entry} $pairs {
  lassign $key startpoint endpoint
  lassign $entry start end slack worst listed
  set slack [format %.3f $slack]
  lassign [path_report $start $end] figures pins

  set cells 0.0
  set wires 0.0
  set slew_max 0.0
  set worst_cell -
  set worst_delay 0.0
  set length 0.0
  set routed 0.0
  set hpwl 0.0
  set near 0
  set crossing 0
  set driver ""
  set seen [dict create]
  foreach point $pins {
    lassign $point pin master side fanout cap slew delay
    lassign [pin_place $pin] object x y
    set slew_max [expr {max($slew_max, $slew)}]
    set net_name -
    set net_routed -
    set net_hpwl -
    set hop_cluster ""
    lassign [cluster_distance $x $y] distance nearest
    if {$side eq "out"} {
      set cells [expr {$cells + $delay}]
      if {$delay > $worst_delay} {
        set worst_delay $delay
        set worst_cell [lindex [split $pin /] 0]/$master
      }
      if {$distance <= $near_limit} {
        incr near
      }
      set net [$object getNet]
      set net_name [$net getName]
      set net_routed [format %.1f [routed_length $net]]
      set net_hpwl [format %.1f [net_hpwl $net]]
      if {![dict exists $seen $net_name]} {
        dict set seen $net_name 1
        set routed [expr {$routed + $net_routed}]
        set hpwl [expr {$hpwl + $net_hpwl}]
      }
      set driver [list $x $y]
    } elseif {$driver ne ""} {
      set wires [expr {$wires + $delay}]
      lassign $driver driver_x driver_y
      set length [expr {$length + abs($x - $driver_x) + abs($y - $driver_y)}]
      set hop_cluster [crosses_cluster $driver_x $driver_y $x $y]
      if {$hop_cluster ne ""} {
        incr crossing
      }
    }
    if {[dict size $clusters]} {
      set distance [format %.1f $distance]
    } else {
      set distance -
      set nearest -
    }
    puts $stages [join [list $endpoint $startpoint $pin $master $fanout $cap $slew $delay [format %.1f $x] [format %.1f $y] \
      $net_name $net_routed $net_hpwl $distance $nearest [expr {$hop_cluster eq "" ? "-" : $hop_cluster}]] \t]
  }

  lassign [pin_place [lindex $pins 0 0]] object start_x start_y
  lassign [pin_place [lindex $pins end 0]] object end_x end_y
  set span [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set data [expr {$cells + $wires}]
  set stage_count [llength [lsearch -all -index 2 $pins out]]
  if {![dict size $clusters]} {
    set near -
    set crossing -
  }
  puts $paths [join [list $endpoint $listed $startpoint $slack [format %.3f $worst] \
    {*}[lmap key {launch capture crpr setup} {format %.3f [dict get $figures $key]}] \
    [format %.3f $data] [format %.3f $cells] [format %.3f $wires] $stage_count [format %.3f $slew_max] \
    $worst_cell [format %.3f $worst_delay] [format %.0f $length] [format %.0f $span] \
    [format %.0f $routed] [format %.0f $hpwl] $near $crossing] \t]
}
close $paths
close $stages
puts "route_paths: [dict size $pairs] paths written to $out.paths and $out.stages"
