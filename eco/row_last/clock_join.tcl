# =============================================================================
# clock_join.tcl : ROW_LAST's clock leaf, one database and corner
# =============================================================================

source $::env(FLOW_DIR)/lib/stage.tcl

set corner $::env(CORNER)
set out    $::env(OUT)

# One corner to a session, as sign-off times it
set ::clock_tree_built 1
read_views $macro_lefs $macro_libs [list $corner]
read_db $::env(DB)
set_kit_rc
read_constraints {constraints/xcorr_top/func.sdc constraints/xcorr_top/scan_links.sdc}
set_propagated_clock [all_clocks]
read_corner_spef $::env(SPEF) [file rootname $out]_parasitics [list $corner]

proc spread {values} {
  return [format "%.3f %.3f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Registers of the AXI4-Lite clock, the group that the new sink joins
set group {}
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"axil_clk" ni $clocks} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} { lappend group $arrival }
}
if {![llength $group]} { error "clock_join: no register on axil_clk" }

set leaf  [get_nets $::env(LEAF)]
set sinks [get_pins -of_objects $leaf -filter "direction == input"]
set arrivals {}
set slews {}
foreach pin $sinks {
  lappend arrivals [get_property $pin arrival_max_rise]
  lappend slews [get_property $pin slew_max_rise]
}

set handle [open $out w]
puts $handle [format "%-24s %s" database $::env(DB)]
puts $handle [format "%-24s %s" corner $corner]
puts $handle [format "%-24s %s (%d sinks)" leaf [get_full_name $leaf] [llength $sinks]]
puts $handle [format "%-24s %s" "leaf arrivals ns" [spread $arrivals]]
puts $handle [format "%-24s %s" "leaf slews ns" [spread $slews]]
puts $handle [format "%-24s %s (%d registers)" "axil_clk window ns" [spread $group] [llength $group]]
set flop [get_pins -quiet $::env(FLOP)/CLK]
if {[llength $flop] && [llength [get_property $flop clocks]]} {
  puts $handle [format "%-24s %.3f" "new sink arrival ns" [get_property $flop arrival_max_rise]]
}
close $handle
report_net -digits 4 [get_full_name $leaf] >> $out
