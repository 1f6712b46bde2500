# =============================================================================
# kit.tcl : IHP SG13G2 views, corners and routing setup
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Views
set tech_lef  $platform_dir/lef/sg13g2_tech.lef
set cell_lef  $platform_dir/lef/sg13g2_stdcell.lef
set corners   {slow fast typ}
array set corner_suffix {
  slow  slow_1p08V_125C
  fast  fast_1p32V_m40C
  typ   typ_1p20V_25C
}
# The SRAM views of the fast corner are characterised at -55 C.
array set sram_suffix {
  slow  slow_1p08V_125C
  fast  fast_1p32V_m55C
  typ   typ_1p20V_25C
}
set sram_masters {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
}

proc cell_lib {corner} {
  return $::platform_dir/lib/sg13g2_stdcell_$::corner_suffix($corner).lib
}

proc sram_libs {corner} {
  set files {}
  foreach master $::sram_masters {
    lappend files $::sram_dir/lib/${master}_$::sram_suffix($corner).lib
  }
  return $files
}

proc sram_lefs {} {
  set files {}
  foreach master $::sram_masters {
    lappend files $::sram_dir/lef/$master.lef
  }
  return $files
}

# Cells kept out of synthesis and repair
# Scan flops come only from scan_replace, clock gates only from the RTL wrappers.
set dont_use_cells {
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_dlygate4sd1_1 sg13g2_antennanp
}

# Fill: plain cells only, since the kit's decap cells break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Views into an OpenROAD session
# Corners are read together for the flow's repairs; timing views for another
# level are written with one corner loaded.
proc read_views {macro_lefs macro_libs {corner_list {slow fast}}} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach file $macro_lefs {
    read_lef $file
  }
  define_corners {*}$corner_list
  set ::loaded_corners $corner_list
  foreach corner $corner_list {
    read_liberty -corner $corner [cell_lib $corner]
    foreach file [sram_libs $corner] {
      read_liberty -corner $corner $file
    }
    if {[dict exists $macro_libs $corner]} {
      foreach file [dict get $macro_libs $corner] {
        read_liberty -corner $corner $file
      }
    }
  }
}

# Routing layers, tracks and wire RC
# Tracks follow the cells' 0.48 um site and 0.42 um pin rows.
proc set_kit_routing {min_layer max_layer} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
  set_signal_layers $min_layer $max_layer
}

proc set_signal_layers {min_layer max_layer} {
  set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
}

# Sign-off extracts with the kit's rules and scales the wire capacitance by
# 1.12 at the slow corner and 0.88 at the fast one, with the resistance
# unchanged. Every corner that the flow loads carries the same scaling, from
# the placement estimate to the extracted parasitics, so that placement,
# repair and the clock tree see the load that sign-off sees. On the build of
# commit 8d88719, repaired at the nominal values, the flow read +0.164 ns
# where sign-off read -0.183 ns at the slow corner.
array set cap_scale {slow 1.12 fast 0.88 typ 1.0}

# A scene's capacitance scale; a scene named after a mode (shift_fast, say)
# takes its corner's.
proc corner_cap_scale {scene} {
  set corner [lindex [split $scene _] end]
  if {![info exists ::cap_scale($corner)]} {
    error "corner_cap_scale: no corner in scene name $scene"
  }
  return $::cap_scale($corner)
}

# The platform's layer and wire values, given to each loaded corner (or the
# scenes named) with its capacitance scaled
proc set_kit_rc {{scenes ""}} {
  if {$scenes eq ""} {
    set scenes $::loaded_corners
  }
  set ::rc_scenes $scenes
  foreach command {set_layer_rc set_wire_rc} {
    rename ::$command ::kit_$command
    proc ::$command {args} [format {
      foreach corner $::rc_scenes {
        set scaled {}
        foreach {key value} [corner_rc_args $args] {
          if {$key eq "-capacitance"} {
            set value [expr {$value * [corner_cap_scale $corner]}]
          }
          lappend scaled $key {*}$value
        }
        ::kit_%1$s {*}$scaled -corner $corner
      }
    } $command]
  }
  set failed [catch {source $::platform_dir/setRC.tcl} message options]
  foreach command {set_layer_rc set_wire_rc} {
    rename ::$command {}
    rename ::kit_$command ::$command
  }
  if {$failed} {
    return -options $options $message
  }
}

# Arguments as key and value pairs; a flag without a value gets an empty one.
proc corner_rc_args {arguments} {
  set pairs {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set key [lindex $arguments $i]
    if {$key in {-signal -clock -data}} {
      lappend pairs $key {}
    } else {
      lappend pairs $key [lindex $arguments [incr i]]
    }
  }
  return $pairs
}

# A SPEF of the kit's extraction, read at each loaded corner (or the corners
# given) from a copy whose capacitance unit carries that corner's scale. The
# copies go to dir; further options go to read_spef.
proc read_corner_spef {spef dir {corners ""} args} {
  set options $args
  if {$corners eq ""} {
    set corners $::loaded_corners
  }
  set handle [open $spef]
  set text [read $handle]
  close $handle
  file mkdir $dir
  foreach corner $corners {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [corner_cap_scale $corner] PF" scaled]} {
      error "read_corner_spef: $spef has no capacitance unit of 1 PF"
    }
    set copy [file join $dir [file rootname [file tail $spef]]_$corner.spef]
    set handle [open $copy w]
    puts -nonewline $handle $scaled
    close $handle
    if {[info exists ::loaded_corners]} {
      read_spef -corner $corner {*}$options $copy
    } else {
      read_spef {*}$options $copy
    }
  }
  puts "read_corner_spef: [file tail $spef] read at [join [lmap corner $corners {format %s:%s $corner [corner_cap_scale $corner]}] {, }] of its capacitance"
}
