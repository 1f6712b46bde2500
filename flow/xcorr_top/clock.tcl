# =============================================================================
# clock.tcl : xcorr_top clock trees
# =============================================================================

# Trees of core_clk, axil_clk and pix_clk behind the group OR gates. Leaves
# take eight sinks at most, because the kit's fanout limit of eight binds the
# tree too. The builder balances the gated branches with the engines'
# insertion delay from their timing views, which puts the top's registers
# beside the engines' own (runs/cts_top.rst).
clock_tree_synthesis \
  -root_buf                     sg13g2_buf_16 \
  -buf_list                     {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_size         8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers     150 \
  -apply_ndr                    none

# -----------------------------------------------------------------------------
# The AXI4-Lite branches, balanced by hand
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/lib/clocks.tcl

# The AXI4-Lite clock gate hangs on the core_clk port net beside the group OR
# gates. With axil_clk as a generated clock behind it, the builder delayed the
# gate's branch by about 5.3 ns, so the AXI4-Lite registers clocked some 3.5
# ns after the core registers they talk to; timed on core_clk alone, the gate
# gets a few delay buffers, but the forwarded clock's pin gets 35, 2.7 ns
# after the registers. Both branches are taken off the buffers that fed them
# alone, and chains of clock buffers whose length is measured here go in: one
# behind the AXI4-Lite OR gate, so that the AXI4-Lite registers' mean
# slow-corner arrival meets that of the top's core registers, and one in
# front of the forwarded clock's output buffer, so that s_axil_aclk leaves
# with the AXI4-Lite registers.

set core_sinks [clock_sinks u_clock_reset.u_top_core_or.u_cell]
set axil_sinks [clock_sinks u_clock_reset.u_top_axil_or.u_cell]
puts "clock sinks: [llength $core_sinks] behind the top's core OR gate, [llength $axil_sinks] behind its AXI4-Lite OR gate"

# The builder's gated branches spread the core registers over 0.72 ns at
# sign-off's slow corner on the build of commit 0e76af2 (flat timing, limit
# 0.6 ns): the branches behind u_tile_fetch.held_clk and
# u_sequencer.adopt_clk started 0.72 and 0.62 ns before the latest register,
# those of some queue entries and request streams ended with it, and the free
# tree spread over 0.31 ns alone. The early gates get chains in front of
# their clock pins, which bring their registers within 0.46 ns of the
# latest; the AXI4-Lite and pass-through branches below are then balanced
# against the evened core tree.
balance_gated_branches $core_sinks 0.42 sg13g2_buf_2 gated_balance $build_dir/4_cts_gated.txt

# The gate takes its clock from the net that feeds the core OR gate's
# functional input, so that the two OR gates see core_clk at one time, and
# the AXI4-Lite chain goes behind its OR gate. In shift mode scan_clk_top
# reaches both OR gates alike and passes the same chain; with the chain ahead
# of the gate, the AXI4-Lite registers stood 1.53 ns before the top's mean in
# shift mode at sign-off (limit 0.6 ns).
set block [ord::get_db_block]
detach_branch u_clock_reset.u_axil_gate.u_cell/CLK
set gate_clock [[$block findInst u_clock_reset.u_axil_gate.u_cell] findITerm CLK]
set core_or_input [[[$block findInst u_clock_reset.u_top_core_or.u_cell] findITerm A] getNet]
$gate_clock disconnect
$gate_clock connect $core_or_input
balance_branch "behind u_clock_reset.u_top_axil_or.u_cell" \
  [list insert_driver_chain u_clock_reset.u_top_axil_or.u_cell/X] $axil_sinks $core_sinks sg13g2_buf_4 axil_balance

set port_net    [[$block findBTerm s_axil_aclk] getNet]
set port_driver [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == output"]
set port_buffer [get_full_name [get_cells -of_objects $port_driver]]
# The pin's own arrival is read at its output buffer, a few picoseconds
# before the pad.
detach_branch $port_buffer/A
balance_branch "in front of $port_buffer/A" \
  [list insert_clock_chain $port_buffer/A] $port_driver $axil_sinks sg13g2_buf_4 axil_port_balance

# -----------------------------------------------------------------------------
# Shift clock ports
# -----------------------------------------------------------------------------

# Placement buffers no input under case analysis, which leaves each shift
# clock port wired straight to its OR gates. Each gets a buffer beside them.
foreach port [lsort [port_names {^scan_clk_}]] {
  set loads {}
  set xs {}
  set ys {}
  foreach pin [get_pins -of_objects [get_nets $port] -filter "direction == input"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
    lappend loads $pin
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $loads]} {
    error "clock.tcl: $port drives nothing"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $port] -load_pins $loads -location [list $x $y] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# -----------------------------------------------------------------------------
# Engine clock pins
# -----------------------------------------------------------------------------

# The engine's timing view gives its clock pin 32.5 fF, but behind the pin
# the engine's own net to its first buffer carries about 180 fF more. Flat
# timing found the group OR gate's edge at the pin 0.71 ns slow, which made
# the engine's registers 0.56 ns later than the view's clock tree path. Each
# engine's clock pin gets its own strong buffer beside the OR gate.
foreach engine {u_engine1 u_engine2 u_engine3 u_engine4} {
  set pin [get_pins $engine/core_clk]
  set net [get_nets -of_objects $pin]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  lassign [[sta::sta_to_db_inst $driver] getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${engine}_clock_driver -net_name ${engine}_clock
}

# -----------------------------------------------------------------------------
# The pass-through branch, balanced for shift mode
# -----------------------------------------------------------------------------

# In shift mode scan_clk_top reaches the top's group through the core and pix
# OR gates alike, but the pix tree behind its gate is about 0.6 ns shorter at
# the slow corner than the core tree behind its own, which put the
# pass-through's registers 0.678 ns before the group's mean (limit 0.6 ns).
# A chain behind the pix OR gate evens the two trees from gate to register;
# in functional mode pix_clk's port budgets follow its tree.
set pix_sinks [clock_sinks u_clock_reset.u_top_pix_or.u_cell]
puts "clock sinks: [llength $pix_sinks] behind the top's pix OR gate"
balance_branch "behind u_clock_reset.u_top_pix_or.u_cell" \
  [list insert_driver_chain u_clock_reset.u_top_pix_or.u_cell/X] $pix_sinks $core_sinks sg13g2_buf_4 pix_balance \
  u_clock_reset.u_top_pix_or.u_cell/X u_clock_reset.u_top_core_or.u_cell/X

# -----------------------------------------------------------------------------
# Reset port
# -----------------------------------------------------------------------------

# Capture mode times core_rst_n against core_clk at its registers' mean
# arrival, which the functional constraints leave without hold: the
# synchronizers' reset pins missed removal by 8 ps at the fast corner in
# sign-off run 1. The port's input buffer drives them through a delay cell,
# put in here since insert_buffer crashed in the route stage.
set port_net   [[[ord::get_db_block] findBTerm core_rst_n] getNet]
set port_loads {}
foreach pin [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_antennanp"} {
    lappend port_loads $pin
  }
}
if {[llength $port_loads] != 1} {
  error "clock.tcl: core_rst_n drives [lmap pin $port_loads {get_full_name $pin}], not its input buffer alone"
}
set reset_net  [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $port_loads] -filter "direction == output"]]
set reset_loads [get_pins -of_objects $reset_net -filter "direction == input"]
lassign [[sta::sta_to_db_inst [get_cells -of_objects $port_loads]] getLocation] x y
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $reset_net -load_pins $reset_loads \
  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
  -buffer_name hold_reset_removal -net_name hold_reset_removal_net

