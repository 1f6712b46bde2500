# =============================================================================
# spares.tcl : spare cell clusters for metal-only fixes
# =============================================================================

# Mix of one cluster: twenty gates and two flops, the pool that a typical
# late fix of a few registers needs within reach.
set spare_mix {
  sg13g2_inv_2      2
  sg13g2_inv_4      1
  sg13g2_buf_2      1
  sg13g2_buf_4      1
  sg13g2_nand2_2    3
  sg13g2_nor2_2     2
  sg13g2_and2_2     1
  sg13g2_or2_2      1
  sg13g2_xor2_1     1
  sg13g2_xnor2_1    1
  sg13g2_a21oi_2    2
  sg13g2_o21ai_1    2
  sg13g2_mux2_2     2
  sg13g2_sdfrbpq_2  2
}
set spare_tie         sg13g2_tielo
set spare_tie_fanout  6

proc spare_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc spare_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Every register of the level, as {name x y} in um
proc spare_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match $::spare_prefix* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend registers [list [$inst getName] [spare_um $x] [spare_um $y]]
  }
  return $registers
}

# Boxes that no cluster may touch, in um: the edges outside the core,
# blockages (the corridors), macros with their halos, and the clock spine
proc spare_keepouts {halo clock_margin clock_cells} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [spare_um [$core xMin]]
  set y0 [spare_um [$core yMin]]
  set x1 [spare_um [$core xMax]]
  set y1 [spare_um [$core yMax]]
  set far 1.0e6
  set boxes [list [list -$far -$far $x0 $far] [list $x1 -$far $far $far] \
                  [list -$far -$far $far $y0] [list -$far $y1 $far $far]]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[spare_um [$box xMin]] - $halo}] [expr {[spare_um [$box yMin]] - $halo}] \
                        [expr {[spare_um [$box xMax]] + $halo}] [expr {[spare_um [$box yMax]] + $halo}]]
  }

  # Clock spine: a strip 100 um deep from each clock port into the core,
  # and squares around the level's clock root cells
  set die [$block getDieArea]
  set die_x [spare_um [$die xMax]]
  set die_y [spare_um [$die yMax]]
  set depth 100.0
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL"} continue
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set edges [list [list $x 0] [list [expr {$die_x - $x}] 1] [list $y 2] [list [expr {$die_y - $y}] 3]]
        switch [lindex [lsort -real -index 0 $edges] 0 1] {
          0 { lappend boxes [list 0 [expr {$y - $clock_margin}] $depth [expr {$y + $clock_margin}]] }
          1 { lappend boxes [list [expr {$die_x - $depth}] [expr {$y - $clock_margin}] $die_x [expr {$y + $clock_margin}]] }
          2 { lappend boxes [list [expr {$x - $clock_margin}] 0 [expr {$x + $clock_margin}] $depth] }
          3 { lappend boxes [list [expr {$x - $clock_margin}] [expr {$die_y - $depth}] [expr {$x + $clock_margin}] $die_y] }
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {$clock_cells eq "" || ![string match $clock_cells [$inst getName]]} continue
    set box [$inst getBBox]
    set x [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend boxes [list [expr {$x - $clock_margin}] [expr {$y - $clock_margin}] \
                        [expr {$x + $clock_margin}] [expr {$y + $clock_margin}]]
  }
  return $boxes
}

proc spare_clear {x y half keepouts} {
  lassign $half half_x half_y
  if {$half_y eq ""} {
    set half_y $half_x
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x + $half_x > $x0 && $x - $half_x < $x1 && $y + $half_y > $y0 && $y - $half_y < $y1} {
      return 0
    }
  }
  return 1
}

# Cluster centres: the register centroid of each tile, then one more centre
# for each register still out of reach. Centres are planned 10 um short of
# the reach, because the registers move a little in legalization.
proc spare_centres {registers pitch reach half keepouts} {
  set core [[ord::get_db_block] getCoreArea]
  set x0 [spare_um [$core xMin]]
  set y0 [spare_um [$core yMin]]
  set tiles [dict create]
  foreach register $registers {
    lassign $register name x y
    set key [list [expr {int(($x - $x0) / $pitch)}] [expr {int(($y - $y0) / $pitch)}]]
    dict lappend tiles $key $register
  }
  set centres {}
  foreach key [lsort -dictionary [dict keys $tiles]] {
    set centre [spare_centroid [dict get $tiles $key] $half $keepouts]
    if {$centre ne ""} {
      lappend centres $centre
    }
  }
  return [concat $centres [spare_extra_centres $registers $centres $reach $half $keepouts]]
}

