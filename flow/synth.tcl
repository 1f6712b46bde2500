# =============================================================================
# synth.tcl : Yosys synthesis of one level to kit cells
# =============================================================================

yosys -import
source $::env(FLOW_DIR)/lib/kit.tcl

set design  $::env(DESIGN)
set out     $::env(OUT_DIR)
set rtl     $::env(RTL_FILES)
set period_ps [expr {round($::env(PERIOD_NS) * 1000)}]

set liberty [cell_lib slow]
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}

# Kit cells and SRAMs as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $liberty {*}[sram_libs slow]

# Elaboration
# The engine stays a black box at the top, so each level is mapped alone.
set slang_args [list --top $design --keep-hierarchy --compat=vcs --ignore-assertions -D SYNTHESIS]
foreach master $sram_masters {
  lappend slang_args --blackboxed-module $master
}
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl
setattr -unset init
hierarchy -check -top $design

# A black box keeps the parameters and generate names that the frontend saw;
# the netlist instantiates it plain, as its own level was built.
foreach module $::env(BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s+parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# Generic synthesis
# Modules named in KEEP_MODULES are mapped on their own and flattened last,
# because merging their equal registers would leave one flop to drive every
# copy (a lane's base pixel register, say).
# The frontend names each instance's module NAME$PATH.
foreach module $::env(KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 $module ${module}\$*
}
synth -flatten -top $design -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -run fine:
chformal -remove
delete t:\$print
opt -purge

# Flop mapping
# Register names are kept on the flop outputs for equivalence and scan reports.
yosys rename -wire t:*DFF*
dfflibmap -liberty $liberty {*}$dont_use
opt

# Logic mapping
# ABC's area script sizes and buffers for delay, which closes the core clock here.
setundef -zero
set constraint_file $out/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $liberty {*}$dont_use \
  -constr $constraint_file -D $period_ps
# Cells of each kept module, before they are flattened
tee -q -o $out/synth_modules.json stat -json
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge

# Ties
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# Checks and reports
tee -o $out/synth_check.txt check
check -assert -mapped
set stat_libs [list -liberty $liberty]
foreach file [sram_libs slow] {
  lappend stat_libs -liberty $file
}
tee -o $out/synth_stat.txt stat {*}$stat_libs

# Summary without ABC's buffers, which the floorplan stage removes
package require json
proc get_cells_of_type {type} {
  return [tee -q -s result.string select -list t:$type]
}

proc stat_of {selection} {
  tee -q -o $::out/stat.json stat -json {*}$::stat_libs {*}$selection
  set handle [open $::out/stat.json]
  set modules [dict get [json::json2dict [read $handle]] modules]
  close $handle
  if {![dict exists $modules "\\$::design"]} {
    return {0 0.0}
  }
  set module [dict get $modules "\\$::design"]
  return [list [dict get $module num_cells] [dict get $module area]]
}
lassign [stat_of {* t:xcorr_engine %d}]  all_cells all_area
lassign [stat_of {t:sg13g2_buf_*}]        buffer_cells buffer_area
lassign [stat_of {t:sg13g2_tie*}]         tie_cells tie_area
lassign [stat_of {t:sg13g2_*df* t:sg13g2_dl*}] flop_cells flop_area
lassign [stat_of {t:RM_IHPSG13_*}]        macro_cells macro_area
set block_cells [llength [get_cells_of_type xcorr_engine]]
file delete $out/stat.json
set handle [open $out/synth_summary.txt w]
puts $handle [format "%-24s %10s %12s" item cells area_um2]
puts $handle [format "%-24s %10d %12.0f" "logic (no buffers, ties)" \
  [expr {$all_cells - $buffer_cells - $tie_cells - $macro_cells}] \
  [expr {$all_area - $buffer_area - $tie_area - $macro_area}]]
puts $handle [format "%-24s %10d %12.0f" "flops" $flop_cells $flop_area]
puts $handle [format "%-24s %10d %12.0f" "abc buffers" $buffer_cells $buffer_area]
puts $handle [format "%-24s %10d %12.0f" "ties" $tie_cells $tie_area]
puts $handle [format "%-24s %10d %12.0f" "sram macros" $macro_cells $macro_area]
puts $handle [format "%-24s %10d %12s" "engine instances" $block_cells -]
puts $handle [format "%-24s %10d %12.0f" "all" $all_cells $all_area]
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
