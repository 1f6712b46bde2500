# =============================================================================
# handoff_sdc.tcl : one mode's constraints as written out, and scan order
# =============================================================================

source $::env(FLOW_DIR)/lib/kit.tcl

set level    $::env(LEVEL)
set mode     $::env(MODE)
set netlist  $::env(NETLIST)
set spef_dir $::env(SPEF_DIR)
set out_sdc  $::env(OUT_SDC)

# Views at every corner
# The port budgets refer to the register nearest the mean clock arrival at
# every corner loaded, so all three are loaded with their parasitics.
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [cell_lib $corner]
  foreach file [sram_libs $corner] {
    read_liberty -corner $corner $file
  }
  if {[info exists ::env(ENGINE_DIR)]} {
    read_liberty -corner $corner $::env(ENGINE_DIR)/xcorr_engine_$corner.lib
  }
}
read_verilog $netlist
link_design $level
foreach corner $corners {
  read_spef -corner $corner $spef_dir/${level}_$corner.spef
}

# Mode constraints, as sign-off reads them after the tree is built
if {![llength $::env(SDC_FILES)]} {
  error "handoff_sdc: mode $mode lists no constraint file"
}
set ::clock_tree_built 1
foreach file $::env(SDC_FILES) {
  source $file
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out_sdc

# Budget references
# Sign-off reads the mode at one corner a session and may take another
# register there, so each reference's distance from the mean arrival at
# every corner goes into the file.
if {[array exists ::clock_arrival::chosen]} {
  set handle [open $out_sdc a]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    set clock [lindex [split $key ,] 0]
    lassign [::clock_arrival::measure $clock] name pins means
    set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
    set offsets {}
    foreach corner $corners {
      set offset [expr {1e12 * ([dict get $arrivals $corner] - [dict get $means $corner])}]
      lappend offsets [format "%s %+.0f ps" $corner $offset]
    }
    set line "# $clock budgets count from [get_full_name $pin], against the mean register arrival: [join $offsets {, }]"
    puts $handle $line
    puts $line
  }
  close $handle
}

if {![info exists ::env(OUT_ORDER)]} {
  exit
}

# -----------------------------------------------------------------------------
# Scan chain order in shift mode
# -----------------------------------------------------------------------------

# The chain element that drives a net, traced back through buffers and
# gates: a scan flop, an engine's scan_out pin, a scan_in port, or "" where
# the cone holds none of them (test_mode, say).
proc chain_source {net depth} {
  if {$depth > 40} {
    error "chain_source: no chain element within 40 cells of [get_full_name $net]"
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      set name [get_full_name $port]
      return [expr {[string match scan_in* $name] ? "port:$name" : ""}]
    }
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "chain_source: [llength $drivers] drivers on net [get_full_name $net]"
  }
  set cell [get_cells -of_objects $drivers]
  set master [get_property $cell ref_name]
  if {$master eq "xcorr_engine"} {
    return "pin:[get_full_name $drivers]"
  }
  if {[string match sg13g2_sdf* $master]} {
    if {[get_property $drivers lib_pin_name] ne "Q"} {
      error "chain_source: [get_full_name $drivers] feeds a chain from an inverted output"
    }
    return "flop:[get_full_name $cell]"
  }
  set found {}
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    set element [chain_source [get_nets -of_objects $input] [expr {$depth + 1}]]
    if {$element ne ""} {
      lappend found $element
    }
  }
  if {[llength [lsort -unique $found]] > 1} {
    error "chain_source: [get_full_name $cell] joins the chain elements $found"
  }
  return [lindex $found 0]
}

