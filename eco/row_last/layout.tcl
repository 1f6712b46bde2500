# =============================================================================
# layout.tcl : CTRL.ROW_LAST in metal alone, on the top's final database
# =============================================================================
#
# Release 1.3 adds CTRL bit 1, ROW_LAST, to the top of release 1.2 in metal
# alone (eco/row_last/rtl.patch gives the RTL). Every cell that it uses is a
# spare of the place stage (flow/lib/spares.tcl): its tie wires are opened and
# its pins wired to the nets below. No cell is added, removed, moved or
# resized. The spares and the nets are found by query, and the script stops
# where the database is not as the change expects it.
#
#   row_last      spare flop, clocked by a leaf of CTRL.ENABLE's clock that has
#                 room for a sink, reset by ENABLE's reset tree, in a scan chain
#   next state    mux2: S = the CTRL write enable (active low, found at
#                 ENABLE's next-state gate), A0 = s_axil_wdata[1], A1 = Q
#   read-back     bit 1 of the read image, active low, at s_axil_rdata[1]'s
#                 next-state gate: and2(image_n, or2(araddr[7:4] != 0,
#                 nand2(araddr[3:0] == 0, row_last)))
#   stream        the four descriptor queue entries' last bit:
#                 inv(o21ai(last_row, row_last, last_column)), while the
#                 sequencer keeps its own descriptor_last net
#
# Environment: LEVEL=xcorr_top, BUILD_DIR (the ECO's folder), START_DB (the
# top's final database of release 1.2), BASE_SPEF (its extraction),
# ENGINE_SCAN_ORDER (the engine's scan order view).

source $::env(FLOW_DIR)/lib/stage.tcl
set stage    6_final
set block    [ord::get_db_block]

# The port budgets follow the built tree, as in the flow's final stage.
set ::clock_tree_built 1
open_stage $::env(START_DB)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_signal_layers $min_signal_layer $max_signal_layer
file mkdir $build_dir
read_corner_spef $::env(BASE_SPEF) $build_dir/parasitics_before
report_clock_slack $build_dir/6_final_before_timing.txt

# The kit's fanout limit of 8 (Liberty max_fanout), which binds clock leaves,
# reset and scan enable trees alike
set fanout_limit 8
set report_lines {}
proc note {line} {
  puts "row_last: $line"
  lappend ::report_lines $line
}
proc fail {message} {
  error "row_last: $message"
}

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------

proc um {dbu} { return [expr {$dbu / 1000.0}] }
proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { fail "no net $name" }
  return $net
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}
proc driver_inst {net} {
  set iterm [net_driver $net]
  if {$iterm eq "NULL"} { fail "net [$net getName] has no cell driver" }
  return [$iterm getInst]
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "[$inst getName]/$pin is not connected" }
  return [$iterm getNet]
}
proc master_of {inst} { return [[$inst getMaster] getName] }
proc expect_master {inst pattern} {
  if {![string match $pattern [master_of $inst]]} {
    fail "[$inst getName] is [master_of $inst], not $pattern"
  }
}
proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend result $iterm }
  }
  return $result
}
proc load_count {net} {
  return [expr {[llength [loads $net]] + [llength [$net getBTerms]]}]
}
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [master_of $inst]]
}
proc is_inverter {inst} {
  return [string match sg13g2_inv_* [master_of $inst]]
}
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The net of a port behind its input buffers
proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} { fail "no port $port" }
  set net [$bterm getNet]
  while {1} {
    set next ""
    set loads [loads $net]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
      set next [pin_net [[lindex $loads 0] getInst] X]
    }
    if {$next eq ""} { return $net }
    set net $next
  }
}

# The one register whose output net carries name
proc register_on {net_name} {
  set inst [driver_inst [find_net $net_name]]
  if {![[$inst getMaster] isSequential]} { fail "$net_name is not driven by a register" }
  return $inst
}

# A hold mux as synthesis built it at a register's D pin:
# D = o21ai(A1, A2 = select_n, B1 = nand2(select_n, Q)), which gives
# D = select_n ? Q : !A1 (A1 and A2 may be swapped). Returns the data net,
# the select net, the gate and the gate's data pin.
proc hold_mux {reg} {
  set gate [driver_inst [pin_net $reg D]]
  expect_master $gate sg13g2_o21ai_*
  set nand [driver_inst [pin_net $gate B1]]
  expect_master $nand sg13g2_nand2_*
  set q [pin_net $reg Q]
  set inputs [list [pin_net $nand A] [pin_net $nand B]]
  set a1 [pin_net $gate A1]
  set a2 [pin_net $gate A2]
  if {$q ni $inputs} { fail "[$nand getName] does not read [$reg getName]" }
  # The select is the NAND's other input, and one of the o21ai's A pins
  set select [lindex [lsearch -inline -all -not -exact $inputs $q] 0]
  if {$select eq $a2} { return [list $a1 $a2 $gate A1] }
  if {$select eq $a1} { return [list $a2 $a1 $gate A2] }
  fail "[$gate getName] does not select with [$select getName]"
}

