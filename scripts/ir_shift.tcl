# =============================================================================
# ir_shift.tcl : static IR drop of the scan shift workload
# =============================================================================

source $::env(FLOW_DIR)/lib/stage.tcl

# The power report and drop maps are named after the report, so that an
# ECO variant (xcorr_top-NAME.txt) keeps the base level's files.
set report $::env(IR_REPORT)
set report_dir [file dirname $report]
set report_name [file rootname [file tail $report]]
file mkdir $report_dir
file delete -force $report $report_dir/$report_name.power.txt \
  {*}[glob -nocomplain $report_dir/$report_name.V*.voltage.csv $report_dir/$report_name.V*.error.rpt]

# -----------------------------------------------------------------------------
# Limit
# -----------------------------------------------------------------------------

set limits_file $::env(IR_LIMITS)
set handle [open $limits_file]
set table ""
set limits {}
foreach line [split [read $handle] \n] {
  regexp {^\s*\[([^\]]*)\]} $line -> table
  if {$table eq "limits" && [regexp {^\s*ir_drop_pct\s*=\s*([^\s#]+)} $line -> value]} {
    lappend limits $value
  }
}
close $handle
set limit_pct [lindex $limits 0]
if {[llength $limits] != 1 || ![string is double -strict $limit_pct] || $limit_pct <= 0.0} {
  error "$limits_file: expected one positive ir_drop_pct under \[limits\], found '$limits'"
}

# -----------------------------------------------------------------------------
# Activity file
# -----------------------------------------------------------------------------

# The netlist shift simulation writes one variable per pin of the level's
# own nets (tests/netsim/netsim.py activity). Its first line names the level
# and the window, and its last line is the window's end time, so a file cut
# short is caught here before read_vcd takes what is left of it.
set vcd $::env(IR_VCD)
if {![file isfile $vcd] || [file size $vcd] == 0} {
  error "activity file $vcd is missing or empty"
}
if {[file mtime $vcd] < [file mtime $build_dir/6_final.odb]} {
  error "activity file $vcd is older than $build_dir/6_final.odb"
}
set handle [open $vcd]
gets $handle header
seek $handle [expr {max(0, [file size $vcd] - 64)}] start
set tail [lindex [split [string trimright [read $handle] \n] \n] end]
close $handle
if {![regexp {^\$comment netsim activity (\S+) window (\d+) cycles of (\d+) ps ending at (\d+) ps \$end$} \
        $header -> vcd_level window_cycles window_period window_ps]} {
  error "activity file $vcd has no activity header"
}
if {$vcd_level ne $level || $window_period != 20000 || $window_ps != $window_cycles * $window_period} {
  error "activity file $vcd holds $vcd_level, $window_cycles cycles of $window_period ps, not $level shift cycles of 20000 ps"
}
if {$tail ne "#$window_ps"} {
  error "activity file $vcd ends with '$tail' before its window's end at $window_ps ps"
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# Typical corner, at which the drop budget is given in millivolts
set corner typ
set supply 1.20
read_views $macro_lefs $macro_libs [list $corner]
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

read_constraints constraints/$level/shift.sdc
set_propagated_clock [all_clocks]

# Grid resistances
# The database keeps the platform's set_layer_rc figures, which give Metal1
# ten times and the vias a tenth of the kit's resistance. The grid takes the
# technology LEF's figures back, as sign-off's own drop check does.
set lef_db [odb::dbDatabase_create]
odb::read_lef $lef_db $tech_lef
foreach layer [[$lef_db getTech] getLayers] {
  [[ord::get_db_tech] findLayer [$layer getName]] setResistance [$layer getResistance]
}
odb::dbDatabase_destroy $lef_db

# -----------------------------------------------------------------------------
# Shift workload
# -----------------------------------------------------------------------------

set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*" *]

# Simulated activity
# Every pin of the level's nets takes its toggles and duty from the VCD:
# scan flops, clock trees and gates, SRAMs, ties and ports alike. Nothing
# is set by hand, and read_vcd must report no trouble with the clocks.
utl::teeStringBegin
set failed [catch {read_vcd -scope shift_tb/dut $vcd} message options]
set text [utl::teeStringEnd]
if {$failed} {
  return -options $options $message
}
if {![regexp -line {^Annotated (\d+) pin activities} $text -> vcd_pins]} {
  error "read_vcd gave no count of annotated pins for $vcd"
}
if {[regexp -line {^\[WARNING STA-(1450|1451|1452|1453)\].*$} $text warning]} {
  error "read_vcd on $vcd: $warning"
}

# Engine macros
# The VCD covers the engines' pins, not their insides. Their abstract
# Liberty holds no power, so analyze_power_grid would see only what the
# timing view gives it: each engine draws the engine-level shift power
# instead, which the tool feeds into one node tied to every TopMetal1 supply
# pin of the engine.
set engines [get_cells -quiet -filter "ref_name == xcorr_engine" *]
if {[llength $engines]} {
  set engine_report $report_dir/xcorr_engine.txt
  set engine_odb [file dirname $build_dir]/xcorr_engine/6_final.odb
  if {![file exists $engine_report] || [file mtime $engine_report] < [file mtime $engine_odb]} {
    error "$engine_report is missing or older than $engine_odb"
  }
  set handle [open $engine_report]
  set text [read $handle]
  close $handle
  if {![regexp -line {^power_mw\s+([0-9.]+)$} $text -> engine_mw]} {
    error "$engine_report gives no power_mw"
  }

  foreach engine $engines {
    set_pdnsim_inst_power -inst [get_full_name $engine] -power [expr {$engine_mw / 1e3}] -corner $corner
  }
}

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

set power_file $report_dir/$report_name.power.txt
report_power -scene $corner -digits 4 > $power_file
if {[llength $engines]} {
  report_power -scene $corner -digits 4 -instances $engines >> $power_file
}

set handle [open $power_file]
set text [read $handle]
close $handle
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> cells_w] || ![string is double -strict $cells_w]} {
  error "no total power in $power_file"
}
set power_mw [expr {1e3 * $cells_w}]

# Engines as their timing view prices them, then as the grid sees them
if {[llength $engines]} {
  set names [lmap engine $engines {get_full_name $engine}]
  set engine_view_mw 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+(\S+)$} $line -> total name] && $name in $names} {
      set engine_view_mw [expr {$engine_view_mw + 1e3 * $total}]
    }
  }
  set power_mw [expr {$power_mw + [llength $engines] * $engine_mw}]
}

