# =============================================================================
# run_close.tcl : closing setup repair on the fix stage's wires
# =============================================================================
#
# The fix stage repairs on the ECO stage's extraction and then routes its
# changed nets again, so its last repairs are judged on estimated wires. On
# the build of commit 9bec71e sign-off then read setup -0.046 ns at the slow
# corner, u_tile_fetch.u_request.setup_y[1] to end_row[15] through
# sg13g2_nand3_1 and sg13g2_nand2_1 gates at 0.44 to 0.65 ns each. This stage
# reads the fix stage's own extraction, gives the slow cells of the paths
# under the fix margin twice their drive, lets repair_timing resize and swap
# pins, repairs hold, and routes again only the nets of the cells and pins
# that changed. Its transition limit for sizing is below the fix stage's,
# because several cells of that path ran at 0.2 to 0.3 ns and its worst at
# 0.64 ns.

source $::env(FLOW_DIR)/lib/stage.tcl
set stage 5_close
source $::env(FLOW_DIR)/lib/antenna.tcl
source $::env(FLOW_DIR)/lib/eco_buffers.tcl
source $::env(FLOW_DIR)/lib/diodes.tcl
source $::env(FLOW_DIR)/lib/upsize.tcl
rename repair_antenna_rounds router_antenna_rounds
rename repair_antenna_rounds_sized repair_antenna_rounds

open_routed_stage 5_fix 5_close

set block [ord::get_db_block]
record_cells

# Pins as connected, since a pin swap changes no cell that record_cells sees
proc input_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal]} {
        dict set nets [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
      }
    }
  }
  return $nets
}
set pins_before [input_nets]

# Nets whose extraction leaves some load unreached from the driver, read
# from the annotation report, where such a driver stands one space in and
# its unreached loads two
proc partly_extracted_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> count]} {
    error "partly_extracted_nets: no count in the annotation report"
  }
  set drivers {}
  set section 0
  foreach line [split $annotation \n] {
    if {[string match "Found *" $line]} {
      set section [string match "Found * partially unannotated drivers*" $line]
      continue
    }
    if {$section && [regexp {^ (\S+)$} $line -> driver]} {
      lappend drivers $driver
    }
  }
  if {[llength $drivers] != $count} {
    error "partly_extracted_nets: $count drivers reported, [llength $drivers] read"
  }
  return [lsort -unique [lmap driver $drivers {get_full_name [get_nets -of_objects [get_pins $driver]]}]]
}

# Nets that the fix stage's extraction leaves open
# On the build of commit d608779 the fix stage routed net17588 to every pin,
# as its DEF shows, but extraction reached two of its loads from no driver,
# and sign-off's parasitics check failed on the net. Such nets are routed
# again with the stage's changes.
set open_nets [partly_extracted_nets]

remove_fillers
global_route -start_incremental

set_max_capacitance 0.250 [current_design]
set_max_transition 1.0 [current_design]

# The level's own steps, ahead of the repairs
if {[file exists $level_dir/close.tcl]} {
  source $level_dir/close.tcl
}

# Setup by sizing and pin swaps
# scan_en and test_mode are held by case analysis in every sign-off mode, as
# in the fix stage, and no buffer goes in, because the routed nets carry
# extracted parasitics.
set static_ports {scan_en test_mode}
set_false_path -setup -from [get_ports $static_ports]
upsize_path_drivers $fix_setup_margin 0.20 $static_ports
repair_timing -setup -setup_margin $fix_setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning

# Hold
set unrepaired [lmap inst [$block getInsts] {$inst getName}]
repair_timing -hold -hold_margin $fix_hold_margin
move_hold_delay_to_branches $unrepaired $fix_hold_margin
# Diodes at the edges of hardened blocks, for nets that the repairs changed
guard_pin_diodes $guard_input_ports

detailed_placement
global_connect

# Nets of swapped pins lose their wires too.
set swapped {}
dict for {pin net} [input_nets] {
  if {[dict exists $pins_before $pin] && [dict get $pins_before $pin] ne $net} {
    dict set swapped $net 1
    dict set swapped [dict get $pins_before $pin] 1
  }
}
foreach name [dict keys $swapped] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "5_close: [dict size $swapped] nets of swapped pins routed again"

# Each open net loses its wire, and one load is joined again, so that the
# incremental global route takes the net in as changed.
foreach name $open_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}
puts "5_close: [llength $open_nets] nets left partly extracted by the fix stage routed again: $open_nets"

route_changes 5_close