proc clock_names {pin} {
  set names [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {![llength $names]} {
    error "clock_names: no shift clock reaches [get_full_name $pin]"
  }
  return [join $names ,]
}

# Every chain element's successor, and each element's shift clock. Spare
# flops (spare_c*) are left out, since they stand outside the chains with
# their clock pins tied low, except those that an ECO has used (SPARES_USED).
set used {}
if {[info exists ::env(SPARES_USED)]} {
  set handle [open $::env(SPARES_USED)]
  set used [regexp -all -inline {\S+} [read $handle]]
  close $handle
}
set flops {}
foreach flop [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *] {
  if {![string match spare_c* [get_full_name $flop]] || [get_full_name $flop] in $used} {
    lappend flops $flop
  }
}
set engines [get_cells -quiet -filter "ref_name == xcorr_engine" *]
set links {}
foreach flop $flops {
  set name [get_full_name $flop]
  lappend links "flop:$name" [get_nets -of_objects [get_pins -of_objects $flop -filter "lib_pin_name == SCD"]]
  dict set clock_of $name [clock_names [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]]
}
foreach engine $engines {
  set name [get_full_name $engine]
  foreach pin [get_pins -of_objects $engine -filter "direction == input"] {
    if {[string match scan_in* [get_property $pin lib_pin_name]]} {
      lappend links "pin:[get_full_name $pin]" [get_nets -of_objects $pin]
    }
  }
  dict set clock_of $name [clock_names [get_pins -of_objects $engine -filter "lib_pin_name == core_clk"]]
}
foreach port [get_ports scan_out*] {
  lappend links "port:[get_full_name $port]" [get_nets [get_full_name $port]]
}
set successor {}
foreach {element net} $links {
  set source [chain_source $net 0]
  if {$source eq ""} {
    error "scan order: nothing of a chain drives $element"
  }
  if {[dict exists $successor $source]} {
    error "scan order: $source feeds both [dict get $successor $source] and $element"
  }
  dict set successor $source $element
}

# Each engine's chains, from its own hand-off order
set engine_chains {}
if {[llength $engines]} {
  set handle [open $::env(ENGINE_ORDER)]
  foreach line [split [read $handle] \n] {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      chain {
        lassign $fields record index input output
        dict set chain_ports $index [list $input $output]
      }
      flop {
        lassign $fields record index position group clock name
        dict lappend chain_flops $index $name
      }
    }
  }
  close $handle
  dict for {index ports} $chain_ports {
    lassign $ports input output
    dict set engine_chains $input [list $output [dict get $chain_flops $index]]
  }
}

# Chains in the order of their scan_in ports
set group [expr {[llength $engines] ? "top" : $level}]
set rows {}
set chain_rows {}
set chain 0
foreach port [lsort -dictionary [lmap port [get_ports scan_in*] {get_full_name $port}]] {
  set element [dict get $successor "port:$port"]
  set position 0
  while {![string match port:* $element]} {
    regexp {^(\w+):(.*)$} $element -> kind name
    if {$kind eq "flop"} {
      lappend rows [list flop $chain $position $group [dict get $clock_of $name] $name]
      incr position
      set element [dict get $successor $element]
      continue
    }
    # An engine's scan_in pin: its own chain, then its scan_out pin
    regexp {^(.*)/(scan_in\[\d+\])$} $name -> engine input
    lassign [dict get $engine_chains $input] output inner
    foreach flop $inner {
      lappend rows [list flop $chain $position $engine [dict get $clock_of $engine] $engine/$flop]
      incr position
    }
    set element [dict get $successor "pin:$engine/$output"]
  }
  lappend chain_rows [list chain $chain $port [string range $element 5 end] $position]
  incr chain
}

set handle [open $::env(OUT_ORDER) w]
puts $handle "# $level scan chains in shift mode, first flop nearest scan_in"
puts $handle [format "# %-6s %-6s %-14s %-14s %s" record chain input output flops]
foreach row $chain_rows {
  puts $handle [format "%-8s %-6d %-14s %-14s %d" {*}$row]
}
puts $handle [format "# %-6s %-6s %-9s %-10s %-18s %s" record chain position group clock flop]
foreach row $rows {
  puts $handle [format "%-8s %-6d %-9d %-10s %-18s %s" {*}$row]
}
close $handle
puts "scan order: [llength $chain_rows] chains, [llength $rows] flops"