# Annotation
# Every pin on a signal net and every port must come from the VCD: the file
# is written from this netlist, so a single pin short means a stale or
# foreign file or a wrong scope. Pins without a net take what the tool
# propagates. The origins show what the power figures used: clock network
# pins are priced from the clock definitions, and a pin that the tool's
# propagation never reaches counts zero whatever the VCD says.
set min_annotated_pct 100.0
set net_pins 0
set origins [dict create vcd 0 clock 0 constant 0 propagated 0 unknown 0]
set zero_pins [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "internal"} continue
  # An unconnected pin gives the string NULL, not an empty list.
  set on_net [expr {[get_nets -quiet -of_objects $pin] ni {{} NULL}}]
  set origin [lindex [get_property $pin activity] 2]
  incr net_pins $on_net
  dict incr origins $origin
  if {$on_net && $origin eq "unknown"} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    dict incr zero_pins $cell/[regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
  }
}
foreach port [get_ports -filter "direction != power && direction != ground" *] {
  incr net_pins
  dict incr origins [lindex [get_property $port activity] 2]
}
set annotated_pct [expr {$net_pins ? 100.0 * $vcd_pins / $net_pins : 0.0}]
if {$annotated_pct < $min_annotated_pct} {
  error [format "read_vcd annotated %d of %d pins on the nets of %s (%.2f %%, at least %.1f %% needed) from %s" \
    $vcd_pins $net_pins $level $annotated_pct $min_annotated_pct $vcd]
}

# -----------------------------------------------------------------------------
# IR drop
# -----------------------------------------------------------------------------

# Each net is fed at its own supply pins: the TopMetal1 pins of an engine,
# the six TopMetal2 taps of the top.
set_pdnsim_net_voltage -net VDD -voltage $supply -corner $corner
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner $corner