# Truth tables over port bits: each net's value for all 2^n input vectors as
# one integer. Gates whose function is not listed end the cone.
array set gate_function {
  inv   {~$A}        buf    {$A}             dlygate4sd3 {$A}   dlygate4sd2 {$A}
  nand2 {~($A & $B)} nand3  {~($A & $B & $C)} nand4 {~($A & $B & $C & $D)}
  nor2  {~($A | $B)} nor3   {~($A | $B | $C)} nor4  {~($A | $B | $C | $D)}
  and2  {$A & $B}    and3   {$A & $B & $C}    and4  {$A & $B & $C & $D}
  or2   {$A | $B}    or3    {$A | $B | $C}    or4   {$A | $B | $C | $D}
}
proc truth_tables {ports depth} {
  set n [llength $ports]
  set size [expr {1 << $n}]
  set mask [expr {(1 << $size) - 1}]
  set tables [dict create]
  set i 0
  foreach port $ports {
    set value 0
    for {set k 0} {$k < $size} {incr k} {
      if {($k >> $i) & 1} { set value [expr {$value | (1 << $k)}] }
    }
    dict set tables [port_net $port] $value
    incr i
  }
  set frontier [dict keys $tables]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_([a-z]+[0-9]*(?:sd[0-9])?)_} [master_of $inst] -> function]} continue
        if {![info exists ::gate_function($function)]} continue
        set out [$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]]
        if {$out eq "NULL" || [$out getNet] eq "NULL" || [dict exists $tables [$out getNet]]} continue
        set values {}
        set known 1
        foreach pin {A B C D} {
          set in [$inst findITerm $pin]
          if {$in eq "NULL"} continue
          if {![dict exists $tables [$in getNet]]} { set known 0; break }
          lappend values $pin [dict get $tables [$in getNet]]
        }
        if {!$known} continue
        dict with values {}
        set expression [string map [list ~ "$mask ^ "] $::gate_function($function)]
        dict set tables [$out getNet] [expr [subst -nocommands $expression]]
        lappend next [$out getNet]
      }
    }
    set frontier $next
  }
  return $tables
}
# The table of a function of the inputs, given as a Tcl expression of a(i)
proc table_of {n expression} {
  set value 0
  for {set k 0} {$k < (1 << $n)} {incr k} {
    for {set i 0} {$i < $n} {incr i} { set a($i) [expr {($k >> $i) & 1}] }
    if $expression { set value [expr {$value | (1 << $k)}] }
  }
  return $value
}
# Nets with that table, nearest a point first
proc nets_with_table {tables table near} {
  set found {}
  dict for {net value} $tables {
    if {$value != $table} continue
    lappend found [list [distance [inst_xy [driver_inst $net]] $near] $net]
  }
  return [lmap entry [lsort -real -index 0 $found] {lindex $entry 1}]
}

# Spares: cells of the place stage's clusters whose inputs all hang on
# tie-low cells and whose outputs are open
proc unused_spare {inst} {
  if {![string match ${::spare_prefix}* [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} { return 0 }
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![string match sg13g2_tielo* [master_of [$driver getInst]]]} { return 0 }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}
set used_spares {}
proc nearest_spare {master near} {
  set best ""
  set best_distance 1e9
  foreach inst [$::block getInsts] {
    if {[master_of $inst] ne $master || [$inst getName] in $::used_spares || ![unused_spare $inst]} continue
    set d [distance [inst_xy $inst] $near]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} { fail "no unused $master spare" }
  lappend ::used_spares [$best getName]
  return $best
}

# The buffer tree that a net belongs to: its root (the first driver that is
# not a buffer) and every net below it through buffers
proc buffer_tree {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    set net [pin_net [$driver getInst] A]
  }
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [loads [lindex $nets $i]] {
      set inst [$iterm getInst]
      set out [$inst findITerm X]
      if {[is_buffer $inst] && $out ne "NULL" && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
    }
  }
  return $nets
}
# The net of a tree with room for one more load whose driver lies nearest
proc tree_net_with_room {nets near} {
  set best ""
  set best_distance 1e9
  foreach net $nets {
    if {[load_count $net] >= $::fanout_limit} continue
    # Port nets are left to the cells that the port drives
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set d [distance [inst_xy [$driver getInst]] $near]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} { fail "no net with room in the tree of [[lindex $nets 0] getName]" }
  return $best
}

