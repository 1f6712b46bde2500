# =============================================================================
# eco.tcl : xcorr_top repair on the global route's parasitics
# =============================================================================

# Slew, capacitance and fanout first, then setup, hold, and hold in the test
# modes (modes.tcl); only new and resized cells move. Every corner
# carries sign-off's capacitance scaling (kit.tcl), so the margins cover
# only what the router's detours add.
# The ECO stage's load and transition limits (run_eco.tcl) hold from the
# route stage on, where the global route follows every buffer that repair
# puts in. In sign-off run 1 they came only at the ECO, whose repair put 800
# buffers on nets that then had no parasitics.
set_max_capacitance 0.250 [current_design]
set_max_transition 1.0 [current_design]

source $::env(FLOW_DIR)/lib/eco_buffers.tcl

# In shift mode scan_clk_top clocks the pass-through's registers and the
# core ones alike, but the functional constraints keep pix_clk and core_clk
# apart, so no repair sees hold on the chain links from a pass-through
# register into a core or AXI4-Lite one. The netlist shift simulation of the
# database of sign-off run 1 caught such links taking the new bit. In the ECO
# stage each of them gets a delay cell in front of its scan input.
proc delay_pix_scan_links {} {
  if {![array exists ::before]} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach pin [get_pins -hierarchical */SCD] {
    set clocks [lmap clock [get_property [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK] clocks] {get_name $clock}]
    if {![llength $clocks] || "pix_clk" in $clocks} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $driver]]/CLK]
    if {![llength $clock_pin]} continue
    if {"pix_clk" ni [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} continue
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_pix_scan_$count -net_name hold_pix_scan_net_$count
    incr count
  }
  puts "delay_pix_scan_links: $count links delayed"
}


# Setup repair can string dozens of rebuffer cells of one fanout along a
# side path and then fail on it: in the clean build of commit 8b3e059 a chain
# of 43 sg13g2_buf_1 added 4.9 ns to u_fit.multiplier[0] to u_fit.high_x[0],
# the only setup miss at sign-off. Chains of six and more go, and setup is
# repaired again without new buffers.
proc remove_rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set next {}
  set has_previous {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
      dict set next $name [lindex $loads 0]
      dict set has_previous [lindex $loads 0] 1
    }
  }
  set doomed {}
  dict for {head follower} $next {
    if {[dict exists $has_previous $head]} continue
    set chain [list $head]
    set current $head
    while {[dict exists $next $current]} {
      set current [dict get $next $current]
      lappend chain $current
    }
    if {[llength $chain] >= $min_length} {
      lappend doomed {*}$chain
    }
  }
  puts "remove_rebuffer_chains: [llength $doomed] cells in chains of $min_length and more"
  if {[llength $doomed]} {
    remove_buffers {*}$doomed
    return 1
  }
  return 0
}

# At 20% with the scaled parasitics, the ECO trial's repair_design put in
# 110 more buffers than at the nominal values, and the incremental global
# route stopped on congestion (GRT-0232, runs/route_top.rst section 7).
repair_design -slew_margin 10 -cap_margin 10
size_new_buffers
upsize_clock_drivers 0.200
repair_timing -setup -setup_margin $route_setup_margin
# Chains go in the ECO stage alone. In the route stage's incremental global
# route, removing 72 chain cells stopped the router with GRT-0229 (an edge
# usage of 65535) on the top of commit 9e990dc.
if {[array exists ::before] && [remove_rebuffer_chains 6]} {
  repair_timing -setup -setup_margin $route_setup_margin -skip_buffering
}
size_new_buffers
delay_pix_scan_links
set unrepaired [lmap inst [[ord::get_db_block] getInsts] {$inst getName}]
repair_timing -hold -hold_margin $hold_margin
move_hold_delay_to_branches $unrepaired $hold_margin
repair_test_modes $test_mode_hold_margin $route_setup_margin [expr {[array exists ::before] ? 3 : 2}]

# A hold buffer's input gate is small enough that some 170 um of Metal2
# breaks the antenna ratio, and a diode that the router's repair places
# later can land where it does not help: one net of 296 um kept a ratio of
# 341 against 200 through five rounds. Hold buffers whose input net spans
# more than 100 um get a diode beside them here, ahead of legalization, and
# so do the ECO stage's new repair buffers.
proc place_hold_buffer_diodes {span} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    set cell_name [[$inst getMaster] getName]
    # In the ECO stage a new repair buffer on a net that an engine drives
    # counts too, since the engine's abstract has no diffusion on its
    # outputs: the one that took engine_scan_out[54] up the east strip kept
    # a Metal2 ratio of 669 through five rounds of the router's repair. A
    # diode beside every new repair buffer stopped the ECO's global route on
    # congestion.
    set fresh [expr {[array exists ::before] && ![info exists ::before([$inst getName])]}]
    if {![string match sg13g2_dlygate* $cell_name] && !($fresh && [string match sg13g2_buf_* $cell_name])} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} continue
    if {![string match sg13g2_dlygate* $cell_name]} {
      set from_engine 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "xcorr_engine"} {
          set from_engine 1
        }
      }
      if {!$from_engine} continue
    }
    set xs {}
    set ys {}
    set guarded 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        set guarded 1
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {$guarded} continue
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {($width + $height) / double($dbu) <= $span} continue
    # The ECO stage can come to a buffer whose first diode now hangs on
    # another net.
    set name [$inst getName]_diode
    set serial 1
    while {[$block findInst $name] ne "NULL"} {
      set name [$inst getName]_diode_[incr serial]
    }
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr count
  }
  puts "place_hold_buffer_diodes: $count diodes"
}
place_hold_buffer_diodes 100.0
global_connect

detailed_placement
global_connect