foreach net {VDD VSS} {
  utl::teeStringBegin
  set failed [catch {
    analyze_power_grid -net $net -corner $corner \
      -voltage_file $report_dir/$report_name.$net.voltage.csv \
      -error_file $report_dir/$report_name.$net.error.rpt
  } message options]
  set text [utl::teeStringEnd]
  if {$failed} {
    return -options $options $message
  }

  # Without supply pins the tool makes up its own sources and says so.
  if {[regexp {PSM-007[123]} $text]} {
    error "$net has no supply pins to feed it"
  }
  if {![regexp -line {^Worstcase IR drop:\s*(\S+) V} $text -> drop] || ![string is double -strict $drop] ||
      ![regexp -line {^Total power\s*:\s*(\S+) W} $text -> grid_w] || ![string is double -strict $grid_w]} {
    error "analyze_power_grid gave no worst drop or power on $net"
  }
  if {abs(1e3 * $grid_w - $power_mw) > 0.01 * $power_mw} {
    error "the grid of $net drew [expr {1e3 * $grid_w}] mW against $power_mw mW of the workload"
  }
  set drop_mv($net) [expr {1e3 * $drop}]
  set drop_pct($net) [expr {100.0 * $drop / $supply}]
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set worst_pct [expr {max($drop_pct(VDD), $drop_pct(VSS))}]
set result [expr {$worst_pct <= $limit_pct ? "PASS" : "FAIL"}]

set handle [open $report w]
puts $handle "$level scan shift: static IR drop at the $corner corner ($supply V)"
puts $handle ""
puts $handle [format "%-12s %s" database $build_dir/6_final.odb]
puts $handle [format "%-12s %s" parasitics $build_dir/6_final.spef]
puts $handle [format "%-12s %s" constraints constraints/$level/shift.sdc]
puts $handle [format "%-12s %s" limits $limits_file]
puts $handle [format "%-12s %s" activity $vcd]
puts $handle ""
puts $handle [format "%-12s %10d" scan_flops [llength $scan_flops]]
puts $handle [format "%-12s %10d   shift cycles of 20 ns" window $window_cycles]
puts $handle [format "%-12s %10d   pins on signal nets and ports" net_pins $net_pins]
puts $handle [format "%-12s %10d   from the VCD (%.2f %%, at least %.1f %%)" vcd_pins $vcd_pins \
  $annotated_pct $min_annotated_pct]
if {[llength $engines]} {
  puts $handle [format "%-12s %10.3f" cells_mw [expr {1e3 * $cells_w}]]
  puts $handle [format "%-12s %10.3f   (%d x %.3f)" engines_mw \
    [expr {[llength $engines] * $engine_mw}] [llength $engines] $engine_mw]
}
puts $handle [format "%-12s %10.3f" power_mw $power_mw]
foreach net {VDD VSS} {
  puts $handle [format "%-12s %10.3f mV %8.4f %%" $net $drop_mv($net) $drop_pct($net)]
}
puts $handle [format "%-12s %10s    %8.4f %%" limit "" $limit_pct]
puts $handle ""
puts $handle "Activity comes from the netlist shift simulation of random patterns"
puts $handle "through every chain, over a window that opens once the load has filled"
puts $handle "the longest chain, with unit flop delays. No activity is set by hand."
puts $handle "The power calculation used these activities, per pin:"
puts $handle ""
puts $handle [format "  %-12s %8d   toggles and duty from the VCD" vcd [dict get $origins vcd]]
puts $handle [format "  %-12s %8d   clock network, two edges per 20 ns as simulated" clock [dict get $origins clock]]
puts $handle [format "  %-12s %8d   constant under the shift constraints" constant [dict get $origins constant]]
puts $handle [format "  %-12s %8d   pins without a net, from the cell functions" propagated \
  [dict get $origins propagated]]
puts $handle [format "  %-12s %8d   in the VCD, but never reached by the tool's propagation" zero \
  [dict get $origins unknown]]
dict for {kind count} $zero_pins {
  puts $handle [format "  %-12s %8d   %s" "" $count $kind]
}
dict for {origin count} $origins {
  if {$origin ni {vcd clock constant propagated unknown}} {
    puts $handle [format "  %-12s %8d" $origin $count]
  }
}
puts $handle ""
puts $handle "OpenSTA propagates activity from the inputs and the flops and crosses no"
puts $handle "clock-to-output arc of a cell without a flop model, so the pins listed as"
puts $handle "zero (macro outputs and the pins they feed) count no toggles."
if {[llength $engines]} {
  puts $handle ""
  puts $handle "Engines are macros here. analyze_power_grid takes each instance's power"
  puts $handle "from its timing view, and the engine's abstract Liberty holds no power, so"
  puts $handle [format "the %d engines would draw %.3f mW. Each is given the engine-level" \
    [llength $engines] $engine_view_mw]
  puts $handle "shift power instead (set_pdnsim_inst_power), which the tool draws through"
  puts $handle "one node tied to all TopMetal1 supply pins of the engine. The drops above"
  puts $handle "end at those pins, and the drop inside an engine is checked at the engine"
  puts $handle "level. Power and drops here are estimates."
}
puts $handle ""
puts $handle "result       $result"
close $handle

puts "ir_shift $level: VDD $drop_mv(VDD) mV, VSS $drop_mv(VSS) mV, limit $limit_pct %, $result"
if {$result ne "PASS"} {
  exit 1
}