# Scan chains: a link is a register whose SCD pin hangs on another register's
# output. A chain is walked both ways through the hold buffers on its links
# and its lockup latches; its length counts flip-flops alone.
proc scan_next {reg} {
  set nets [list [pin_net $reg Q]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [loads [lindex $nets $i]] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} { return $inst }
      if {[string match sg13g2_dllrq* [master_of $inst]] && $pin eq "D"} { return $inst }
      if {[is_buffer $inst]} { lappend nets [pin_net $inst X] }
    }
  }
  return ""
}
proc scan_previous {reg} {
  set pin [expr {[$reg findITerm SCD] ne "NULL" ? "SCD" : "D"}]
  set net [pin_net $reg $pin]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} { return "" }
    if {[[$inst getMaster] isSequential]} { return $inst }
    if {![is_buffer $inst]} { return "" }
    set net [pin_net $inst A]
  }
}
# A chain's flops: the top's segment after u_engine4, walked in the
# database, and four engine segments ahead of it from the engine's scan
# order view
proc chain_length {reg} {
  set count 0
  set seen [list $reg]
  set first $reg
  for {set r [scan_previous $reg]} {$r ne "" && $r ni $seen} {set r [scan_previous $r]} { lappend seen $r; set first $r }
  for {set r [scan_next $reg]} {$r ne "" && $r ni $seen} {set r [scan_next $r]} { lappend seen $r }
  foreach r $seen {
    if {[$r findITerm SCD] ne "NULL"} { incr count }
  }
  set entry [net_driver [pin_net $first SCD]]
  while {$entry ne "NULL" && [is_buffer [$entry getInst]]} { set entry [net_driver [pin_net [$entry getInst] A]] }
  if {$entry eq "NULL" || ![regexp {^u_engine4/scan_out\[(\d+)\]$} [iterm_name $entry] -> index]} {
    fail "the chain through [$reg getName] does not start at u_engine4"
  }
  set engine_flops 0
  set handle [open $::env(ENGINE_SCAN_ORDER)]
  foreach line [split [read $handle] \n] {
    if {[lindex $line 0] eq "scan_in\[$index\]"} { incr engine_flops }
  }
  close $handle
  if {$engine_flops == 0} { fail "no chain scan_in\[$index\] in $::env(ENGINE_SCAN_ORDER)" }
  return [list $index $count [expr {$count + 4 * $engine_flops}]]
}

# -----------------------------------------------------------------------------
# What the change joins
# -----------------------------------------------------------------------------

# ENABLE, its write enable and its clock, reset and scan enable
set enable_reg [register_on enable]
lassign [hold_mux $enable_reg] enable_data write_n enable_gate enable_data_pin
set enable_clock [pin_net $enable_reg CLK]
note "CTRL.ENABLE register [$enable_reg getName] on [$enable_clock getName]; write enable (active low) [$write_n getName]"
set wdata1 [port_net {s_axil_wdata[1]}]

# The read data register of bit 1 and its image (active low)
set rdata1_reg [driver_inst [[$block findBTerm {s_axil_rdata[1]}] getNet]]
while {[is_buffer $rdata1_reg]} { set rdata1_reg [driver_inst [pin_net $rdata1_reg A]] }
if {![[$rdata1_reg getMaster] isSequential]} { fail "s_axil_rdata\[1\] is not driven by a register" }
lassign [hold_mux $rdata1_reg] image1_n read_fire_n rdata1_gate image1_pin
note "s_axil_rdata\[1\] register [$rdata1_reg getName]; image (active low) [$image1_n getName], read strobe (active low) [$read_fire_n getName]"