# -----------------------------------------------------------------------------
# Antenna diodes at the engines' edges
# -----------------------------------------------------------------------------

# The engine's abstract carries no antenna areas, so a top net that ends on
# an engine input can break the ratio in the GDS while the router's check
# passes. Each engine input on the north edge gets a diode beside its pin
# before global routing, and the repairs' legalization places them. Pins on
# the west and east edges stand in the rowless channels and get none here,
# since every engine input port carries a diode inside the engine; the gates
# that an engine drives get theirs in the route stage (diodes.tcl).
proc place_edge_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach engine [$block getInsts] {
    if {[[$engine getMaster] getName] ne "xcorr_engine"} continue
    set box [$engine getBBox]
    foreach iterm [$engine getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$iterm getIoType] ne "INPUT"} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "place_edge_diodes: no shape for [$engine getName]/[[$iterm getMTerm] getName]"
      }
      if {$x - [$box xMin] < $dbu || [$box xMax] - $x < $dbu} continue
      set diode [odb::dbInst_create $block $master edge_diode_$count]
      $diode setLocation $x [expr {$y + 2 * $dbu}]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr count
    }
  }
  puts "place_edge_diodes: $count diodes"
}
place_edge_diodes
global_connect
# The parasitics are estimated again, since the diodes joined nets behind
# the estimator's back.
estimate_parasitics -placement