# New centres for the registers beyond reach of the given ones, each at the
# centroid of its unserved neighbours
proc spare_extra_centres {registers centres reach half keepouts} {
  set reach [expr {$reach - 10.0}]
  set extra {}
  foreach register $registers {
    lassign $register name x y
    if {[spare_nearest [concat $centres $extra] $x $y] <= $reach} continue
    set members {}
    foreach other $registers {
      lassign $other - ox oy
      if {hypot($ox - $x, $oy - $y) <= $reach && [spare_nearest [concat $centres $extra] $ox $oy] > $reach} {
        lappend members $other
      }
    }
    set centre [spare_centroid $members $half $keepouts]
    if {$centre eq "" || hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) > $reach} {
      set centre [spare_centroid [list $register] $half $keepouts]
    }
    if {$centre eq ""} {
      error "spares: no clear site within reach of register $name"
    }
    lappend extra $centre
  }
  return $extra
}

# A centroid in a keep-out moves to the nearest clear point of a 5 um
# lattice that stays within reach of every member.
proc spare_centroid {members half keepouts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  if {[spare_clear $x $y $half $keepouts]} {
    return [list $x $y]
  }
  for {set ring 1} {$ring <= 30} {incr ring} {
    set best ""
    set best_distance 1e9
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        set px [expr {$x + 5.0 * $dx}]
        set py [expr {$y + 5.0 * $dy}]
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance >= $best_distance || ![spare_clear $px $py $half $keepouts]} continue
        set within 1
        foreach member $members {
          if {hypot([lindex $member 1] - $px, [lindex $member 2] - $py) > $::spare_reach - 10.0} {
            set within 0
            break
          }
        }
        if {$within} {
          set best [list $px $py]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

proc spare_nearest {centres x y} {
  set nearest 1e9
  foreach centre $centres {
    set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Cells of each cluster on legal sites in rows about 36 um wide round its
# centre, fixed, so that the timing-driven placement that follows puts the
# logic round them. Every input is tied low through a tie cell of its own
# cluster, at most six pins a tie and one tie for all pins of a cell, so
# that cutting one wire frees one spare.
proc insert_spares {centres keepouts} {
  set ::spare_keepouts $keepouts
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set tie_master [$db findMaster $::spare_tie]
  foreach centre $centres {
    lassign $centre cx cy
    set tag [format "%sc%02d" $::spare_prefix $::spare_clusters]
    set ::spare_cursor [list $cx $cy 0 ""]
    set ::spare_row_list [spare_rows_near [spare_dbu $cy]]
    set tie ""
    set tie_pins 0
    set ties 0
    foreach {master_name count} $::spare_mix {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      set kind [regsub {^sg13g2_} $master_name {}]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${tag}_${kind}_$index]
        set inputs {}
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName]
          }
        }
        set flop [$master isSequential]
        if {$flop || $tie eq "" || $tie_pins + [llength $inputs] > $::spare_tie_fanout} {
          set tie_name ${tag}_tie$ties
          set tie [odb::dbInst_create $block $tie_master $tie_name]
          set tie_net [odb::dbNet_create $block ${tie_name}_low]
          [$tie findITerm L_LO] connect $tie_net
          spare_place $tie
          if {!$flop} {
            lappend ::spare_ties $tie
          }
          set tie_pins 0
          incr ties
        }
        foreach pin $inputs {
          [$inst findITerm $pin] connect $tie_net
        }
        incr tie_pins [llength $inputs]
        spare_place $inst
        if {$flop} {
          lappend ::spare_flops $inst
          set tie ""
        } else {
          lappend ::spare_gates $inst
        }
      }
    }
    incr ::spare_clusters
  }
}

# Next free sites of the cluster's rows clear of every keep-out, from the
# row below its centre upward, each row filled for 36 um from the left end
# of the cluster
proc spare_place {inst} {
  lassign $::spare_cursor cx cy row_index x
  set width [[$inst getMaster] getWidth]
  set left [spare_dbu [expr {$cx - 18.0}]]
  set span [spare_dbu 36.0]
  set rows $::spare_row_list
  while {$row_index < [llength $rows]} {
    lassign [lindex $rows $row_index] row_y row_x0 row_x1 orient site
    if {$x eq ""} {
      set x [expr {$row_x0 + max(0, ($left - $row_x0 + $site - 1) / $site) * $site}]
    }
    set height [[$inst getMaster] getHeight]
    while {$x + $width <= min($row_x1, $left + $span + $site)} {
      if {![spare_occupied $row_y $x [expr {$x + $width}]] &&
          [spare_clear [spare_um [expr {$x + $width / 2}]] [spare_um [expr {$row_y + $height / 2}]] \
             [list [spare_um [expr {$width / 2}]] [spare_um [expr {$height / 2}]]] $::spare_keepouts]} {
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        lappend ::spare_sites($row_y) [list $x [expr {$x + $width}]]
        set ::spare_cursor [list $cx $cy $row_index [expr {$x + $width}]]
        return
      }
      incr x $site
    }
    incr row_index
    set x ""
  }
  error "spares: no free site for [$inst getName] near ($cx, $cy)"
}