# Address decodes, by their function of s_axil_araddr
set address_ports [lmap i {0 1 2 3 4 5 6 7} {format {s_axil_araddr[%d]} $i}]
set tables [truth_tables $address_ports 4]
set near_read [inst_xy $rdata1_gate]
set low_zero [lindex [nets_with_table $tables [table_of 8 {!($a(0) || $a(1) || $a(2) || $a(3))}] $near_read] 0]
set high_any [lindex [nets_with_table $tables [table_of 8 {$a(4) || $a(5) || $a(6) || $a(7)}] $near_read] 0]
if {$low_zero eq "" || $high_any eq ""} { fail "no net decodes s_axil_araddr\[3:0\] == 0 and s_axil_araddr\[7:4\] != 0" }
note "decodes: araddr\[3:0\] == 0 on [$low_zero getName], araddr\[7:4\] != 0 on [$high_any getName]"

# The sequencer's grid flags and the fit's four descriptor entries
set last_row    [find_net u_sequencer.last_row]
set last_column [find_net u_sequencer.last_column]
set descriptor_last [find_net descriptor_last]
set entry_pins {}
foreach iterm [loads $descriptor_last] {
  if {[string match {u_fit.entries*} [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "D"} {
    lappend entry_pins $iterm
  }
}
if {[llength $entry_pins] != 4} { fail "descriptor_last reaches [llength $entry_pins] descriptor entries, not 4" }
note "descriptor entries' last bits: [join [lmap p $entry_pins {iterm_name $p}] {, }]"

# -----------------------------------------------------------------------------
# Spares and their joins
# -----------------------------------------------------------------------------

# The flop: of the unused spare flops within 150 um of ENABLE's register, the
# one nearest a leaf of ENABLE's clock with room for a sink
set leaves {}
foreach net [buffer_tree $enable_clock] {
  set sinks 0
  foreach iterm [loads $net] {
    if {![is_buffer [$iterm getInst]]} { incr sinks }
  }
  if {$sinks > 0 && [load_count $net] < $fanout_limit} { lappend leaves $net }
}
set enable_xy [inst_xy $enable_reg]
set best {}
foreach inst [$block getInsts] {
  if {[master_of $inst] ne "sg13g2_sdfrbpq_2" || ![unused_spare $inst]} continue
  if {[distance [inst_xy $inst] $enable_xy] > 150.0} continue
  foreach leaf $leaves {
    set d [distance [inst_xy $inst] [inst_xy [driver_inst $leaf]]]
    if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $inst $leaf] }
  }
}
if {$best eq ""} { fail "no spare flop near [$enable_reg getName] and a leaf with room" }
lassign $best leaf_distance flop leaf
lappend used_spares [$flop getName]
set flop_xy [inst_xy $flop]
note "flop [$flop getName] at $flop_xy; clock leaf [$leaf getName] ([load_count $leaf] loads) driven by [[driver_inst $leaf] getName], [format %.1f $leaf_distance] um"

set reset_net [tree_net_with_room [buffer_tree [pin_net $enable_reg RESET_B]] $flop_xy]
set scan_enable_net [tree_net_with_room [buffer_tree [pin_net $enable_reg SCE]] $flop_xy]
note "reset [$reset_net getName] ([load_count $reset_net] loads), scan enable [$scan_enable_net getName] ([load_count $scan_enable_net] loads)"

# The chain link with the least detour through the flop, between two
# registers of the flop's own clock tree joined directly, so that in shift
# mode the new links see that tree's skew alone
set clock_nets [buffer_tree $enable_clock]
set link ""
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
  if {[pin_net $inst CLK] ni $clock_nets} continue
  set previous [scan_previous $inst]
  if {$previous eq "" || [string match ${spare_prefix}* [$previous getName]]} continue
  if {[$previous findITerm CLK] eq "NULL" || [pin_net $previous CLK] ni $clock_nets} continue
  if {[driver_inst [pin_net $inst SCD]] ne $previous} continue
  set detour [expr {[distance [inst_xy $previous] $flop_xy] + [distance $flop_xy [inst_xy $inst]] \
                    - [distance [inst_xy $previous] [inst_xy $inst]]}]
  if {$link eq "" || $detour < [lindex $link 0]} { set link [list $detour $previous $inst] }
}
lassign $link link_detour scan_from scan_to
lassign [chain_length $scan_to] chain_index top_flops chain
if {$chain + 1 > 1200} { fail "chain $chain_index would hold [expr {$chain + 1}] flops" }
note "scan link [$scan_from getName] -> [$scan_to getName], detour [format %.1f $link_detour] um; chain $chain_index grows from $chain to [expr {$chain + 1}] flops ($top_flops at the top)"

