# =============================================================================
# write_sdf.tcl : delays of a final database at one corner
# =============================================================================

source $::env(FLOW_DIR)/lib/stage.tcl

foreach name {CORNER SOURCE_DB SOURCE_SPEF ENGINE_VIEWS OUT} {
  if {![info exists ::env($name)]} {
    error "write_sdf: $name is not set"
  }
}
set corner $::env(CORNER)

# The top takes the engine's views from the build that is simulated, not
# from the flow's own build folder.
if {$design eq "xcorr_top"} {
  set macro_lefs [concat [sram_lefs] [list $::env(ENGINE_VIEWS)/xcorr_engine.lef]]
  set macro_libs [dict create $corner [list $::env(ENGINE_VIEWS)/xcorr_engine_$corner.lib]]
}
set inputs [concat [list $::env(SOURCE_DB) $::env(SOURCE_SPEF)] $macro_lefs]
if {[dict exists $macro_libs $corner]} {
  lappend inputs {*}[dict get $macro_libs $corner]
}
foreach file $inputs {
  if {![file readable $file]} {
    error "write_sdf: cannot read $file"
  }
}

# Views of one corner
read_views $macro_lefs $macro_libs [list $corner]
read_db $::env(SOURCE_DB)
# At the corner's scale, as sign-off reads it (kit.tcl)
read_corner_spef $::env(SOURCE_SPEF) $::env(OUT)_parasitics [list $corner]

# Shift mode
set ::clock_tree_built 1
read_constraints [list constraints/$design/shift.sdc]
set_propagated_clock [all_clocks]

write_sdf -divider . -digits 4 -no_timestamp $::env(OUT)

# Mean clock arrival at the registers, the reference of the port budgets
set handle [open $::env(OUT).arrival w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  puts $handle [format "%-18s %8.4f" $clock [mean_clock_arrival $clock]]
}
close $handle