# Row segments that cover the cluster's span, nearest its centre first: one
# row below it, then upward, then further down
proc spare_rows_near {y} {
  set found {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    lappend found [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] $site]
  }
  set below {}
  set above {}
  foreach row $found {
    if {[lindex $row 0] < $y} {
      lappend below $row
    } else {
      lappend above $row
    }
  }
  set below [lsort -integer -decreasing -index 0 $below]
  set above [lsort -integer -index 0 $above]
  set cx [spare_dbu [lindex $::spare_cursor 0]]
  set order {}
  foreach row [concat [lrange $below 0 0] $above [lrange $below 1 end]] {
    lassign $row row_y row_x0 row_x1
    if {$row_x0 <= $cx && $row_x1 >= $cx} {
      lappend order $row
    }
  }
  return $order
}

proc spare_occupied {row_y x0 x1} {
  if {![info exists ::spare_sites($row_y)]} {
    return 0
  }
  foreach interval $::spare_sites($row_y) {
    lassign $interval a b
    if {$x0 < $b && $a < $x1} {
      return 1
    }
  }
  return 0
}

# Legal spares: each cluster within reach of its centre, clear of every
# keep-out, and every register within reach of a cluster
proc check_spares {registers centres reach keepouts report} {
  set block [ord::get_db_block]
  set clusters [dict create]
  set kinds [dict create]
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $::spare_prefix* $name]} continue
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] eq "UNPLACED"} {
      error "spares: $name is not placed"
    }
    set box [$inst getBBox]
    set x [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {![spare_clear $x $y 0.0 $keepouts]} {
      error "spares: $name at ($x, $y) lies in a keep-out"
    }
    regexp "^$::spare_prefix\(c\\d+\)_" $name -> cluster
    dict lappend clusters $cluster [list $x $y]
    dict incr kinds [$master getName]
    set area [expr {$area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
    incr count
  }
  if {[dict size $clusters] != [llength $centres]} {
    error "spares: [dict size $clusters] clusters placed, [llength $centres] planned"
  }

  set spread 0.0
  set placed_centres {}
  foreach cluster [lsort [dict keys $clusters]] {
    set points [dict get $clusters $cluster]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set mean [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    lappend placed_centres $mean
    foreach point $points {
      set distance [expr {hypot([lindex $point 0] - [lindex $mean 0], [lindex $point 1] - [lindex $mean 1])}]
      if {$distance > $spread} {
        set spread $distance
      }
    }
  }
  set farthest 0.0
  set farthest_name ""
  foreach register $registers {
    lassign $register name x y
    set distance [spare_nearest $placed_centres $x $y]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_name $name
    }
  }

  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set cell_area [expr {$cell_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
  }

  set out [open $report w]
  puts $out "spare clusters     [llength $placed_centres]"
  puts $out "spare cells        $count"
  puts $out [format "spare area         %.1f um2" $area]
  puts $out [format "share of cells     %.2f%% of %d" [expr {100.0 * $count / $cells}] $cells]
  puts $out [format "share of area      %.2f%% of %.1f um2" [expr {100.0 * $area / $cell_area}] $cell_area]
  puts $out [format "cluster spread     %.1f um" $spread]
  puts $out [format "farthest register  %.1f um (%s), reach %.1f um" $farthest $farthest_name $reach]
  puts $out ""
  foreach kind [lsort [dict keys $kinds]] {
    puts $out [format "%-18s %d" $kind [dict get $kinds $kind]]
  }
  puts $out ""
  set index 0
  foreach centre $placed_centres {
    puts $out [format "%sc%02d  %8.1f %8.1f" $::spare_prefix $index {*}$centre]
    incr index
  }
  close $out

  if {$farthest > $reach} {
    error "spares: register $farthest_name lies [format %.1f $farthest] um from the nearest cluster"
  }
  if {$spread > 50.0} {
    error "spares: a cluster spreads over [format %.1f $spread] um"
  }
}

# Gates and their ties keep their sizes and connections through every
# repair. Flops and their ties stay free, since the tree builder stops on a
# dont_touch register.
proc protect_spares {} {
  foreach inst [concat $::spare_gates $::spare_ties] {
    $inst setDoNotTouch 1
  }
  foreach tie $::spare_ties {
    [[$tie findITerm L_LO] getNet] setDoNotTouch 1
  }
}

proc fix_spares {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::spare_prefix* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

set spare_gates    {}
set spare_flops    {}
set spare_ties     {}
set spare_clusters 0