set mux       [nearest_spare sg13g2_mux2_2 $flop_xy]
set read_nand [nearest_spare sg13g2_nand2_2 $near_read]
set read_or   [nearest_spare sg13g2_or2_2 $near_read]
set read_and  [nearest_spare sg13g2_and2_2 $near_read]
set near_last [inst_xy [driver_inst $descriptor_last]]
set last_gate [nearest_spare sg13g2_o21ai_1 $near_last]
set last_inv  [nearest_spare sg13g2_inv_4 $near_last]

# -----------------------------------------------------------------------------
# Rewiring
# -----------------------------------------------------------------------------

# Nets whose pins change; their wires are taken off and routed again
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}
proc free_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set tie_net [$iterm getNet]
    $tie_net setDoNotTouch 0
    touch $tie_net
    $iterm disconnect
  }
}
proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { fail "net $name exists" }
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

global_route -start_incremental

foreach inst [list $flop $mux $read_nand $read_or $read_and $last_gate $last_inv] {
  free_spare $inst
}

# The register and its next state
set q_net    [new_net row_last]
set next_net [new_net row_last_next]
join_pin $flop Q       $q_net
join_pin $flop D       $next_net
join_pin $flop CLK     $leaf
join_pin $flop RESET_B $reset_net
join_pin $flop SCE     $scan_enable_net
join_pin $mux  X       $next_net
join_pin $mux  S       $write_n
join_pin $mux  A0      $wdata1
join_pin $mux  A1      $q_net

# The chain: scan_from -> flop -> scan_to
join_pin $flop    SCD [pin_net $scan_from Q]
join_pin $scan_to SCD $q_net

# Read-back: the image of bit 1 (active low) is cleared on a read of CTRL
# while ROW_LAST is 1
set read_term_n [new_net row_last_read_n]
set read_keep   [new_net row_last_read_keep]
set image_net   [new_net row_last_image_n]
join_pin $read_nand A $low_zero
join_pin $read_nand B $q_net
join_pin $read_nand Y $read_term_n
join_pin $read_or   A $high_any
join_pin $read_or   B $read_term_n
join_pin $read_or   X $read_keep
join_pin $read_and  A $image1_n
join_pin $read_and  B $read_keep
join_pin $read_and  X $image_net
join_pin $rdata1_gate $image1_pin $image_net

# Stream: the entries' last bit is last_column && (last_row || row_last)
set last_n   [new_net descriptor_last_row_n]
set last_new [new_net descriptor_last_row]
join_pin $last_gate A1 $last_row
join_pin $last_gate A2 $q_net
join_pin $last_gate B1 $last_column
join_pin $last_gate Y  $last_n
join_pin $last_inv  A  $last_n
join_pin $last_inv  Y  $last_new
foreach iterm $entry_pins {
  join_pin [$iterm getInst] D $last_new
}

foreach name $used_spares {
  [$block findInst $name] setDoNotTouch 1
}
# Tie nets that still hold unused spares keep dont_touch
dict for {name net} $touched {
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match sg13g2_tielo* [master_of [$driver getInst]]] && [llength [loads $net]]} {
    $net setDoNotTouch 1
  }
}
note "spares used: [join $used_spares {, }]"

# -----------------------------------------------------------------------------
# Routing of the touched nets alone
# -----------------------------------------------------------------------------

set routed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr routed
  }
}
note "[dict size $touched] nets touched, $routed of them had wires: [join [lsort [dict keys $touched]] {, }]"
global_route -end_incremental -congestion_report_file $build_dir/6_final_congestion.rpt
detailed_route -output_drc $build_dir/6_final_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $build_dir/6_final_antenna.rpt

save_stage 6_final
write_verilog -remove_cells $fill_cells $build_dir/6_final.v
write_def $build_dir/6_final.def
set handle [open $build_dir/6_final_row_last.txt w]
puts $handle [join $report_lines \n]
close $handle
set handle [open $build_dir/6_final_spares_used.txt w]
puts $handle [join $used_spares \n]
close $handle
set handle [open $build_dir/6_final_clock_join.txt w]
puts $handle "flop [$flop getName]"
puts $handle "leaf [$leaf getName]"
close $handle

# Timing on the new wires
extract_routed $build_dir/6_final.spef
report_clock_slack $build_dir/6_final_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  > $build_dir/6_final_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
  > $build_dir/6_final_hold_paths.txt
report_checks -through [get_pins [$flop getName]/Q] -path_delay max -scenes slow -format full_clock_expanded \
  > $build_dir/6_final_row_last_paths.txt
report_checks -to [get_pins [$flop getName]/D] -path_delay min -scenes fast -format full_clock_expanded \
  >> $build_dir/6_final_row_last_paths.txt
