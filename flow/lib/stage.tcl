# =============================================================================
# stage.tcl : loading, saving and reporting of flow stages
# =============================================================================

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/lib/modes.tcl

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set level_dir $::env(FLOW_DIR)/$level
source $level_dir/setup.tcl

# Open a saved stage with the level's views and functional constraints; a
# stage after placement has its chains stitched and reads their exceptions.
proc open_stage {odb {stitched 1}} {
  read_views $::macro_lefs $::macro_libs
  read_db $odb
  set_kit_rc
  read_constraints $::flow_sdc
  if {$stitched} {
    read_constraints $::scan_sdc
  }
}

# A query in the constraints that matches nothing stops the stage.
proc read_constraints {files} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $queries {
    rename ::$command ::strict_$command
    proc ::$command {args} [format {
      set found [uplevel 1 [list ::strict_%1$s {*}$args]]
      if {![llength $found] && "-quiet" ni $args} {
        error "%1$s $args matches nothing"
      }
      return $found
    } $command]
  }
  set failed [catch {
    foreach file $files {
      uplevel #0 [list source $file]
    }
  } message options]
  foreach command $queries {
    rename ::$command {}
    rename ::strict_$command ::$command
  }
  if {$failed} {
    return -options $options $message
  }
}

# Clock drivers whose register clock pins see more than limit ns at the
# slow corner (sign-off holds them to 150 ps at the typical one) take the
# kit's strongest buffer.
proc upsize_clock_drivers {limit} {
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew eq "" || $slew <= $limit} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set count 0
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    if {[get_property $cell ref_name] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}} {
      replace_cell $cell sg13g2_buf_16
      incr count
    }
  }
  puts "upsize_clock_drivers: $count of [dict size $drivers] drivers over $limit ns upsized"
}

# Signal nets that carry detailed wiring
proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# Parasitics of a routed database, by the kit's extraction rules. With a
# file named, the nominal extraction is written there and read back at each
# loaded corner's scale (kit.tcl): in the session itself the slow scene read
# a net of 325 fF as 10 fF after extraction with two corners loaded.
proc extract_routed {{spef ""}} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  if {$spef ne ""} {
    write_spef $spef
    read_corner_spef $spef [file join $::build_dir parasitics]
  }
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
}

# Slack per clock: setup at the slow corner, hold at the fast one
proc report_clock_slack {file} {
  set handle [open $file w]
  puts $handle [format "%-16s %10s %12s %10s %12s %10s" clock wns_ns tns_ns failing hold_wns_ns hold_fail]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set row [list $clock]
    foreach {delay scene} {max slow min fast} {
      set paths [find_timing_paths -path_group $clock -path_delay $delay -scenes $scene \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
      }
      set worst [find_timing_paths -path_group $clock -path_delay $delay -scenes $scene]
      set wns [expr {[llength $worst] ? [format %.3f [get_property [lindex $worst 0] slack]] : "-"}]
      lappend row $wns $total [llength $paths]
    }
    lassign $row name wns tns failing hold_wns hold_tns hold_failing
    puts $handle [format "%-16s %10s %12.3f %10d %12s %10d" $name $wns $tns $failing $hold_wns $hold_failing]
  }
  close $handle
}

# Placed area over the core, macros included
proc report_utilization {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set handle [open $file w]
  puts $handle [format "%-20s %12s" item value]
  puts $handle [format "%-20s %12.1f" core_width_um [expr {[$core dx] / 1000.0}]]
  puts $handle [format "%-20s %12.1f" core_height_um [expr {[$core dy] / 1000.0}]]
  puts $handle [format "%-20s %12d" cells $cells]
  puts $handle [format "%-20s %12.0f" cell_area_um2 $cell_area]
  puts $handle [format "%-20s %12.0f" macro_area_um2 $macro_area]
  puts $handle [format "%-20s %12.1f" utilization_pct \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $handle
}

# Layout picture, about 1,200 pixels tall
proc save_picture {file} {
  set height [expr {[[[ord::get_db_block] getDieArea] dy] / 1000.0}]
  save_image -resolution [expr {$height / 1200.0}] $file
}

# Stage checks
# Each failure stops the stage, so make keeps no database that broke them.
# The grid's own check needs placed cells, so the floorplan leaves it out.
proc check_supplies {with_grid} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, first [lrange $open 0 4]"
  }
  if {$with_grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
}

proc check_macros {allowed_orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni $allowed_orientations} {
      error "macro $name has orientation [$inst getOrient]"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name $box
  }
}

# A port that carries a generated clock (a forwarded clock) is no endpoint,
# and a spare flop, whose clock pin is tied, has no clock until a fix
# joins it.
set spare_prefix spare_

proc check_constrained {} {
  set clock_pins {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_pins [get_full_name $source]
    }
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set text [sta::redirect_string_end]
  set misses {}
  foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name] && $name ni $clock_pins &&
        ![string match $::spare_prefix* $name]} {
      lappend misses $name
    }
  }
  if {[llength $misses]} {
    puts $text
    error "[llength $misses] endpoints or registers are unconstrained, first [lrange $misses 0 4]"
  }
}

# Objects by query
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp -- $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# Instances that an output bus of a macro drives directly
proc macro_loads {macro pin_pattern} {
  set loads {}
  foreach iterm [$macro getITerms] {
    if {![string match $pin_pattern [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [$load getInst]
      }
    }
  }
  return [lsort -unique $loads]
}

# Lower-left corner of a macro in microns, snapped to the site grid
# Cells that drive a macro's input pins whose names match the pattern, ties
# left out
proc macro_drivers {macro pin_pattern} {
  set drivers {}
  foreach iterm [$macro getITerms] {
    if {![string match $pin_pattern [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![string match *tie* [[[$driver getInst] getMaster] getName]]} {
        lappend drivers [$driver getInst]
      }
    }
  }
  return [lsort -unique $drivers]
}

proc place_sram {inst x y orientation} {
  set x [expr {round($x / 0.48) * 0.48}]
  set y [expr {round($y / 0.01) * 0.01}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# Standard-cell and macro area of the netlist in um2
proc netlist_area {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[regexp -- $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
