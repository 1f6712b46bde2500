# =============================================================================
# handoff_views.tcl : LEF, timing model and netlists of a final level
# =============================================================================

source $::env(FLOW_DIR)/lib/stage.tcl

set view      $::env(VIEW)
set source_db $::env(SOURCE_DB)
set out_dir   $::env(HANDOFF_DIR)
file mkdir $out_dir

# Physical view
if {$view eq "lef"} {
  read_views $macro_lefs {} {slow}
  read_db $source_db
  # Every layer that the level uses is blocked whole, as for the engine's
  # abstract, since the level is checked as a black box above it.
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  exit
}

# Netlists, fill left out
if {$view eq "netlist"} {
  read_views $macro_lefs {} {slow}
  read_db $source_db
  write_verilog -remove_cells $fill_cells $out_dir/$design.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $out_dir/$design.pg.v
  exit
}

# Spare list, origins in um, without the spares that an ECO has used
# (SPARES_USED, one a line)
if {$view eq "spares"} {
  set used {}
  if {[info exists ::env(SPARES_USED)]} {
    set handle [open $::env(SPARES_USED)]
    set used [regexp -all -inline {\S+} [read $handle]]
    close $handle
    if {![llength $used]} {
      error "handoff_views: $::env(SPARES_USED) names no spare"
    }
  }
  read_views $macro_lefs {} {slow}
  read_db $source_db
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach name $used {
    if {[$block findInst $name] eq "NULL"} {
      error "handoff_views: used spare $name is not in $source_db"
    }
  }
  foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(c\\d+)_" [$inst getName] -> cluster] || [$inst getName] in $used} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      lappend pins [[$iterm getMTerm] getName]=[$net getName]
    }
    lassign [$inst getLocation] x y
    lappend rows [format "%s,%s,%.3f,%.3f,%s,%s,%s" [$inst getName] [[$inst getMaster] getName] \
                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $cluster [join [lsort $pins] " "]]
  }
  if {![llength $rows]} {
    error "handoff_views: $source_db holds no spare cell"
  }
  set handle [open $out_dir/${design}_spares.csv w]
  puts $handle "instance,cell,x_um,y_um,orientation,cluster,pins"
  puts $handle [join [lsort -dictionary $rows] \n]
  close $handle
  exit
}

# Timing view, one corner to a session
# With several corners loaded every view would get the slow clock-to-output.
if {$view ni $corners} {
  error "handoff_views: unknown view $view"
}
set corner $view

# The top is modelled on the engine's hand-off view of the same corner.
if {[info exists ::env(ENGINE_LIB)]} {
  set macro_libs [dict create $corner [list $::env(ENGINE_LIB)]]
}

read_views $macro_lefs $macro_libs [list $corner]
read_db $source_db
set_kit_rc
if {[routed_nets] == 0} {
  error "handoff_views: $source_db holds no routed nets"
}
set ::clock_tree_built 1

# The driving cells are left out, since the model would otherwise count them
# into every arc from the clock pin.
rename ::set_driving_cell ::flow_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints $flow_sdc
rename ::set_driving_cell {}
rename ::flow_set_driving_cell ::set_driving_cell

set_propagated_clock [all_clocks]
file mkdir $build_dir
extract_routed $build_dir/$design.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
