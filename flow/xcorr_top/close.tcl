# =============================================================================
# close.tcl : xcorr_top clock balance and cell moves
# =============================================================================

# Early registers
# On the build of commit 26d7f3c the top's core and AXI4-Lite registers
# clocked at 4.228 to 4.871 ns at the slow corner in flat timing, a spread
# of 0.643 ns against the limit of 0.6 ns: 45 registers of the tile fetch,
# the descriptor and the sequencer stood before 4.35 ns, the bulk at 4.35 to
# 4.60 ns and the trajectory fit's entries at 4.7 to 4.87 ns. The tree stage
# balanced them on placement estimates. Macros (engines and SRAMs) are left
# out, because their pins see their own insertion delay apart.
source $::env(FLOW_DIR)/lib/clocks.tcl
set core_sinks {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {![llength $clocks] || [get_name [lindex $clocks 0]] ni {core_clk axil_clk}} continue
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  lappend core_sinks $pin
}
balance_early_registers $core_sinks 0.50 sg13g2_buf_2 close_balance $build_dir/5_close_early.txt

# net17588
# The fix stage routed net17588 with four Metal2 segments, a Via1 and a Via2
# on one point, the B1 pin of _37365_, and extraction, the flow's and
# sign-off's alike, then reached _37342_ and _37348_ from no driver although
# the wires join there. Routed again on the same placement, the net came out
# the same. _37365_ moves two sites west, so that its pin leaves the trunk.
set moved [$block findInst _37365_]
if {$moved eq "NULL"} {
  error "close.tcl: no cell _37365_"
}
lassign [$moved getLocation] x y
$moved setLocation [expr {$x - 960}] $y
puts "close.tcl: _37365_ moved from $x $y to [expr {$x - 960}] $y"
